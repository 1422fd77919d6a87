Integration notes for uop_cache
===============================

uop_cache is the micro-op cache of one core, hardened as a block of 229.32 x 201.32 um in ASAP7 with 19 SRAM macros and about 50,000 standard cells.
The chip places 96 copies of it.
The block is delivered in six revisions of the same outline and pins, and a speed grade.
Revision A is the routed design at the specification's targets.
Revision B is a timing ECO of A for the tighter hold uncertainty and transition limit of the revised aging guard band, and it keeps A's pins, LEF, power grid and clocks.
Revisions C, D, D1 and E, and the 1 GHz grade, have sections of their own below.
A chip that times the block flat and tests it should take revision E (section Revision E).

These notes give what the chip team needs to place, connect, clock, reset, test and power the block.
What the block does at its ports and registers is specified in Interface of uop_cache.
Figures below were measured on the routed database of Revision A in run release5 at commit d14273d unless a row names another run.

Hand-off views
--------------

``make views`` writes the views of each revision into ``build/views/a``, ``b``, ``c``, ``d``, ``d1`` and ``e``, and those of the grade into ``build/views/fast``.

===================== ========================================== ==============================================================
view                  files                                      contents
===================== ========================================== ==============================================================
layout                uop_cache.gds                              the routed block with the kit's cell layouts merged
abstract              uop_cache.lef                              outline, pins and routing obstructions
timing models         uop_cache_ss.lib, uop_cache_tt.lib,        functional mode, one corner each, written without the input
                      uop_cache_ff.lib                           driving cell of the block's constraints
netlist               uop_cache.v                                the routed netlist without supply pins, taps and fillers
parasitics            uop_cache_ss.spef, uop_cache_tt.spef,      one per corner, extracted from the routed layout
                      uop_cache_ff.spef
constraints           uop_cache_func.sdc, uop_cache_shift.sdc    the block's own constraints of each mode
===================== ========================================== ==============================================================

The kit has a single set of extraction rules, so the three SPEF files carry the same parasitics.
The SRAMs have one typical Liberty view, which serves at every corner, so every arc of a timing model that starts or ends at an SRAM is an estimate.

Pins
----

Pins follow the data flow.
Fill and miss are on the west edge, lines to rename on the east, redirect and retire on the south, and APB, clocks, resets and scan on the north.
West and east pins are on M4 and M6, north and south pins on M5 and M7, and the block's signal wiring stays on M7 and below.
Each group is held to its stretch of the edge, and within it the pin placer orders pins for short wires, so buses are not in bit order.
The LEF gives every pin's place.

Positions are pin centres in um, along the edge from the die's lower-left corner (x on the north and south edges, y on the west and east edges).

======================== ====== ===== ===== ================ ======
pins                     dir    count side  span (um)        layers
======================== ====== ===== ===== ================ ======
apb_* and pclk, presetn  in/out 87    north 2.03 to 50.45    M5, M7
scan_in, scan_out        in/out 34    north 50.51 to 96.27   M5, M7
scan_en, scan_mode       in     2     north 88.91, 57.52     M5
rst_n                    in     1     north 110.10           M7
clk                      in     1     north 115.21           M5
fill_* (inputs)          in     321   west  60.43 to 150.93  M4, M6
fill_ready               out    1     west  131.09           M6
miss_address, miss_valid out    49    west  151.02 to 181.16 M4, M6
rename_* (outputs)       out    588   east  53.52 to 198.64  M4, M6
rename_ready             in     1     east  105.90           M4
redirect_*               in     59    south 100.91 to 174.16 M5, M7
retire_*                 in     57    south 103.79 to 174.25 M5, M7
======================== ====== ===== ===== ================ ======

There are 1,201 signal pins: 125 north, 371 west, 589 east and 116 south.
Pin shapes are 0.084 x 0.024 um on M4, 0.024 x 0.084 um on M5, 0.069 x 0.032 um on M6 and 0.032 x 0.069 um on M7, and no pin lies within 2 um of a corner.
M8 and M9 carry only the block's power grid.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, 28 for VDD and 28 for VSS, each 1.6 um wide, running north to south over the whole core at a pitch of 8.1 um for each rail.
VDD straps are centred at x = 7.36 + 8.1 k um and VSS straps at x = 4.16 + 8.1 k um (k = 0 to 27).

The sign-off configuration feeds each rail from the bump pattern below, with the rows of each rail 50 um apart, VSS rows 25 um above VDD rows and VSS columns between VDD columns.
Each bump feeds the M9 strap of its rail at three points 6 um apart, as a 16 um pad does.

====== ================================================= =========================== =======
rail   strap centres fed (x, um)                         bump centres (y, um)        bumps
====== ================================================= =========================== =======
VDD    7.36, 72.16, 120.76, 169.36, 217.96               15, 65, 115, 165            20
VSS    36.56, 85.16, 133.76, 182.36                      40, 90, 140, 190            16
====== ================================================= =========================== =======

The chip must feed the straps at these places, or more densely, for the block's figure to hold.
The block's static drop limit is 3% of the supply on each rail.
Sign-off's drop check on revision A (run release5) gives 1.50% (10.5 mV) on VDD and 1.28% (8.95 mV) on VSS, at the power of the workload run over its steady window: 96.6 mW at TT, of which the macros take 78.4 mW and the clock tree 3.8 mW.
Both figures are estimates, because the SRAMs have typical-only views.
The block's drop adds to the drop of the chip's grid and package, so the chip's limit has to be shared out between the two levels, and the chip's own budget must leave 3% of the supply to the block.

Clocks
------

=========== ======== ======== ==================================================================
clock       func     shift    what it clocks
=========== ======== ======== ==================================================================
clk         1176 ps  10 ns    everything but the APB block, 12,438 flops and the 19 SRAMs
pclk        10 ns    10 ns    the APB block, 86 flops
=========== ======== ======== ==================================================================

The two clocks are asynchronous to each other, and every path between them passes a synchronizer or a handshake inside the block.
The block is timed with 35 ps of setup uncertainty and 5 ps of hold uncertainty (10 ps in Revision B), a transition limit of 150 ps (110 ps in Revision B) and 5% derates early and late (10% on the SRAMs).
Both clocks must run while the resets are asserted, because the flops take their resets synchronously.
Outside reset either clock may stop while the other runs.
A core register access then completes within 12 pclk cycles after clk runs again.

The chip balances its clock to the block with the insertion delay from each clock pin to the block's register clock pins.
The figures below are the rising-edge arrivals at SS, TT and FF, each corner in a session of its own, with propagated clocks on the routed database and its extracted parasitics.
They count from an ideal edge at the pin, with the constraints' 5% late derate and without an input driver, so the chip adds its own driver.
With the BUFx2 driver that the block's constraints assume on the pin, the mean clk figure at SS is about 9 ps larger (310.8 ps).

====== ================= =============== ================= ===============
corner clk flops         clk flops, mean clk SRAMs         pclk flops
====== ================= =============== ================= ===============
SS     284.0 to 323.2 ps 301.7 ps        256.2 to 281.2 ps 47.0 to 48.1 ps
TT     212.3 to 243.4 ps 224.5 ps        192.5 to 215.5 ps 35.4 to 36.4 ps
FF     168.8 to 199.0 ps 181.1 ps        156.5 to 178.6 ps 28.8 to 30.0 ps
====== ================= =============== ================= ===============

The SRAMs are on the register tree but load it with the clock pin capacitance of their typical-only view.

Hold inside the block is thin in revisions B to D1: its worst func slack at FF is +4.7 ps over the 10 ps uncertainty in each, each figure from the block's sign-off alone with its own extraction (see each revision's table below).
Flat timing of the chip, with the chip's clock edges at the pins, its parasitics at the port nets and its own OCV, can read these paths lower; the block has not been timed inside a chip.
The chip team should time hold at FF flat, or with the block's netlist and SPEF, before it takes the timing models' hold figures as the block's.
Revision E keeps at least 6 ps over the uncertainty at every end, in every mode at FF and SS, for that loss (section Revision E).

Port budgets
------------

Every functional port is registered next to its pin.
Budgets count from the mean clock arrival at the block's registers as the constraints work it out, with their driver and derates.
At SS on this database that mean is 310.8 ps for clk and 60.2 ps for pclk, so a chip register clocked at that arrival sees the budget as given.
Input delay is the time that the outside may take after that edge, and output delay is the time that the outside needs before the next one.
Every minimum delay is 0.
The block's hold checks assume that an input changes no earlier than that edge, and the outside may not assume that an output changes later than it.
The constraints assume a BUFx2 driving every input and a load of 5 fF on every output.

=========================== ====== ====== ===== =========== ============
ports                       side   clock  mode  input max   output max
=========================== ====== ====== ===== =========== ============
fill_* inputs               west   clk    func  530 ps
fill_ready                  west   clk    func              530 ps
miss_*                      west   clk    func              470 ps
rename_ready                east   clk    func  590 ps
rename_* outputs            east   clk    func              590 ps
redirect_*                  south  clk    func  645 ps
retire_*                    south  clk    func  470 ps
apb_*                       north  pclk   func  4 ns        4 ns
scan_in, scan_out[15:0]     north  clk    shift 4 ns        4 ns
scan_in, scan_out[16]       north  pclk   shift 4 ns        4 ns
=========================== ====== ====== ===== =========== ============

scan_mode and scan_en are static in each mode.
rst_n and presetn carry no input delay, because the block bounds the path from each reset pin to its synchronizers at 1176 ps and releases the reset on its own clock.

Resets
------

rst_n resets the core clock domain and presetn the APB clock domain, each active low.
Each pin may be asserted at any time, asynchronously to both clocks, and each is released through a two-stage synchronizer inside the block, so its release need not be timed to any clock either.
Hold each reset low for at least two cycles of every clock that it reaches, with the clocks running, because the flops take the synchronized reset at a clock edge (rst_n reaches clk, and presetn reaches pclk and clk).

Each domain can be reset alone, while the other keeps running (Interface of uop_cache, section Resets):

- From the moment rst_n falls, fill_ready, rename_valid, rename_kill_valid and miss_valid are 0 and redirect and retire are ignored. Two clk cycles after rst_n rises the core leaves reset, walks all 64 sets in 64 cycles and only then raises fill_ready, while the verify predictor clears its tables over 256 cycles. The APB registers keep their values, and an APB access to a core register that meets the core reset completes as Interface of uop_cache, Resets, gives.
- From the moment presetn falls, apb_pready is 0, SCRATCH returns to 0 and an access in progress is dropped. The APB block leaves reset on the second pclk edge after presetn rises. The core keeps running with CONTROL as it was.

No port accepts or offers a transfer while the logic behind it is in reset.
In test modes scan_mode at 1 bypasses both synchronizers, so the tester drives the resets directly.

Scan
----

Every flop is scanned except the 14 synchronizer stages, in 17 chains stitched by location after placement.
Chain n runs from scan_in[n] to scan_out[n].
Chains 0 to 15 are on clk and cover sixteen slices of the core from west to east, and chain 16 is on pclk and covers the APB block.
No chain mixes clocks, and none ends on a synchronizer.

=============================================== ====== ========== ============================
chains                                          clock  flops      scan_out after a full shift
=============================================== ====== ========== ============================
0, 4, 8, 12                                     clk    776 each   scan_in as shifted in
1 to 3, 5 to 7, 9 to 11, 13 to 15               clk    777 each   scan_in inverted
16                                              pclk   82         scan_in as shifted in
=============================================== ====== ========== ============================

The scan flops have only an inverting output, so every stage inverts and a chain of odd length delivers its data inverted.
The table gives the chains of A, B and the grade. C, D, D1 and E have longer chains (see their sections), so their polarities follow from their own lengths by the same rule.
While the chains shift, scan_mode and scan_en are 1, both clocks run at 10 ns and the tester holds every functional input still.
Clock gates pass the clock while scan_en is 1, and the SRAMs' write and chip enables are held off, so shifting never writes an SRAM.
The functional outputs follow the chain contents while shifting and must not be strobed.

Estimates
---------

These figures rest on the SRAMs' typical-only Liberty views and are estimates:

- setup and hold of every path that starts or ends at an SRAM, in the block's sign-off and in the timing models
- power, and the IR drop that follows from it
- the SRAM column of the insertion delays, through the SRAMs' clock pin load

Revision B
----------

Revision B differs from A only by a timing ECO on A's routed database for a hold uncertainty of 10 ps and a transition limit of 110 ps.
Cells are added, resized or moved, while the macros, pins, power grid, clock-tree topology and function stay frozen.
Its pins, LEF, supply pins and clocks are therefore A's, and it takes A's place, bumps and clock balancing.
Its own views are in ``build/views/b``.

====================================== ======================================== ========================================
figure                                 revision A                               revision B
====================================== ======================================== ========================================
worst setup slack at SS, func          +51.7 ps                                 +50.4 ps
worst hold slack at FF, func and shift +9.5 ps, +9.5 ps (5 ps unc.)             +4.7 ps, +4.7 ps (10 ps unc.)
largest transition at SS               139.9 ps (limit 150)                     109.7 ps (limit 110)
standard cells added and moved         n/a                                      41 added, 11 moved, 26 resized
clk latency at SS, TT, FF (report)     223.3-323.2, 168.4-243.4, 137.3-199.0 ps 223.3-323.2, 168.4-243.3, 137.3-198.9 ps
pclk latency at SS, TT, FF (report)    39.6-48.1, 30.0-36.4, 24.7-30.0 ps       the same
IR drop on VDD and VSS                 1.50%, 1.28%                             1.50%, 1.28%
power at TT, workload                  96.61 mW                                 96.60 mW
====================================== ======================================== ========================================

The figures come from run release5 at commit d14273d, in which every level ended SIGNOFF PASS.
The latencies are ``report_clock_latency`` in each corner's view session, from an ideal edge at the pin with the constraints' derates and without the input driving cell, so they differ slightly from the nominal table above.
For the chip, B's clk latency is within 0.1 ps of A's at every corner, and its pclk latency is A's.

Speed grade at 1 GHz
--------------------

The grade (``uop_cache_fast``) runs clk at 1000 ps and takes A's place on the chip.
Its outline, pin shapes, LEF pins and M8 and M9 supply straps are A's, so the bumps, pin map and supply feeds above hold for it unchanged, and sign-off's frozen check proves that against A's routed layout.
Its function at the ports is A's, cycle for cycle.
Inside, it is synthesized, placed and routed again, so its netlist, clock tree, timing models and parasitics are its own, in ``build/views/fast``.

What differs for the chip team:

- Timing models: use the grade's Liberty views, built at 1000 ps with a hold uncertainty of 10 ps and a transition limit of 110 ps. Port budgets in picoseconds are A's, and the crossing and reset bounds are 1000 ps.
- Clock insertion delay: the grade's tree is its own. The table below gives the arrivals at each corner, so the chip balances its clock to the grade with these figures and not with A's.
- Power: the grade draws 115.1 mW at TT on the workload run against A's 96.61 mW, because its clock is 18% faster, its SRAM estimates are scaled to 1 GHz and it has more and faster cells. The chip's supply and drop budget must allow for that; the block's own static drop is 1.75% on VDD and 1.49% on VSS, against A's 1.50% and 1.28%.

====================================== ========================================
figure                                 grade (run release5)
====================================== ========================================
worst setup slack at SS, func          +15.3 ps, rename_ready to the output queue
worst hold slack at FF, func and shift +4.2 ps and +4.0 ps (10 ps unc.)
largest transition at SS               97.1 ps (limit 110)
clk latency at SS, TT, FF (report)     248.9-345.1, 187.1-256.4, 152.0-206.9 ps
pclk latency at SS, TT, FF (report)    39.4-48.0, 29.8-36.0, 24.4-29.2 ps
IR drop on VDD and VSS                 VDD 1.75%, VSS 1.49%
power at TT, workload                  115.1 mW
====================================== ========================================

The rising-edge arrivals at the clock pins, from ``reports/clock_arrivals_CORNER.rpt`` of ``make views`` in run release5, each corner in a session of its own, with the constraints' derates and without the input driving cell:

====== ================= =============== ================= ===============
corner clk flops         clk flops, mean clk SRAMs         pclk flops
====== ================= =============== ================= ===============
SS     300.0 to 345.1 ps 317.7 ps        287.2 to 306.3 ps 46.9 to 48.0 ps
TT     222.9 to 256.4 ps 236.1 ps        215.5 to 231.0 ps 35.1 to 36.0 ps
FF     177.5 to 206.9 ps 189.9 ps        173.4 to 188.8 ps 28.3 to 29.2 ps
====== ================= =============== ================= ===============

The SRAM figures and every SRAM arc of the grade's timing models are estimates, as for A.

Revision C
----------

Revision C adds way disable (Interface of uop_cache, section Revision C: way disable), so that a core whose tag array or data bank fails at test still ships with the ways that work.
It is a functional ECO of B's routed database: its pins, LEF, power grid and straps, clock tree buffers and outline are B's, and its hand-off views come from ``make views`` into ``build/views/c``.
Only its netlist, timing models, SPEF and GDS change, so the chip swaps those files and keeps the placement, routing channels and supply connections of B.

What the chip team must add:

- Program the mask after presetn: write CONTROL bits 5:2 with the ways that failed at test (bit w for way w, under strobe 0, never all four), then start a walk with COMMAND bit 0, and wait for STATUS.walk_busy to read 0. STATUS bits 19:16 then read the mask in use.
- The mask holds over every rst_n, because only presetn clears CONTROL bits 5:2, so a core reset needs no reprogramming. A presetn alone clears bits 5:2 but leaves the mask in use until the next rst_n or walk, so software that asserts presetn must write bits 5:2 again before either.
- A CONTROL write that would set all four bits leaves bits 5:2 as they were, so that one way is always enabled.
- With bits 5:2 at 0 the block behaves as B in every cycle.

No port is added or removed, and the new registers are internal: the held write data loads from apb_pwdata on pclk, as SCRATCH does, and way_disable and the mask reach apb_prdata only through the core's response register.
C's timing models are written from C's routed database in the same way as B's; their arcs have not been compared with B's.

====================================== ========================================
figure                                 revision C (run release5)
====================================== ========================================
worst setup slack at SS, func          +41.9 ps
worst hold slack at FF, func and shift +4.7 ps and +4.7 ps (10 ps unc.)
IR drop, worst rail                    1.50%
power at TT, workload                  96.66 mW
standard cells placed                  50,489 (B: 49,891)
====================================== ========================================

Revisions D and D1
------------------

Revision D is C with spare cells, so that a fix found late can be made in the metal masks alone (Specification of uop_cache, section Revision D).
Its function, ports, pins, LEF, power grid and straps, outline and clock tree buffers are C's, and no cell of C moves: only its netlist, timing models, SPEF and GDS change, so the chip swaps those files and keeps C's placement, routing channels and supply connections.
The 719 spare cells sit in 44 groups among the registers, with every input tied low and every output open, so they have no function.
The 30 spare flops are scan flops in the clk chains, each on an existing register leaf of the clk tree, so the chains are longer (17 chains of 86 to 783 flops, against C's 86 to 781) and the shift pattern count changes with them.

Revision D1 is the first metal-only change on D (Interface of uop_cache, section Revision D1: refused way disable).
It adds STATUS bit 20, way_disable_refused, a sticky bit that a CONTROL write of all four way_disable bits sets and a COMMAND write of bit 2 clears; the COMMAND bit is new, and bits 31:21 of STATUS still read 0.
Software that writes CONTROL bits 5:2 can read STATUS bit 20 to learn that the write left way_disable as it was, and must clear it with COMMAND bit 2 before the next such write if it wants to see that one too.
The bit is reset by presetn alone, as way_disable is.
D1 keeps every cell of D in its place with its master, and its fill: only the masks of M1 to M7 and their vias change (the wiring of 34 nets), and V7, M8, V8 and M9 are D's.
D1's LEF is D's, and its netlist, timing models, SPEF and GDS change.

The timing models of D and D1 are written from their routed databases as C's are; their arcs have not been compared with C's.

====================================== ======================================== ========================================
figure                                 revision D (run release5)                revision D1 (run release5)
====================================== ======================================== ========================================
worst setup slack at SS, func          +41.5 ps                                 +41.5 ps
worst hold slack at FF, func and shift +4.7 ps and +4.7 ps (10 ps unc.)         +4.7 ps and +4.7 ps (10 ps unc.)
IR drop, worst rail                    1.50%                                    1.50%
power at TT, workload                  96.71 mW                                 96.71 mW
standard cells placed                  51,258 (C: 50,489)                       51,258, D's cells
scan chains                            17, of 86 to 783 flops (C: 86 to 781)    D's
====================================== ======================================== ========================================

Revision E
----------

Revision E is D1 with hold margin for flat chip timing, a capture mode for the chip's test, and the spare cells that D1 used put back (Specification of uop_cache, section Revision E).
Its function, ports, pins, LEF, power grid, outline and clock tree buffers are D1's, and no cell of D1 moves.
It adds 339 cells: 323 delay cells, 14 spare gates and buffers with their own tie cell, and a spare flop on an existing clk leaf in chain 4, so the chains are 17 of 86 to 783 flops.
The chip swaps the netlist, timing models, SPEF and GDS, and keeps D1's placement, routing channels and supply connections.

E is the revision to take for flat integration.
Hold inside a block of this size has read 4 to 6 ps worse in flat chip timing than in the block alone, and B to D1 keep only +4.7 ps at FF.
E keeps at least +6 ps over the 10 ps uncertainty at every end in every mode at FF and SS, by sign-off on its own extraction, and it is the only revision whose capture mode is constrained.
Its worst end is +6.7 ps, so flat timing may take up to 6.7 ps from it before an end misses; the chip team should still time hold at FF flat.

The capture constraints are ``uop_cache_capture.sdc`` among E's views, beside ``uop_cache_func.sdc`` and ``uop_cache_shift.sdc``.
In capture scan_mode is 1 and scan_en 0, clk and pclk come from the tester at 10 ns, and every functional input and output has a 4 ns budget from the neighbouring blocks' scan flops on the same clock.
rst_n and presetn are data in this mode: each is an input of both clocks with a 4 ns budget, and the tester must hold each for hold against the clock that captures it (a minimum delay of 0 from that clock's edge).
The test procedure must pulse one clock in each capture cycle, never clk and pclk together, because a path between the clocks keeps func's bound of 1176 ps and has no hold check, and a reset is held for hold only against the clock that captures it.
At-speed capture is not covered: it needs the chip's clock controller to give a launch and a capture pulse at 1176 ps, and no constraints for it are delivered.

====================================== ========================================
figure                                 revision E (run release5)
====================================== ========================================
worst setup slack at SS                +41.5 ps func, +232.9 ps shift, +565.9 ps capture
worst hold slack at FF                 +6.7 ps func, +6.7 ps shift, +6.7 ps capture (10 ps unc.)
worst hold slack at SS                 +22.2 ps func, shift and capture
IR drop, worst rail                    1.50%
power at TT, workload                  96.71 mW
standard cells placed                  51,597 (D1: 51,258)
scan chains                            17, of 86 to 783 flops
====================================== ========================================
