Fixes of the second review
==========================

A second review of the plan worked six cases through it, and the bench that tests them found one more
fault (R20 to R26 in the design review). Each case got a directed check, first run on the RTL frozen at
28b5d2f:

============================ ======================================================================
case                         result on the RTL of 28b5d2f
============================ ======================================================================
R20 override_wait            failed: line 0x10120 followed by its branch target 0x10280 after its
                             not-taken micro-ops, 15 times
R21 lookup sweep             passed: the lookup's tag compare and data read fall in one cycle
R22 jumps loop               failed: a direct jump at micro-op 1 inside line 0x100a0
R23 trap_redirect            failed: a trap redirect with no entry to name was ignored, and fetch hung
R24 flush windows            passed: no younger line offered from the second cycle after a redirect
R25 walk_redirect            failed: a redirect at cycle 483 lost in a walk's pending window, no line
                             offered 400 cycles later
============================ ======================================================================

The bench's new wrong-path check then failed every run on the first fixed RTL: two lines of one 1 KiB
block met in a target row and took each other's successor, and a pointer into a replaced way followed a
plain micro-op. The same alias held the workload at 2.0 micro-ops a cycle. A line that ends with a plain
micro-op now predicts its next address without a table and is always checked against it, and the target
tag mixes in A[9:2]. The workload came back to 8.0.

Run
---

The RTL of 29135b6 went through the whole flow in ``build/flow`` (``make route gds``, about 3 minutes
from synthesis), and the layout through the whole sign-off (``signoff run signoff/uop_cache.toml --out
build/signoff/full5 --record``, 38 minutes), with the bench of e706759. It ended OPEN with 15 of 20
control mutants caught, so the bench got pseudo-LRU victim checks and a check that exception and trap
redirects train nothing (74b0dff), and the whole sign-off ran again on the same layout (``--out
build/signoff/full6 --record``, 34 minutes). Its figures are in ``runs/signoff.csv`` and below:

::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    SIGNOFF OPEN uop_cache (not signed off): 26 passed; open: power, ir

Result
------

=========================== ==================== ====================
figure                      grid1                fix1
=========================== ==================== ====================
setup, func SS              +58.7 ps             +53.4 ps
hold, func FF               +9.0 ps              +4.5 ps
hold, shift FF              +9.0 ps              +6.3 ps
placed cells                51,319               52,170
cell area                   8,411 um2            8,527 um2
utilization                 56.8%                57.1%
SLVT cells                  1.7%                 1.6%
hold buffer area            1.3%                 1.2%
clock skew                  29.5 ps              25.5 ps
IR drop VDD, own check      1.45%                1.49%
IR drop VSS, own check      1.50%                1.53%
workload                    8.0 a cycle          8.0 a cycle
mutants, all / control      27/30, 16/20         26/30, 19/20
=========================== ==================== ====================

The fixes added 276 cells at synthesis (38,124 against 37,848), among them the 64-bit retired history and
an exit code in each checkpoint entry; placement and repair brought the rest of the 851. Hold at FF fell to
+4.5 ps, met with the 5 ps uncertainty of revision A. With revision B's 10 ps it would be about -0.5 ps,
which the ECO has to recover.

Not run or open: sign-off's power and IR checks still refuse the locked macro power of 0.0 mW (tried again
with sign-off 1.6d), and the project's own check stands in.
