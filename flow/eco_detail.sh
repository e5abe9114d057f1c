#!/bin/bash
# Detailed routing of the pause ECO, in up to three attempts. flow/eco_detail.tcl takes off the base
# wires that the router had split on a pin, which caused every DRT-1231 stop (a pin without an
# access point) that we have seen. Should the router still stop that way, the pin is listed and
# the next attempt routes its net again from its global route.
set -euo pipefail
build=$1
openroad=${OPENROAD:-openroad -no_init -exit}
pins=$build/release_pins.txt
log=$build/logs/eco_detail.log
: > "$pins"
for attempt in 1 2 3; do
  if RELEASE_PINS=$pins $openroad flow/eco_detail.tcl > "$log" 2>&1; then
    grep "^eco_detail:" "$log"
    exit 0
  fi
  cp "$log" "$log.$attempt"
  found=$(grep -o 'DRT-1231\] Pin [^ ]*' "$log" | awk '{print $3}' || true)
  if [ -z "$found" ]; then
    tail -5 "$log"
    echo "eco_detail: attempt $attempt failed, and not on a pin without an access point" >&2
    exit 1
  fi
  echo "eco_detail: attempt $attempt stopped on a pin without an access point: $found"
  echo "$found" >> "$pins"
done
echo "eco_detail: three attempts failed" >&2
exit 1
