Walk and reset mends, and every level laid out again
====================================================

Three faults of the RTL were mended, and since each is in A's RTL, every level was built again from
revision A: A and the grade by a new run from synthesis, B to E by their ECO stages on the new base. The
run ``mend1`` signed off every level at commit b6052ba, one sign-off after another beside at most one more.

The faults
----------

- A plain line whose stale pointer fetched a wrong successor reached rename unkilled when an invalidate walk
  started between the successor's index and the line's decision. The verify predictor compared only outside
  a walk, although lines indexed before a walk still leave. It now compares during a walk too, and the walk
  drops only the restart (Specification of uop_cache, section Override).
- A walk that started in the cycle of an override's decision left the previous restart's checkpoint under the
  override pulse, so the kill named an older line (149 cycles older in one run) and the checkpoint queue freed
  the entries after it. The kill's checkpoint is now loaded with every decision.
- The asserting edge of rst_n and presetn reached the write enables of registers that those resets keep
  (CONTROL, STATUS bits 1 and 20, walk_request, way_disable) and the response registers, untimed to clk.
  The handshake now sees each reset through a two-flop copy, so a write is performed whole or not at all.

Tests before and after
----------------------

================================= ======================================== =========================
test                              before the mend                          after
================================= ======================================== =========================
overrides run, walk_override      no kill of P (checkpoint 19) by R+9; the PASS at checkpoint depths
phase                             line at P + 0x420 followed it            24, 32 and 48
overrides run, walk_kill phase    kill of checkpoint 13, B is checkpoint 3 PASS at 24, 32 and 48
``make reset-kept``, synthesized  presetn on clk: 36 pins (A), rst_n: 33   PASS at A, C and D1
netlists                          pins (A), 37 (C), 38 (D1)
================================= ======================================== =========================

The two walk phases run after the overrides run's own test, since sign-off allows twelve bench runs
(``+walk_phases``). Each phase fails on the RTL before the mend at all three checkpoint depths, and each
half of the mend alone still fails both phases, because the two faults meet in the same cycles.
``make reset-kept`` proves, on each reset synchronizer's output while it asserts, that every input of a
register that the reset keeps is either constant or independent of it. Its bad cases (the two-flop copies
bypassed, and a synchronizer that the query misses) were seen to fail.

The proof of static resets, ``make reset-static``, had compared with ``-ignore_gold_x``. A two-input check
(``a & b`` against ``a | b``) passes with it and fails without it, so the option hid every difference where
the first copy was 0. It is gone. In shift the reset pin now reaches the first stage of the handshake's
copies, which the proof exempts as it does the synchronizers. On A's routed netlist of this run it passes in
func and shift, and its three bad cases (capture mode, a scan flop under no pattern, the copy renamed) fail.

The layout chain
----------------

Every ECO of B to E ran again on the new base, timing on the parasitics of a sign-off run of the level
before it (``--only parasitics,slack,electrical``, whose extraction is the whole run's). Three scripts needed
a change for the new base, and none is left unused:

- B's transition repair split two nets behind a BUFx4 at the far loads' midpoint, and each stayed over
  110 ps at SS once routed (126 ps behind an AO221x2, 117 ps at an FAx1 output). Every load of a split net
  now moves behind the buffer, placed beside the driver.
- D1's edit handed a fixed scan input to a spare buffer, and the new scan order put that input elsewhere.
  Each spare buffer now takes the load of its register farthest from it.
- E's spare count read the tie cells that D's repair adds and names after the spare flops.

A stale GDS also came to light: B was run twice in one session, and the GDS rule followed the DEF, whose rule
has no recipe, so make left the first run's GDS. Sign-off's DRC and LVS found 5,235 wires of the database
missing from it. Each GDS rule now follows the database.

Sign-off
--------

Run ``mend1`` built every level from a clean ``build/`` at commit b6052ba, each ECO on the layout before it,
and ran each level's whole sign-off with ``--record``. A, B, C, D1 and E ended SIGNOFF PASS. The build folder
was lost with the machine before D's and the grade's sign-offs ended, so those two ran in run ``mend2``: every
layout rebuilt from committed files at commit 7c45b3c, which changes no RTL, constraint or layout script
since b6052ba. In ``mend2`` the slack of A, B and C, measured by sign-off's parasitics and slack checks on
the rebuilt layouts, equals ``mend1``'s whole runs to the femtosecond (setup and hold to 1 fs in the record), so D's and the grade's sign-offs judge
the layouts that ``mend1`` built.

======== ======= ======== ========== ============ ======== ============== ===========================
level    run     verdict  setup, SS  shift setup  hold FF  cells added,   own checks
                          func (ps)  (ps)         (ps)     moved
======== ======= ======== ========== ============ ======== ============== ===========================
A        mend1   PASS     +51.7      +209.1       +9.5     n/a            passed
B        mend1   PASS     +50.4      +209.1       +4.7     52 of 1,495    passed
C        mend1   PASS     +41.9      +232.9       +4.7     657 of 1,496   passed
D        mend2   PASS     +41.5      +232.9       +4.7     769 of 1,009   passed in release5
D1       mend1   PASS     +41.5      +232.9       +4.7     none           one undecided, release5
E        mend1   PASS     +41.5      +232.9       +6.7     339 of 1,537   passed, in two parts
grade    mend2   PASS     +15.3      +262.3       +4.0     n/a            passed, see below
======== ======= ======== ========== ============ ======== ============== ===========================

E's own checks ran in two parts, the second with ``ECO_E_SPEF_DIR`` naming the parasitics of D1's
sign-off, which make had taken as out of date and would have rebuilt E from.

The grade's routed scan check failed in ``mend2``: chain 13 passes through a CKINVDCx20 that the routed repair
placed as a data buffer, and the chain checks followed only BUF, INV and HB masters. Both chain checks now
follow CK-prefixed buffers and inverters (commit 7c45b3c); the grade's routed check then passed, and with that
inverter's input cut it failed again on chain 13. Every other own check of the grade passed in the same call.

In ``mend2`` sign-off's placement, power, IR and clock checks were also run on B, C and D1 (``--only``), and its
mutant and coverage checks on B, C and D1: 29 of 30 and 19 of 20 mutants caught in each, the survivors being
mutants 14 and 92, and 100% of lines and branches. No report of ``mend1`` or ``mend2`` gives the cell mix of
B, D, D1 or E, or E's IR drop. Run ``release5`` measured them (``release.rst``, release5).

D's own checks (``make own-checks-d``, ``mend2``) failed: ``d-added-flops`` and ``d-spare-leaves`` expected the
33 spare flops of the old layout, and D's ECO placed 30 on this one. Their count is now the number of flops
that D's spare stage logs (commit d14273d), and they passed in run ``release5``, which also ran D1's own checks
on these layouts for the first time (``release.rst``, release5).
