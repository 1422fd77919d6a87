Clean sign-off runs
===================

Each run is one ``make signoff`` in a fresh clone with an empty ``build/``: revision A from synthesis to
GDS, A's whole sign-off and own checks and views, the ECO to revision B on A's routed database and the
parasitics of A's sign-off, then B's whole sign-off and own checks and views.

record1
-------

``make signoff SIGNOFF_FLAGS=--record`` at commit d31635f, 5,050 s (84 minutes) of wall time. Both
sign-offs passed and wrote their figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS uop_cache: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS uop_cache_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL own checks: revision B
    make signoff: 5050 s, commit d31635f

Every own check of A passed: scan shift through all 17 chains (12,510 flops), the four-state runs with
no unknown control output, utilization, cell mix and hold-buffer share on the placed and routed
designs, the floorplan checks, the flow stops, the congestion report, A's views, equivalence of the
placed netlist and the timing-exception count. Of B's, the allowance (61 of 1,565), utilization, cell
mix, floorplan checks, B's views and equivalence of B's routed netlist passed, and two failed on faults
of the scripts, not of the design:

* B's scan shift stopped on the routing points of the ECO's DEF, which the tracer took for connections
  (the placed DEF it was written for has none). It now reads only the connections of each net, and then
  traced and shifted all 17 chains of B (12,510 flops) with no error.
* B's hold report named no constraint file (a shell variable ran into the file name's suffix).

Both were fixed in the next commit, and the second run below is the one that signs off.

release1
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit 501164a, the commit that holds the figures of
``record1``, in a fresh clone with an empty ``build/``: 5,250 s (88 minutes) of wall time, exit 0. This is
release 1.0. Both configurations passed the release bars, with nothing open, and every figure that
``runs/signoff.csv`` holds came out as recorded (the record check compared 22 items for each):

::

    SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: 5250 s, commit 501164a

Every own check of both revisions passed:

=============================== ================================================ ================================================
check                           revision A                                       revision B
=============================== ================================================ ================================================
scan shift                      17 chains, 12,510 flops, no error                17 chains, 12,510 flops, no error
four-state simulation           training and resets: 0 unknown control outputs   same RTL
placed design checks            utilization 56.4%, SLVT 4.8%, floorplan targets  n/a (placement is A's)
routed design checks            utilization 57.1%, SLVT 1.6%, hold buffers 1.2%  utilization 57.1%, SLVT 1.6%, hold buffers 1.2%
flow stops                      func and shift                                   n/a
congestion                      124 gcells over, 122 on M6                       n/a (no global route of its own)
ECO allowance                   n/a                                              61 of 1,565, 19 of 19 macros in place
equivalence (flow's job)        placed netlist equal to the RTL                  routed netlist equal to the RTL
timing exceptions               func 11 lines, shift 11 lines, each matching     n/a
hand-off views                  11 views, models at SS, TT and FF                11 views, models at SS, TT and FF
hold endpoints                  worst 5.7 ps func, 7.7 ps shift (own timer)      worst 2.0 ps func, 3.1 ps shift (own timer)
=============================== ================================================ ================================================

Not part of either run: the bench at checkpoint depths 32 and 48, which CI runs, and the proof of
the reset exceptions (``make reset-static``), which was added after the release commit and ran on the
same layout (func and shift proved, capture mode failing as it must).
