#!/usr/bin/env bash
set -euo pipefail
start=$1
build=$2
export STAGE_DIR=$build

# changed and new registers, their cones and the edit of the start database
# this part runs again only when the hash of its inputs differs from the one stored with apply.odb
apply_hash=$(cat "$start/synth.v" "$start/final.odb" "$start/place.chains" "$build/synth.v" eco/eco1_plan.py \
  eco/eco1_apply.py eco/eco1_aliases.txt | sha256sum | cut -d' ' -f1)
if [ -f "$build/apply.odb" ] && [ "$apply_hash" = "$(cat "$build/apply.stamp" 2>/dev/null)" ]; then
  echo "eco1: plan and edit unchanged"
  cat "$build/plan.log"
  grep "gates swept" "$build/apply.log"
else
rm -f "$build/apply.stamp"
python3 eco/eco1_plan.py "$start/synth.v" "$build/synth.v" --lib "$start/lib" --aliases eco/eco1_aliases.txt --out "$build/plan.json" \
  > "$build/plan.log"
cat "$build/plan.log"
openroad -python -exit -no_init -threads 1 eco/eco1_apply.py "$start/final.odb" "$build/plan.json" \
  --chains "$start/place.chains" --out "$build/apply.odb" --out-chains "$build/final.chains" \
  --removed "$build/eco1_swept.txt" --new-cells "$build/new_cells.txt" --start-record "$build/start" \
  --changed-nets "$build/apply_changed_nets.txt" > "$build/apply.log" 2>&1 || { tail -20 "$build/apply.log"; exit 1; }
grep "gates swept" "$build/apply.log"
echo "$apply_hash" > "$build/apply.stamp"
fi

# placement, repair and global route
START_SPEF=$start/plumbago_eq_SS.spef openroad -exit -no_init -threads 4 eco/eco1_place.tcl > "$build/place.log" 2>&1 \
  || { tail -20 "$build/place.log"; exit 1; }
cat "$build/eco1_summary.rpt"

# detailed routing, again after each stop on a pin without an access point
rm -f "$build/eco_open_pins.txt"
for attempt in 1 2 3 4 5 6; do
  if THREADS=8 openroad -exit -no_init -threads 8 flow/eco_route.tcl > "$build/eco_route_$attempt.log" 2>&1; then
    break
  fi
  pins=$(grep -o 'Pin [^ ]* does not have access point' "$build/eco_route_$attempt.log" | cut -d' ' -f2 || true)
  if [ -z "$pins" ] || [ "$attempt" = 6 ]; then
    tail -20 "$build/eco_route_$attempt.log"
    echo "eco1: detailed routing failed in attempt $attempt"
    exit 1
  fi
  echo "eco1: attempt $attempt stopped on $pins"
  echo "$pins" >> "$build/eco_open_pins.txt"
done
echo "eco1: detailed routing done in attempt $attempt"

# fill and the list of start cells that the ECO removed or resized
openroad -exit -no_init -threads 4 eco/eco1_fill.tcl > "$build/fill.log" 2>&1 || { tail -20 "$build/fill.log"; exit 1; }
grep "start fillers kept" "$build/fill.log"
cat "$build/eco1_swept.txt" "$build/eco1_removed_fillers.txt" "$build/eco1_resized.txt" | sort > "$build/eco1_changed_cells.txt"
echo "eco1: $(wc -l < "$build/eco1_changed_cells.txt") start cells removed or resized"
