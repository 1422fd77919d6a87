Revision D1 metal-only change
=============================

Revision D1 adds the sticky STATUS bit 20, way_disable_refused (Specification of uop_cache, section Revision
D1), as a change of wires and vias alone on D's routed database. ``make eco-d1`` runs the stages of ``eco/d1``
on a copy of ``build/eco_d/final.odb``, timing on D's own extraction, and ``signoff/uop_cache_d1.toml`` judges
the result against C's limits with ``[frozen]`` started from D's final DEF, keeping ports, pins, outline,
clock tree, base layers (every cell and the fill in place) and the grid-only layers.

The patches
-----------

The RTL patch adds one register and STATUS bit 20 to ``core_registers.sv``; the model patch adds a register
script of 17 writes with a read of STATUS and CONTROL after each, written to a vector file of its own so that
C's vectors stay as they are (``make d1-sources`` compares them). The bench patch was written from the
specification alone, without the RTL patch. Its two phases follow the overrides and resets
runs after both resets, so the bench keeps 12 runs, and every performed STATUS read of every run is checked for
bit 20. Both phases and C's registers phase fail on C's RTL, and each of seven broken copies of D1's RTL
(``tests/cases/d1``) fails at least one of them (``make d1-bench-cases``).

Synthesized alone, the change adds one flop and about six gates to C's netlist. D1's RTL with the bit held at
0 is proved equal to C's RTL register by register (``make d1-rtl-equivalence``); with the bit free the proof
stops at the reference's x sites, and with the bit held at 1 the proof itself fails
(``make d1-rtl-equivalence-cases``).

Run metal1: 24 gates from registers and ports
---------------------------------------------

The first edit read registers and ports only: the address, write data, strobe and handshake registers, and
the reset synchronizers' stage 1 with scan_mode and the reset pins to rebuild each reset. The trial on D's
placed spares (``make eco-d1-trial``) built it from the core register group alone, 24 gates and one flop,
and the routed change passed sign-off's frozen (base layers included) and equiv checks. Its whole sign-off
failed electrical:

::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 36 pins over; worst spare_core_nand3_1/B 0.1431 ns (at most 0.11)
            fail port_buffers: 2 ports meet logic with no buffer or pad between: presetn, rst_n

The address bit 2 and write data bit 2 to 5 registers are SDFHx1 cells whose QN stood at 93 to 99 ps at SS
in D, and each new load about 8 um away, at the core register group, added 20 to 35 ps: address bit 2 went to
149 ps with three new loads, the write data bits to 128 to 139 ps. The reset AOI22 gates took presetn and rst_n
from the port nets, ahead of their input buffers.

Run metal2: C's decode gates and two spare buffers
--------------------------------------------------

C's edit left named gates for everything the change needs but the COMMAND decode: the performed access, the
CONTROL and STATUS accesses, the write under strobe 0, the APB reset and the keep-one-way test. The second
edit reads those, which leaves no load on the write data bits 5:3 and none on the reset pins, and feeds address
bit 2 and write data bit 2 each into a spare buffer of the core group that takes over one far load of that
register (the scan input of ``u_apb_regs.scratch[7]``, and the way_disable[0] next-state input) and drives the
new loads. On the flow's extraction the two registers' outputs then stand at 95.0 and 92.4 ps, against 93.8 and
93.4 in D.


``make eco-d1`` at commit eb446c3 (under 2 minutes), then ``signoff run signoff/uop_cache_d1.toml --record``
(49 minutes). A rerun of the ECO gave the same final DEF byte for byte.

=============================== ================================================================
metal-only change               run metal2
=============================== ================================================================
spare cells used                14 gates and buffers and 1 flop, of the core register group's 42
                                and 2 (D has 630 spare gates and buffers and 33 spare flops in all)
loads moved                     2, each onto a spare buffer
nets routed again               32: 14 new, 15 that gained or moved a load, 2 tie nets and the
                                spare flop's scan output net
wire added                      153.8 um (294.3 um on those nets after, 140.5 um before)
cells added, removed, moved,    0, and the fill is D's (sign-off frozen base_layers: 0 changes)
resized or changed in Vt
routing markers, antennas       0 and 0 (ECO route and check)
=============================== ================================================================

Sign-off's figures before (D, run spare1) and after (D1, run metal2), each on its own extraction:

================== ======= ========================================== ======= ==========================================
check              D (ps)  D's worst path                             D1 (ps) D1's worst path
================== ======= ========================================== ======= ==========================================
setup, func, SS    +44.9   u_fill_unit.write_address[3] to            +44.9   the same path
                           u_pointer_update.count[2]/D
setup, shift, SS   +270.8  rst_n to u_verify_predictor.history[17]/D  +270.8  the same path
hold, func, FF     +2.7    fill_uop[166] to                           +2.5    the same path
                           u_fill_unit.beat_uop[0][166]/D
hold, func, SS     +16.4   retire_target[19] to                       +13.2   the same path
                           u_checkpoint_queue.retire_go_target[19]/D
hold, shift, FF    +3.5    scan_in[0] to                              +3.3    the same path
                           u_fill_unit.beat_uop[1][60]/SI
================== ======= ========================================== ======= ==========================================

The change's own ends are far from binding. On metal2's sign-off parasitics, in one STA session with B's func
constraints, the spare flop's data input has +733.7 ps of setup at SS (from the held address, under the pclk
to clk bound) and +51.3 ps of hold at FF, and bit 20 of the core read data has +555.2 ps and +63.1 ps.

The worst transition is still B's 110 ps pin, IR drop 1.50% on VDD and 1.19% on VSS, power 96.96 mW at TT,
port register skew 15.6 ps and clock-pin slew 33.1 ps, as in D. The hold ends moved by 0.2 to 3.2 ps with
no cell changed, and their paths do not pass the change. The worst port ends moved because the port budgets'
reference register changed once more, by 0.2 ps at FF and 3.1 ps at SS (``runs/eco_d.rst``, Hold moves on
unchanged paths); D1's other moved paths were not traced.

Sign-off of run metal2, whole, with ``--record``:

::

    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 92 (control): pointer_update.sv:65: 'count != 3'd4' stuck at 1
    PASS  frozen       9 of 9 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          6 of 6 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uop_cache_d1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench's 12 runs pass on D1's RTL and both netlists, lines (870 of 870) and branches (412 of 412) are
covered, and the mutants drawn on D1's patched RTL are caught 30 of 30 and 19 of 20 in control logic. No mutant
of the draw fell in the new register's logic; the seven broken copies stand in for it. The survivor is C's
and A's #92, the pointer queue's full check; the bench patch did not add a test for it.

Own checks on metal2's build: 17 chains and 12,555 flops shifted on D1's routed DEF, no unknown control output or
active mask after both resets (training and resets runs of D1's bench), utilization 57.4%, SLVT 2.3%, hold
buffers 1.2%, the views, both modes' exceptions, the flow's equivalence job in two steps (D1's routed netlist
equal to the synthesized netlist of D1's RTL, and that equal to the RTL), and D1's RTL with the bit held at 0
equal to C's. The equivalence job's bad case, D's routed netlist against D1's synthesized netlist, fails as it
must (``make d1-equivalence-cases``, 18 minutes, exit 1: not equivalent).
