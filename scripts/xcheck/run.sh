#!/bin/bash
# Four-state check of the control outputs after reset
# usage: scripts/xcheck/run.sh [WRAPPER.v WRAPPER_TOP]
set -u
cd "$(dirname "$0")/../.."
platform=${PLATFORM:-/opt/orfs/flow/platforms/asap7}
work=build/xcheck
mkdir -p "$work"

# Take the RTL list from the design description
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Put an optional wrapper of the top in place of the top itself
extra=()
top=redgum_iotlb
if [ $# -ge 2 ]; then
    extra=("$1")
    top=$2
fi
echo "xcheck: compiling $top with Icarus"

# Use the kit's own clock-gate model and the macro models
if ! iverilog -g2012 -o "$work/$top.vvp" -s xcheck_tb -DXCHECK_TOP="$top" \
        "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
        models/fakeram_256x128.v models/fakeregfile_128x64.v \
        $rtl "${extra[@]}" scripts/xcheck/xcheck_tb.v > "$work/$top.compile.log" 2>&1; then
    cat "$work/$top.compile.log"
    echo "xcheck: FAIL, $top did not compile"
    exit 1
fi

echo "xcheck: simulating"
vvp -n "$work/$top.vvp" | tee "$work/$top.log"
if grep -q "^xcheck: PASS" "$work/$top.log" && ! grep -q "^xcheck: FAIL" "$work/$top.log"; then
    exit 0
fi
grep -q "^xcheck: FAIL" "$work/$top.log" || echo "xcheck: FAIL, the simulation ended without a verdict"
exit 1
