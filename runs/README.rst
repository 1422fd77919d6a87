Runs
====

Each run is a build of the layout in ``build/flow`` by ``make route gds`` (or ``make place`` for the
placement runs), judged by the flow's reports and by the sign-off command. Figures in the table are
sign-off's where a sign-off run was made, at the slow corner for setup and at the worst corner for hold,
and the flow's otherwise. Area is utilization as ``scripts/utilization.py`` gives it (cells, taps and
macros over the core of 44,280 um2, or 45,552 um2 before ``place24``). Overflow is the number of gcell
edges over their adjusted capacity after global routing, and DRC the router's markers.

=========== ================================ ========= ====== ========= ========= ===== ======
run         stage reached                    WNS (ps)  TNS    hold (ps) overflow  DRC   area
=========== ================================ ========= ====== ========= ========= ===== ======
place32     detailed placement, depth 32     +74.7     0      n/a       n/a       n/a   56.4%
place24     detailed placement, depth 24     +56.8     0      n/a       n/a       n/a   56.0%
route1      routed; slack, electrical,       +44.3     0      -72.0     99        0     57.0%
            clocks checked
route2      routed; slack, electrical        +62.9     0      +5.2      125       0     56.9%
            checked
signoff     route2's layout; whole sign-off  +62.9     0      +5.2      125       0     56.9%
            (power and IR drop open)
grid1       routed, denser grid; whole       +58.7     0      +9.0      122       0     56.8%
            sign-off (power and IR open)
fix1        RTL of the second review's       +53.4     0      +4.5      124       0     57.1%
            fixes; whole sign-off (power
            and IR open)
a1p         fix1's layout from the RTL of    +53.4     0      +4.5      124       n/a   57.1%
            e88db32; power, IR, timing
b0          fix1's layout judged against     +53.4     0      -0.5      n/a       n/a   57.1%
            revision B's limits
b3          revision B ECO on fix1's layout  +53.4     0      +0.6      n/a       0     57.1%
record1 A   make signoff at d31635f: A       +53.4     0      +4.5      124       0     57.1%
            rebuilt, whole sign-off PASS
record1 B   the same run: B's ECO, whole     +53.4     0      +0.6      n/a       0     57.1%
            sign-off PASS
release1 A  make signoff --release at        +53.4     0      +4.5      124       0     57.1%
            501164a: A, PASS (release 1.0)
release1 B  the same run: B, PASS            +53.4     0      +0.6      n/a       0     57.1%
fast0       A's placed design against the    -126.9    -178.0 n/a       n/a       n/a   57.1%
            1 GHz grade's constraints
fast1       grade, synthesized for 1000 ps,  -46.2     -65.1  +10.0     136       n/a   58.5%
            to global route
fast2       grade, rename_ready last;        +4.1      0      +9.0      97        0     58.7%
            sign-off; electrical fails
fast3       grade, routed repair in two      +7.3      0      +9.2      97        0     58.7%
            passes; whole sign-off, record
release2 A  make signoff --release at        +53.4     0      +4.5      124       0     57.1%
            007a478: A, PASS (release 1.1)
release2 B  the same run: B, PASS            +53.4     0      +0.6      n/a       0     57.1%
release2 F  the same run: the grade, PASS    +7.3      0      +9.2      97        0     58.7%
c1          revision C ECO on release2's B;  +44.9     0      +1.8      n/a       0     57.2%
            whole sign-off, record
c2          c1's layout, C's final bench;    n/a       n/a    n/a       n/a       n/a   57.2%
            mutants, coverage, gatesim
release3 A  make signoff --release at        +53.4     0      +4.5      124       0     57.1%
            083bd36: A, PASS (release 1.2)
release3 B  the same run: B, PASS            +53.4     0      +0.6      n/a       0     57.1%
release3 C  the same run: C, PASS            +44.9     0      +1.8      n/a       0     57.2%
release3 F  the same run: the grade, PASS    +7.3      0      +9.2      97        0     58.7%
spare1      revision D, spare cells on       +44.9     0      +2.7      n/a       0     57.4%
            release3's C; whole sign-off,
            record
metal1      revision D1 from registers and   n/a       n/a    n/a       n/a       0     57.4%
            ports; electrical fails
metal2      revision D1 from C's decode      +44.9     0      +2.5      n/a       0     57.4%
            gates; whole sign-off, record
release4 A  make signoff --release at        +53.4     0      +4.5      124       0     57.1%
            cf50373: A, PASS (release 1.3)
release4 B  the same run: B, PASS            +53.4     0      +0.6      n/a       0     57.1%
release4 C  the same run: C, PASS            +44.9     0      +1.8      n/a       0     57.2%
release4 D  the same run: D, PASS            +44.9     0      +2.7      n/a       0     57.4%
release4 D1 the same run: D1, PASS           +44.9     0      +2.5      n/a       0     57.4%
release4 F  the same run: the grade, PASS    +7.3      0      +9.2      97        0     58.7%
=========== ================================ ========= ====== ========= ========= ===== ======

WNS of the placement runs is with ideal clocks. The grade's runs are timed at 1000 ps with a hold uncertainty
of 10 ps, and fast0 and fast1 give the flow's figures after hold repair and at global route (``fast.rst``).
Hold of ``b0``, ``b3``, ``record1 B``, ``release1 B``, ``release2 B``, ``c1``, the B to D1 rows of ``release3`` and ``release4``, ``spare1``, ``metal2`` and
the grade's runs is against a 10 ps uncertainty, the others against revision A's 5 ps. The ECO runs reroute
only the nets that they touch, so they have no global-route overflow of their own.

Overflow by layer
-----------------

Overflow by layer at the end of global routing (``make congestion``), for the routed runs that can be
rebuilt from a commit. The logs of the runs themselves were lost with an earlier machine, so each was
rebuilt to global route from the commit that recorded it; ``route1`` had no commit of its own. The
rebuild of ``route2`` gives 130 where the table above recorded 125 at the time, so its flow may differ
slightly from that run's. ``fix1`` and ``a1p`` have byte-identical netlists and the same layout.

========== ====== ====== ====== ====== ====== ====== ======
run        M2     M3     M4     M5     M6     M7     total
========== ====== ====== ====== ====== ====== ====== ======
route2     0      1      4      0      125    0      130
grid1      0      0      4      1      117    0      122
fix1, a1p  0      1      1      0      122    0      124
record1 A  0      1      1      0      122    0      124
release1 A 0      1      1      0      122    0      124
release2 A 0      1      1      0      122    0      124
fast1      4      10     22     10     85     5      136
fast2, 3   2      0      8      0      87     0      97
release2 F 2      0      8      0      87     0      97
========== ====== ====== ====== ====== ====== ====== ======

M1 carries no routing. Every overflow of revision A lies on the edges of the data banks' columns
(``closure.rst``), and detailed routing cleared it with no marker. The grade's rows are ``make
fast-congestion`` on each run's own global-route log; fast2 and fast3 share everything up to detailed routing.

Records
-------

* ``place24.rst``: the outline after the checkpoint depth came down to 24.
* ``route1.rst``: the first routed pass, its sign-off misses and their causes.
* ``route2.rst``: the fixes of route1, the data channel and the margins for revision B.
* ``signoff.rst``: the whole sign-off of route2's layout, and an estimate of its IR drop.
* ``grid1.rst``: the power grid over the tag arrays, after the own IR-drop check failed on ``route2``.
* ``fix1.rst``: the second review's cases, their checks on the old RTL, and the fixed design's sign-off.
* ``closure.rst``: revision A's closure: the bimodal update, sign-off's power and IR drop, congestion and
  the hold endpoints at FF.
* ``eco_b.rst``: revision B's timing ECO, before and after.
* ``release.rst``: the clean ``make signoff`` runs, release 1.0 of both revisions, release 1.1 with the
  grade and release 1.2 with revision C.
* ``fast.rst``: the 1 GHz grade, from A's design against its constraints to its sign-off.
* ``eco_c.rst``: revision C's functional ECO, its edit, cells, timing before and after, and its bench.
* ``eco_d.rst``: revision D's spare cells, their groups and flops, the touched clock leaves, and D's sign-off.
* ``eco_d1.rst``: revision D1's metal-only change, its two mappings onto the spares, and its sign-off.

``layout.png`` is the placement of revision A's final layout, with each SRAM outlined and named by its
wrapper and the pins on their edges (``make picture``); ``congestion.png`` is its gcell usage after global
routing (``make congestion-map``). Both were drawn from the layout of ``a1p``, which the release runs
rebuild unchanged. ``layout_fast.png`` is the same picture of the grade's final layout from run
``release2`` (``make fast-picture``).
