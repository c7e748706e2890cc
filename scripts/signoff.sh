#!/bin/bash
# make signoff: release 1.0 rebuilt to GDS, ECO 1 made on its final database and ECO 2 on ECO 1's, the sign-off
# tool's whole run at each level, then the project's own checks on every final layout. Each step gets a verdict: passed, open (it
# failed, and signoff/pending lists it under its key) or FAILED. The last line counts them; the exit status is 0
# only with no FAILED step.
set -u
mkdir -p build/signoff_steps
passed=0
open=0
failed=0

base=build/twinspot_dof
eco=build/twinspot_dof_eco1
eco2=build/twinspot_dof_eco2

listed() {
    grep -q -E "^$1[[:space:]]" signoff/pending
}

record() {
    local step=$1 key=$2 status=$3
    if [ "$status" -eq 0 ]; then
        echo "signoff: $step passed"
        passed=$((passed + 1))
    elif [ -n "$key" ] && listed "$key"; then
        reason=$(grep -E "^$key[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//')
        echo "signoff: $step open (exit $status), pending: $reason"
        open=$((open + 1))
    else
        echo "signoff: $step FAILED (exit $status), log build/signoff_steps/$step.log"
        tail -n 30 "build/signoff_steps/$step.log"
        failed=$((failed + 1))
    fi
}

# A level's own checks, one after another: each line of the list gives the target, its key in signoff/pending
# and its exit status. The makes take the final layouts as made (-o), so that two makes never update the same
# stage stamps at once.
own_checks() {
    local list=$1 made=$2
    shift 2
    for step in "$@"; do
        target=${step%%:*}
        make $made "$target" > "build/signoff_steps/$target.log" 2>&1
        echo "$target ${step##*:} $?" >> "$list"
    done
}

# a check that left no line did not run, and fails
record_own_checks() {
    local list=$1
    shift
    for step in "$@"; do
        line=$(grep -E "^$step " "$list")
        if [ -z "$line" ]; then
            echo "signoff: $step did not run" > "build/signoff_steps/$step.log"
            record "$step" "" 1
        else
            read -r target key status <<< "$line"
            record "$target" "$key" "$status"
        fi
    done
}

# SIGNOFF OPEN (every failure on the pending list) and SIGNOFF PASS exit 0. RECORD=1 writes the run's figures to
# runs/signoff.csv under the configuration's name, which the record check compares later runs against. A run
# without its layout is not recorded.
signoff_run() {
    local step=$1 configuration=$2 layout_status=$3
    local record_flag=""
    if [ -n "${RECORD:-}" ] && [ "$layout_status" -eq 0 ]; then
        record_flag="--record"
    fi
    signoff run "$configuration" -j 4 $record_flag > "build/signoff_steps/$step.log" 2>&1
    local status=$?
    local verdict
    verdict=$(tail -n 1 "build/signoff_steps/$step.log")
    echo "signoff: $step: the sign-off tool says: $verdict"
    if [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* ]]; then
        record "$step" "" 0
    elif [ "$status" -eq 0 ] && [[ "$verdict" == "SIGNOFF OPEN"* ]]; then
        echo "signoff: $step open (every failed check is on the pending list)"
        open=$((open + 1))
    else
        record "$step" "" 1
    fi
}

base_checks=(scan-shift-final:scan_shift_final reset-xcheck-final:reset_xcheck_final
    report-final:layout_figures_final power-ratios-final:power_ratios_routed)
eco_checks=(scan-shift-eco1:scan_shift_eco1 reset-xcheck-eco1:reset_xcheck_eco1
    report-eco1:layout_figures_eco1 power-ratios-eco1:power_ratios_eco1)
eco2_checks=(scan-shift-eco2:scan_shift_eco2 reset-xcheck-eco2:reset_xcheck_eco2
    report-eco2:layout_figures_eco2 power-ratios-eco2:power_ratios_eco2)
base_made="-o $base/6_final.odb -o $base/6_final.gds -o $base/1_synth.v"
eco_made="$base_made -o $eco/6_final.odb -o $eco/6_final.gds -o $eco/1_synth.v"
eco2_made="$eco_made -o $eco2/6_final.odb -o $eco2/6_final.gds -o $eco2/1_synth.v"

# The 1.0 layout: without it nothing below can be built, and each step fails.
make gds > build/signoff_steps/gds.log 2>&1
gds_status=$?
record gds "" $gds_status

# Without their layout, the project's checks and the ECO are not started: their make targets would build the
# failed stages again.
rm -f build/signoff_steps/own_checks*.txt build/signoff_steps/eco1-gds.status build/signoff_steps/eco2-gds.status
touch build/signoff_steps/own_checks.txt build/signoff_steps/own_checks_eco1.txt build/signoff_steps/own_checks_eco2.txt
base_background=""
eco_background=""
if [ "$gds_status" -eq 0 ]; then
    own_checks build/signoff_steps/own_checks.txt "$base_made" "${base_checks[@]}" &
    base_background=$!
    { make $base_made eco1-gds > build/signoff_steps/eco1-gds.log 2>&1
      echo $? > build/signoff_steps/eco1-gds.status; } &
    eco_background=$!
else
    echo "eco1-gds was not started: the 1.0 layout failed" > build/signoff_steps/eco1-gds.log
fi

# 1.0 sign-off, beside the ECO and the 1.0 checks
signoff_run signoff-run signoff/twinspot_dof.toml "$gds_status"

if [ -n "$eco_background" ]; then
    wait "$eco_background"
fi
eco_status=$(cat build/signoff_steps/eco1-gds.status 2> /dev/null || echo 1)
record eco1-gds "" "$eco_status"

eco_checks_background=""
eco2_background=""
if [ "$eco_status" -eq 0 ]; then
    own_checks build/signoff_steps/own_checks_eco1.txt "$eco_made" "${eco_checks[@]}" &
    eco_checks_background=$!
    { make $eco_made eco2-gds > build/signoff_steps/eco2-gds.log 2>&1
      echo $? > build/signoff_steps/eco2-gds.status; } &
    eco2_background=$!
else
    echo "eco2-gds was not started: the ECO 1 layout failed" > build/signoff_steps/eco2-gds.log
fi

# ECO 1 sign-off, beside ECO 2 and the checks of the first two layouts
signoff_run signoff-run-eco1 signoff/twinspot_dof_eco1.toml "$eco_status"

if [ -n "$eco2_background" ]; then
    wait "$eco2_background"
fi
eco2_status=$(cat build/signoff_steps/eco2-gds.status 2> /dev/null || echo 1)
record eco2-gds "" "$eco2_status"

eco2_checks_background=""
if [ "$eco2_status" -eq 0 ]; then
    own_checks build/signoff_steps/own_checks_eco2.txt "$eco2_made" "${eco2_checks[@]}" &
    eco2_checks_background=$!
fi

# ECO 2 sign-off, beside the checks of every layout
signoff_run signoff-run-eco2 signoff/twinspot_dof_eco2.toml "$eco2_status"

for background in $base_background $eco_checks_background $eco2_checks_background; do
    wait "$background"
done
record_own_checks build/signoff_steps/own_checks.txt "${base_checks[@]%%:*}"
record_own_checks build/signoff_steps/own_checks_eco1.txt "${eco_checks[@]%%:*}"
record_own_checks build/signoff_steps/own_checks_eco2.txt "${eco2_checks[@]%%:*}"

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
