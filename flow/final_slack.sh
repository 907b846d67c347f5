#!/bin/bash
# The final slack at each corner and mode: the functional mode's three corners
# run side by side at four threads each, then the shift mode's.
set -eo pipefail
build=$1
for mode in func shift; do
  pids=()
  for corner in SS TT FF; do
    MODE=$mode CORNER=$corner openroad -no_init -no_splash -exit -threads 4 flow/corner_slack.tcl \
      > "$build/logs/slack_${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid"
  done
done
for mode in func shift; do
  for corner in SS TT FF; do
    cat "$build/reports/final_slack_${mode}_$corner.txt"
  done
done > "$build/reports/final_slack.txt"
