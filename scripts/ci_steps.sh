#!/usr/bin/env bash
set -u
log_dir=$1
shift
mkdir -p "$log_dir"
: > "$log_dir/steps.txt"
start=$(date +%s)

run_group() {
  local step begin verdict
  for step in ${1//+/ }; do
    begin=$(date +%s)
    if ${MAKE:-make} --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
      verdict=pass
    else
      verdict=FAIL
    fi
    printf '%-20s %-5s %5d s\n' "$step" "$verdict" $(( $(date +%s) - begin )) | tee -a "$log_dir/steps.txt"
  done
}

# PHASES
# Phases run in order, the groups of a phase side by side, and the steps of a group ('+') in order.
# Every step runs even after a failure.
for phase in "$@"; do
  for group in $phase; do
    run_group "$group" &
  done
  wait
done

# SUMMARY
steps=$(echo "$@" | tr '+' ' ' | wc -w)
recorded=$(wc -l < "$log_dir/steps.txt")
failed=$(awk '$2 != "pass" { print $1 }' "$log_dir/steps.txt")
for step in $failed; do
  echo "$step:"
  tail -n 15 "$log_dir/$step.log" | sed 's/^/    /'
done
echo "ci: $(( $(date +%s) - start )) s"
count=$(echo $failed | wc -w)
missing=$(( steps - recorded ))
echo "ci: $(( recorded - count )) passed, $count failed, $missing not recorded"
[ -z "$failed" ] && [ "$missing" -eq 0 ] || { echo "ci failed:" $failed; exit 1; }
