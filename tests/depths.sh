#!/bin/sh
# The sign-off bench runs at the default depth of 24; this builds it again
# with the checkpoint queue at 32 and 48 entries and repeats every run.
# usage: tests/depths.sh "ENTRY" ...  (the bench's plusargs entries)
set -e
cd "$(dirname "$0")/.."
: "${BENCH_DIR:=build/bench}"
failed=0
for depth in 32 48; do
  out="$BENCH_DIR/depth$depth"
  mkdir -p "$out"
  verilator $BENCH_FLAGS -DUOP_CACHE_TB_DEPTH=$depth -Mdir "$out" tb/uop_cache_tb.sv $BENCH_CELLS $BENCH_RTL \
    > "$out.build.log" 2>&1 || {
    echo "depth $depth: build failed, see $out.build.log"; failed=1; continue; }
  echo "checkpoint depth $depth"
  tb/run_bench.sh "$out/Vuop_cache_tb" "$out/logs" "$@" || failed=1
done
exit $failed
