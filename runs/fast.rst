Runs fast0 to fast3: the 1 GHz grade
====================================

The grade is revision A's RTL, outline, pin map and supply straps closed at a 1000 ps clock with revision B's 10 ps hold uncertainty and 110 ps transition limit (``fast.mk``, ``signoff/uop_cache_fast.toml``).
Each idea was judged after the clock tree and hold repair, on the flow's placement parasitics and the grade's own constraints, before any routing.
The flow's figures come from ``make fast-paths`` (``scripts/grade_paths.tcl``) and the stage logs, and sign-off's from its timing table at SS (``timing/func/SS/sta.tsv``); fast3 is fast2 up to detailed routing.
Area is cells and taps as ``scripts/utilization.py`` counts them, against A's 8,740 um2 and the 9,580 um2 that 59% of A's core leaves.

======================= ========= ========= ========= ========= ========= ========= ========= =========
figure                  fast0     fast1     fast1     fast2     fast2     fast2     fast3     fast3
                        hold      hold      global    hold      global    sign-off  finish    sign-off
                        stage     stage     route     stage     route     SS                  SS
======================= ========= ========= ========= ========= ========= ========= ========= =========
next-line loop (ps)     -71.7     +87.5               +67.3               +79.8               +79.8
rename_ready (ps)       -114.5    -64.4               +17.6               +4.1                +7.3
address increment (ps)  -102.8    +66.9               +70.6               +82.5               +82.5
rst_n to valid (ps)     -14.5     +63.7               +55.8               +131.0              +131.0
worst setup (ps)        -126.9    -64.4     -46.2     +17.6     +5.6      +4.1      +13.6     +7.3
negative slack (ns)     -178.0    -129.2    -65.1     0         0         0         0         0
worst hold (ps)                             +10.0               +10.0     +9.0      +10.0     +9.2
overflow (gcells)                           136                 97
cells and taps (um2)    8,718               9,342     9,382     9,431     9,445     9,444     9,444
======================= ========= ========= ========= ========= ========= ========= ========= =========

fast0 is A's own placed design (A's netlist and flow) timed against the grade's constraints, to find where the grade starts.
Hold at the hold stage and at global route is the flow's two-corner figure against the 10 ps uncertainty; sign-off's is the worst of FF and SS.

fast1: implementation only
--------------------------

Synthesis for 1000 ps, with A's flow and the grade's constraints, and nothing else changed.
Synthesis restructured the loop, the increment and the reset gating, and all three came out with 60 to 90 ps to spare after hold repair.
The ready path stayed 64 ps short.
Its worst path after the tree runs from the pin through 14 cells: the port buffer, two inverters of the placer's rebuffering, then the queue's load and shift enables (OAI21, OR2, OR2), three more buffers and inverters, a fan-out of 22 and one of 9, and an AO32 and AO21 at the register.

::

    rename_ready (in)                              964.7
    remap18579/Y (OAI21x1_ASAP7_75t_SL)            1050.5
    remap19764/Y (OR2x6_ASAP7_75t_SL)              1123.7
    load_slew8783/Y (BUFx12f_ASAP7_75t_SL)   22    1190.1
    _47769_/Y (AO21x1_ASAP7_75t_SL)                1312.0
    u_line_output.port[556]/D                      1312.1   required 1247.7   slack -64.4

At global route it was -46.2 ps with 65 ns of negative slack over the queue, and 136 gcells overflowed.
The cause is the logic, not the place: rename_ready enters the take, load and shift terms first, and each queue register's enable and data select follow them.

fast2: rename_ready as the last select
--------------------------------------

``rtl/fast/line_output.sv`` builds each queue and port register's next value for both values of rename_ready and lets rename_ready select between them last, so the pin sees only the port buffer, a buffer tree of four or five levels and one mux at each of the 2,870 registers.
The registers and their cycles are A's.
The locked bench passes on it unchanged (12 of 12 runs), ``make rtl-equivalence`` proves it equal to A's RTL register by register, and sign-off's rtl and equiv check the grade's netlist against it.

The ready path went from -64.4 to +17.6 ps after hold repair, and worst setup to +5.6 ps at global route with no negative slack.
Overflow fell to 97 gcells (87 on M6), under A's 124.
The duplicated next-state logic costs about 90 um2 of the 704 spent.

The first whole sign-off of fast2 passed setup, hold and every check but electrical: 18 pins over 110 ps at SS, the worst 300 ps.

::

    fail slew/func/SS: 18 pins over; worst _47895_/C 0.3001 ns (at most 0.11), wire41880/Y 0.2992 ns (at most 0.11)

wire41880 is an HB1xp67 delay cell that the routed repair placed as a wire buffer, 43 um from the AO331 that it drives.
The routed repair mends transitions, setup and hold in one command while the delay cells are freed and the plain buffers barred, so it had only delay cells to split a long wire with.
Revision A came out clean under the same command, so A keeps it.

fast3: routed repair in two passes
----------------------------------

With ``ROUTED_REPAIR_PASSES=2`` (``fast.mk``) the routed repair first mends transitions and setup with the plain buffers, then pads hold with the delay cells alone.
The netlist and everything up to detailed routing are fast2's.
The flow's finish report shows no transition violator, setup at +13.6 ps and hold at +10.0 ps, and 9,444 um2 of cells and taps, 704 um2 over A's and 136 um2 under the grade's bound.

``signoff run signoff/uop_cache_fast.toml --record`` on fast3 then passed every check whose line was read: electrical (13 of 13 items), slack (42 of 42), frozen, rtl, equiv, drc, lvs, ir and power.
Setup at SS was +7.3 ps, on the ready path again, now to a queue entry rather than a port register; 4,313 endpoints had under 176 ps of slack.
The run wrote the grade's figures to ``runs/signoff.csv`` (setup 7.3 ps, hold 9.2 ps, 115.24 mW, 9,231 um2 of cells without taps).
Its last lines, the verdict among them, were lost with the machine before they were read.
Run ``release2`` (``release.rst``) then rebuilt the same grade from a fresh clone at commit 007a478, found every recorded figure again and ended ``SIGNOFF PASS uop_cache_fast: 30 passed`` with the release bars; the paths below are the same in both runs.

::

    rename_ready (in) to u_line_output.entry[3][56]/D     slack +7.3 ps at SS
    next-line loop, u_tag_way* to u_tag_way*/raddr_in     slack +79.8 ps
    read_slot to write_address (increment)                slack +82.5 ps
    rst_n to rename_valid                                 slack +131.0 ps
    u_core_reset_sync stage 1 to rename_valid             slack +128.8 ps

Where the grade ends
--------------------

Against the 840 um2 that A's outline leaves, the grade spends 704 um2 (9,444 um2 of cells and taps against A's 8,740) and keeps 136 um2.
SLVT cells are 20.7% of the grade's cells against the bar of 25%, and hold buffers 3.6% of its cell area against 10% (``make fast-routed-checks``, release2).
The ready path binds at +7.3 ps; the next-line loop, the address increment and the reset-gated valid outputs keep 80 to 130 ps.
The grade's one surviving bench mutant (survivor 23, bit 66 of queue entry 1 stuck at 1 as it shifts into entry 0) lies in its own output queue source; the locked bench does not see it, and the RTL equivalence job with A's RTL does (``make rtl-equivalence-cases``).

Not done
--------

- No run tried to place the output queue nearer the rename_ready pin, or to retime any register. Neither was needed once the ready path met, and the ready path is still the thinnest at sign-off.
- The grade's hold repair inserts about 4,700 delay cells (3.6% of cell area) against A's 1.2%, because hold is repaired to 20 ps (10 ps of uncertainty and 10 ps of margin) with faster cells. No run tried to trade that area.
