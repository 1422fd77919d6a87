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
