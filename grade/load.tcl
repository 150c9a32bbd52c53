# Liberty for the grade's sessions that look at the typical corner, where
# sign-off judges clock slew. Release 1.2's read_libraries (flow/load.tcl)
# knows the slow and fast corners only.
proc read_grade_libraries {corners} {
    set platform $::env(PLATFORM_DIR)
    set process [dict create slow SS fast FF typ TT]
    set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
        OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
    define_corners {*}$corners
    foreach corner $corners {
        foreach flavour {LVT SLVT} {
            foreach group $groups {
                read_liberty -corner $corner \
                    $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour [dict get $process $corner]]
            }
        }
        foreach name $::macro_names {
            read_liberty -corner $corner $platform/lib/NLDM/$name.lib
        }
    }
}

# Violating pins of report_check_types -max_slew, as eco.tcl reads them
proc slew_violators {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators {*}$args
    set text [sta::redirect_string_end]
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        lappend pins $pin
    }
    return [lsort -unique $pins]
}
