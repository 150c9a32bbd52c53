# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails on the rows, M5 to M7 straps, and an M8/M9 mesh that carries
# supply only. The block's supply pins are on M9. The mesh pitch of 10.8 um
# comes from the macros' current, as the specification's power section derives.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width. Each macro gets M5
# straps at 1.08 um over its width, centred so that the outer straps keep
# 0.6 um or more from the pin edge, with a via on every bar.
foreach {cell straps} {fakeregfile_32x46 5 fakeregfile_128x64 7 fakeram7_128x64 15} {
    set master [[ord::get_db] findMaster $cell]
    set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set offset [expr {($width - ($straps - 1) * 1.08 - 0.312) / 2}]
    define_pdn_grid -name macro_$cell -voltage_domains CORE -macro -cells $cell -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid macro_$cell -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $offset
    add_pdn_connect -grid macro_$cell -layers {M4 M5}
    add_pdn_connect -grid macro_$cell -layers {M5 M6}
}

pdngen
