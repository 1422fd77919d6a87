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
  if "$@" > "$log_dir/$name.log" 2>&1; then
    verdict=pass
  else
    verdict=FAIL
  fi
  printf '%-12s %-5s %6d s  from %6d s\n' "$name" "$verdict" $(( $(date +%s) - begin )) $(( begin - start )) \
    | tee -a "$log_dir/steps.txt"
}

make_step() {
  local name=$1
  shift
  step "$name" ${MAKE:-make} --no-print-directory "$@"
}

# One sign-off of this design peaks at about 26 GiB (its timing runs six corner and mode sessions at once),
# so two side by side overrun the machine's 48 GiB: the sign-offs take a lock and run one at a time, and the
# builds and own checks run beside them.
level() {
  step "signoff-$1" flock "$log_dir/signoff.lock" ${MAKE:-make} --no-print-directory signoff-level SIGNOFF_LEVEL="$2"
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
  make_step build-fast fast-gds
  level fast uop_cache_fast
  make_step checks-fast own-checks-fast
}

# CHAIN
# Each ECO times on the sign-off parasitics of the level before it, so it follows that sign-off, while that
# level's own checks run beside it. D1 times on D's own extraction, so D1 is built beside D's sign-off.
chain() {
  make_step build-a build-a
  level a uop_cache
  make_step checks-a own-checks-a &
  make_step build-b build-b
  level b uop_cache_b
  make_step checks-b own-checks-b &
  make_step build-c build-c
  level c uop_cache_c
  make_step checks-c own-checks-c &
  make_step build-d build-d
  { level d uop_cache_d; make_step checks-d own-checks-d; } &
  { make_step build-d1 build-d1; level d1 uop_cache_d1; make_step checks-d1 own-checks-d1; } &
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
