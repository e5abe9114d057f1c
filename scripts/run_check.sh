#!/bin/bash
# Runs one own check and holds it to its verdict line: run_check.sh pass|fail TAG LOG SECONDS command...
set -o pipefail
expect=$1
tag=$2
log=$3
seconds=$4
shift 4

mkdir -p "$(dirname "$log")"
started=$SECONDS
timeout "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - started))
grep -iE "^$tag[ :]" "$log" | tail -40

if [ $status -eq 124 ]; then
  echo "$tag FAIL time-out after $seconds s, see $log"
  exit 1
fi
passed=$(grep -c "^$tag PASS" "$log")
failed=$(grep -c "^$tag FAIL" "$log")

case $expect in
  pass)
    if [ $status -ne 0 ] || [ "$passed" -ne 1 ] || [ "$failed" -ne 0 ]; then
      [ "$failed" -eq 0 ] && echo "$tag FAIL exit $status with $passed PASS lines, see $log"
      exit 1
    fi
    echo "check: $tag passed in $elapsed s"
    ;;
  # A crash, a time-out or a missing verdict never counts as the failure a bad input must give
  fail)
    if [ $status -eq 0 ] || [ "$failed" -eq 0 ] || [ "$passed" -ne 0 ]; then
      echo "check: $tag did not fail as it must on this bad input (exit $status), see $log"
      exit 1
    fi
    echo "check: $tag failed on the bad input as it must, in $elapsed s"
    ;;
  *)
    echo "run_check.sh: expect pass or fail, not $expect"
    exit 2
    ;;
esac
