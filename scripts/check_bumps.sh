#!/bin/bash
# Bump sources up to date
# usage: scripts/check_bumps.sh COMMITTED GENERATED
committed=$1
generated=$2
echo "bumps: comparing $committed with $generated"
if [ ! -f "$committed" ] || [ ! -f "$generated" ]; then
    echo "bumps: FAIL, a file is missing"
    exit 1
fi
if ! diff -q "$committed" "$generated" > /dev/null; then
    echo "bumps: FAIL, $committed differs from the power grid; run 'make bumps' and commit it"
    exit 1
fi
echo "bumps: PASS, $(grep -c '"M9"' "$committed") source points match the power grid"
