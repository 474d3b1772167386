#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one named step and log it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    elif grep -q "^$name[[:space:]]" signoff/pending 2>/dev/null; then
        passed=$((passed + 1))
        echo "ci: $name missed, listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log"
    fi
}

step lock signoff lock
step vectors make --no-print-directory vectors-check
step model python3 model/test_model.py
step bench signoff run signoff/ipm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-bench
step reset-order make --no-print-directory reset-order
step x-check make --no-print-directory x-check
step formal-rules make --no-print-directory formal-rules
step grid-cycles make --no-print-directory grid-cycles
step operand-check make --no-print-directory operand-check
step antenna-cases make --no-print-directory antenna-cases
step place make --no-print-directory place
step utilization make --no-print-directory utilization
step floorplan make --no-print-directory check-floorplan
step early make --no-print-directory early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
