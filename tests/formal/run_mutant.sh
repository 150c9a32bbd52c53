#!/bin/sh
set -u

name=$1
expect=$2
lines=$3
top=$4
edit=$5
shift 5
for unit in "$@"; do :; done
dir=${FORMAL_DIR:-build/tests/formal}/$name
mkdir -p "$dir"

# EDITED UNIT
sed -e "$edit" "$unit" > "$dir/gate.sv"
changed=$(diff "$unit" "$dir/gate.sv" | grep -c '^>')
if [ "$changed" -ne "$lines" ]; then
    echo "FAIL  $name: the edit changed $changed lines of $unit, not $lines"
    exit 1
fi

# MITER
if ! FORMAL_TOP=$top FORMAL_FILES="$*" FORMAL_GATE=$dir/gate.sv FORMAL_AIG=$dir/miter.aig \
        yosys -q -l "$dir/miter.log" -c tests/formal/miter.tcl > /dev/null 2>&1; then
    echo "FAIL  $name: the miter was not built, see $dir/miter.log"
    exit 1
fi

# PROOF
# dprove starts with a bounded search, so a difference shows as a
# counterexample. A time-out or any other end leaves the result undecided.
start=$(date +%s)
timeout "${FORMAL_SECONDS:-1800}" yosys-abc -c "read_aiger $dir/miter.aig; strash; print_stats; dprove -v" \
    > "$dir/dprove.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
if grep -q '^Networks are equivalent' "$dir/dprove.log"; then
    result=equivalent
    detail="proved for every input sequence from the zero start"
elif grep -q '^Networks are not equivalent' "$dir/dprove.log"; then
    result=different
    frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$dir/dprove.log" | head -n 1)
    detail="counterexample in frame $frame"
else
    result=undecided
    detail="no result (exit $code)"
fi

if [ "$result" = "$expect" ]; then
    echo "PASS  $name: $result, $detail, $seconds s"
else
    echo "FAIL  $name: $result where $expect was expected, $detail, $seconds s, see $dir/dprove.log"
    exit 1
fi
