#!/usr/bin/env bash
set -euo pipefail
eco=$1
close=$2
export STAGE_DIR=$close
export CLOSE_START=$eco/final.odb
mkdir -p "$close"
cp "$eco/start_cells.txt" "$eco/start_fillers.txt" "$eco/eco1_swept.txt" "$close/"

# extraction, then repair and incremental global route
openroad -exit -no_init -threads 4 eco/eco1_extract.tcl > "$close/extract.log" 2>&1 || { tail -20 "$close/extract.log"; exit 1; }
openroad -exit -no_init -threads 4 eco/eco1_close.tcl > "$close/close.log" 2>&1 || { tail -20 "$close/close.log"; exit 1; }
cat "$close/eco1_close_summary.rpt"

# detailed routing, again after each stop on a pin without an access point
rm -f "$close/eco_open_pins.txt"
for attempt in 1 2 3 4 5 6; do
  if THREADS=8 openroad -exit -no_init -threads 8 flow/eco_route.tcl > "$close/eco_route_$attempt.log" 2>&1; then
    break
  fi
  pins=$(grep -o 'Pin [^ ]* does not have access point' "$close/eco_route_$attempt.log" | cut -d' ' -f2 || true)
  if [ -z "$pins" ] || [ "$attempt" = 6 ]; then
    tail -20 "$close/eco_route_$attempt.log"
    echo "eco1 close: detailed routing failed in attempt $attempt"
    exit 1
  fi
  echo "eco1 close: attempt $attempt stopped on $pins"
  echo "$pins" >> "$close/eco_open_pins.txt"
done
echo "eco1 close: detailed routing done in attempt $attempt"
grep "Number of violations" "$close/eco_route_$attempt.log" | tail -1

# fill
openroad -exit -no_init -threads 4 eco/eco1_fill.tcl > "$close/fill.log" 2>&1 || { tail -20 "$close/fill.log"; exit 1; }
grep "start fillers kept" "$close/fill.log"
