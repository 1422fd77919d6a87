#!/bin/sh
# usage: tools/four_state.sh OUT_DIR RTL_ROOT "PLUSARGS" ...
# FOUR_STATE_TB_DIR names another copy of tb/, and FOUR_STATE_MONITORS the monitors to bind.
out=$1
rtl=$2
shift 2
mkdir -p "$out"

# FILE LIST
files="$out/files.f"
: > "$files"
for file in $(python3 scripts/rtl_files.py "${DESIGN_FILE:-design.json}"); do
  echo "$rtl/$file" >> "$files"
done
ls rtl/models/*.sv >> "$files"
bench=${FOUR_STATE_TB_DIR:-tb}
echo "$bench/cell_models.sv" >> "$files"
echo "$bench/uop_cache_tb.sv" >> "$files"
for monitor in ${FOUR_STATE_MONITORS:-tests/x_monitor.sv}; do
  echo "$monitor" >> "$files"
done

# RUNS
# A run passes when Poppy exits 0, the bench ends in BENCH PASS and the monitor found no unknown output.
failed=0
for entry in "$@"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  timeout 600 poppy sim -f "$files" --top uop_cache_tb --seed 1 $entry +period_ns="${FOUR_STATE_PERIOD:-1.176}" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  monitor=$(grep '^x_monitor: ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || ! echo "$monitor" | grep -q ' 0 unknown; .* 0 unknown$'; then
    failed=$((failed + 1))
    grep -m 3 'x_monitor: unknown' "$log" | sed 's/^.*x_monitor: /FAIL x_monitor: /'
  fi
  printf "%-28s exit %d  %s  %s\n" "$name" $status "${verdict:-no verdict}" "${monitor:-no monitor line}"
done
[ $failed -eq 0 ] || { echo "FAIL four-state: $failed of $# runs failed"; exit 1; }
