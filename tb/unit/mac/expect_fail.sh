#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# expect_fail.sh  -  run a MAC testbench on a copy with a planted fault
# ----------------------------------------------------------------------------
# usage: tb/unit/mac/expect_fail.sh NAME SED_EXPRESSION FILE TOP VARIANT "PARAMETERS" [PLUSARGS...]
# FILE is edited in a copy of rtl/ and the MAC testbenches. Passes only if
# the testbench fails on the copy with an assertion or a FAIL verdict.
set -euo pipefail

name=$1; expression=$2; target=$3; shift 3
root=$(cd "$(dirname "$0")/../../.." && pwd)
copy=$root/build/mac/mutant/$name

rm -rf "$copy"
mkdir -p "$copy/tb/unit"
cp -r "$root/rtl" "$copy/rtl"
cp -r "$root/tb/unit/mac" "$copy/tb/unit/mac"

sed "$expression" "$root/$target" > "$copy/$target"
if cmp -s "$root/$target" "$copy/$target"; then
  echo "expect_fail: the expression changed nothing in $target"
  exit 1
fi

log=$copy/run.log
if bash "$copy/tb/unit/mac/run.sh" "$@" > "$log" 2>&1 && ! grep -q "Assertion failed" "$log"; then
  echo "expect_fail: $1 passed with the planted fault"
  exit 1
fi
grep -q "Assertion failed\|^FAIL tb_" "$log" || { tail -5 "$log"; echo "expect_fail: no verdict"; exit 1; }
echo "expect_fail: $1 caught the planted fault"
