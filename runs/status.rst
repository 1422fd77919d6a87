Status of uop_cache
===================

Every level of uop_cache, revisions A, B, C, D, D1 and E and the 1 GHz grade, ends SIGNOFF PASS with the release bars in run ``release5``, one ``make signoff`` at commit d14273d, after three faults of the RTL were mended and every level was laid out again from revision A (``mend1.rst``, ``release.rst``).
D1's own checks failed in that run, because the flow's equivalence job on D1's routed netlist ended undecided, so no release holds these layouts yet. D1's routed netlist is now proved through E's, and D1's and E's own checks pass on the same layouts at commit c5d8d7e (``release.rst``, release5).

Releases
--------

Release 1.3 is commit cf50373 (tag ``release-1.3``), and holds A to D1 and the grade with the three faults that ``mend1.rst`` describes.
Release 1.2, commit 083bd36, held A, B, C and the grade, release 1.1, commit 007a478, held A, B and the grade, and release 1.0, commit 501164a, held A and B.
Run ``release4``, one clean ``make signoff`` of commit cf50373 with the release bars, signed off release 1.3 (``release.rst``, section release4).

The RTL of A, B and the grade changed at e88db32, where the bimodal update was recoded and proved equal to the RTL before it, and at 0c60aec and 28ebef5, the walk and reset mends.
The grade's one source of its own, ``rtl/fast/line_output.sv``, is proved equal to A's register by register.
C's RTL is A's with the patch ``eco/c/rtl.patch``, D's is C's, and D1's is C's with ``eco/d1/rtl.patch``.

Figures and their sources
-------------------------

Every measured figure in the targets tables of the README comes from run ``release5``, whose sign-offs matched the figures that runs ``mend1`` and ``mend2`` wrote to ``signoff.csv`` (``--record``).
Where the source is the bench or the specification, the figure is the same for every configuration, because they share the function at the ports.
Skew at the port registers and insertion delay at each corner are sign-off's clock figures and the views' latency reports (Integration notes for uop_cache, section Clocks).

=============================== ======================================
target                          source
=============================== ======================================
setup, core clock               sign-off slack, func
setup, APB clock and scan shift sign-off slack, shift
hold at FF and SS               sign-off slack, both modes
maximum transition              sign-off electrical
SLVT share of cells             make routed-checks
hold buffers, share of area     make routed-checks
static IR drop per rail         sign-off ir (estimate)
power at TT, workload           sign-off power (estimate)
cells added and moved           sign-off frozen, make eco-allowance
next-line loop in one cycle     sign-off slack
line leaves after its index     specification, bench
override after the line's fetch specification, bench
peak delivery                   bench workload
utilization                     sign-off placement, make routed-checks
cell and tap area               make routed-checks
die area                        sign-off goals
die aspect                      sign-off goals, frozen
placed cells                    sign-off placement
port register skew              sign-off clocks
clock-pin slew at TT            sign-off clocks
mutants caught                  sign-off mutants
line and branch coverage        sign-off coverage
DRC, LVS, routing markers       sign-off drc, lvs, routing
=============================== ======================================

Closed
------

- The RTL at full size, with its specification, interface, design review and integration notes in ``doc/``.
- The self-checking testbench. Its 12 runs pass on the RTL and on the synthesized and routed netlists of all five revisions and the grade, and at checkpoint depths 24, 32 and 48. Lines and branches are fully covered. Of the mutants, 30 of 30 over all modules and 19 of 20 in control logic are caught on A's, C's, D1's and the grade's RTL. The backpressure run holds rename_ready low while the output queue moves up, which catches the grade's former survivor (bit 66 of queue entry 1 stuck at 1 as it shifts into entry 0), and the walk run requests walks with a line in its write window and beats queued.
- Equivalence of the five revisions' and the grade's netlists with their RTL (sign-off's equiv and rtl, and the flow's equivalence job), crossings, structure, DRC, LVS, routing, placement, the power grid, power and IR drop, and timing in both modes at SS, TT and FF.
- Revision B, a scripted ECO on A's routed database (``eco/``) that adds 30 cells and moves 31 against an allowance of 1,565, with macros, pins, outline, clock tree, logic and the grid-only layers unchanged (``eco_b.rst``).
- The timing exceptions, tabulated by mode in the specification, with a proof that both resets are static but at their synchronizers in func and shift (``make reset-static``).
- The 1 GHz grade. It has A's function, outline, pin map and M8 and M9 supply straps (sign-off's frozen check against A's routed layout), and is synthesized for 1000 ps with rename_ready as the last select of each output-queue register. Setup is +7.3 ps at SS and the next-line loop +79.8 ps, 704 of the 840 um2 that A's outline leaves are spent, and SLVT is 20.7% of cells (``fast.rst``).
- Revision C, way disable as a functional ECO on B's routed database (``eco/c``), specified in the specification's and the interface's Revision C sections. The edit adds 12 flops and 204 gates by query on register, port and pin names, and the stages add 569 cells and move 21 against an allowance of 1,566, with B's ports, pins, outline, clock tree and grid-only layers unchanged (``eco_c.rst``). The patched bench appends C's four phases to four released runs, so that the 12 released runs still run unchanged. C's RTL with way_disable and the mask held at 0 is proved equal to A's (``make c-rtl-equivalence``).
- Revision D, 707 spare cells in 43 groups on a grid that follows the register clusters, with a larger group at the core registers. They are added by an ECO on C's routed database (``eco/d``) with 30 hold delay cells, 737 of the 1,055 that 2% of C's cells allows, and no cell of C moved. Its 33 spare flops are scan flops in the clk chains, each on its own ungated register leaf with no port register and at least 8 ps of hold, and the leaves' arrivals moved by at most 4.4 ps at SS and 2.5 ps at FF (``eco_d.rst``).
- Revision D1, the sticky STATUS bit 20 for a refused way-disable write, as RTL, model and bench patches after C's (``eco/d1``). It is built from 14 spare gates and buffers and one spare flop of D by rewiring 32 nets on M1 to M7 (153.8 um of wire), with every cell and the fill of D in place (sign-off's frozen base_layers). The bench's two D1 phases follow two released runs and fail on seven broken copies of the RTL, and D1's RTL with the bit held at 0 is proved equal to C's (``eco_d1.rst``).
- The project's own checks of the five revisions and the grade: shift through all 17 scan chains, four-state simulation with no unknown control output after reset, utilization, cell mix and hold-buffer share, the floorplan targets, the ECO allowance, the hand-off views and the timing-exception count, each seen to fail on its bad cases in ``tests/cases``.

Open
----

These items are listed because no check fails on them.

Mutant survivors
~~~~~~~~~~~~~~~~

Two mutants survive, within the bars, on A's RTL in run ``mend1``, and the control one on C's too.

- Mutant 92 (control) is the pointer queue's full check. Its only effect is on a fifth queued pointer write, which needs confidence raises every cycle while fill writes hold the tag write port, and those writes only raise a confidence from 2 to 3, which fetch follows alike. No test has shown an output that it changes.
- Mutant 14 (all modules) holds the first stage of the APB reset's copy in the handshake at 1, so the handshake never sees presetn and answers a request that reaches it just after presetn falls. By reading the RTL (not simulated), the pclk side drops that request at its next edge, so the mutant performs at most one access about three clk cycles after presetn falls, where the interface allows one within two. No bench run asserts presetn in that window.

Walk timing
~~~~~~~~~~~

The walk run takes the walk to start with the first stretch of 12 cycles with fill_ready at 0.
A trace (not part of the bench) showed about 30% of its 48 trial walks landing in a write window with beats queued.
The bench accepts either order near the request and does not require a line filled after the walk to be found.

Capture mode
~~~~~~~~~~~~

No capture mode is constrained in revisions A to D1 or the grade.
In a capture cycle (scan_mode 1, scan_en 0) rst_n reaches flop data pins directly, and that timing is unchecked there.
Revision E constrains capture at the test rate and is signed off in it (Specification of uop_cache, section Revision E).
At-speed capture is constrained in no revision, since it needs the chip's clock controller.

Thin hold and transition in B and C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at FF in func is +0.6 ps in revision B and +1.8 ps in C, and B's worst transition, kept by C, is 109.9 ps against 110 ps.
Neither ECO bought margin beyond the measured flow-to-sign-off correlation.
Plain ``make eco``, without A's sign-off parasitics, times on the flow's own extraction and adds 524 cells and moves 39 (1.08%), still inside the allowance.

Lookup miss way in C
~~~~~~~~~~~~~~~~~~~~

No bench run can show the way that a lookup miss selects in C, and a copy of C's RTL that keeps way 0 passes every run.
The specification traces every reader of that way and states why none shows it (section Function with a way disabled).
The rename data outputs, which have no defined value while rename_valid is 0, can carry it then, and the remap covers a taken miss alone.
The miss way rests on sign-off's equiv and rtl of C's netlist against its RTL.

C's bench phases
~~~~~~~~~~~~~~~~

C's bench phases rely on a hand-kept list of bench variables that the restart between the released test and C's phase resets.
The trace comparison that showed each phase equal to its own run is not part of the bench.

Equivalence of C in two steps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's equivalence job compares C's routed netlist with the synthesized netlist of C's RTL, and that netlist with the RTL.
The equivalence checker found no relation between the registers of the edited netlist and the RTL in one step within 1,200 s (``eco_c.rst``, section Equivalence).

Length of make signoff
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's ``make signoff`` ran its six sign-offs one at a time, because one sign-off of this design peaks at about 26 GiB, and took 14,356 s (3.99 hours), 44 s inside the four aimed at; the sign-offs alone took 13,543 s of it.
Each sign-off peaks while its timing sessions, DRC and IR drop run, and stays under about 13 GiB once its timing audits have begun (memory over release 1.3's run, sampled every 10 s, against each check's folder).
With seven levels, ``scripts/signoff_steps.sh`` starts a sign-off only when every running one is past that point and the new one's peak fits under 44 GiB, so that two overlap where their peaks do not meet.
A replay of release 1.3's memory through that gate, with E's sign-off taken as D1's, gave about 14,700 s and a peak of 38.5 GiB. Run ``release5``, the first whole run under the gate, took 7,437 s with a peak of 38.6 GiB, its seven sign-offs taking 945 to 1,172 s each.
E's own sign-off (run ``hold2``) took 2,257 s and peaked at 26.6 GiB with own checks beside it.

D1's mutants and bench
~~~~~~~~~~~~~~~~~~~~~~

D1's mutants are drawn by sign-off over all of D1's RTL, and no mutant of the draw fell in the new register's logic.
The seven broken copies of ``make d1-bench-cases`` stand in for them.
The bench sees the bit only through STATUS reads after a write completes, so a bit that changed one cycle late would pass.

Hold moves in D and D1
~~~~~~~~~~~~~~~~~~~~~~

Hold in D and D1 moved by 0.2 to 3.2 ps on paths that neither change touches.
The port ends moved because the port budgets count from the register nearest the mean clock arrival, and D's spare flops moved that mean enough to pick another register, 0.9 ps later at FF and 3.1 ps at SS; one register path gained 0.6 ps from a spare flop's new clock wire beside its data net (``eco_d.rst``, section Hold moves on unchanged paths).
Any change that adds clock sinks can move every port's hold figure so, and D1's moved paths other than the port ends were not traced.

Spare flops
~~~~~~~~~~~

No spare flop is on pclk, since every pclk leaf clocks an APB port register.
Fifteen of D's 43 grid groups found no qualifying clk leaf within 15 um and have no spare flop in run ``mend1`` (Specification of uop_cache, section Spare flops).

Congestion
~~~~~~~~~~

In runs ``mend1`` and ``release5`` global routing leaves 142 gcells over capacity, 128 of them on M6, which detailed routing clears with no marker; in ``closure.rst`` (section Congestion) the 124 of run ``a1p`` lay at the edges of the data banks' columns.

DRC windows
~~~~~~~~~~~

Sign-off's DRC ran the deck on 97 of the die's 483 windows, as it does by default.

The grade
~~~~~~~~~

- The grade's ready path is its thinnest: +7.3 ps at SS from rename_ready to an output-queue entry. At SS, 4,313 register endpoints have under 176 ps, 2,887 of them from rename_ready. No run placed the queue nearer the pin (``fast.rst``, section Not done).
- The grade's hold repair spends 3.6% of its cell area on delay cells against A's 1.2%, and its hold at FF is +9.2 ps.
- The grade's global routing leaves 97 gcells over capacity, 87 on M6, under A's 124.

Metal-only changes
------------------

A later fix on D must be built from D's spare cells, with every cell and the fill in place and new wires and vias on M1 to M7 only, as D1 was.
From the spare cells it needs:

- gates of the types it maps to near the registers that it reads. The core register group holds 42 gates and buffers and two flops, and each of the other 42 groups 14 gates and buffers and at most one flop (Specification of uop_cache, section Revision D).
- a spare flop for each new register, already on an ungated clk leaf and in a chain, so that no clock or scan edit is needed. Its data input is then moved off the tie net.
- a spare buffer for every weak register output that it loads. A single new load about 8 um from an SDFHx1 output that stood at 93 ps added 20 to 35 ps at SS (run ``metal1``), so such an output hands a far load to the buffer, which drives the new ones.
- nets with names to connect to. Synthesized logic has none that stay meaningful, so a change reads register outputs (QN, inverted) or the named gates of C's edit.
