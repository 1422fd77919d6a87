#!/usr/bin/env bash
# The steps of make signoff: revision A, the chain of ECOs to B, C, D, D1 and E, and the 1 GHz grade, each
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

used_kib() {
  awk '/^MemTotal/ { total = $2 } /^MemAvailable/ { free = $2 } END { print total - free }' /proc/meminfo
}

# MEMORY
# Used memory of the whole machine (total less available), sampled every 10 s.
( while true; do
    used_kib
    sleep 10
  done ) > "$log_dir/memory.txt" &
sampler=$!

# SIGN-OFF GATE
# Peak of each sign-off above an idle machine, in GiB, from release 1.3's run and E's run hold2, whose
# third mode did not raise it.
limit_gib=44
reserve_gib=3
declare -A peak_gib=([a]=27 [fast]=27 [b]=27 [c]=27 [d]=27 [d1]=27 [e]=27)

# Sign-offs start in this order. D1 goes ahead of D because E waits for D1, and the grade waits for C's
# timing audits, where it holds up the chain the least.
order=(a b c fast d1 d e)
gate_dir=$log_dir/gate
rm -rf "$gate_dir"
mkdir -p "$gate_dir"

past_peak() {
  local marker=$gate_dir/$1.running dir supply
  dir=build/signoff/$(cat "$marker")
  [ -n "$(find "$dir/timing" -name audit.log.cmd -newer "$marker" 2> /dev/null)" ] || return 1
  [ "$dir/drc/violations.txt" -nt "$marker" ] || return 1
  for supply in "$dir"/grid/*.tcl; do
    [ "$dir/ir/$(basename "$supply" .tcl).voltage.csv" -nt "$marker" ] || return 1
  done
}

# A sign-off starts once every running one has its DRC and IR results and has begun its timing audits (never over
# 13 GiB after that in release 1.3), and only if its own peak fits under the limit with room for builds and checks.
wait_for_gate() {
  local name=$1 previous= entry running ready used beside
  for entry in "${order[@]}"; do
    [ "$entry" = "$name" ] && break
    previous=$entry
  done
  until [ -z "$previous" ] || [ -e "$gate_dir/$previous.running" ] || [ -e "$gate_dir/$previous.done" ]; do
    sleep 10
  done
  while true; do
    ready=yes
    for running in "$gate_dir"/*.running; do
      [ -e "$running" ] || continue
      past_peak "$(basename "$running" .running)" || ready=no
    done
    used=$(used_kib)
    if [ $ready = yes ] && (( used + (${peak_gib[$name]} + reserve_gib) * 1048576 <= limit_gib * 1048576 )); then
      break
    fi
    sleep 10
  done
  beside=$(cd "$gate_dir" && ls *.running 2> /dev/null | sed 's/\.running$//' | xargs)
  awk -v kib="$used" -v line="signoff-$name from $(( $(date +%s) - start )) s beside ${beside:-nothing}" \
    'BEGIN { printf "%s, %.1f GiB in use\n", line, kib / 1048576 }' >> "$log_dir/gate.txt"
}

level() {
  wait_for_gate "$1"
  echo "$2" > "$gate_dir/$1.running"
  step "signoff-$1" ${MAKE:-make} --no-print-directory signoff-level SIGNOFF_LEVEL="$2"
  mv "$gate_dir/$1.running" "$gate_dir/$1.done"
}

# GRADE
# The 1 GHz grade shares nothing with the ECOs and runs beside them.
grade() {
  make_step build-fast fast-gds
  level fast uop_cache_fast
  make_step checks-fast own-checks-fast
}

# CHAIN
# Each ECO times on the sign-off parasitics of the level before it, so it follows that sign-off, while that
# level's own checks run beside it. D1 times on D's own extraction, so it is built right after D.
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
  make_step build-d1 build-d1
  level d1 uop_cache_d1
  make_step checks-d1 own-checks-d1 &
  make_step build-e build-e
  level e uop_cache_e
  make_step checks-e own-checks-e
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
steps=21
recorded=$(wc -l < "$log_dir/steps.txt")
failed=$(awk '$2 != "pass" { print $1 }' "$log_dir/steps.txt")
for name in $failed; do
  echo "$name:"
  tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
done
grep -h '^SIGNOFF ' "$log_dir"/signoff-*.log
echo "make signoff: $(( recorded - $(echo $failed | wc -w) )) of $steps steps passed, $(( steps - recorded )) not recorded"
[ -z "$failed" ] && [ "$recorded" -eq "$steps" ]
