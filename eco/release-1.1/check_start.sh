#!/usr/bin/env bash
# Start database against release 1.0
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "start check: FAIL, $1"
    exit 1
}

# Summary lines of the threshold-voltage rounds in release 1.0's clean build (run 25, commit
# f103fca, whose build inputs are those of cbcbbf2), which runs 24 and 26 repeated exactly
lane_logs="${START_LANE_LOGS:-build/isc_lane/logs/asap7/isc_lane/base}"
top_logs="${START_TOP_LOGS:-build/release-1.0/build/isc_top/logs/asap7/isc_top/base}"
expected=(
    "$lane_logs/5_5_vt.log|943 swaps to a faster flavour and 408 to a slower one; setup WNS -1.5 to 16.0 ps, hold WNS 1.0 to 2.7 ps; SLVT 8291 of 35279 cells"
    "$top_logs/5_5_vt.log|575 swaps to a faster flavour and 323 to a slower one; setup WNS -26.9 to 10.5 ps, hold WNS -11.3 to -9.1 ps;"
    "$top_logs/5_9_vt.log|567 swaps to a faster flavour and 579 to a slower one; setup WNS -9.0 to 10.8 ps, hold WNS -1.2 to 0.7 ps; SLVT 4316 of 37296 cells"
)

# Compare each round's summary with run 25's
for entry in "${expected[@]}"; do
    log="${entry%%|*}"
    want="${entry#*|}"
    [ -f "$log" ] || fail "$log is missing"
    got=$(grep -a "^ECO VT: [0-9]* swaps" "$log" | tail -n 1)
    [ -n "$got" ] || fail "$log has no summary line"
    case "$got" in
        "ECO VT: $want"*) echo "start check: $(basename "$log") of $(basename "$(dirname "$(dirname "$log")")") equals run 25: ${got#ECO VT: }" ;;
        *) fail "$log reads '${got#ECO VT: }', run 25 read '$want'" ;;
    esac
done
echo "start check: PASS, the lane and the start's ECO rounds repeat run 25"
