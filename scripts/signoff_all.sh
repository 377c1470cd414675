#!/usr/bin/env bash
# Sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=signoff
step_logs=build/signoff_all
source scripts/steps.sh

lane_db=build/isc_lane/results/asap7/isc_lane/base/6_final.odb
top_db=build/isc_top/results/asap7/isc_top/base/6_final.odb

# Build the lane
step lane-build make lane-final lane-abstract
if [ "$failed" -ne 0 ]; then
    echo "signoff: the lane did not build, so nothing else runs"
    exit 1
fi

# Judge the lane beside the top's stages
# The top's sign-off run waits for the lane's, since its check of the levels reads the lane's run,
# which empties its folder when it starts: in run 29 the top's stages were already built, the top's
# run started beside the lane's and failed 'levels'. Each run writes its figures to
# runs/signoff.csv (--record), which a release commits.
step_start lane-signoff signoff run signoff/isc_lane.toml -j 6 --record
lane_checks() {
    step lane-floorplan env CHECK_DB=$lane_db CHECK_CONFIG=flow/isc_lane/config.mk \
        openroad -exit -no_init -no_splash scripts/check_lane_floorplan.tcl
    step lane-routed env CHECK_DB=$lane_db openroad -exit -no_init -no_splash scripts/check_routed.tcl
    step lane-slvt env CHECK_DB=$lane_db openroad -exit -no_init -no_splash scripts/check_slvt.tcl
    step lane-scan-shift scripts/sim_scan_shift.sh lane
}
lane_checks > build/signoff_all/lane_checks.out 2>&1 &
lane_job=$!

# Build the top
step top-build make top-final LANE_READY=1
built_failed=$failed
step_join lane-signoff
if [ "$built_failed" -eq 0 ]; then
    step_start top-signoff signoff run signoff/isc_top.toml -j 8 --record

    # Run the own checks on what the tool does not measure
    step top-floorplan env CHECK_DB=$top_db CHECK_CONFIG=flow/isc_top/config.mk \
        openroad -exit -no_init -no_splash scripts/check_top_floorplan.tcl
    step top-routed env CHECK_DB=$top_db openroad -exit -no_init -no_splash scripts/check_routed.tcl
    step top-slvt env CHECK_DB=$top_db openroad -exit -no_init -no_splash scripts/check_slvt.tcl
    step top-scan-shift scripts/sim_scan_shift.sh top
    step fourstate scripts/sim_fourstate.sh
    step flat-timing scripts/flat_timing.sh
    step_join top-signoff
else
    echo "signoff: the top did not build, so its checks do not run"
fi

# Collect the lane's checks
wait "$lane_job"
cat build/signoff_all/lane_checks.out
lane_passed=$(grep -c "^signoff: .* passed in" build/signoff_all/lane_checks.out || true)
lane_failed=$(grep -c "^signoff: .* FAILED in" build/signoff_all/lane_checks.out || true)
if [ $((lane_passed + lane_failed)) -ne 4 ]; then
    echo "signoff: the lane's checks reported $((lane_passed + lane_failed)) of 4 steps"
    lane_failed=$((4 - lane_passed))
fi
passed=$((passed + lane_passed))
failed=$((failed + lane_failed))
failures="$failures $(sed -n -E 's/^signoff: (.*) FAILED in.*/\1/p' build/signoff_all/lane_checks.out | tr '\n' ' ')"

echo "signoff: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
