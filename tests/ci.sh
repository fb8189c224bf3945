#!/usr/bin/env bash
# Steps of the CI run, each a make target with its own log. Each argument is a lane of steps that run in
# order; the lanes run side by side.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.verdict

run_lane() {
    for step in $1; do
        start=$(date +%s)
        if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
            verdict=PASS
        else
            verdict=FAIL
        fi
        echo "$verdict $(( $(date +%s) - start ))" > "build/ci/$step.verdict"
        echo "ci: $step $verdict ($(( $(date +%s) - start )) s)"
    done
}

for lane in "$@"; do
    run_lane "$lane" &
done
wait

passed=0
failed=0
for lane in "$@"; do
    for step in $lane; do
        read -r verdict seconds < "build/ci/$step.verdict" 2>/dev/null || verdict=FAIL
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
            grep -h "^PASS\|^SIGNOFF\|check_floorplan:\|FIGURE\|^cdc: [0-9P]\|^cdc-check-fault:\|^head-match" "build/ci/$step.log" | tail -n 12 | sed "s/^/$step: /"
        else
            failed=$((failed + 1))
            echo "== $step failed; the end of its log:"
            tail -n 40 "build/ci/$step.log"
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
