#!/usr/bin/env bash
# Integration test suite
set -uo pipefail
cd "$(dirname "$0")/.."

step_label=ci
step_logs=build/ci
source scripts/steps.sh

# sign-off function checks of both levels, beside the flow
function_checks() {
    step lane-function signoff run signoff/isc_lane.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/lane_function
    step top-function signoff run signoff/isc_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/top_function
    step fourstate scripts/sim_fourstate.sh
    step cfg-reset scripts/sim_cfg_reset.sh
}
function_checks > build/ci/function.out 2>&1 &
function_job=$!

# lane flow through global placement, then the placed lane and its views
step lane-global-place make ci-lane
step lane-early signoff run signoff/isc_lane.toml --early build/isc_lane/results/asap7/isc_lane/base/3_3_place_gp.odb --out build/ci/lane_early
step lane-place make lane-place lane-check lane-abstract LANE_VIEWS=placed

# top through global placement with its checks and early sign-off
step top-global-place make ci-top LANE_VIEWS=placed

# collect the function checks
wait "$function_job"
cat build/ci/function.out
function_passed=$(grep -c "^ci: .* passed in" build/ci/function.out || true)
function_failed=$(grep -c "^ci: .* FAILED in" build/ci/function.out || true)
if [ $((function_passed + function_failed)) -ne 4 ]; then
    echo "ci: the function checks reported $((function_passed + function_failed)) of 4 steps"
    function_failed=$((4 - function_passed))
fi
passed=$((passed + function_passed))
failed=$((failed + function_failed))
failures="$failures $(sed -n -E 's/^ci: (.*) FAILED in.*/\1/p' build/ci/function.out | tr '\n' ' ')"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
