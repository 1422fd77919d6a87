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
hold1       revision E on release4's D1;     +44.9     0      +6.0      n/a       n/a   57.5%
            sign-off timing only
hold2       revision E, port margin 0.4 ps   +44.9     0      +6.3      n/a       0     57.5%
            more; whole sign-off, record
mend1 A     RTL mends, A laid out again;     +51.7     0      +9.5      142       0     56.9%
            whole sign-off, record
mend1 B     the same run: B, PASS            +50.4     0      +4.7      n/a       0     56.9%
mend1 C     the same run: C, PASS            +41.9     0      +4.7      n/a       0     57.1%
mend1 D1    the same run: D1, PASS           +41.5     0      +4.7      n/a       0     57.2%
mend1 E     the same run: E, PASS            +41.5     0      +6.7      n/a       0     57.3%
mend2 D     mend1's layouts rebuilt at       +41.5     0      +4.7      n/a       0     57.2%
            7c45b3c: D, PASS
mend2 F     the same run: the grade, PASS    +15.3     0      +4.0      n/m       0     58.6%
release5 A  make signoff --release at        +51.7     0      +9.5      142       0     56.9%
            d14273d: A, PASS (D1's own
            checks fail, no release)
release5 B  the same run: B, PASS            +50.4     0      +4.7      n/a       0     56.9%
release5 C  the same run: C, PASS            +41.9     0      +4.7      n/a       0     57.1%
release5 D  the same run: D, PASS            +41.5     0      +4.7      n/a       0     57.2%
release5 D1 the same run: D1, PASS           +41.5     0      +4.7      n/a       0     57.2%
release5 E  the same run: E, PASS            +41.5     0      +6.7      n/a       0     57.3%
release5 F  the same run: the grade, PASS    +15.3     0      +4.0      82        0     58.6%
=========== ================================ ========= ====== ========= ========= ===== ======

WNS of the placement runs is with ideal clocks. The grade's runs are timed at 1000 ps with a hold uncertainty
of 10 ps, and fast0 and fast1 give the flow's figures after hold repair and at global route (``fast.rst``).
Hold of ``b0``, ``b3``, ``record1 B``, ``release1 B``, ``release2 B``, ``c1``, the B to D1 rows of ``release3`` and ``release4``, ``spare1``, ``metal2``,
``hold1``, ``hold2``, the B to E rows of ``mend1``, ``mend2`` and ``release5`` and the grade's runs is against a 10 ps uncertainty, the others against revision A's 5 ps; E's
hold is the worst over its three modes. The ECO runs reroute
only the nets that they touch, so they have no global-route overflow of their own. n/m marks a figure that
the run did not measure.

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
release5 A 2      2      8      2      128    0      142
release5 F 4      0      6      0      72     0      82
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
* ``eco_e.rst``: revision E's hold margin, capture mode and spares: the short ends before, the margins, its
  two runs and its sign-off.
* ``status.rst``: what is released, closed and open at each level, the sources of the README's figures, and
  what a later metal-only change on D needs from the spare cells.

``layout.png`` is the placement of revision A's final layout, with each SRAM outlined and named by its
wrapper and the pins on their edges (``make picture``); ``congestion.png`` is its gcell usage after global
routing (``make congestion-map``). Both were drawn from the layout of ``a1p``, which the release runs
rebuild unchanged. ``layout_fast.png`` is the same picture of the grade's final layout from run
``release2`` (``make fast-picture``).

Commands
--------

Every run is made by one of these commands. ``build/`` holds every result and is never committed.

========================== ===========================================================================
command                    what it does
========================== ===========================================================================
``make ci``                the test command: sign-off of lock, design, bench, mutants and coverage; the
                           flow through detailed placement with its stops; equivalence; early sign-off;
                           floorplan checks and the bad cases of every own check; the bench at
                           checkpoint depths 32 and 48; the same flow, stops, floorplan and utilization
                           checks, equivalence and early sign-off for the 1 GHz grade, the proof
                           that the grade's RTL equals A's, and revision C's patches applied with no
                           fuzz and its patched bench with mutants and coverage, and the same for
                           revision D1's patches after C's; early sign-off of B on A's placed design
                           and of C, D, D1 and E on their synthesized netlists
``make signoff``           revision A from a clean build to GDS, then revision B by the ECO, C by its
                           ECO on B, D by its spare-cell ECO on C, D1 by its metal-only ECO on D, E by
                           its ECO on D1, and the 1 GHz grade from synthesis to GDS, each with its
                           whole sign-off and own checks; builds and own checks run side by side, and
                           a sign-off starts once the running ones are past their memory peak
                           (``scripts/signoff_steps.sh``); only SIGNOFF PASS of all seven passes
                           (``SIGNOFF_FLAGS=--record`` or ``--release`` as needed)
``make bench``             every bench run in Verilator
``make place``             synthesis to detailed placement
``make route gds``         clock tree, hold repair, routing, fill and GDS of revision A
``make picture``           the placement picture of revision A (``layout.png``)
``make fast-place``        the 1 GHz grade, synthesized for 1000 ps with its own design file and
                           constraints and A's pin map, to detailed placement in ``build/fast``; then
                           ``make fast-route fast-gds``; ``fast.mk`` lists the grade's own checks
``make fast-paths``        the worst path of each class that binds the grade, at a stage of its flow
``make rtl-equivalence``   a proof that the grade's RTL equals A's, register by register
``make eco``               revision B's ECO on A's routed database into ``build/eco``; with
                           ``SPEF_DIR=build/signoff/uop_cache/parasitics`` it times on A's sign-off
                           extraction, as make signoff does
``make c-sources``         revision C's RTL, bench and model: the released ones with the patches of
                           ``eco/c`` applied to copies in ``build/c``, and the bench's vectors
``make eco-c``             revision C's ECO on B's routed database into ``build/eco_c``; with
                           ``ECO_C_SPEF_DIR=build/signoff/uop_cache_b/parasitics`` it times on B's
                           sign-off extraction, as make signoff does; ``c.mk`` lists C's own checks
``make c-rtl-equivalence`` a proof that C's RTL with way_disable and the active mask held at 0 equals
                           A's, register by register
``make eco-d``             revision D's spare cells on C's routed database into ``build/eco_d``; with
                           ``ECO_D_SPEF_DIR`` it times on a sign-off extraction of C; ``d.mk`` lists
                           D's own checks
``make d1-sources``        revision D1's RTL, bench and model: C's patched copies with the patches of
                           ``eco/d1`` applied after C's, in ``build/d1``
``make eco-d1``            revision D1's metal-only change on D's routed database into ``build/eco_d1``;
                           ``make eco-d1-trial`` maps it onto D's placed spares; ``d1.mk`` lists D1's
                           own checks, the RTL proof and the bench's bad cases
``make eco-e``             revision E's ECO on D1's routed database into ``build/eco_e``, timed on
                           D1's sign-off extraction (``ECO_E_SPEF_DIR``); ``e.mk`` lists E's own checks,
                           which also prove D1's routed netlist against E's (``make d1-equivalence-e``)
``make views``             the hand-off views of the six revisions and the grade into
                           ``build/views/a``, ``b``, ``c``, ``d``, ``d1``, ``e`` and ``fast``, E's with
                           its capture constraints
``make scan-shift``        shift simulation through all 17 scan chains
``make four-state``        four-state simulation with no unknown control output after reset
``make eco-allowance``     cells added, resized, changed in Vt and moved by the ECO against 3%, and
                           every macro in place
``make exceptions``        the endpoints that each timing exception covers, by mode
``make congestion``        global-route overflow by layer; ``make congestion-map`` draws it
``make hold-endpoints``    the 20 worst hold endpoints of each mode at FF
``make reset-static``      a proof that each reset pin is static but at its synchronizers in func and
                           shift, as the reset exceptions assume
``make reset-deselect``    a proof that scan_mode deselects the reset synchronizers' outputs in capture
                           and shift, as capture's hold false path to their pins assumes
``make e-hold-margin``     the hold ends under 6 ps by class, each mode at FF and SS
========================== ===========================================================================

CI takes A and the grade through detailed placement only. It leaves out their clock trees, routing and
GDS, the ECOs to revisions B to E, every whole sign-off, and the own checks that read a routed
layout or run long: scan shift, four-state simulation, routed checks, congestion, views, the exception
count, hold endpoints, the spare flops' leaves and arrival shifts, the reset proof, the RTL proofs of C and
D1 against their bases, D1's trial mapping and bench cases, and the bad cases of the equivalence jobs. For
revisions C and D1 it applies the patches with no fuzz, D1's after C's, and runs each patched bench with
its mutants and coverage. D's bench is C's, so it is not run again. ``make signoff`` runs all of them but
the bad cases, apart from those of D's leaf and allowance checks, and runs the reset proofs on E alone. C to
E are checked early on their synthesized netlists, where no taps are judged and the scan_out false path
is held open by a tool row in ``signoff/pending``. Sign-off 1.6d was run again on those four early checks
at commit d14273d, and each still requires that false path to match a path, so the rows stay. CI took 485 s for
its 20 steps at d14273d, beside one equivalence job, against 1,110 s at c2bf41b on an idle machine and
1,010 s for 14 steps at e4ab0c3.
