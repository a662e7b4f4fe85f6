#!/usr/bin/env bash
# Runs one stage of make signoff and appends its wall time and exit status
# to build/signoff_stages.csv.
# Usage: scripts/stage_time.sh STAGE COMMAND...
set -u
stage=$1
shift
log=build/signoff_stages.csv
mkdir -p build
[ -f "$log" ] || echo "stage,start_utc,seconds,status" > "$log"
start=$(date -u +%Y-%m-%dT%H:%M:%S)
begin=$SECONDS
"$@"
status=$?
echo "$stage,$start,$((SECONDS - begin)),$status" >> "$log"
exit $status
