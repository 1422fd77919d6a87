Power grid over the tag arrays
==============================

The project's own IR-drop check (``make ir-drop``) failed on the layout of ``route2``: VDD dropped 3.42%
(23.9 mV) and VSS 2.95% against 3%, worst at the supply pins of the tag arrays. Sign-off's own power and
IR checks cannot run (``signoff/pending``), so this check stands in.

Cause
-----

Two things built the drop up, as the voltage map of the check showed:

* A tag array draws 4.7 mW in its Liberty view on a width of 8.36 um. Its supply comes in on M4 stripes
  across that width, which the core's M5 straps, at a 5.4 um pitch, cross only once or twice a rail.
* The M8 and M9 mesh at a 16.2 um pitch spreads the current from each bump's feed points poorly.

Thirteen grid variants were tried on a copy of the routed database (about 23 s each) before choosing.
Dense M5 straps over the tag arrays alone brought VDD to 2.00%; the denser M8 and M9 mesh alone to
2.61%. The kit refuses M8 and M9 straps wider than 2.0 um, and only 1.6 um straps have been through its
DRC here, so the width stays 1.6 um.

Fix
---

``flow/pdn.tcl`` draws the M8 and M9 straps at an 8.1 um pitch (M9 straps fed by the bumps stay where
they were, and all 108 feed points still land on a strap of their rail), and gives the tag arrays a grid
of their own with M5 straps at 1.08 um over their supply pins, joined to M4 and M6. The flow was run
again from the power grid (``make route gds``, 4.5 minutes from the grid stage) in its own build folder.

Result
------

======================== ==================== ====================
figure                   route2               grid1
======================== ==================== ====================
IR drop VDD, own check   3.42%, 23.9 mV       1.45%, 10.2 mV
IR drop VSS, own check   2.95%, 20.7 mV       1.50%, 10.5 mV
setup, func SS           +62.9 ps             +58.7 ps
hold, func FF            +6.3 ps              +9.0 ps
hold, shift FF           +5.2 ps              +9.0 ps
router violations        0                    0
placed cells             51,998               51,319
SLVT cells               0.8%                 1.7%
delay cell area          1.4%                 1.3%
utilization (routed)     56.9%                56.8%
======================== ==================== ====================

Setup and hold of ``grid1`` are from ``signoff run ... --only slack,electrical,routing,grid``, which
passed all four checks; the IR figures are the own check's, with vectorless activity 0.2 at TT and each
macro at its specification estimate or its larger Liberty power. The whole sign-off run on this layout followed (``--out build/signoff/full4 --record``, 46 minutes)
and ended OPEN, with DRC, LVS, routing, the grid and every timing check passing and only power and IR
drop open, as before:

::

    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN uop_cache (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Sign-off gave setup +58.7 ps at SS, hold +9.0 ps at FF in both modes, a clock skew of 29.5 ps, port
registers within 11.5 ps of the mean arrival, and a clock-pin slew of 31.6 ps at TT. Its figures are in
``runs/signoff.csv``.
