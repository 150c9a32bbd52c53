source flow/load.tcl
read_libraries {slow}

read_db $::env(ODB)
set block [ord::get_db_block]

# BAD LANE PATHS
# buffer: a hold buffer after the second delay buffer of lane2_data[5]
# resize: the port buffer of lane1_data[7] one size up
# The database refuses both edits on dont_touch cells, so the marks are
# lifted for the edit and set again after it.
switch $::env(CASE) {
    buffer {
        set cell [$block findInst lane2_delay1_5]
        set net [[$cell findITerm Y] getNet]
        $cell setDoNotTouch 0
        $net setDoNotTouch 0
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name hold_case
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
    }
    resize {
        set cell [$block findInst lane1_port_7]
        $cell setDoNotTouch 0
        $cell swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
        $cell setDoNotTouch 1
    }
    default {
        error "unknown case $::env(CASE)"
    }
}
write_db $::env(OUT)
