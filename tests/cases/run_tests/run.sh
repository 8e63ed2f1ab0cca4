#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  -  test runner's matching of listed misses
# ----------------------------------------------------------------------------
# usage: tests/cases/run_tests/run.sh CASE
# Runs a copy of scripts/run_tests.py on the three tests of check.list.
# CASE listed expects the listed miss to be accepted. other (a listed test
# that fails without its expected line), rejected (with a rejected line)
# and unparsed (a bad list of misses) expect the run to fail.
set -euo pipefail

case_name=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/run_tests
work=$root/build/run_tests/$case_name
known=known_failures.txt
case $case_name in
  listed)         test=listed_miss ;;
  other|rejected) test=listed_$case_name ;;
  unparsed)       test=listed_miss; known=known_unparsed.txt ;;
  *) echo "run.sh: unknown case $case_name"; exit 2 ;;
esac

# ============================================================================
# Copy of the runner with its own suite and list of misses
# ============================================================================
rm -rf "$work"
mkdir -p "$work/scripts" "$work/tests/check.d"
cp "$root/scripts/run_tests.py" "$work/scripts/"
cp "$cases/check.list" "$work/tests/check.d/"
cp "$cases/$known" "$work/tests/known_failures.txt"

# ============================================================================
# Run and expected outcome
# ============================================================================
set +e
python3 "$work/scripts/run_tests.py" --suite check --jobs 1 --only "$test" > "$work/run.txt" 2>&1
status=$?
set -e
cat "$work/run.txt"

case $case_name in
  listed)   [ $status -eq 0 ] && grep -q "^KNOWN MISS  *listed_miss " "$work/run.txt" ;;
  other)    [ $status -eq 1 ] && grep -q "^listed miss listed_other failed otherwise: no line matches expect" "$work/run.txt" ;;
  rejected) [ $status -eq 1 ] && grep -q "^listed miss listed_rejected failed otherwise: line matches reject" "$work/run.txt" ;;
  unparsed) [ $status -ne 0 ] && grep -q "expected 'expect REGEX' or 'reject REGEX' below a test" "$work/run.txt" ;;
esac
