#!/usr/bin/env bash
# Weight write under a core reset
set -uo pipefail
cd "$(dirname "$0")/.."

rtl="${RTL:-rtl}"
work="${BUILD:-build/cfg_reset}"
widths="${WIDTHS:-6 8 10}"
failed=""

# check the tools and the RTL folder
for tool in verilator python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "cfg_reset: $tool not found"
        echo "cfg_reset: FAIL"
        exit 1
    fi
done
if [ ! -f "$rtl/lane/isc_lane.sv" ]; then
    echo "cfg_reset: no lane RTL in $rtl"
    echo "cfg_reset: FAIL"
    exit 1
fi
echo "cfg_reset: RTL from $rtl, builds in $work, widths $widths"

for width in $widths; do
    folder="$work/width$width"
    rm -rf "$folder"
    mkdir -p "$folder/rtl" "$folder/vectors"

    # copy the RTL with the lane default changed
    echo "cfg_reset: OC_WIDTH $width: copying the RTL"
    cp -r "$rtl/." "$folder/rtl/"
    sed -i -E "s/(parameter int OC_WIDTH = )[0-9]+/\1${width}/" "$folder/rtl/lane/isc_lane.sv"
    if ! grep -q "parameter int OC_WIDTH = ${width}" "$folder/rtl/lane/isc_lane.sv"; then
        echo "cfg_reset: OC_WIDTH $width: FAIL, no OC_WIDTH default in isc_lane.sv"
        failed="$failed $width"
        continue
    fi

    # generate the vectors at this width
    echo "cfg_reset: OC_WIDTH $width: generating the vectors"
    if ! python3 model/gen_vectors.py --width "$width" "$folder/vectors" --only cfgreset > "$folder/vectors.log" 2>&1; then
        echo "cfg_reset: OC_WIDTH $width: FAIL, the generator stopped (see $folder/vectors.log)"
        failed="$failed $width"
        continue
    fi

    # build the bench
    echo "cfg_reset: OC_WIDTH $width: building the bench"
    files=$(find "$folder/rtl" -name '*.sv' | sort)
    if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        --top-module isc_top_tb --Mdir "$folder/obj" -o bench \
        $files tb/models/*.sv tb/isc_top_tb.sv > "$folder/build.log" 2>&1; then
        echo "cfg_reset: OC_WIDTH $width: FAIL, the bench did not build (see $folder/build.log)"
        failed="$failed $width"
        continue
    fi

    # run the test and show each offset's response and bins
    echo "cfg_reset: OC_WIDTH $width: running +test=cfgreset"
    "$folder/obj/bench" +test=cfgreset "+vectors=$folder/vectors" +period_ns=0.833334 > "$folder/cfgreset.log" 2>&1
    grep -E "cfgreset: (weight write taken|offset [0-9]+ response)|ERROR" "$folder/cfgreset.log" | sed "s/^/cfg_reset: OC_WIDTH $width: /"
    offsets=$(grep -cE "cfgreset: offset [0-9]+ response" "$folder/cfgreset.log")
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$folder/cfgreset.log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && [ "$offsets" -eq 6 ]; then
        echo "cfg_reset: OC_WIDTH $width: pass"
    else
        echo "cfg_reset: OC_WIDTH $width: FAIL, ${verdict:-no verdict line}, $offsets of 6 offsets reported (see $folder/cfgreset.log)"
        failed="$failed $width"
    fi
done

if [ -n "$failed" ]; then
    echo "cfg_reset: FAIL at OC_WIDTH$failed"
    exit 1
fi
echo "cfg_reset: PASS"
