First routed pass
=================

This was the first pass from the depth-24 placement through clock tree, hold repair, global and detailed
routing, routed repair and fill (``make route gds``), checked by sign-off's slack, electrical and clock
checks (``signoff run ... --only slack,electrical,clocks``).

A first attempt stopped at fill. The router left two M4 spacing markers where wires reach the top pins of
u_tagged1 and u_tagged2, whose top edges the target banks abutted, and the filler step stopped with
``DPL-0050`` (no fillers for the SLVT rows). The target row moved 1.08 um up and each threshold
got its own fillers, and the pass below routed with no marker.

Flow figures
------------

=============== =============================================================================
stage           result
=============== =============================================================================
clock tree      latency 337 to 357 ps, skew 19.8 ps at the registers, 23 SRAM clock pins on
                16 leaf buffers; WNS +43.5 ps
hold repair     2,315 delay cells against a 10 ps margin; WNS +48.8 ps
global route    99 gcell edges over the adjusted capacity, all with free tracks (tightest
                104%, at the east edge of the data channel); 2,486 more delay cells
detailed route  no router marker
routed repair   WNS +34.9 ps, hold +10.1 ps, on the flow's extraction
=============== =============================================================================

Sign-off
--------

::

    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 149 pins over; worst load_slew425/A 0.3228 ns (at most 0.15)
            fail port_buffers: 70 ports meet logic with no buffer or pad between: apb_paddr[10], ...
    FAIL  slack        39 of 42 items passed
            fail hold/shift/SS: -0.072038 ns (at least 0), scan_in[5] to
                 u_core_registers.core_read_data[25]$_DFFE_PP_/SI; 14 of 27665 endpoints miss
    PASS  clocks       16 of 16 items passed

Setup was +44.3 ps at SS, and functional hold +26.5 ps at SS and +9.3 ps at FF. The tree had a mean
latency of 308 ps at SS, 36 ps of skew, 16 ps of skew at the port registers and a clock-pin slew of at
most 30.3 ps at TT, against 60.

Diagnosis
---------

* Every failing slew was on the scan enable tree (the SE pins of the output queue and the fill unit). The
  functional constraints hold scan_en at 0, so the flow's timer saw no transitions on that net and never
  repaired it.
* The scan inputs are constant in functional mode too, so the paths from scan_in to the first flop of each
  chain were never timed for hold. Sign-off times them in shift mode.
* Ports that reached logic directly were those that placement repair left alone. The flow had no port
  buffers.
* The routed design held 4,733 delay cells (3.5% of cell area). At global route, 103 endpoints missed the
  margin and the repair added 2,189 cells, because by default it also pads endpoints that already meet the
  margin. Sign-off read hold about 15 ps better than the flow's own extraction, so these cells bought
  nothing.

Fix
---

* A buffer on every port: buffer_ports, and insert_buffer for the scan ports under case analysis.
* From the clock tree on, the flow leaves scan_en free, so that its tree is held to the transition limit,
  and gives the scan inputs the minimum input delay of shift mode, so that hold repair covers them.
* Hold repair pads only endpoints under the margin (``-hold_missed_only``).

The result is the next run, ``route2``.
