#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "fourstate: FAIL, $1"
    exit 1
}

# Check the tools
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

work="${FOURSTATE_WORK:-build/fourstate}"
rtl="${FOURSTATE_RTL:-rtl}"
mkdir -p "$work"
rm -f "$work/fourstate.vvp" "$work/compile.log" "$work/sim.log"

# Compile the full RTL with the cell and memory models
files=$(find "$rtl" -name '*.sv' | sort)
[ -n "$files" ] || fail "no RTL found under $rtl"
echo "fourstate: compiling $(echo "$files" | wc -l) RTL files from $rtl with Icarus"
timeout 120 iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    $files tb/models/*.sv tb/fourstate_tb.sv > "$work/compile.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "iverilog timed out (see $work/compile.log)"
[ "$status" -eq 0 ] || { tail -n 20 "$work/compile.log"; fail "iverilog exit $status (see $work/compile.log)"; }

# Run from an all-unknown start, passing plusargs from the command line to the bench
echo "fourstate: simulating${*:+ with $*}"
timeout 60 vvp -n "$work/fourstate.vvp" "$@" 2>&1 | tee "$work/sim.log" | grep --line-buffered -E "^fourstate:|^FOURSTATE"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "vvp timed out (see $work/sim.log)"
[ "$status" -eq 0 ] || fail "vvp exit $status (see $work/sim.log)"

# The fakeram model reports the cycles in which its enable was still unknown before reset reached it
corrupted=$(grep -c "unknown control, memory corrupted" "$work/sim.log")
echo "fourstate: $corrupted memory accesses with unknown control before reset (SRAM contents, not outputs)"

verdict=$(grep -E "^FOURSTATE (PASS|FAIL)" "$work/sim.log" | tail -n 1)
case "$verdict" in
    "FOURSTATE PASS"*) echo "fourstate: PASS" ;;
    "FOURSTATE FAIL"*) fail "an output was unknown after reset" ;;
    *) fail "the bench printed no verdict (see $work/sim.log)" ;;
esac
