Revision D spare cells
======================

Revision D adds spare cells to C's routed database (Specification of uop_cache, section Revision D), so that
a later fix can be made in the metal masks alone. ``make eco-d`` runs the stages of ``eco/d`` and C's scan,
repair, routing and finishing stages on a copy of ``build/eco_c/final.odb``, timing on the parasitics of C's
sign-off run, and ``signoff/uop_cache_d.toml`` judges the result against C's limits with ``[frozen]`` started
from C's final DEF.

The groups
----------

The edit stage (``eco/d/spares.tcl``) counts C's 12,532 flops in 20 um tiles of the core. Tiles with 150
flops or more are register clusters and get a group at their flops' centroid (36); 40 um blocks without a
cluster and with at least 400 standard cells get one at their cells' centroid (6). The grid group within
12 um of the core register group, at (52.0, 192.2) um, gave way to it, and none lay under the data-bank
channel's soft blockages. Each group's cells were legalized into free sites around its point with C's cells
locked, and end within 1.0 to 3.8 um of the group's centroid.

Spare flops take a leaf of their region's clock. Of C's leaf nets, 442 are behind a clock gate or not clock
nets, 92 drive a buffer or gate, 313 clock one of C's 3,799 port registers, 16 have an end under 8 ps of hold at
SS or FF on C's sign-off parasitics, and 164 on clk qualify; every pclk leaf clocks an APB port register. Eleven
grid groups found no qualifying leaf within 15 um and have no flop, so 33 spare flops were placed, two at the
core registers, each on its own leaf.

Run spare1
----------

``make eco-d`` at commit 973465c (4 minutes), then ``signoff run signoff/uop_cache_d.toml --record``.
A rerun of the ECO gave the same final DEF byte for byte.

The scan stage put each spare flop in front of the chain flop nearest to it, which left their QN to SI links
short: the worst shift hold at FF on C's parasitics read -12.4 ps (``spare_32_flop_0/SI``) before repair. The
repair stage padded 14 such ends with delay cells, and the routed check another 16; setup needed no repair.

=============================== ======= =============================
cells (make eco-d-allowance)    count   against
=============================== ======= =============================
spare cells                     707     630 gates and buffers, 44 tie cells,
                                        33 flops; 77.3 um2
repair cells                    30      all hold delay cells
added                           737     1,055 (2% of C's 52,769): PASS
moved, removed, resized, Vt     0       every cell of C in its place
macros in place                 19      of 19
=============================== ======= =============================

Utilization rose from 57.2% to 57.4% (``make d-routed-checks``).

Sign-off's figures before (C, run ``release3``) and after (D, run spare1), each on its own extraction:

================== ======= ========================================== ======= ==========================================
check              C (ps)  C's worst path                             D (ps)  D's worst path
================== ======= ========================================== ======= ==========================================
setup, func, SS    +44.9   u_fill_unit.write_address[3] to            +44.9   the same path
                           u_pointer_update.count[2]/D
setup, shift, SS   +270.9  rst_n to u_verify_predictor.history[17]/D  +270.8  the same path
hold, func, FF     +1.8    fill_uop[166] to                           +2.7    the same path
                           u_fill_unit.beat_uop[0][166]/D
hold, func, SS     +13.4   retire_target[19] to                       +16.4   the same path
                           u_checkpoint_queue.retire_go_target[19]/D
hold, shift, FF    +2.6    scan_in[0] to                              +3.5    the same path
                           u_fill_unit.beat_uop[1][60]/SI
================== ======= ========================================== ======= ==========================================

No spare flop is on the leaves of those ends, which are port registers. D's worst hold ends moved by 0.9 to 3.0 ps
in their favour; where that comes from has not been traced, beyond the new wires beside them in the extraction.

=============================== ====================== ======================
figure                          C (release3)           D (spare1)
=============================== ====================== ======================
worst transition, SS            110 ps (load_slew4173) the same pin
clock pins                      12,551                 12,584
clock-pin slew at TT            33.1 ps                33.1 ps, the same pin
port register skew, clk, SS     15.3 ps                15.6 ps
IR drop, VDD and VSS            1.50%, 1.19%           1.50%, 1.19%
power at TT, workload           96.90 mW               96.95 mW
cell area (sign-off)            8,589 um2              8,669 um2
=============================== ====================== ======================

The touched leaves
------------------

Each spare flop adds one sink to its leaf. On the sign-off parasitics of C and of D, the clock arrival at the
other sinks of each touched leaf moved later by 0.7 to 4.4 ps at SS and by 0.1 to 2.5 ps at FF
(``make d-leaf-shift``); the largest shifts are on ``clknet_leaf_245_clk`` (+3.3 to +4.4 ps at SS),
``clknet_leaf_31_clk`` and ``clknet_leaf_164_clk``. After routing, the spare flops' clock pins have at most
45.4 ps of slew and lie within -0.9 to +2.4 ps of the other sinks of their leaf (finish stage report, flow
extraction). ``make d-spare-leaves`` lists each spare flop's leaf and the eight buffers between it and clk,
with no clock gate, and fails on a copy of the DEF with ``spare_2_flop_0`` moved behind a checkpoint entry's
clock gate (``make d-cases``).

Sign-off
--------

The first sign-off of run spare1 failed on ``frozen`` alone (``clock_tree: 33 changes``, the spare flops, added
sinks of the tree) and on the missing record; the configuration now lists the spare flops under
``frozen.except``. A second run ended when the machine ran out of memory, with D1's sign-off and a rebuild
running beside it. The third:

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 33 changes
    PASS  placement    4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uop_cache_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's equiv compared D's routed netlist with the synthesized netlist of C's RTL with no entry for the
spare flops, whose data inputs are tied low and whose outputs reach only the chains. Own checks on spare1's
build: 17 chains and 12,555 flops shifted, the 33 added flops each in a chain, utilization 57.4%, SLVT 2.3%,
hold buffers 1.2%, the allowance, the views, both modes' exceptions as in C, and the flow's equivalence job,
which proves D's routed netlist equal to the synthesized netlist of C's RTL (``make d-equivalence``). D's RTL,
bench and four-state check are C's and were not run again.
