#!/usr/bin/env bash
# Hand-off views
set -uo pipefail

fail() {
    echo "handoff: FAIL, $1"
    exit 1
}

[ $# -eq 2 ] || fail "usage: scripts/handoff.sh BUILD_FOLDER OUTPUT_FOLDER"
build=$(realpath -ms "$1")
out=$(realpath -ms "$2")
cd "$(dirname "$0")/.."
root=$(pwd)

for tool in cmp cp stat grep awk date; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

lane_results="$build/isc_lane/results/asap7/isc_lane/base"
top_results="$build/isc_top/results/asap7/isc_top/base"
abstract="$build/isc_lane/abstract"
flat="$build/flat"

# Each entry: destination under the output folder, then its source
entries=()
notes=()
add() {
    entries+=("$1|$2")
}

# Choose the SPEF of a level
# The sign-off run's SPEF, one per corner, is used only when its layout netlist is the flow's
# final netlist, because a sign-off run of an earlier database leaves its files behind.
pick_spef() {
    local level=$1 results=$2
    local parasitics="$build/signoff/$level/parasitics" corner found=""
    if [ -f "$build/signoff/$level/layout/final.v" ] \
        && cmp -s "$build/signoff/$level/layout/final.v" "$results/6_final.v"; then
        for corner in SS TT FF; do
            if [ -s "$parasitics/$corner.spef" ]; then
                add "$level/spef/${level}_${corner,,}.spef" "$parasitics/$corner.spef"
                found="$found $corner"
            fi
        done
    fi
    if [ -n "$found" ]; then
        notes+=("$level SPEF: the sign-off run's extraction at$found")
        echo "handoff: $level SPEF from the sign-off run at$found"
    else
        add "$level/spef/$level.spef" "$results/6_final.spef"
        notes+=("$level SPEF: the flow's 6_final.spef (no sign-off extraction of this netlist)")
        echo "handoff: $level SPEF from the flow, since build/signoff/$level holds no extraction of its netlist"
    fi
}

# Add the SDC of each mode and note the files it sources
# A sourced file must be an installed one outside the checkout, since only then does the copy
# read the same without the checkout. The one exception is the lane's port budgets, which its
# SDCs find beside themselves, so budgets.tcl is copied beside the copies.
installed=()
add_sdc() {
    local level=$1 mode=$2 file="constraints/$1/$2.sdc" sourced
    add "$level/sdc/$mode.sdc" "$root/$file"
    [ -s "$file" ] || return 0
    while read -r sourced; do
        if [[ "$sourced" == '$budget_file' ]]; then
            [ -s "constraints/$level/budgets.tcl" ] || fail "$file sources its budgets, and constraints/$level/budgets.tcl is missing"
            [ "$mode" = func ] && add "$level/sdc/budgets.tcl" "$root/constraints/$level/budgets.tcl"
            continue
        fi
        if [[ "$sourced" != /* || "$sourced" == "$root"/* || "$sourced" == *[\$[]* ]]; then
            fail "$file sources '$sourced', which a copy cannot resolve"
        fi
        [ -s "$sourced" ] || fail "$file sources $sourced, which is missing"
        [[ " ${installed[*]:-} " == *" $sourced "* ]] || installed+=("$sourced")
    done < <(awk '$1 == "source" { print $2 }' "$file")
}

# Collect the lane's views
echo "handoff: collecting the views from $build"
add isc_lane/isc_lane.gds "$abstract/isc_lane.gds"
add isc_lane/isc_lane.lef "$abstract/isc_lane.lef"
add isc_lane/lib/isc_lane_ss.lib "$abstract/isc_lane_slow.lib"
add isc_lane/lib/isc_lane_tt.lib "$abstract/isc_lane_typical.lib"
add isc_lane/lib/isc_lane_ff.lib "$abstract/isc_lane_fast.lib"
add isc_lane/isc_lane.v "$lane_results/6_final.v"
pick_spef isc_lane "$lane_results"
add_sdc isc_lane func
add_sdc isc_lane shift

# Collect the top's views
add isc_top/isc_top.gds "$top_results/6_final.gds"
add isc_top/isc_top.v "$top_results/6_final.v"
pick_spef isc_top "$top_results"
add_sdc isc_top func
add_sdc isc_top shift

# Collect the flat timing reports
add flat/summary.txt "$flat/summary.txt"
for session in func_slow func_fast shift_slow shift_fast; do
    for report in timing.rpt clock.rpt summary.tsv flat.sdc; do
        add "flat/$session/$report" "$flat/$session/$report"
    done
done

# Check that every input is there
missing=""
for entry in "${entries[@]}"; do
    source_file=${entry#*|}
    [ -s "$source_file" ] || missing="$missing\n  ${source_file#$root/}"
done
[ -z "$missing" ] || { echo -e "handoff: missing or empty inputs:$missing"; fail "inputs missing"; }
echo "handoff: all ${#entries[@]} inputs present"

# Check that the views belong to the final databases
# The abstract copies the lane's final GDS when it is written, and flat timing copies both
# netlists, so a difference means that a flow stage ran again after them.
cmp -s "$abstract/isc_lane.gds" "$lane_results/6_final.gds" \
    || fail "the lane abstract's GDS is not the lane's 6_final.gds; run make lane-abstract"
for level in isc_lane isc_top; do
    results="$build/$level/results/asap7/$level/base"
    [ -s "$flat/inputs/$level.v" ] || fail "$flat/inputs/$level.v is missing, so flat timing did not run"
    cmp -s "$flat/inputs/$level.v" "$results/6_final.v" \
        || fail "flat timing in $flat read another $level netlist than 6_final.v; run scripts/flat_timing.sh"
done
verdict=$(grep -E '^flat: (PASS|FAIL)' "$flat/summary.txt" | tail -n 1)
[ -n "$verdict" ] || fail "$flat/summary.txt holds no verdict line, so flat timing did not finish"
echo "handoff: the abstract and flat timing match the final netlists"

# Clear the output folder
# Only an earlier hand-off, marked by its manifest, or an empty folder is cleared.
if [ -e "$out" ]; then
    [ -d "$out" ] || fail "$out is not a folder"
    if [ -n "$(ls -A "$out")" ] && [ ! -e "$out/MANIFEST" ] && [ ! -e "$out/MANIFEST.part" ]; then
        fail "$out holds files but no MANIFEST, so it is left alone"
    fi
    rm -rf "${out:?}"/*
fi
mkdir -p "$out" || fail "cannot make $out"
: > "$out/MANIFEST.part"

# Copy the views
rows=()
for entry in "${entries[@]}"; do
    target=${entry%%|*}
    source_file=${entry#*|}
    mkdir -p "$(dirname "$out/$target")"
    cp -p --reflink=auto "$source_file" "$out/$target" || fail "cannot copy $source_file"
    size=$(stat -L -c %s "$out/$target")
    [ "$size" -eq "$(stat -L -c %s "$source_file")" ] || fail "$out/$target differs in size from its source"
    modified=$(date -u -r "$source_file" '+%Y-%m-%d %H:%M')
    rows+=("$target|$size|$modified|${source_file#$root/}")
    echo "handoff: $target ($size bytes) from ${source_file#$root/}"
done

# Write the manifest
commit=$(git -C "$root" rev-parse --short HEAD 2> /dev/null || echo unknown)
changes=$(GIT_OPTIONAL_LOCKS=0 git -C "$root" status --porcelain --untracked-files=no -- constraints 2> /dev/null)
{
    echo "Withernsea-ISC hand-off views"
    echo
    echo "Written $(date -u '+%Y-%m-%d %H:%M') UTC by scripts/handoff.sh from $build."
    echo "SDC files from the checkout at commit $commit$([ -n "$changes" ] && echo ', with uncommitted changes in constraints/')."
    for note in "${notes[@]}"; do
        echo "$note."
    done
    echo "Flat timing verdict: $verdict"
    echo
    printf '%-38s %12s  %-16s  %s\n' File Bytes "Source modified" Source
    for row in "${rows[@]}"; do
        IFS='|' read -r target size modified source_file <<< "$row"
        printf '%-38s %12s  %-16s  %s\n' "$target" "$size" "$modified" "$source_file"
    done
    echo
    echo "Installed files that the SDC files source, not copied:"
    for file in "${installed[@]}"; do
        printf '  %s (%s bytes)\n' "$file" "$(stat -L -c %s "$file")"
    done
} > "$out/MANIFEST.part"
mv "$out/MANIFEST.part" "$out/MANIFEST"

echo "handoff: PASS, ${#rows[@]} files in $out (list in $out/MANIFEST)"
