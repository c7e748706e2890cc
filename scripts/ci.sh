#!/bin/bash
# runs each make target given, the function checks beside the flow, and counts the verdicts
set -u
mkdir -p build/ci
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        echo "ci: $1 passed"
        passed=$((passed + 1))
    else
        echo "ci: $1 FAILED (exit $2), log build/ci/$1.log"
        tail -n 40 "build/ci/$1.log"
        failed=$((failed + 1))
    fi
}

# signoff's function checks use their own cores, so they run beside the flow
background=""
if [[ " $* " == *" function "* ]]; then
    make function > build/ci/function.log 2>&1 &
    background=$!
fi

for step in "$@"; do
    [ "$step" = function ] && continue
    make "$step" > "build/ci/$step.log" 2>&1
    record "$step" $?
done

if [ -n "$background" ]; then
    wait "$background"
    record function $?
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
