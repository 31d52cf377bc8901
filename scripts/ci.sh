#!/bin/bash
# Continuous integration checks
# The bench and the flow to global placement run side by side; each step's
# log stays under build/ci/.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

# Run one step in the background
start_step() {
    local name=$1
    shift
    echo "ci: starting $name"
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.status" ) &
    names+=("$name")
}

# Require each tool
for tool in signoff yosys openroad verilator iverilog klayout python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "ci: $tool is not installed"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

rm -f build/ci/*.status
start_step bench signoff run signoff/redgum_iotlb.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff
start_step flow make ci-place
start_step xcheck make check-xcheck
wait

# Bad inputs need the placed database
if [ "$(cat build/ci/flow.status)" = 0 ]; then
    start_step own_checks_fail make test-cases
    wait
fi

# Summarize
for name in bench flow xcheck own_checks_fail; do
    if [ ! -f "build/ci/$name.status" ]; then
        echo "ci: $name did not run"
        failed=$((failed + 1))
    elif [ "$(cat "build/ci/$name.status")" = 0 ]; then
        echo "ci: $name passed"
        passed=$((passed + 1))
    else
        echo "ci: $name failed, last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log"
        failed=$((failed + 1))
    fi
done
tail -n 3 build/ci/bench.log
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
