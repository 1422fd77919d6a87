#!/usr/bin/env bash
# The steps of make signoff: revision A, the chain of ECOs to B, C, D and D1, and the 1 GHz grade, each
# level's build, sign-off and own checks a make call of its own, logged and timed in LOG_DIR.
set -u
log_dir=$1
mkdir -p "$log_dir"
: > "$log_dir/steps.txt"
start=$(date +%s)

step() {
  local name=$1 begin verdict
  shift
  begin=$(date +%s)
  if ${MAKE:-make} --no-print-directory "$@" > "$log_dir/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-12s %-5s %6d s  from %6d s\n' "$name" "$verdict" $(( $(date +%s) - begin )) $(( begin - start )) \
    | tee -a "$log_dir/steps.txt"
}

level() {
  step "signoff-$1" signoff-level SIGNOFF_LEVEL="$2"
}

# MEMORY
# Used memory of the whole machine (total less available), sampled every 10 s.
( while true; do
    awk '/^MemTotal/ { total = $2 } /^MemAvailable/ { free = $2 } END { print total - free }' /proc/meminfo
    sleep 10
  done ) > "$log_dir/memory.txt" &
sampler=$!

# GRADE
# The 1 GHz grade shares nothing with the ECOs and runs beside them.
grade() {
  step build-fast fast-gds
  level fast uop_cache_fast
  step checks-fast own-checks-fast
}

# CHAIN
# Each ECO times on the sign-off parasitics of the level before it, so it follows that sign-off, while that
# level's own checks run beside it. D1 times on D's own extraction, so D's sign-off and D1 run side by side.
chain() {
  step build-a build-a
  level a uop_cache
  step checks-a own-checks-a &
  step build-b build-b
  level b uop_cache_b
  step checks-b own-checks-b &
  step build-c build-c
  level c uop_cache_c
  step checks-c own-checks-c &
  step build-d build-d
  { level d uop_cache_d; step checks-d own-checks-d; } &
  { step build-d1 build-d1; level d1 uop_cache_d1; step checks-d1 own-checks-d1; } &
  wait
}

grade &
grade_job=$!
chain &
chain_job=$!
wait $grade_job $chain_job
kill $sampler

# SUMMARY
peak=$(sort -n "$log_dir/memory.txt" | tail -n 1)
echo "make signoff: $(( $(date +%s) - start )) s, peak memory $(awk -v kib="${peak:-0}" 'BEGIN { printf "%.1f", kib / 1048576 }') GiB"
steps=18
recorded=$(wc -l < "$log_dir/steps.txt")
failed=$(awk '$2 != "pass" { print $1 }' "$log_dir/steps.txt")
for name in $failed; do
  echo "$name:"
  tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
done
grep -h '^SIGNOFF ' "$log_dir"/signoff-*.log
echo "make signoff: $(( recorded - $(echo $failed | wc -w) )) of $steps steps passed, $(( steps - recorded )) not recorded"
[ -z "$failed" ] && [ "$recorded" -eq "$steps" ]
