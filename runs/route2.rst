Port buffers, free scan enable, hold padding only where missed
==============================================================

This pass carried the three fixes of ``route1``: a buffer on every port, the scan enable left free and
the scan inputs timed for hold behind the clock tree, and hold repair only at endpoints under the margin.
It ran from synthesis to GDS (``make route gds``) and was checked with
``signoff run ... --only slack,electrical``. A rebuild in ``build/flow`` gave the same DEF.

Flow figures
------------

=============== =============================================================================
stage           result
=============== =============================================================================
placement       483 input and 681 output port buffers; 56.0%; WNS +56.0 ps (ideal clocks)
clock tree      latency 320 to 341 ps, skew 20.5 ps at the registers; SRAM clock pins at 298
                to 329 ps with at most 45.6 ps of slew at SS; WNS +44.7 ps
hold repair     1,561 delay cells against a 10 ps margin; WNS +44.5 ps
global route    125 gcell edges over the adjusted capacity, all with free tracks (tightest
                106%, at the west pin edge of the east data column); 217 more delay cells
detailed route  no router marker
routed repair   47 delay cells; WNS +46.4 ps, hold +10.1 ps, on the flow's extraction
=============== =============================================================================

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    figures: period_ns=1.176 setup_slack_ns=0.062872 hold_slack_ns=0.005214

====================== ============ ============
figure                 route1       route2
====================== ============ ============
setup, func SS         +44.3 ps     +62.9 ps
hold, func SS          +26.5 ps     +16.6 ps
hold, func FF          +9.3 ps      +6.3 ps
hold, shift FF         -47.2 ps     +5.2 ps
pins over the slew     149          0
ports without buffer   70           0
placed cells           53,608       51,998
delay cells            4,733        1,894
delay cell area        3.5%         1.4%
utilization            57.0%        56.9%
====================== ============ ============

Cells, delay cells and utilization are from ``scripts/cell_mix.py`` and ``scripts/utilization.py`` on
the routed DEF.

The worst setup path at SS runs from u_fill_unit.beat_address[0][3] to u_fill_unit.buffer_address[47]
through 21 levels of AND gates, the carry chain of the 48-bit address increment, with 63 ps to spare.

Data channel
------------

The router filled the data channel well below its tracks. ``scripts/channel_use.py`` counts the signal
wire inside the 45.0 x 190.4 um channel against the length of the layer's tracks there (supply straps
are not subtracted):

===== ========= =========== ===========
layer direction signal wire track use
===== ========= =========== ===========
M3    vertical  70,916 um   29.8%
M4    across    45,073 um   25.2%
M5    vertical  61,514 um   34.5%
M6    across    24,793 um   18.5%
M7    vertical  39,842 um   29.8%
===== ========= =========== ===========

Of the 123 gcell edges that the global route left over their adjusted capacity, 114 lie on the two pin
edges of the channel (x = 130 and 176 um), where the select and the line write turn into the bank pins.
Each is over by one or two tracks, and the detailed router closed all of them.

Margins for revision B
----------------------

``make margins SPEF_DIR=build/signoff/route2/parasitics`` reads sign-off's parasitics into the routed
database. With a hold uncertainty of 10 ps and a transition limit of 110 ps in view:

* hold: no endpoint under 5 ps of slack at either corner, which a 10 ps uncertainty would fail, and 45
  endpoints under 10 ps at FF;
* transition: 47 nets with pins over 110 ps at SS, none at FF.
