#!/usr/bin/env bash
# Flat timing across the lane and the top
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

fail() {
    echo "flat: FAIL, $1"
    exit 1
}

usage() {
    echo "usage: scripts/flat_timing.sh [--lane | --self-test]"
    echo "  (none)       isc_top with its lanes, flat, both modes at both corners"
    echo "  --lane       isc_lane alone with its own constraints"
    echo "  --self-test  show that a truncated and a renamed lane SPEF fail the annotation check"
    fail "unknown option $1"
}

task=top
case "${1:-}" in
    "") ;;
    --lane) task=lane ;;
    --self-test) task=self-test ;;
    *) usage "$1" ;;
esac

# Check the tools
sta="${STA:-sta}"
for tool in "$sta" timeout make sed awk; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

flat_dir="${FLAT_DIR:-build/flat}"
modes="${FLAT_MODES:-func shift}"
corners="${FLAT_CORNERS:-slow fast}"
paths="${FLAT_PATHS:-20}"
session_timeout="${FLAT_TIMEOUT:-1200}"
jobs="${FLAT_JOBS:-2}"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 2 ] || fail "FLAT_JOBS must be 1 or 2"
# The specification's clocking section allows 5% of the clk period (41.7 ps) both ways.
spread_limit="${FLAT_LANE_SPREAD_PS:-41.7}"
offset_limit="${FLAT_LANE_OFFSET_PS:-41.7}"
for limit in "$spread_limit" "$offset_limit"; do
    [[ "$limit" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "FLAT_LANE_SPREAD_PS and FLAT_LANE_OFFSET_PS must be numbers of ps, not '$limit'"
done
mkdir -p "$flat_dir/inputs"

# Pick each level's inputs
# The sign-off run's layout netlist and extracted SPEF are used once that run has written them
# (it names the SPEF by corner, SS and FF on this kit), else the flow's final netlist and its one
# SPEF for every corner.
pick_inputs() {
    local level=$1 upper=$2
    local signoff="build/signoff/$level"
    local results="build/$level/results/asap7/$level/base"
    local netlist spef_slow spef_fast origin name
    spef_slow=""
    spef_fast=""
    for name in slow SS; do [ -f "$signoff/parasitics/$name.spef" ] && spef_slow="$signoff/parasitics/$name.spef"; done
    for name in fast FF; do [ -f "$signoff/parasitics/$name.spef" ] && spef_fast="$signoff/parasitics/$name.spef"; done
    if [ -f "$signoff/layout/final.v" ] && [ -n "$spef_slow" ] && [ -n "$spef_fast" ]; then
        netlist="$signoff/layout/final.v"
        origin="sign-off layout"
    else
        netlist="$results/6_final.v"
        spef_slow="$results/6_final.spef"
        spef_fast="$results/6_final.spef"
        origin="flow results"
    fi
    local given="${upper}_NETLIST"
    [ -n "${!given:-}" ] && origin="files given in ${upper}_*"
    eval "${upper}_NETLIST=\${${upper}_NETLIST:-$netlist}"
    eval "${upper}_SPEF_SLOW=\${${upper}_SPEF_SLOW:-$spef_slow}"
    eval "${upper}_SPEF_FAST=\${${upper}_SPEF_FAST:-$spef_fast}"
    eval "${upper}_ORIGIN=\"$origin\""
}
pick_inputs isc_lane LANE
pick_inputs isc_top TOP

# Copy a netlist
# Only a flat netlist can be used, because the SPEF copies below read every slash as part of a name.
copy_netlist() {
    local source=$1 target=$2 design=$3
    [ -s "$source" ] || fail "netlist $source is missing or empty"
    cp "$source" "$target.part" || fail "cannot copy $source"
    local modules
    modules=$(grep -c '^[[:space:]]*module[[:space:]]' "$target.part")
    [ "$modules" -eq 1 ] || fail "$source holds $modules modules; a flat netlist of $design is expected"
    grep -q "^[[:space:]]*module[[:space:]]\+$design\b" "$target.part" || fail "$source does not define $design"
    mv "$target.part" "$target"
    echo "flat: copied $source to $target"
}

# Copy a SPEF, writing every slash inside a name as an escaped one
# The layouts are flat, so a slash belongs to the name. The sign-off SPEF says so with '*DIVIDER |',
# the flow's SPEF leaves it bare, and the timer matches the netlist's names only in the escaped form.
copy_spef() {
    local source=$1 target=$2 design=$3
    [ -s "$source" ] || fail "SPEF $source is missing or empty"
    grep -q "^\*DESIGN \"$design\"" <(head -n 20 "$source") || fail "$source is not a SPEF of $design"
    sed -E -e '1,50s/^\*DIVIDER .*/*DIVIDER \//' \
        -e '/^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|[TCRL]_UNIT) /!s#([^\\])/#\1\\/#g' \
        "$source" > "$target.part" || fail "cannot copy $source"
    mv "$target.part" "$target"
    echo "flat: copied $source to $target ($(grep -c '^\*D_NET' "$target") nets)"
}

# List the Liberty files of each corner as the flow does
platform=/opt/orfs/flow/platforms/asap7
flavours="${ASAP7_USE_VT:-LVT RVT SLVT}"
list_libs() {
    make -s -f "$platform/config.mk" --eval "flat_libs: ; @echo \$($1)" flat_libs \
        PLATFORM_DIR="$platform" ASAP7_USE_VT="$flavours"
}
slow_libs="$(list_libs WC_NLDM_LIB_FILES) $platform/lib/NLDM/fakeram_256x64.lib"
fast_libs="$(list_libs BC_NLDM_LIB_FILES) $platform/lib/NLDM/fakeram_256x64.lib"
for lib in $slow_libs $fast_libs; do
    [ -f "$lib" ] || fail "Liberty file $lib is missing"
done
[ "$(echo $slow_libs | wc -w)" -gt 1 ] || fail "no slow Liberty files listed by $platform/config.mk"
[ "$(echo $fast_libs | wc -w)" -gt 1 ] || fail "no fast Liberty files listed by $platform/config.mk"

# Run one session
# Each session loads one corner, so that no two corners share latencies.
run_session() {
    local scope=$1 mode=$2 corner=$3 out=$4 lane_spef=$5 top_spef=$6 stop=${7:-}
    local libs=$slow_libs
    [ "$corner" = fast ] && libs=$fast_libs
    rm -rf "$out"
    mkdir -p "$out"
    (
        export FLAT_ROOT="$root" FLAT_SCOPE="$scope" FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_OUT="$out"
        export FLAT_LIBS="$libs" FLAT_PATHS="$paths" FLAT_STOP="$stop"
        export FLAT_LANE_NETLIST="$inputs/isc_lane.v" FLAT_TOP_NETLIST="$inputs/isc_top.v"
        export FLAT_LANE_SPEF="$lane_spef" FLAT_TOP_SPEF="$top_spef"
        timeout "$session_timeout" "$sta" -no_init -exit scripts/flat_timing.tcl 2>&1 \
            | tee "$out/session.log" | grep --line-buffered -E '^(flat |FAIL)'
        echo "${PIPESTATUS[0]}" > "$out/status"
    )
}

session_status() {
    local out=$1 status
    status=$(cat "$out/status" 2> /dev/null || echo missing)
    case "$status" in
        0) return 0 ;;
        124) echo "timed out after $session_timeout s (see $out/session.log)" ;;
        *) echo "exit $status: $(grep -m1 '^FAIL' "$out/session.log" || tail -n 3 "$out/session.log")" ;;
    esac
    return 1
}

# Self-test of the annotation check
if [ "$task" = self-test ]; then
    inputs="$flat_dir/self_test"
    mkdir -p "$inputs"
    copy_netlist "$LANE_NETLIST" "$inputs/isc_lane.v" isc_lane
    copy_spef "$LANE_SPEF_SLOW" "$inputs/good.spef" isc_lane

    # Cut the SPEF after half of its nets, and rename every net in another copy
    # A net named through the name map gets a plain name, which the layout does not hold.
    nets=$(grep -c '^\*D_NET' "$inputs/good.spef")
    awk -v keep=$((nets / 2)) '/^\*D_NET/ { count++ } count <= keep' "$inputs/good.spef" > "$inputs/truncated.spef"
    sed -E -e 's/^\*D_NET \*([0-9]+) /*D_NET renamed_\1 /' -e 't' -e 's/^\*D_NET ([^ ]+)/*D_NET \1_renamed/' \
        "$inputs/good.spef" > "$inputs/renamed.spef"
    echo "flat: self-test SPEF copies: truncated to $((nets / 2)) of $nets nets, and every net renamed"

    verdicts=""
    for case_name in good truncated renamed; do
        out="$flat_dir/self_test/$case_name"
        echo "flat: self-test, annotation of the lane with $case_name.spef"
        run_session lane func slow "$out" "$inputs/$case_name.spef" "" annotation
        if [ "$case_name" = good ]; then
            session_status "$out" > /dev/null || fail "self-test: the unaltered SPEF did not pass ($(session_status "$out"))"
            verdicts="$verdicts good:passed"
        else
            grep -q '^FAIL: .*annotation:' "$out/session.log" \
                || fail "self-test: $case_name.spef was not rejected by the annotation check (see $out/session.log)"
            verdicts="$verdicts $case_name:rejected"
        fi
    done
    echo "flat: PASS, self-test:$verdicts"
    exit 0
fi

# Copy the inputs
# A running flow or sign-off run rewrites its outputs, so every session reads these copies.
inputs="$flat_dir/inputs"
echo "flat: lane inputs from the $LANE_ORIGIN: $LANE_NETLIST, $LANE_SPEF_SLOW, $LANE_SPEF_FAST"
copy_netlist "$LANE_NETLIST" "$inputs/isc_lane.v" isc_lane
copy_spef "$LANE_SPEF_SLOW" "$inputs/isc_lane_slow.spef" isc_lane
if [ "$LANE_SPEF_FAST" = "$LANE_SPEF_SLOW" ]; then
    cp "$inputs/isc_lane_slow.spef" "$inputs/isc_lane_fast.spef"
else
    copy_spef "$LANE_SPEF_FAST" "$inputs/isc_lane_fast.spef" isc_lane
fi
if [ "$task" = top ]; then
    echo "flat: top inputs from the $TOP_ORIGIN: $TOP_NETLIST, $TOP_SPEF_SLOW, $TOP_SPEF_FAST"
    copy_netlist "$TOP_NETLIST" "$inputs/isc_top.v" isc_top
    copy_spef "$TOP_SPEF_SLOW" "$inputs/isc_top_slow.spef" isc_top
    if [ "$TOP_SPEF_FAST" = "$TOP_SPEF_SLOW" ]; then
        cp "$inputs/isc_top_slow.spef" "$inputs/isc_top_fast.spef"
    else
        copy_spef "$TOP_SPEF_FAST" "$inputs/isc_top_fast.spef" isc_top
    fi
    results="$flat_dir"
else
    results="$flat_dir/lane"
fi

# Run the sessions, at most two at a time
running=0
sessions=""
for corner in $corners; do
    for mode in $modes; do
        out="$results/${mode}_$corner"
        sessions="$sessions $out"
        if [ "$running" -ge "$jobs" ]; then
            wait -n
            running=$((running - 1))
        fi
        echo "flat: starting $task $mode/$corner in $out"
        run_session "$task" "$mode" "$corner" "$out" "$inputs/isc_lane_$corner.spef" "$inputs/isc_top_$corner.spef" &
        running=$((running + 1))
    done
done
wait

# Check the sessions and their reports
timing_sections="Inputs|Parasitic annotation|Constraints|Setup and hold|Worst setup path|Worst hold path"
timing_sections="$timing_sections|Lane port setup slack (ps)|Lane port hold slack (ps)|Worst port slack by instance (ps)"
clock_sections="Clock insertion delay (ps)|Clock slew (ps)"
numbers="setup_wns_ps setup_tns_ps setup_failing hold_wns_ps hold_tns_ps hold_failing port_setup_worst_ps port_hold_worst_ps"
numbers="$numbers clock_slew_tree_worst_ps clock_slew_sink_worst_ps clock_clk_late_skew_ps clock_clk_early_skew_ps clock_clk_late_max_ps"
# A boundary path that starts or ends at a port has no register pair, so its skew may be 'none'.
optional=""
if [ "$task" = top ]; then
    for check in setup hold; do
        for way in inward outward; do
            timing_sections="$timing_sections|Worst $check paths $way across the lane boundary (ps)"
            clock_sections="$clock_sections|Clock skew on the worst $check paths $way across the lane boundary (ps)"
            numbers="$numbers boundary_${check}_${way}_ps"
            optional="$optional boundary_skew_${check}_${way}_min_ps boundary_skew_${check}_${way}_max_ps"
        done
    done
    numbers="$numbers clock_aclk_late_skew_ps clock_aclk_early_skew_ps clock_aclk_late_max_ps"
    timing_sections="$timing_sections|Top-side delay at the lane ports for -max (ps)|Top-side delay at the lane ports for -min (ps)"
    numbers="$numbers port_delay_rows port_delay_untimed clock_clk_register_mean_top_ps"
fi

check_sections() {
    local report=$1 titles=$2 title
    [ -s "$report" ] || { echo "report $report is missing"; return 1; }
    while IFS= read -r title; do
        awk -v title="== $title" '
            $0 == title { found = 1; inside = 1; next }
            /^== / { inside = 0 }
            inside && NF { filled = 1 }
            END { exit !(found && filled) }' "$report" \
            || { echo "section '$title' is missing or empty in $report"; return 1; }
    done < <(echo "$titles" | tr '|' '\n')
    return 0
}

# A path section without a slack line found no path
check_paths() {
    local report=$1 title
    for title in "Worst setup path" "Worst hold path"; do
        awk -v title="== $title" '$0 == title { inside = 1; next } /^== / { inside = 0 } inside && /slack/ { found = 1 } END { exit !found }' \
            "$report" || { echo "section '$title' in $report holds no path"; return 1; }
    done
    return 0
}

value() {
    awk -F '\t' -v key="$1" '$1 == key { print $2 }' "$2/summary.tsv"
}

# Check the port delay table: every lane pin once, each figure a number with its point or 'untimed'
check_port_delay() {
    local out=$1 table=$1/port_delay.tsv means problem
    [ -s "$table" ] || { echo "$table is missing or empty"; return 1; }
    means=$(awk -F '\t' '$1 ~ /^clock_clk_register_mean_.*_ps$/ && $1 != "clock_clk_register_mean_top_ps" && $2 ~ /^-?[0-9]+(\.[0-9]+)?$/' \
        "$out/summary.tsv" | wc -l)
    problem=$(awk -F '\t' -v rows="$(value port_delay_rows "$out")" -v lanes="$(value lanes "$out")" -v means="$means" '
        function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
        NR == 1 {
            if ($0 != "instance\tpin\tdirection\tlane_edge_ps\tmax_delay_ps\tmax_point\tmin_delay_ps\tmin_point") { problem = "unexpected header"; exit }
            next
        }
        NF != 8 || !number($4) || seen[$1 FS $2]++ { problem = "line " NR " is malformed or repeats a pin"; exit }
        {
            for (field = 5; field <= 7; field += 2) {
                if (!(number($field) && $(field + 1) != "-" || $field == "untimed" && $(field + 1) == "-")) {
                    problem = "line " NR " gives \"" $field "\" at \"" $(field + 1) "\""
                    exit
                }
            }
            if (!($1 in instances)) { instances[$1] = 1; instance_count++ }
            count++
        }
        END {
            if (problem == "" && count != rows) problem = count " pins listed, " rows " measured"
            if (problem == "" && instance_count != lanes) problem = instance_count " instances listed, " lanes " lanes linked"
            if (problem == "" && means != lanes) problem = "summary.tsv holds " means " lane clock means for " lanes " lanes"
            if (problem != "") { print problem; exit 1 }
        }' "$table") || { echo "$table: $problem"; return 1; }
    return 0
}

problems=""
for out in $sessions; do
    reason=$(session_status "$out") || { problems="$problems\n  $out: $reason"; continue; }
    reason=$(check_sections "$out/timing.rpt" "$timing_sections") || { problems="$problems\n  $reason"; continue; }
    reason=$(check_paths "$out/timing.rpt") || { problems="$problems\n  $reason"; continue; }
    reason=$(check_sections "$out/clock.rpt" "$clock_sections") || { problems="$problems\n  $reason"; continue; }
    if [ "$task" = top ]; then
        reason=$(check_port_delay "$out") || { problems="$problems\n  $reason"; continue; }
    fi
    for key in $numbers; do
        number=$(value "$key" "$out")
        [[ "$number" =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || problems="$problems\n  $out/summary.tsv: $key is '${number}', not a number"
    done
    for key in $optional; do
        number=$(value "$key" "$out")
        [[ "$number" =~ ^(-?[0-9]+(\.[0-9]+)?|none)$ ]] || problems="$problems\n  $out/summary.tsv: $key is '${number}', not a number"
    done
done
[ -z "$problems" ] || { echo -e "flat: the run is incomplete:$problems"; fail "$task flat timing could not be judged"; }

# Summarize
summary="$results/summary.txt"
{
    if [ "$task" = top ]; then
        echo "Flat timing of isc_top with its lanes, in ps"
        echo "Lane from the $LANE_ORIGIN, top from the $TOP_ORIGIN (copies in $inputs)."
        echo "The top's derate on the lane's Liberty view is replaced by the lane's SRAM derate (timing.rpt, Constraints)."
    else
        echo "Flat timing of isc_lane alone with its own constraints, in ps"
        echo "Lane from the $LANE_ORIGIN (copies in $inputs)."
    fi
    printf "%-6s %-5s | %9s %11s %6s | %9s %11s %6s | %9s %9s | %8s %8s %8s | %8s\n" Mode Corner "Setup WNS" TNS Fail \
        "Hold WNS" TNS Fail "Port set." "Port hold" "clk ins." "clk skew" "aclk sk." "Clk slew"
    for out in $sessions; do
        name=$(basename "$out")
        printf "%-6s %-5s | %9s %11s %6s | %9s %11s %6s | %9s %9s | %8s %8s %8s | %8s\n" "${name%_*}" "${name##*_}" \
            "$(value setup_wns_ps "$out")" "$(value setup_tns_ps "$out")" "$(value setup_failing "$out")" \
            "$(value hold_wns_ps "$out")" "$(value hold_tns_ps "$out")" "$(value hold_failing "$out")" \
            "$(value port_setup_worst_ps "$out")" "$(value port_hold_worst_ps "$out")" \
            "$(value clock_clk_late_max_ps "$out")" "$(value clock_clk_late_skew_ps "$out")" \
            "$(value clock_aclk_late_skew_ps "$out")" "$(value clock_slew_tree_worst_ps "$out")"
    done
    echo "Port columns are the worst slack at any lane port. Clock insertion delay (max) and skew are the late"
    echo "analysis over every register and SRAM clock pin of both levels. Clock slew is the worst on the tree;"
    echo "the SDC sets no limit for it, so it is reported and not judged."
    echo "Reports: $results/MODE_CORNER/timing.rpt and clock.rpt"
} | tee "$summary"

# Compare the lanes' register clock arrival with each other and with the top
# Every lane budget counts from that lane's own mean arrival, so a lane whose clock comes early or
# late against the others moves the timing of all its ports by as much.
clock_misses=""
if [ "$task" = top ]; then
    {
        echo
        echo "Mean register clock arrival of clk, in ps: the lanes within $spread_limit ps of each other"
        echo "(FLAT_LANE_SPREAD_PS) and each within $offset_limit ps of the top's own registers (FLAT_LANE_OFFSET_PS)"
    } | tee -a "$summary"
    first=1
    for out in $sessions; do
        lines=$(awk -F '\t' -v name="$(basename "$out")" -v spread_limit="$spread_limit" -v offset_limit="$offset_limit" '
            function size(number) { return number < 0 ? -number : number }
            $1 ~ /^clock_clk_register_mean_.*_ps$/ {
                group = $1
                sub(/^clock_clk_register_mean_/, "", group)
                sub(/_ps$/, "", group)
                if (group == "top") { top = $2; next }
                lanes[++count] = group
                mean[group] = $2
            }
            END {
                split(name, parts, "_")
                header = sprintf("%-6s %-5s | %8s", "Mode", "Corner", "top")
                row = sprintf("%-6s %-5s | %8.1f", parts[1], parts[2], top)
                for (i = 1; i <= count; i++) {
                    lane = lanes[i]
                    header = header sprintf(" %8s", lane)
                    row = row sprintf(" %8.1f", mean[lane])
                    if (i == 1 || mean[lane] < mean[low]) low = lane
                    if (i == 1 || mean[lane] > mean[high]) high = lane
                    offset = mean[lane] - top
                    if (i == 1 || size(offset) > size(worst_offset)) { worst = lane; worst_offset = offset }
                    if (size(offset) > offset_limit) outside++
                }
                spread = mean[high] - mean[low]
                print header sprintf(" | %7s %8s %s", "Spread", "Offset", "(worst lane)")
                print row sprintf(" | %7.1f %8.1f %s", spread, worst_offset, worst)
                misses = ""
                if (spread > spread_limit) {
                    misses = sprintf(" %s lane spread %.1f ps (%s %.1f to %s %.1f) over %s ps;", name, spread, low, mean[low], high, mean[high], spread_limit)
                }
                if (outside) {
                    misses = misses sprintf(" %s %s at %.1f ps is %+.1f ps from the top'"'"'s %.1f, %d lanes over %s ps;", name, worst, mean[worst], worst_offset, top, outside, offset_limit)
                }
                print misses
            }' "$out/summary.tsv")
        [ "$first" = 1 ] && sed -n 1p <<< "$lines" | tee -a "$summary"
        first=0
        sed -n 2p <<< "$lines" | tee -a "$summary"
        clock_misses="$clock_misses$(sed -n 3p <<< "$lines")"
    done
fi

# Judge the slacks
violations=""
for out in $sessions; do
    for check in setup hold; do
        number=$(value "${check}_wns_ps" "$out")
        awk -v slack="$number" 'BEGIN { exit !(slack < 0) }' \
            && violations="$violations $(basename "$out") $check WNS $number ps ($(value "${check}_failing" "$out") endpoints);"
    done
done
verdict=""
[ -n "$violations" ] && verdict="$task flat timing violated:$violations"
[ -n "$clock_misses" ] && verdict="${verdict:+$verdict }lane clock arrival out of bounds:$clock_misses"
if [ -n "$verdict" ]; then
    echo "flat: FAIL, $verdict" | tee -a "$summary"
    exit 1
fi
if [ "$task" = top ]; then
    echo "flat: PASS, $task flat timing met setup and hold in every mode and corner, and the lanes' clock arrival is within bounds" | tee -a "$summary"
else
    echo "flat: PASS, $task flat timing met setup and hold in every mode and corner" | tee -a "$summary"
fi
