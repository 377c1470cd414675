#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=signoff
step_logs=build/signoff_all
source scripts/steps.sh

# Run the sign-off tool on each level, the lane first, since the top's check of its levels reads
# the lane's run. The top then runs in the background on eight cores, most of its time in the
# design rule check, and the own checks beside it. Each run writes its figures to
# runs/signoff.csv (--record): this target's runs are the record, which a release commits.
# With SIGNOFF_RELEASE=1, a run a level with the release bars (--release) follows, in
# build/signoff_release: the tool refuses --record and --release in one run ("CI and releases
# compare figures with the record; write it in a run of your own", run 25).
step lane-signoff signoff run signoff/isc_lane.toml -j 12 --record
step_start top-signoff signoff run signoff/isc_top.toml -j 8 --record

# Run the own checks on what the tool does not measure
lane_db=build/isc_lane/results/asap7/isc_lane/base/6_final.odb
top_db=build/isc_top/results/asap7/isc_top/base/6_final.odb
step lane-floorplan env CHECK_DB=$lane_db CHECK_CONFIG=flow/isc_lane/config.mk \
    openroad -exit -no_init -no_splash scripts/check_lane_floorplan.tcl
step top-floorplan env CHECK_DB=$top_db CHECK_CONFIG=flow/isc_top/config.mk \
    openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
step lane-routed env CHECK_DB=$lane_db openroad -exit -no_init -no_splash scripts/check_routed.tcl
step top-routed env CHECK_DB=$top_db openroad -exit -no_init -no_splash scripts/check_routed.tcl
step lane-slvt env CHECK_DB=$lane_db openroad -exit -no_init -no_splash scripts/check_slvt.tcl
step top-slvt env CHECK_DB=$top_db openroad -exit -no_init -no_splash scripts/check_slvt.tcl
step lane-scan-shift scripts/sim_scan_shift.sh lane
step top-scan-shift scripts/sim_scan_shift.sh top
step flat-timing scripts/flat_timing.sh
step fourstate scripts/sim_fourstate.sh
step_join top-signoff
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    step_start top-release signoff run signoff/isc_top.toml -j 8 --release --out build/signoff_release/isc_top
    step lane-release signoff run signoff/isc_lane.toml -j 6 --release --out build/signoff_release/isc_lane
    step_join top-release
fi

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
