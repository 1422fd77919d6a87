#!/bin/sh
# Runs a built testbench once for each plusargs entry, from the project's root.
# usage: tb/run_bench.sh BINARY LOG_DIR "ENTRY" ...
binary=$1
logs=$2
shift 2
mkdir -p "$logs"
failed=0
for entry in "$@"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log="$logs/$name.log"
  start=$(date +%s%N)
  timeout 120 "$binary" $entry +period_ns=1.176 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    failed=$((failed + 1))
    [ -n "$verdict" ] || verdict="no verdict (exit $status)"
  fi
  printf "%-36s %6d ms  %s\n" "$name" "$milliseconds" "$verdict"
done
[ $failed -eq 0 ] || { echo "$failed of $# runs failed"; exit 1; }
