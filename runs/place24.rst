Placement at checkpoint depth 24
================================

The first placement at checkpoint depth 32 held 52,311 cells before the clock tree and hold repair, above
the planned 50,000 that include them, so the depth was set to 24. The new netlist was placed in the old
outline, and the core was then shrunk the core to bring utilization back to 56%.

Result
------

================== ================= ================= =================
figure             depth 32          depth 24, old     depth 24, new
                                     outline           outline
================== ================= ================= =================
core (um)          228.0 x 199.8     228.0 x 199.8     225.0 x 196.8
placed cells       52,311            47,324            47,491
cells and taps     not recorded      8,237 um2         8,246 um2
utilization        56.4%             54.4%             56.0%
WNS, ideal clocks  +74.7 ps          +79.5 ps          +56.8 ps
================== ================= ================= =================

Cells, utilization and WNS are from ``make place`` and ``make checks`` (``scripts/utilization.py``). WNS is
the flow's figure at the slow corner with ideal clocks after detailed placement.

Outline
-------

The aspect ratio stays 1.14. The width and the height each lost 3 um, because each of them
binds something:

* The predictor row ends 207.3 um left of the east edge, so the bimodal table, which faces the west edge,
  keeps 17.7 um of free rows in front of its pins (at least 15 are needed, and 14 for taps).
* The data columns span 190.4 um, so the rows under them at the south edge, where the redirect and
  retire registers sit, shrink from 9.1 to 6.1 um.

The macro arrangement, the 45 um data channel and the 18 um pin channels are unchanged. ``make checks``
passes every floorplan item on the new outline.
