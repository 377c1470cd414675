# Step runner for the test and sign-off suites
# A suite sets step_label and step_logs, then sources this file.

mkdir -p "$step_logs"
passed=0
failed=0
failures=""

# run one step, keep its log and count it
step() {
    local name="$1"
    shift
    local started=$SECONDS
    echo "$step_label: $name started"
    if "$@" > "$step_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "$step_label: $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "$step_label: $name FAILED in $((SECONDS - started)) s, last lines:"
        tail -n 15 "$step_logs/$name.log" | sed 's/^/    /'
    fi
}

# start one step in the background; step_join folds its result into the counts
step_start() {
    local name="$1"
    shift
    ( step "$name" "$@"; echo "$failed" > "$step_logs/$name.failed" ) &
    eval "step_pid_${name//-/_}=$!"
}
step_join() {
    local name="$1"
    local pid_name="step_pid_${name//-/_}"
    wait "${!pid_name}" || true
    if [ "$(cat "$step_logs/$name.failed" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $name"
    fi
    rm -f "$step_logs/$name.failed"
}
