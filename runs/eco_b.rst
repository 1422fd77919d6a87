Revision B timing ECO
=====================

Revision B takes hold uncertainty 10 ps (A: 5 ps) and a maximum transition of 110 ps (A: 150 ps), with
every other limit of A. It is built by the stages of ``eco/`` on a copy of A's routed database, with the
macros, pins, grid, clock tree and function frozen, and judged by ``signoff/uop_cache_b.toml``.

Before
------

A's layout judged with B's configuration (run ``b0``, ``--only timing,electrical``) missed both new bars:

::

    slew/func/SS  fail  129 pins over; worst rebuffer10309/A 0.135 ns (at most 0.11),
                        u_line_output.line[244]$_DFF_P_/D 0.132 ns (at most 0.11)
    slew/func/TT  fail  1 pins over; worst load_slew3689/A 0.1114 ns (at most 0.11)
    hold          func FF -0.51 ps, 2 endpoints (u_fill_unit.beat_uop[0][20], beat_uop[1][20])

The transition misses are 72 nets whose drivers were sized for 150 ps: repair buffers and inverters of
the flow (rebuffer*, load_slew*) on long nets, most of them in the line output's east half and the fill
unit's write registers. The hold misses are the fill port registers that ``closure.rst`` lists, which
lose the extra 5 ps. The scan paths and SRAM data pins next in that list keep about 1 ps.

Fix
---

Each stage reads B's constraints and the parasitics that A's sign-off extracted (SS and FF, one per
corner), so the ECO sees the slack that sign-off will read.

* Transitions (``eco/transition.tcl``): each driver of a net over the limit is resized to the smallest
  master that brings the net under 100 ps, 10 ps inside the limit because the net is routed again. Where
  no size does, its far loads go behind a BUFx4 placed halfway, or beside the driver where a macro
  covers that point.
* Hold (``eco/hold.tcl``): a delay cell goes in front of each short end's own pin, sized to its need. The
  margin is B's 10 ps plus the measured correlation between the flow's timer and sign-off on A's
  layout with the same parasitics: sign-off read input-port paths up to 4.7 ps worse at FF and 10.5 ps
  worse at SS, and register-to-register paths the same. A first try with HB1 delay cells at SRAM pins
  gave 121 to 125 ps transitions there, so a BUFx2 is now the first delay cell.
* Placement (``eco/place.tcl``): every unchanged cell is locked around detailed placement, so only new
  and resized cells move. Routing (``eco/route.tcl``): incremental global route, the wires of every net
  whose pins changed destroyed, detailed route. ``eco/finish.tcl`` fills and writes the database, DEF
  and netlist.

Without sign-off's parasitics (plain ``make eco``) sign-off reads ends up to 8.0 ps (FF) and 17.6 ps
(SS) worse than the flow's own extraction does, so the margins grow to match, and the same stages pad
500 ends, adding 524 cells and moving 39 (1.08% of A's standard cells). That layout also passed B's
timing group in a trial run (hold FF +2.9 ps, worst transition 108.8 ps); its frozen check was not run.
``make signoff`` runs the ECO on the parasitics of A's sign-off run.

Result
------

Run ``b3`` (``--only timing,electrical,frozen``) judged the ECO in a trial folder. ``make signoff`` at
commit d31635f (run ``record1``, ``release.rst``) rebuilt A and the ECO from the checkout and gave the same
cells and slack, with the whole sign-off of B passing:

=================================== ==================== ==================== ====================
figure (sign-off)                   b0: A against B      b3: ECO, trial       record1: ECO, make
                                                                              signoff at d31635f
=================================== ==================== ==================== ====================
hold, func FF                       -0.51 ps (2 ends)    +0.58 ps             +0.58 ps
hold, func SS                       +12.86 ps            +14.13 ps            +14.13 ps
hold, shift FF                      +1.26 ps             +1.35 ps             +1.35 ps
hold, shift SS                      +18.37 ps            +18.81 ps            +18.81 ps
setup, func SS                      +53.4 ps             +53.4 ps             +53.4 ps
setup, shift SS                     +279.4 ps            +279.4 ps            +279.4 ps
pins over 110 ps, SS / TT / FF      129 / 1 / 0          0 / 0 / 0            0 / 0 / 0
worst transition, SS                135 ps               109.9 ps             109.9 ps
clock skew                          25.5 ps              26.0 ps              26.0 ps
cells added                         n/a                  30                   30
cells resized (in place)            n/a                  57                   57
cells changed in Vt                 n/a                  0                    0
cells moved                         n/a                  31                   31
added and moved against 1,565       n/a                  61 (0.12%)           61 (0.12%)
nets rerouted                       n/a                  400                  400
placed cells                        52,170               52,200               52,200
=================================== ==================== ==================== ====================

The ECO resized 57 drivers (mostly INV and BUF one step up, one SDFHx1 to x2 and one AO32x1 to x2), split
the far loads of 15 nets behind a BUFx4, and padded 15 hold ends with one BUFx2 each (the fill port
registers, scan inputs of neighbouring flops and write data pins of data bank way 0 half 1). Its own
stages destroyed the wires of 180 nets; sign-off counts 400 rerouted, because the router also moved
neighbouring wires. Sign-off's frozen check found no change to ports, pins, outline, clock tree, logic
or the layers V7 to M9:

::

    frozen ports 0 changes        frozen clock_tree 0 changes    frozen layer/M8 0 changes
    frozen pins 0 changes         frozen logic 0 changes         frozen layer/V8 0 changes
    frozen outline 0 changes      frozen layer/V7 0 changes      frozen layer/M9 0 changes
    slew/func/SS 0 pins over; worst load_slew4173/A 0.1099 ns (at most 0.11)
    SIGNOFF PASS uop_cache_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 20 worst hold endpoints at FF after the ECO (``make hold-endpoints`` on B's sign-off parasitics,
1.5 ps more optimistic than sign-off at the worst end) are the same fill port registers in func, from
2.0 ps, and scan inputs, neighbouring scan flops and the bank's write data pins in shift, from 3.1 ps. Power (96.85 mW) and IR drop (VDD 1.49%, VSS 1.19%) are A's to the third digit.

The allowance is 3% of A's 52,170 standard cells, 1,565 cells added or moved together. Resized cells
stay in place and do not count. ``make eco-allowance`` (``scripts/eco_allowance.py``) counts the same
figures from the DEFs as sign-off's frozen check and holds every macro to its place and orientation.

The hold margin of the ECO equals the measured correlation, so hold at FF in func is thin by design
(+0.58 ps), and the worst transition stands 0.1 ps inside the limit. Both are what sign-off reads on the
routed database; nothing beyond them was bought.
