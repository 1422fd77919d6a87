Runs
====

Each run is a build of the layout in ``build/flow`` by ``make route gds`` (or ``make place`` for the
placement runs), judged by the flow's reports and by the sign-off command. Figures in the table are
sign-off's where a sign-off run was made, at the slow corner for setup and at the worst corner for hold,
and the flow's otherwise. Area is utilization as ``scripts/utilization.py`` gives it (cells, taps and
macros over the core of 44,280 um2, or 45,552 um2 before ``place24``). Overflow is the number of gcell
edges over their adjusted capacity after global routing, and DRC the router's markers.

========== ================================ ========= ====== ========= ========= ===== ======
run        stage reached                    WNS (ps)  TNS    hold (ps) overflow  DRC   area
========== ================================ ========= ====== ========= ========= ===== ======
place32    detailed placement, depth 32     +74.7     0      n/a       n/a       n/a   56.4%
place24    detailed placement, depth 24     +56.8     0      n/a       n/a       n/a   56.0%
route1     routed; slack, electrical,       +44.3     0      -72.0     99        0     57.0%
           clocks checked
route2     routed; slack, electrical        +62.9     0      +5.2      125       0     56.9%
           checked
signoff    route2's layout; whole sign-off  +62.9     0      +5.2      125       0     56.9%
           (power and IR drop open)
grid1      routed, denser grid; whole       +58.7     0      +9.0      n/a       0     56.8%
           sign-off (power and IR open)
fix1       RTL of the second review's       +53.4     0      +4.5      n/a       0     57.1%
           fixes; whole sign-off (power
           and IR open)
========== ================================ ========= ====== ========= ========= ===== ======

WNS of the placement runs is with ideal clocks.

Records
-------

* ``place24.rst``: the outline after the checkpoint depth came down to 24.
* ``route1.rst``: the first routed pass, its sign-off misses and their causes.
* ``route2.rst``: the fixes of route1, the data channel and the margins for revision B.
* ``signoff.rst``: the whole sign-off of route2's layout, and an estimate of its IR drop.
* ``grid1.rst``: the power grid over the tag arrays, after the own IR-drop check failed on ``route2``.
* ``fix1.rst``: the second review's cases, their checks on the old RTL, and the fixed design's sign-off.

``layout.png`` is the routed block of ``fix1`` (signal wiring on M2 to M7 and the macros), drawn by
``make picture``.
