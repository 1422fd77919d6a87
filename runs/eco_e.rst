Revision E integration stepping
===============================

Revision E pads hold for flat chip timing, constrains a capture mode and puts back the spare cells that D1
used (Specification of uop_cache, section Revision E), as an ECO on D1's routed database. ``make eco-e`` runs
the stages of ``eco/e`` on a copy of ``build/eco_d1/final.odb``, timing on the parasitics of D1's sign-off, and
``signoff/uop_cache_e.toml`` judges the result against E's limits: D1's with the capture mode, its 4 ns port
budgets and a hold goal of 6 ps over the 10 ps uncertainty, with ``[frozen]`` started from D1's final DEF,
keeping ports, pins, outline, clock tree (the new spare flop excepted) and the grid-only layers.

Both runs below built E on release 1.3's D1 (run ``release4``): its final database and its sign-off
parasitics.

Short ends before the ECO
-------------------------

On D1's layout with D1's sign-off parasitics and E's constraints, counted by ``scripts/hold_margin.tcl``
(``make e-hold-margin`` with ``MARGIN_DB`` and ``MARGIN_RUN`` on D1), one session a mode and corner:

===== ====== ===== ========== ========== ======== ===== ======== ===========
mode  corner ends  input port scan input SRAM pin reset register worst (ps)
===== ====== ===== ========== ========== ======== ===== ======== ===========
func  FF     165   55         100        10       0     0        +2.18
shift FF     114   0          104        10       0     0        +3.28
capt. FF     170   55         104        10       1     0        +1.00
func  SS     0                                                   +14.02
shift SS     0                                                   +18.92
capt. SS     0                                                   +14.02
===== ====== ===== ========== ========== ======== ===== ======== ===========

The union is about 170 ends against the allowance of 1,605. The reset end is presetn to
``u_core_registers.awaiting_idle`` through the core domain's copy of the APB reset; rst_n's worst data-pin end
had +43.9 ps and presetn's into the APB domain +37.7 ps. Without the capture mode's rule that a reset is held
only against the clock that captures it, 476 reset ends missed at FF, down to -193.7 ps, and 390 at SS, down
to -314.8 ps: a reset's launch on pclk's edge against clk's later leaves reads the insertion difference of
the two trees as hold.

Margins
-------

The ECO times func (with the scan enable and chain inputs free, so that shift's paths are seen too) and
capture at SS and FF in one session. Sign-off takes the clock reference of the port budgets at each corner
alone, so it read ends reached from a port up to 3.8 ps worse at FF and 12.3 ps at SS than the ECO's session
on D1, and ends reached from registers at most 0.7 and 0.2 ps worse. A single margin of 6 + 3.8 ps would pad
1,461 ends, so the margins go by the kind of path:

======================= ====== ======
ends reached from       FF     SS
======================= ====== ======
a port or a reset       10.2   18.3
a register              6.7    6.2
======================= ====== ======

On these margins 296 ends were short at FF (72 from ports, 223 from registers and the reset end), none at SS.

Run hold1: port margin 9.8 ps
-----------------------------

The first build padded port ends to 9.8 ps at FF, 6 + 3.8. Sign-off's timing group (``--only timing``) read
hold at FF +6.012 ps, on ``fill_uop[173]`` to ``u_fill_unit.beat_uop[1][173]/D``: every port end had moved
0.33 to 0.39 ps worse than on D1, because the new spare flop and hold cells moved the clock arrival mean and
with it the port budgets' reference register (``eco_d.rst``, section Hold moves on unchanged paths). The goal
was met by 0.012 ps.

Run hold2: 0.4 ps more on port ends
-----------------------------------

The second build adds the measured 0.4 ps to the port margin at FF, 10.2 ps, which pads 7 more ends. A
rebuild gave the same final DEF byte for byte.

============================= ====================================================================
stage                         result
============================= ====================================================================
spares                        15 cells for the 15 that D1 used, and one tie cell, at (49.9, 194.3) um
capture leg                   one BUFx2 on presetn's net in front of the core domain's bypass pins
                              ``_42590_/B2``, ``_59392_/C2``, ``eco_c_apb_running/A2``
hold                          295 ends padded with 295 BUFx2, none left short, padded ends keep at
                              least 163.9 ps of setup at SS
routing                       one delay cell more (``eco_c_hold19758``) from the routed check
cells                         313 added, 0 moved, 0 resized, 0 changed in Vt, against 1,605 (0.58%)
============================= ====================================================================

``make eco-e`` at commit 692a3ac took about 2 minutes; then ``signoff run signoff/uop_cache_e.toml
--record`` on that build, whole, in 2,257 s with a peak of 26.6 GiB on the machine (own checks beside it):

::

    PASS  frozen       9 of 9 items passed, 620 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  crossings    11 of 11 items passed, 661 s
    PASS  slack        63 of 63 items passed, 949 s
    PASS  electrical   19 of 19 items passed, 939 s
    PASS  clocks       24 of 24 items passed, 2255 s
    PASS  constrained  26 of 26 items passed, 2255 s
    PASS  exceptions   3 of 3 items passed, 2255 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uop_cache_e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off of D1 (run ``release4``) against E (run ``hold2``), worst slack and its end. D1 had no capture mode;
its capture figures are the own count's on D1's layout.

============= ============================================== ==============================================
figure        D1                                             E
============= ============================================== ==============================================
hold func FF  +2.49 ps, fill_uop[166] to beat_uop[0][166]    +6.30 ps, redirect_address[11] to
                                                             redirect_q_address[11]
hold func SS  +13.25 ps, retire_target[19]                   +23.13 ps, the same end as at FF
hold shift FF +3.28 ps, scan_in[0] to beat_uop[1][60]/SI     +6.37 ps, write_uop[5][22] to the data bank's
                                                             wd_in[78]
hold shift SS +18.05 ps, scan_in[14] to write_uop[5][51]/SI  +25.08 ps, redirect_q_checkpoint[3] to
                                                             redirect_q_kind[1]/SI
hold capt. FF +1.00 ps (own count), presetn to awaiting_idle +6.30 ps, as in func
hold capt. SS +14.02 ps (own count)                          +23.13 ps, as in func
setup func SS +44.9 ps, write_address[3] to count[2]         +44.9 ps, the same path
setup shift   +270.8 ps                                      +270.8 ps
setup capt.   +543.7 ps (the ECO's session)                  +544.2 ps, core_address[5] to
                                                             core_read_data[19]
worst slew    110 ps at load_slew4173/A (SS)                 110 ps at the same pin
hold buffers  1.2% of cell area                              1.2% (delay cells of the HB kind; all padding,
                                                             BUFx2 included, 1.49%)
utilization   57.4%                                          57.5%
placed cells  53,506                                         53,819
IR drop       VDD 1.50%, VSS 1.19%                           VDD 1.50%, VSS 1.19%
power, TT     96.96 mW                                       96.96 mW
============= ============================================== ==============================================

The padding cost no setup at SS, since every padded end had at least 163.9 ps. Power is the same to 0.01 mW,
because the delay cells sit on hold paths that switch with their registers only.

Own checks of E on that build: ``make e-scan-shift`` (17 chains, 12,556 flops, spare_core_flop_2 fourth in
chain 5), ``e-routed-checks``, ``eco-e-allowance`` (313 added and 0 moved against 1,605), ``e-exceptions``
(the capture table of the specification), ``e-equivalence`` (equivalent to D1's synthesized netlist),
``views-e`` and ``e-hold-margin-cases`` passed, and so did ``make e-reset-proofs`` once the reset proof was mended
(below). On E's sign-off parasitics the own count (``make e-hold-margin``) finds no end under 6 ps in any mode
at FF or SS; it reads the worst end 0.2 ps better than sign-off (+6.50 ps in func and capture at FF, +6.70 in
shift, +22.77 and +25.10 at SS).

The same build was then signed off once more with the release bars (``--release``, from the working tree beside
the locked limits, commit b910f71), so that the lock, the record against ``runs/signoff.csv`` and the
pending file's tool rows for the early checks were judged in a whole run: SIGNOFF PASS, 30 passed, record 22 of
22, in about 2,300 s. This is not release 1.4, which is one ``make signoff`` of all seven levels.

Reset proofs on E's netlist
---------------------------

The first run of ``make e-reset-proofs`` failed: the reset static proof in shift found both resets reaching
``spare_core_flop_0.D``. That flop is D1's refused register, a spare flop whose data input D1 connected, and
the proof removed the unsampled data pins in shift by the names that synthesis gives registers, so the spare
flop's pin was compared. D1's own checks did not run the proof, so D1's netlist has the same gap. The proof
now removes the data pins of spare flops too, and fails when a scan flop of the netlist matches none of its
name patterns (``make reset-static-cases`` renames one to show it).
