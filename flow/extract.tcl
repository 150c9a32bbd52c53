# EXTRACTION
# The technology LEF gives the cut layers no resistance, so they get the
# kit's values that sign-off extracts with, in ohms per cut.
proc extract_routed {} {
    if {![info exists ::extraction_corner]} {
        set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
        dict for {layer ohms} $cuts {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

    # Timing straight after extraction read the clock tree about 100 ps
    # early against the same parasitics read from SPEF, so they are written
    # out and read back.
    set spef [file join $::env(FLOW_BUILD) extracted_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}
