#!/bin/sh
# Kit update impact on the routed layout

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${KIT_BUILD:-$root/build}")
out=$(realpath -m "${1:-$build/kit_update}")
export PLATFORM_DIR="${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}"
export IMPACT_DEF="$build/final/nampa_pbc.def"
export IMPACT_ROOT="$root"
export IMPACT_LIBERTY="$out/liberty"

# Derive the views and check the rules
python3 "$root/eco/kit_update.py" "$out"
python3 "$root/eco/rules_ratio.py" "$PLATFORM_DIR/rcx_patterns.rules" "$out/rcx_patterns.rules" > "$out/rules_ratio.log" ||
  { cat "$out/rules_ratio.log"; exit 1; }
cat "$out/rules_ratio.log"

# Count the banned cells
# The DEF from before the hold ECO tells the ECO's hold cells from the earlier ones.
python3 "$root/eco/banned_count.py" "$build/final/nampa_pbc.v" "$out/banned_masters.txt" \
  --before-eco "$build/route/nampa_pbc.def" --out "$out/banned_design.txt"

# Copy the sequential libraries without the clock-gate arcs' when condition
mkdir -p "$IMPACT_LIBERTY"
for vt in RVT LVT SLVT; do
  for corner in SS FF; do
    file=asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational/ { sub(/when.*/, "") }
      { previous = $0; print }' "$PLATFORM_DIR/lib/NLDM/$file" > "$IMPACT_LIBERTY/$file"
  done
done

# Extract with the stock and the scaled rules, side by side on two threads each
echo "extracting"
mkdir -p "$out/stock" "$out/updated"
rm -f "$out/stock/nampa_pbc.spef" "$out/updated/nampa_pbc.spef"
IMPACT_THREADS=2 IMPACT_RULES="$PLATFORM_DIR/rcx_patterns.rules" IMPACT_SPEF="$out/stock/nampa_pbc.spef" \
  openroad -no_splash -no_init -threads 2 -exit "$root/eco/extract.tcl" > "$out/stock/extract.log" 2>&1 &
stock=$!
IMPACT_THREADS=2 IMPACT_RULES="$out/rcx_patterns.rules" IMPACT_SPEF="$out/updated/nampa_pbc.spef" \
  openroad -no_splash -no_init -threads 2 -exit "$root/eco/extract.tcl" > "$out/updated/extract.log" 2>&1 &
updated=$!
wait $stock
wait $updated
for rules in stock updated; do
  grep -q "^wrote .*nampa_pbc.spef" "$out/$rules/extract.log" || { echo "extraction with the $rules rules failed"; exit 1; }
done

# Time each corner and mode in a session of its own, four sessions at a time on one thread each
# Several corners in one session mix the clock latencies, so each corner stands alone.
echo "timing"
for rules in stock updated; do
  for mode in func shift; do
    for corner in SS FF; do
      echo "$rules $mode $corner"
    done
  done
done | xargs -P 4 -L 1 sh -c '
  rm -rf "$0/$1/$2_$3"
  IMPACT_THREADS=1 IMPACT_SPEF="$0/$1/nampa_pbc.spef" IMPACT_MODE=$2 IMPACT_CORNER=$3 IMPACT_REPORTS="$0/$1/$2_$3" \
    openroad -no_splash -no_init -threads 1 -exit "$IMPACT_ROOT/eco/timing.tcl" > "$0/$1/$2_$3.log" 2>&1
  if [ -s "$0/$1/$2_$3/summary.txt" ]; then echo "  $1 $2 $3 timed"; else echo "  $1 $2 $3 FAILED"; fi' "$out"

# Tabulate stock against updated
table="$out/impact.txt"
rows="$out/impact_rows.txt"
: > "$rows"
for mode in func shift; do
  for corner in SS FF; do
    for check in setup hold; do
      row="$mode $corner $check"
      for rules in stock updated; do
        line=$(grep "^$mode $corner $check:" "$out/$rules/${mode}_$corner/summary.txt") || { echo "no $check figure for $rules $mode $corner"; exit 1; }
        row="$row $(echo "$line" | sed -E 's/.*WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps, ([0-9]+) violating.*/\1 \2 \3/')"
      done
      echo "$row" >> "$rows"
    done
  done
done
printf "%-6s %-6s %-6s %21s %6s %21s %6s %8s\n" "" "" "" "stock WNS, TNS (ps)" fails "updated WNS, TNS (ps)" fails "change" > "$table"
awk '{ printf "%-6s %-6s %-6s %10.1f %10.1f %6d %10.1f %10.1f %6d %8.1f\n", $1, $2, $3, $4, $5, $6, $7, $8, $9, $7 - $4 }' "$rows" >> "$table"

# Add the slew and capacitance limits
echo >> "$table"
for rules in stock updated; do
  for run in func_SS func_FF shift_SS shift_FF; do
    file="$out/$rules/$run/electrical.txt"
    [ -s "$file" ] || { echo "no limit figures for $rules $run"; exit 1; }
    echo "$rules $(cat "$file")" >> "$table"
  done
done
cat "$table"
