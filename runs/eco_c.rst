Revision C functional ECO
=========================

Revision C adds way disable (Specification of uop_cache, section Revision C) as a functional ECO on B's
routed database. ``make eco-c`` runs the stages of ``eco/c`` on a copy of ``build/eco/5_final.odb``, timing on
the parasitics of B's sign-off run, and ``signoff/uop_cache_c.toml`` judges the result against B's limits with
``[frozen]`` started from B's routed DEF.

The edit
--------

The RTL patch was written first and synthesized on its own. Against B's netlist it changes these registers and
macro pins, and the edit (``eco/c/edit.tcl``) makes the same change on the database, finding each object by
its register, port or pin name:

========================================= ===============================================================
where                                     edit
========================================= ===============================================================
new flops                                 way_disable[3:0], active_mask[3:0], held APB write data [5:2]
tag arrays, rdata_out[63]                 AND with the way's enable, ahead of every load
data banks, ce_in and we_in               AND with the way's enable
tag arrays, wen_in                        AND with the way's enable or walk_active
stage_way[1:0], fetch_way[1:0] D          OR of the lowest enabled way while miss_valid's next state is 1
core_read_data[5:2], [19:16] D            OR of way_disable, or of the mask, on a CONTROL or STATUS read
victim_way[1:0] QN nets                   driven by the remap; the flops move to new nets with the remap's
                                          inputs and their chain links
========================================= ===============================================================

The held write data bits 5:2 were not in B: synthesis kept only the two bits that B's core reads. So the
edit adds twelve flops where the plan counted eight.

The first edit moved only the chain links that the victim flops drive directly. ``victim_way[1]`` reaches
``lru[55][1]/SI`` through a repair buffer, so chain 8 then ran through the remap logic, and the scan stage
stopped on it; the edit now also moves links behind a buffer. The edit's own gates avoid the cells that the
flow bars (the ``xp`` drive strengths).

Run c1
------

``make eco-c ECO_C_SPEF_DIR=build/signoff/uop_cache_b/parasitics`` at commit 230aff5, 2 minutes 53 s, then
``signoff run signoff/uop_cache_c.toml --record``.

Before repair the edit's nets, unplaced and unbuffered, missed setup by 461 ps at SS, from the active mask
through the victim remap and the LRU read to the data banks' address pins. The repair stage closed that with
buffers and threshold swaps only on the paths it made worse.

Sign-off's slack before (B, run ``release2``) and after (C, run ``c1``), each on its own extraction:

================== ======= ========================================== ======= ==========================================
check              B (ps)  B's worst path                             C (ps)  C's worst path
================== ======= ========================================== ======= ==========================================
setup, func, SS    +53.4   u_fill_unit.read_slot to                   +44.9   u_fill_unit.write_address[3] to
                           u_fill_unit.write_address[44]/D                    u_pointer_update.count[2]/D
setup, shift, SS   +279.4  rst_n to u_verify_predictor.history[17]/D  +270.9  the same path
hold, func, FF     +0.6    fill_uop[166] to                           +1.8    the same path
                           u_fill_unit.beat_uop[0][166]/D
hold, func, SS     +14.1   retire_target[19] to                       +13.4   the same path
                           u_checkpoint_queue.retire_go_target[19]/D
hold, shift, FF    +1.3    scan_in[0] to                              +2.6    the same path
                           u_fill_unit.beat_uop[1][60]/SI
================== ======= ========================================== ======= ==========================================

C's worst setup path is new: the write address reads the set's pseudo-LRU for the victim remap, and the
remapped way selects the pointer queue's entry. The hold ends are B's, on the fill and retire input ports,
and the worst transition is B's 109.9 ps pin (``load_slew4173/A``), which the ECO did not touch.

The stage reports, on the flow's extraction, put C's worst setup at +30.7 ps on the same end, 14 ps under
sign-off; the repair stage works to 30 ps at SS for that reason.

============================ ======= =============================
cells (make eco-c-allowance) count   against
============================ ======= =============================
added                        569
moved                        21
added and moved              590     1,566 (3% of B's 52,200): PASS
resized                      41      not counted
changed in Vt                168     not counted
removed, changed function    0
macros in place              19      of 19
============================ ======= =============================

The twelve new flops take their clocks from five existing leaf nets, with no clock buffer added:
``clknet_leaf_6_pclk`` and ``clknet_leaf_7_pclk`` (the held write data), ``clknet_leaf_157_clk``
(way_disable), ``clknet_leaf_139_clk`` and ``clknet_leaf_379_clk`` (the mask). After routing their clock-pin
slew is at most 48.8 ps at the worse corner, and their arrival lies within -1.6 to +2.0 ps of the other sinks
of the same leaf buffer (finish stage report). Each joins its clock's nearest chain: the held write data chain 16
(pclk), way_disable chain 6 and the mask chains 10 (three) and 9 (one).

Sign-off of run c1, whole, with ``--record`` (41 minutes):

::

    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 92 (control): pointer_update.sv:65: 'count != 3'd4' stuck at 1
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uop_cache_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of C passed on c1's build (``make eco-c-allowance c-scan-shift c-four-state c-routed-checks
c-equivalence c-rtl-equivalence``): 17 chains and 12,522 flops shifted, the twelve added flops each in a
chain, no unknown active mask after both resets, utilization 57.2%, SLVT 2.3%, hold buffers 1.2%, the
routed netlist equal to the synthesized one and that equal to the RTL, and C's RTL with way_disable and the
mask at 0 equal to A's.

Equivalence
-----------

Sign-off's equiv and rtl prove C's routed netlist equal to the synthesized netlist of the patched RTL and to
the RTL. The flow's equivalence job, which proves B's routed netlist against the RTL in one step, found no
relation between the registers of C's edited netlist and C's RTL within its 1,200 s, with A's synthesis
hints, with C's and with none (each run killed at the budget, exit 2). The same tool proves C's edited netlist
equal to C's synthesized netlist in 16 s, and that netlist equal to the RTL in 16 s, so the job for C runs in
those two steps (``make c-equivalence``). B's routed netlist against C's synthesized netlist, the job's bad
case (``make c-equivalence-cases``), ended without a proof after 13 minutes (exit 2), which the job counts as
a failure.

The bench
---------

Sign-off takes at most 12 bench runs, and the patched bench must run the 12 released runs unchanged. C's
four phases therefore follow four released runs in the same simulation, after both resets: ``ways`` (workload
loops with each way disabled alone and with three disabled) after ``lines``, ``ways_loop`` (loops that fit
the enabled ways miss once a line) after ``fill_replace``, ``ways_walk`` (64 walks at full rate that change
the mask) after ``walk_redirect``, and ``ways_registers`` after ``registers``. The released part of each
gives the same trace as the released bench. The bench's own models of the tag arrays and data banks return
random data from disabled ways and report any enable of them.

Each phase fails on broken copies of C's RTL: the valid mask removed or the bank enables ungated (all four),
way_disable reset by rst_n (three), the mask loaded in every cycle (three), the victim remap removed
(``ways_loop``, ``ways_walk``), the remap made at close (``ways_walk``), the tag write ungated (``ways_walk``),
all four way bits accepted, the mask loaded at the walk's first cycle or cleared by rst_n
(``ways_registers``). A copy whose lookup miss keeps way 0 passes every run, since no port shows that way.

Run c2, ``signoff run signoff/uop_cache_c.toml --only lock,design,bench,coverage,mutants,gatesim`` with the
final bench patch on c1's layout: every run passes on the RTL and both netlists, lines and branches are
fully covered, and 30 of 30 mutants and 19 of 20 in control logic are caught (survivor 92 again).

Unchecked
---------

- Gate-level times of the combined runs were not measured apart from sign-off's gatesim, which passed.
- The restart between a released test and C's phase resets a hand-kept list of bench variables.
