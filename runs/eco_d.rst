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
in their favour, with nothing changed on their paths (section Hold moves on unchanged paths).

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

Hold moves on unchanged paths
-----------------------------

In release 1.3 (run ``release4``) hold slack moved between C and D on paths that have no added cell and no changed
connection. We read release4's sign-off outputs of C and D: the hold slack of every end and the path reports under
``timing/``, the extracted parasitics (one extraction, which sign-off reads at all three corners) and both final
DEFs. To split each path into its terms, we ran sign-off's timing again in openroad, on sign-off's own layout
database and parasitics of each level with ``constraints/func_b.sdc`` and ``shift_b.sdc`` and ``clock_tree_built``
set, and reported the worst hold path to every end whose slack moved by 0.2 ps or more: 4,738 ends in func at FF,
5,774 in func at SS and 3,385 in shift at FF. Each of these slacks equals sign-off's within 0.001 ps. A session in
the layout tool was not used, because there the port budgets took another reference register and the hold cell
``hold18811`` timed 0.35 ps faster than in sign-off.

The port budgets count from the clock pin of the register whose arrival, midway between early and late, lies
nearest the mean over clk's register sinks (``at_mean_arrival`` in the SDC). D's 33 spare flops and the shifted
leaves moved that mean from 190.97 to 191.07 ps at FF and from 325.93 to 326.11 ps at SS, so another register
became the nearest:

- at FF, ``u_next_line.lookup_address[25]`` in C and ``u_line_output.entry[3][174]`` in D, with early arrivals of
  177.551 and 178.464 ps
- at SS, ``u_checkpoint_queue.g_entry[16].provider_row_q[20]`` in C and ``u_verify_predictor.second_plain_end`` in D,
  with early arrivals of 298.841 and 301.918 ps

The midway arrivals of each pair differ by under 0.2 ps, but the two registers sit on different branches of the
tree, and their early arrivals lie at different distances below the midway ones (13.42 and 12.61 ps at FF). Hold from
every input port on clk therefore starts 0.913 ps later at FF and 3.077 ps later at SS, and hold to every output
port on clk is required that much later, in both modes. The pclk ports kept their reference register.
This is the whole move of the three worst hold ends in the table above (``fill_uop[166]``, ``retire_target[19]``,
``scan_in[0]``), whose data paths, capture clocks and library hold times changed by at most 0.06 ps. D1's
sign-off reports show a third reference register (``u_fill_unit.buffer_uop[4][10]`` at FF,
``u_checkpoint_queue.g_entry[13].history_q[52]`` at SS), 0.2 ps earlier at FF and 3.1 ps earlier at SS than D's,
and the same required times on those ends, whose slacks moved by -0.185 and -3.140 ps from D to D1. In a session
on D1's sign-off database and parasitics the mean moved by only 0.001 ps at each corner, enough to change the
nearest register. D1's paths were read from its reports and not traced.

The largest move in func at FF on a path with no added cell, no changed connection and no rerouted net is
+1.518 ps, from ``fill_kind[7]`` to ``u_fill_unit.beat_kind[1][7]/D`` (from +10.384 to +11.902 ps, and +4.367 ps at
SS). The twin end ``beat_kind[0][7]`` moves by the same amount. The path's cells, connections and routing are the
same in both DEFs. Of the move, 0.913 ps is the port reference. The other 0.605 ps comes from the new clock branch
of ``clknet_leaf_31_clk`` to ``spare_35_flop_0/CLK``:

- The branch runs on M4 two tracks from ``net138`` (``input138/Y`` to ``_63381_/B1`` and ``_63373_/B1``) for 4.3 um,
  at y 134.75 um from x 14.17 to 18.49 um. In D's extraction ``net138`` has 0.208 fF of coupling to
  ``clknet_leaf_31_clk`` and none in C's. Its total capacitance rose from 2.952 to 3.076 fF, while its resistance
  (635.6 ohm, 9 segments) did not change.
- ``clknet_6_2__f_clk``, which feeds leaf 31 and the capture leaf 35, gained 0.091 fF of coupling to the same
  branch, and the capture clock arrives 0.039 ps later.

Stage delays of that path in func at FF, on each level's sign-off parasitics from release4:

=================================================== ========= ========= ========
term                                                C (ps)    D (ps)    change
=================================================== ========= ========= ========
launch, reference clock pin (early)                 177.551   178.464   +0.913
``fill_kind[7]`` input to ``input138/A``            0.914     0.914     0
``input138`` (HB2xp67), load 3.556 and 3.681 fF     31.689    32.083    +0.394
``net138`` wire to ``_63381_/B1``                   1.294     1.344     +0.050
``_63381_`` (AO32x1), input slew 32.9 and 33.9 ps   18.890    19.089    +0.199
``_37830_`` wire to the D pin                       0.038     0.038     0
data arrival                                        230.376   231.933   +1.557
capture clock at ``beat_kind[1][7]/CLK``            203.216   203.255   +0.039
uncertainty and library hold time                   16.776    16.776    0
hold slack                                          +10.384   +11.902   +1.518
=================================================== ========= ========= ========

Metal fill plays no part, because the final DEF has no fill and sign-off extracts from a database read from that
DEF. No cell on the path changed size or threshold voltage.

We traced two paths stage by stage (the one above and ``fill_uop[166]`` to ``u_fill_unit.beat_uop[0][166]/D``) and
split two more into their terms (``retire_target[19]`` at SS and ``scan_in[0]`` in shift). The 4,738 ends that moved
in func at FF were sorted by the largest term of each path's change, without tracing each one:

- 2,789 have a spare flop on their launch or capture leaf (section The touched leaves)
- 1,393 are port paths, and every one has the 0.913 ps reference move (764 from inputs, 629 to outputs)
- 48 pass a spare or repair cell or a rewired scan net
- 104 have a different worst path in D
- 404 are register paths with the same cells and clock pins in both. In 71 the largest term is a data net's coupling
  to D's new or rewired nets, in 6 the router's detour of a data net (``_09186_`` gained 0.204 fF and 90 ohm, and its
  end ``u_checkpoint_queue.g_entry[12].target_row_q[60]/SI`` moved +1.020 ps), in 13 coupling to other neighbours,
  and in 314 the clock arrival terms.

Port hold figures can therefore move with any change that adds clock sinks or shifts their arrival, whatever happens
on the ports' own paths. Here the step was 0.9 ps at FF and 3.1 ps at SS. TT and shift at SS were not run again.
