# NAME CLASHES (grade only)
# The scan enable branches of grade/scan_enable.tcl gave each lane's buffer
# the name of the net it drives. The database keeps instances and nets apart,
# but in the written netlist a cell and a wire may not share a name, and
# sign-off's Yosys stopped on scan_en_fall_lane0. Every instance named like a
# net is renamed here, on the ECO's database, before the final views.
source flow/load.tcl

read_db $build/6_eco.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new_name ${name}_buf
    if {[$block findInst $new_name] ne "NULL" || [$block findNet $new_name] ne "NULL"} {
        error "names: cannot rename $name, $new_name is taken"
    }
    $inst rename $new_name
    puts "names: instance $name renamed $new_name"
    incr renamed
}
puts "names: $renamed instances renamed"
write_db $build/6_eco.odb
