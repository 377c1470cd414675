#!/usr/bin/env bash
# Workload at the slowest accepted lane width
set -euo pipefail
cd "$(dirname "$0")/.."

width="${WIDTH:-6}"
limit="${LIMIT:-32000}"
work="build/width${width}"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/vectors"

# copy the RTL with the lane default changed
echo "width: copying the RTL with OC_WIDTH = $width"
cp -r rtl/. "$work/rtl/"
sed -i -E "s/(parameter int OC_WIDTH = )[0-9]+/\1${width}/" "$work/rtl/lane/isc_lane.sv"
grep -q "parameter int OC_WIDTH = ${width}" "$work/rtl/lane/isc_lane.sv" || {
    echo "width: FAIL, the OC_WIDTH default was not found in isc_lane.sv"
    exit 1
}

# generate the workload at this width
echo "width: generating the workload vectors"
python3 model/gen_vectors.py --width "$width" "$work/vectors" --only workload

# build the bench
echo "width: building the bench"
files=$(find "$work/rtl" -name '*.sv' | sort)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --top-module isc_top_tb --Mdir "$work/obj" -o bench \
    $files tb/models/*.sv tb/isc_top_tb.sv > "$work/build.log" 2>&1 || {
    echo "width: FAIL, the bench did not build (see $work/build.log)"
    exit 1
}

# run the workload
echo "width: running the workload"
"$work/obj/bench" +test=workload "+vectors=$work/vectors" +period_ns=0.833334 > "$work/workload.log" 2>&1 || true
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/workload.log" | tail -n 1 || true)
[ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/workload.log" || {
    echo "width: FAIL, the workload did not pass:"
    tail -n 5 "$work/workload.log"
    exit 1
}
latency=$(sed -n -E 's/^FIGURE latency_cycles ([0-9]+)$/\1/p' "$work/workload.log" | tail -n 1)
interval=$(sed -n -E 's/^FIGURE interval_cycles ([0-9]+)$/\1/p' "$work/workload.log" | tail -n 1)
if [ -z "$latency" ] || [ -z "$interval" ]; then
    echo "width: FAIL, the workload printed no latency or interval figure"
    exit 1
fi
echo "width: OC_WIDTH $width latency_cycles $latency interval_cycles $interval (limit $limit)"
if [ "$latency" -gt "$limit" ]; then
    echo "width: FAIL, latency over $limit cycles"
    exit 1
fi
echo "width: PASS"
