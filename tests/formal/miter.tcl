# Inputs come from the environment:
#   FORMAL_TOP    unit module
#   FORMAL_FILES  sources of the original unit, the unit's own file last
#   FORMAL_GATE   edited copy of the unit's own file
#   FORMAL_AIG    miter to write
#   FORMAL_GATED  set for a unit with clock gates

proc read_unit {name files} {
    yosys read_slang --top $::env(FORMAL_TOP) --ignore-assertions --ignore-timing {*}$files
    yosys proc
    yosys flatten

    # The RS decoder's tables are read as ROMs. memory_map turns them into
    # registers that hold their initial value, and opt_dff folds those into
    # constants, so the proof never treats them as free state.
    yosys memory_map
    yosys opt_dff
    yosys opt_clean
    yosys rename $::env(FORMAL_TOP) $name
}

# ORIGINAL AND EDITED UNIT
set gold_files $::env(FORMAL_FILES)
set gate_files [lreplace $gold_files end end $::env(FORMAL_GATE)]

read_unit gold $gold_files
yosys design -stash gold
read_unit gate $gate_files
yosys design -copy-from gold -as gold gold

# MITER
# No -ignore_gold_x: setundef below would turn its x test into a compare
# with 0 and hide every gold output bit that is 0.
yosys miter -equiv -flatten gold gate miter
yosys hierarchy -top miter

# Every flop and latch of both copies starts at 0. Reset and all other
# inputs are free in every cycle. In a unit with clock gates, the gated
# clocks and the gate latches become logic on a free clock input.
yosys setundef -zero -init
if {[info exists ::env(FORMAL_GATED)]} {
    yosys clk2fflogic
}
yosys opt -fast
yosys techmap
yosys opt -fast

# Out-of-range selects map to x bits. Both copies get the same 0.
yosys setundef -zero
yosys dffunmap
yosys aigmap
yosys write_aiger -zinit $::env(FORMAL_AIG)
