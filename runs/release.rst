Clean sign-off runs
===================

Each run is one ``make signoff`` in a fresh clone with an empty ``build/``: revision A from synthesis to
GDS, A's whole sign-off and own checks and views, the ECO to revision B on A's routed database and the
parasitics of A's sign-off, then B's whole sign-off and own checks and views. From release 1.1 on, the
run then builds the 1 GHz grade from synthesis to GDS and runs its whole sign-off and own checks and
views, one sign-off at a time. Release 1.2 added the ECO to revision C, and release 1.3 the ECOs to
revisions D and D1, each on the database and sign-off parasitics of the level before it.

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

release2
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit 007a478, in a fresh clone with an empty ``build/``:
8,553 s (143 minutes) of wall time, exit 0. This is release 1.1. All three configurations passed the
release bars with nothing open, and the record check compared 20 figures of each with
``runs/signoff.csv`` and found every one as recorded (the grade's from run fast3, ``fast.rst``):

::

    SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: 8553 s, commit 007a478

Revision A's routed DEF from this run is byte for byte the one that release 1.0's commit 501164a builds:
A was rebuilt to ``14_final.def`` in a second fresh clone of 501164a and the two files compared with
``cmp``.

Every own check of the three passed. A's and B's came out as in release1 above; the grade's:

=============================== ================================================================
check                           1 GHz grade
=============================== ================================================================
scan shift                      17 chains, 12,510 flops, no error
four-state simulation           training and resets: 0 unknown control outputs
placed design checks            utilization 57.4%, SLVT 18.5%, floorplan targets
routed design checks            utilization 58.7% (9,444 um2), SLVT 20.7%, hold buffers 3.6%
flow stops                      func and shift
congestion                      97 gcells over, 87 on M6
equivalence (flow's job)        routed netlist equal to the grade's RTL
RTL equivalence                 the grade's RTL equal to A's, register by register
timing exceptions               func 11 lines, shift 11 lines, each matching
hand-off views                  11 views, models at SS, TT and FF
hold endpoints                  worst 9.2 ps func, 9.2 ps shift (own timer)
=============================== ================================================================

The grade's sign-off, from ``build/signoff/uop_cache_fast/report.json``:

::

    setup/func/SS   0.007273 ns, rename_ready to u_line_output.entry[3][56]$_DFFE_PP_/D
    setup/shift/SS  0.19181 ns, rst_n to u_verify_predictor.history[31]$_DFFE_PP_/D
    hold/func/FF    0.009159 ns, u_checkpoint_queue.g_entry[3].read_lost_q[0] to g_entry[22].read_lost_q[0]/SI
    slew/func/SS    0 pins over; worst sram_clock_tag0/A 0.1036 ns (at most 0.11)
    drop/VDD        1.7461 % (at most 3);  drop/VSS 1.5763 % (at most 3)
    power           115.2 mW on the run test=workload, mode func, corner TT
    frozen          ports, pins, outline, M8, V8, M9: 0 changes against A's routed DEF
    mutants         29 of 30 caught, 19 of 20 in control logic

At SS in func, 4,313 register endpoints and 276 output endpoints have under 176 ps of setup slack, 2,887
of them from rename_ready. The loop has +79.8 ps (u_tag_way0 to u_tag_way2's raddr_in[4]), the address
increment +82.5 ps, rst_n to rename_valid +131.0 ps and the core reset synchronizer to rename_valid
+128.8 ps.

The surviving mutant of the grade is new with its own output queue source: bit 66 of queue entry 1 stuck
at 1 as it shifts into entry 0 (survivor 23). The locked bench does not see it. ``make
rtl-equivalence-cases`` now holds it as a bad case, and the RTL equivalence job finds it unequal to A's
RTL, so the grade's proof against A catches it where the bench does not.

Not part of this run: the bench at checkpoint depths 32 and 48 and the early sign-off, which CI runs, and
the proof of the reset exceptions (``make reset-static``).

release3
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit 083bd36, in a fresh clone with an empty ``build/``:
12,309 s (205 minutes) of wall time, exit 0. This is release 1.2. The run rebuilt revision A, ran the ECO
to revision B on A's sign-off parasitics, the ECO to revision C on B's, and the 1 GHz grade, one sign-off at a
time; a CI run in another clone shared the machine during A's sign-off. The record check compared 20 figures
of each configuration with ``runs/signoff.csv`` (C's from run c1, ``eco_c.rst``):

::

    SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: 12309 s, commit 083bd36

A's routed DEF is byte for byte release 1.1's (run release2's, compared with ``cmp``), B's final DEF is
release 1.1's, and C's final DEF is run c1's. Every own check of C passed:

=============================== ================================================================
check                           revision C
=============================== ================================================================
scan shift                      17 chains, 12,522 flops, no error; the 12 added flops in chains
                                16 (4), 6 (4), 10 (3) and 9 (1)
four-state simulation           training and resets: 0 unknown control outputs and active mask
routed design checks            utilization 57.2%, SLVT 2.3%, hold buffers 1.2%, floorplan
ECO allowance                   569 added and 21 moved, 590 of 1,566; 19 of 19 macros in place
hold endpoints                  reports in func and shift at FF
timing exceptions               func 11 lines, shift 11 lines, each matching
equivalence (flow's job)        routed netlist equal to the synthesized one, that equal to the RTL
RTL equivalence                 C's RTL with way_disable and the mask at 0 equal to A's
hand-off views                  11 views, models at SS, TT and FF
=============================== ================================================================

C's sign-off, from ``build/signoff/uop_cache_c/report.json``:

::

    setup/func/SS   0.04487 ns, u_fill_unit.write_address[3]$_DFFE_PP_/QN to u_pointer_update.count[2]$_DFF_P_/D
    setup/shift/SS  0.27091 ns, rst_n to u_verify_predictor.history[17]$_DFFE_PP_/D
    hold/func/FF    0.001791 ns, fill_uop[166] to u_fill_unit.beat_uop[0][166]$_DFFE_PP_/D
    hold/shift/FF   0.002564 ns, scan_in[0] to u_fill_unit.beat_uop[1][60]$_DFFE_PP_/SI
    slew/func/SS    0 pins over; worst load_slew4173/A 0.11 ns (at most 0.11)
    drop/VDD        1.4953 % (at most 3);  drop/VSS 1.1931 % (at most 3)
    frozen          ports 0 changes; clock_tree: frozen.except allows 12 changes
    mutants         30 of 30 caught, 19 of 20 in control logic (survivor 92)

Every own check of A, B and the grade passed as in release2. The grade's figures are release2's, but for its
mutants: the bench's backpressure run now catches survivor 23, and sign-off counts 30 of 30 and 19 of 20 in
control logic.

Not part of this run: the bench at checkpoint depths 32 and 48 and the early sign-off, which CI runs, the
proof of the reset exceptions (``make reset-static``), and the bad cases of the equivalence jobs.

release4
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit cf50373, in a fresh clone with an empty ``build/``
(``build/`` a link to an empty folder): 14,356 s (239 minutes) of wall time, exit 0, peak memory
27.4 GiB of the machine's 47 GiB, on 15 cores. This is release 1.3. The run rebuilt revision A, ran the ECOs
to B, C and D each on the sign-off parasitics of the level before it, and D1's metal-only ECO on D's database
beside D's sign-off, and built the 1 GHz grade beside the chain; the six sign-offs ran one at a time. Every
sign-off ran with the release bars and compared its 20 figures with ``runs/signoff.csv`` (record), and the lock
check compared the limits with the locked ones:

::

    SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: 14356 s, peak memory 27.4 GiB
    make signoff: 18 of 18 steps passed, 0 not recorded
    make signoff: commit cf50373

The steps, from ``build/signoff/logs/steps.txt`` (a sign-off's time counts from the moment that it asked for
the one sign-off slot, so it includes the wait for the sign-off before it):

::

    build-a      pass     194 s  from      0 s
    build-fast   pass     323 s  from      0 s
    signoff-a    pass    2068 s  from    194 s
    build-b      pass      82 s  from   2262 s
    checks-a     pass     269 s  from   2262 s
    signoff-fast pass    4344 s  from    323 s
    checks-fast  pass     353 s  from   4667 s
    signoff-b    pass    4425 s  from   2344 s
    checks-b     pass     146 s  from   6769 s
    build-c      pass     150 s  from   6769 s
    signoff-c    pass    2435 s  from   6919 s
    build-d      pass     169 s  from   9354 s
    checks-c     pass     240 s  from   9354 s
    build-d1     pass     113 s  from   9523 s
    signoff-d    pass    2442 s  from   9523 s
    checks-d     pass     346 s  from  11965 s
    signoff-d1   pass    4420 s  from   9636 s
    checks-d1    pass     300 s  from  14056 s

The six sign-offs themselves ran 2,068 s (A), 2,405 s (the grade), 2,102 s (B), 2,435 s (C), 2,442 s (D) and
2,091 s (D1), 13,543 s of the 14,356; the rest is A's build before the first sign-off and D1's own checks
after the last. The peak of 27.4 GiB is the machine's used memory, sampled every 10 s
(``build/signoff/logs/memory.txt``).

A's routed DEF, B's final DEF and C's final DEF are release 1.2's byte for byte. Release 1.2's build folder was
not on this machine, so commit 083bd36 was checked out in a second clone and A rebuilt there from scratch
(``make gds``); B and C were rebuilt there with release 1.2's targets (``make eco`` and ``make c-synth eco-c``) on
copies of this run's A and B sign-off parasitics, and the three pairs compared with ``cmp``. Their SHA-256 sums,
for later releases:

======================= ================================================================
file                    SHA-256
======================= ================================================================
A ``flow/14_final.def`` e2ef76cb079c2a76a6c070b944fea9e3ff0bb71398e19a7e1dc87ff713e39a95
B ``eco/5_final.def``   d42d2cde7a41e89391e688c71a0e3394293f272f262c41fcc0d18aebd3d3b4e2
C ``eco_c/final.def``   62d7b994ee3f11229e2ff7e79413bc663462ec8640775c362567ca343e26a886
D ``eco_d/final.def``   daec96173fd89ce0d14793f59b2e86bd9cd37ec1e346c389be659d2ba5d58cdc
D1 ``eco_d1/final.def`` 7d6b55846f279f5833d5e6f333f53b307669b0a8680bd3d8c8f52a03c910ddcf
======================= ================================================================

Every own check of the six levels passed (``checks-*`` in the steps). Those of D and D1:

=============================== ===================================================== =====================================================
check                           revision D                                            revision D1
=============================== ===================================================== =====================================================
scan shift                      17 chains, 12,555 flops, no error; 33 added flops,    17 chains, 12,555 flops, no error
                                none removed
spare flop leaves               33 spare flops on 33 leaves, each reached from its    D's
                                clock port through buffers alone; the gated-leaf
                                case fails as it must
leaf arrival shift              33 leaves, at most 4.4 ps at SS and 2.5 ps at FF      n/a (no clock change)
four-state simulation           C's RTL and bench, not run again                      training and resets: 0 unknown core and APB samples
routed design checks            utilization 57.4%, SLVT 2.3%, hold buffers 1.2%,      utilization 57.4%, SLVT 2.3%, hold buffers 1.2%,
                                floorplan                                             floorplan
ECO allowance                   737 added and 0 moved, 737 of 1,055; every one of     n/a (sign-off's frozen base_layers: 0 changes)
                                C's 52,769 cells in place; 19 of 19 macros
D1 trial mapping                the change built from the core register group         n/a
hold endpoints                  reports in func and shift at FF (worst 1.98 and       reports in func and shift at FF
                                3.07 ps, own timer)
timing exceptions               func and shift, each matching                         func and shift, each matching
equivalence (flow's job)        routed netlist equal to the synthesized netlist of    routed netlist equal to the synthesized netlist of
                                C's RTL                                               D1's RTL, and that equal to the RTL
RTL equivalence                 D's RTL is C's                                        D1's RTL with the bit held at 0 equal to C's
hand-off views                  11 views, models at SS, TT and FF                     11 views, models at SS, TT and FF
=============================== ===================================================== =====================================================

D's and D1's sign-offs, from ``build/signoff/uop_cache_d/report.json`` and ``uop_cache_d1/report.json``:

::

    D   setup/func/SS   0.044906 ns, u_fill_unit.write_address[3]$_DFFE_PP_/QN to u_pointer_update.count[2]$_DFF_P_/D
        setup/shift/SS  0.27083 ns, rst_n to u_verify_predictor.history[17]$_DFFE_PP_/D
        hold/func/FF    0.00267 ns, fill_uop[166] to u_fill_unit.beat_uop[0][166]$_DFFE_PP_/D
        hold/shift/FF   0.003465 ns, scan_in[0] to u_fill_unit.beat_uop[1][60]$_DFFE_PP_/SI
        slew/func/SS    0 pins over; worst load_slew4173/A 0.11 ns (at most 0.11)
        drop/VDD        1.4957 % (at most 3);  drop/VSS 1.1941 % (at most 3)
        power           96.95 mW on the run test=workload, mode func, corner TT
        frozen          ports, pins, outline, clock_tree, placement, V7, M8, V8, M9: 0 changes
        mutants         30 of 30 caught, 19 of 20 in control logic
    D1  setup/func/SS   0.044906 ns, u_fill_unit.write_address[3]$_DFFE_PP_/QN to u_pointer_update.count[2]$_DFF_P_/D
        setup/shift/SS  0.27083 ns, rst_n to u_verify_predictor.history[17]$_DFFE_PP_/D
        hold/func/FF    0.002485 ns, fill_uop[166] to u_fill_unit.beat_uop[0][166]$_DFFE_PP_/D
        hold/shift/FF   0.00328 ns, scan_in[0] to u_fill_unit.beat_uop[1][60]$_DFFE_PP_/SI
        slew/func/SS    0 pins over; worst load_slew4173/A 0.11 ns (at most 0.11)
        drop/VDD        1.4957 % (at most 3);  drop/VSS 1.1941 % (at most 3)
        power           96.96 mW on the run test=workload, mode func, corner TT
        frozen          ports, pins, outline, clock_tree, base_layers, V7, M8, V8, M9: 0 changes
        mutants         30 of 30 caught, 19 of 20 in control logic

Every figure equals run spare1's (D, ``eco_d.rst``) and metal2's (D1, ``eco_d1.rst``) within the record check.

Not part of this run: the bench at checkpoint depths 32 and 48 and the early sign-off, which CI runs, the
proof of the reset exceptions (``make reset-static``), the bad cases of the equivalence jobs, and D's bench,
which is C's.

Memory of release4's sign-offs
------------------------------

Release 1.3 ran its six sign-offs one at a time. For the seven of release 1.4 their memory over time was
measured on release4's records: each tool session from the times of its command and log files in the
sign-off's folder, against ``memory.txt`` (the whole machine's used memory, every 10 s). Each sign-off runs
up to 15 jobs at once, so the figures are the machine's while a check was open, builds and own checks
beside it included, not the check's own.

===== =================================== ================ ================ ====================
level timing sessions: start, length, max DRC, max         IR drop, max     timing audits, max
===== =================================== ================ ================ ====================
A     +32 s, 752 s, 23.9 GiB              21.4 GiB         19.7 GiB         19.7 GiB
grade +32 s, 672 s, 26.5 GiB              24.0 GiB         23.2 GiB         24.0 GiB
B     +35 s, 509 s, 26.8 GiB              23.0 GiB         21.9 GiB         23.2 GiB
C     +24 s, 811 s, 27.4 GiB              23.1 GiB         23.1 GiB         23.1 GiB
D     +30 s, 756 s, 26.7 GiB              22.7 GiB         21.6 GiB         22.0 GiB
D1    +29 s, 798 s, 25.8 GiB              23.7 GiB         22.5 GiB         22.5 GiB
===== =================================== ================ ================ ====================

Every peak fell 345 to 470 s into the timing sessions, about 2.6 GiB a session. DRC, IR drop and routing
still reach 22 to 24 GiB after them, and once DRC and IR drop have written their results, with only the
timing audits left, no sign-off went above 13.1 GiB. ``scripts/signoff_steps.sh`` therefore starts a
sign-off when every running one has written its DRC and IR results and begun its audits, and its own peak
(27 GiB) and 3 GiB for builds and checks fit under 44 GiB with what the machine uses at that moment.
Two sign-offs overlap at most. A replay of release4's memory and marker files through the gate, with stub
steps, took 14,740 s with a peak of 38.5 GiB, and stretching each sign-off by a random 0.6 to 1.5 kept the
peak under 38.6 GiB. The first whole ``make signoff`` under the gate, release5, peaked at 38.6 GiB. E's sign-off alone (run ``hold2``) took
2,257 s and peaked at 26.6 GiB.

release5
--------

``make signoff SIGNOFF_FLAGS=--release`` at commit d14273d, in a fresh clone with ``build/`` a link to an
empty folder: 7,437 s (124 minutes) of wall time, exit 2, peak memory 38.6 GiB of the machine's 47 GiB, on
15 cores. It is the first whole run after the walk and reset mends of the RTL (``mend1.rst``), so every level
was laid out again from revision A, and the first with revision E and the memory gate. Every sign-off ran
with the release bars and passed, and 20 of the 21 steps passed. D1's own checks failed, so this run is no
release, and release 1.3 stays the last.

::

    SIGNOFF PASS uop_cache: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_d1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS uop_cache_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff: 7437 s, peak memory 38.6 GiB
    make signoff: 20 of 21 steps passed, 0 not recorded
    make signoff: commit d14273d

The gate started the grade beside C, D1 beside the grade, D beside D1 and E beside D, each once the
running sign-off had written its DRC and IR results (``gate.txt``). The sign-offs themselves ran 945 to
1,172 s each.

::

    build-a      pass      90 s  from      0 s
    build-fast   pass     190 s  from      0 s
    signoff-a    pass     974 s  from     90 s
    build-b      pass      44 s  from   1064 s
    checks-a     pass     276 s  from   1064 s
    signoff-b    pass     945 s  from   1108 s
    build-c      pass      94 s  from   2053 s
    checks-b     pass     164 s  from   2053 s
    signoff-c    pass    1071 s  from   2147 s
    build-d      pass     122 s  from   3218 s
    build-d1     pass      90 s  from   3340 s
    checks-c     pass     264 s  from   3218 s
    signoff-fast pass    1083 s  from   2913 s
    checks-fast  pass     237 s  from   3996 s
    signoff-d1   pass    1047 s  from   3690 s
    build-e      pass     122 s  from   4737 s
    signoff-d    pass    1082 s  from   4473 s
    checks-d1    FAIL     941 s  from   4737 s
    checks-d     pass     271 s  from   5555 s
    signoff-e    pass    1172 s  from   5501 s
    checks-e     pass     764 s  from   6673 s

Every figure of A, B, C, D1, E and the grade equals run ``mend1``'s, and D's and the grade's run ``mend2``'s,
at the precision of the README's tables. The figures that those runs left unmeasured:

===== ============== ================ ==============
level SLVT cells     hold buffer area IR drop, VDD,
                                      VSS
===== ============== ================ ==============
B     1.4%           1.2%             1.50%, 1.28%
C     1.7%           1.2%             1.50%, 1.28%
D     1.7%           1.2%             1.50%, 1.28%
D1    1.7%           1.2%             1.50%, 1.28%
E     1.6%           1.2%             1.50%, 1.28%
===== ============== ================ ==============

D's own checks passed, now that their spare flop count is the number of flops that D's spare stage logs
(30). With the first of those log lines removed, ``d-added-flops`` and ``d-spare-leaves`` each failed (30 flops
against 29), and with no log both stopped on the missing count.

D1's own checks failed on one item. The flow's equivalence job on D1's routed netlist against the synthesized
netlist of D1's RTL ended undecided (exit 2): the search for a relation between the registers used up its
share of the 1,200 s budget at 731 s, with the 29 unused spare flops left without partner. Every other D1
check passed, the RTL proof included. Run again alone on an idle machine, the job ended the same way at 563 s.
With a budget of 3,600 s and the search's share raised to 3,000 s, it ended the same way at 2,191 s.
Sign-off's own equivalence check proves the same routed netlist equal to the same synthesized netlist (12,566
of 12,566 registers' next states), and E's job, whose netlist holds D1's edit and the same spare flops, proves
in the same run. An undecided proof is no pass. A job with ``unread: spare``, which would have set the unused
spare flops aside, was refused by the checker, because that key needs ``golden_x: free``, and the reference
needs ``dont_care`` where the verify predictor reads past its tag table.

Since E holds D1's edit and adds only delay cells and tied spare cells, D1's routed netlist was then proved
against E's routed netlist (EQUIVALENT in under a minute), and E's job proves E's routed netlist against the
synthesized netlist of D1's RTL. Both steps are one-way (every start of the netlist acts as one of the
reference), so together they prove D1's routed netlist against that synthesized netlist. Commit c5d8d7e
makes this step part of E's own checks (``make d1-equivalence-e``) and leaves D1's with the synthesized
netlist against the RTL. On release5's layouts at that commit:

================================ ================================================================
call                             result
================================ ================================================================
``make own-checks-d1``           exit 0; the synthesized netlist of D1's RTL equal to the RTL
``make own-checks-e``            exit 0; E's routed netlist equal to that synthesized netlist, and
                                 D1's routed netlist equal to E's
``make d1-equivalence-e-cases``  exit 1 from the checker (not equivalent) for D's routed netlist,
                                 which lacks the refused bit, against E's; the case passes
================================ ================================================================

No whole ``make signoff`` has run these checks yet, so release 1.4 is still to be cut.

The routed DEFs, for later runs:

=========================== ================================================================
file                        SHA-256
=========================== ================================================================
A ``flow/14_final.def``     60e9193f575ffb1fe2e54ea612ed3e4bd0b2110f9d5cc3ae64d3a05d4b14dc34
B ``eco/5_final.def``       62b8af4d0329a7fcc58451b1f79e7df1d07d4553b5d97addb0ca7e1aa5f285f9
C ``eco_c/final.def``       3c1200b5b1e108648eaf52fc2f2e77f91722c5a3aae17c5ec26820d757d50ed3
D ``eco_d/final.def``       1ce44f94280edf48879ac47c6e10baa629c42c85f55776acd9d24c951b65071b
D1 ``eco_d1/final.def``     d37223302cc238da7a4b558a8b0b2a61040505939c98209cd83a326223bc63c8
E ``eco_e/final.def``       abb9e42b4c8759b4cd64df9bf940bd76f398930791abc59b82ab6a5a2cb1be7c
grade ``fast/14_final.def`` 8cc07108072bd6f973eb252c0ecc5c41bab38788b543de4b705faa3ba2c79574
=========================== ================================================================

Not part of this run: the bench at checkpoint depths 32 and 48 and the early sign-off, which CI runs, the
bad cases of the equivalence jobs, and D's bench, which is C's.
