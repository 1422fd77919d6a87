Whole sign-off of the routed block
==================================

Every check of the sign-off command ran on the layout of ``route2`` (``signoff run
signoff/uop_cache.toml --out build/signoff/full --record``), twice. The figures below are from the second
run, which took 44 minutes. Its figures are recorded in ``runs/signoff.csv``.

First run
---------

The first run failed five checks:

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 8 constant outputs not listed under [[allow]] ...: miss_address[0], ...
            fail unread_input: 8 unread inputs not listed under [[allow]] ...: apb_paddr[0], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 1656 crossings with no [[crossing]] entry: presetn (asynchronous) to ...
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught
    ERROR power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed

* Bits 1:0 of the fetch and APB addresses are constant outputs or unread inputs, because every address
  points at a 4-byte word, and rename_kill_slot is the constant 8 because a kill keeps the whole named
  line. The configuration now lists these under ``[[allow]]`` with their reasons.
* The configuration had no ``[[crossing]]`` entries. It now names the request and acknowledge
  synchronizers, the two reset synchronizers, the held request data and response data (qualified by those
  synchronizers), and the asynchronous assertion of both resets.
* The specification's limits set the macro power of fakeram7_256x32 and fakeregfile_64x64 to 0.0 mW,
  which the command refuses, so power and IR drop could not run.

Second run
----------

::

    PASS  placement    4 of 4 items passed
    PASS  crossings    8 of 8 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
            note: 71887 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  clocks       16 of 16 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row uop_cache:mutants:all: remove the row
    SIGNOFF FAIL uop_cache (not signed off): 25 passed; failed: mutants; open: power, ir

The bench had caught up with the mutants between the two runs, so the only failure was the project's own pending
row for them, which is now removed. Power and IR drop stay open in ``signoff/pending``. With the row
removed the run would end OPEN. That run was not made.

====================== ==========================================
figure                 value
====================== ==========================================
setup slack, func      +62.9 ps (SS), +216.4 ps (TT), +289.3 ps (FF)
hold slack, func       +16.6 ps (SS), +11.5 ps (TT), +6.3 ps (FF)
hold slack, shift      +18.0 ps (SS), +9.6 ps (TT), +5.2 ps (FF)
clock latency          292 ps, mean at the registers at SS
clock skew             38.6 ps
port register skew     22.1 ps
clock-pin slew at TT   30.9 ps at most
placed cells           51,998
cell area              8,434 um2
utilization            56.9%
wire length            620,839 um, M2 to M7
====================== ==========================================

Third run
---------

With the mutant row removed, the whole sign-off ran again on the same layout (``--out
build/signoff/full3 --record``, 46 minutes). It ended OPEN, with only power and IR drop open:

::

    PASS  structure    7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN uop_cache (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures equal those of the second run above. The project's own IR-drop check (``make ir-drop``),
which stands in while sign-off's cannot run, gave VDD 3.42% and VSS 2.95% on this layout, so the IR drop
is a miss as well as open.

Power and IR drop, estimated
----------------------------

To see the IR drop at all, power and ir ran once (``--only power,ir``) on a scratch copy of the
configuration whose limits gave the two macros 0.01 mW in place of 0.0. This is no sign-off result.

* Power was 95.4 mW, 78.6 mW of it in the macros, from the Liberty views and the specification's
  estimates.
* The static drop was 2.93% (20.5 mV) on VDD against 3%, and 14.4 mV on VSS. The worst points are the
  supply pins of the tag arrays (u_tag_way0 and u_tag_way2 on VDD), whose Liberty view charges power on
  both clock pins of a macro only 8.4 um wide. The data columns drop 7 to 12 mV.

The M8 and M9 straps are not widened over the data columns and the tag block. The margin of 0.07% is
too small for the grid, which revision B freezes, so a denser M5 and M6 mesh over the tag arrays is the
next change.
