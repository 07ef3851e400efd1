#!/usr/bin/env bash
# ----------------------------------------------------------------------
# route_check.sh        End-of-route gate on DRC, wiring and slack
# ----------------------------------------------------------------------
# route_check.sh SUMMARY PENDING
# A miss passes only where PENDING lists its key.

set -u
summary="$1"
pending="$2"

figure() {
  awk -v key="$1" '$1 == key { print $2; found = 1 } END { exit !found }' "$summary"
}

listed() {
  [ -f "$pending" ] && grep -q "^$1[[:space:]]" "$pending"
}

status=0
judge() {
  local key="$1" name="$2" value="$3" bad="$4"
  if [ -z "$value" ]; then
    echo "FAIL  $key  no figure $name in $summary"
    status=1
  elif awk -v v="$value" "BEGIN { exit !($bad) }"; then
    if listed "$key"; then
      echo "OPEN  $key  $name $value, listed in $pending"
    else
      echo "FAIL  $key  $name $value"
      status=1
    fi
  else
    echo "PASS  $key  $name $value"
  fi
}

if [ ! -s "$summary" ]; then
  echo "FAIL  no summary $summary"
  exit 1
fi

judge arc_slice_route_drc      drc_violations "$(figure drc_violations)" "v > 0"
judge arc_slice_route_unrouted unrouted_nets  "$(figure unrouted_nets)"  "v > 0"
judge arc_slice_route_setup    setup_wns_ps   "$(figure setup_wns_ps)"   "v < 0"
judge arc_slice_route_hold     hold_wns_ps    "$(figure hold_wns_ps)"    "v < 0"
exit $status
