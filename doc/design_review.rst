Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show.
Every finding below changed the plan, and the specification carries the fix.
The last column names the bench run (``+test=NAME``) or the layout run that shows the fix; a run that has not been made yet says so.

Serious findings
----------------

=== =========================================================== ============================================================= ===============================================
id  failing case                                                fix                                                            covered by
=== =========================================================== ============================================================= ===============================================
R1  rename drops ready mid-stream; a registered ready with a    four-entry output queue, rename_ready used in its own cycle,  bench backpressure; workload still 8 micro-ops
    two-entry queue overwrites two of the lines in flight       credit stall on every fetch source                            a cycle
R2  a fill writes set s, way v in cycle W while the loop        no line of the victim way indexed in W-1 and W; lookup again  bench fill_replace
    indexes (s, v) in W: old tag entry beside new data          by address after W
R3  an override kills younger lines without freeing their       override frees younger entries like a redirect; a retire or   bench overrides; depths 32 and 48 in the
    checkpoints; retire on an empty queue; redirect beyond      redirect naming an unallocated entry is ignored and sets a    depth test
    the depth                                                   sticky error
R4  a redirect in cycle R; the wrong-path line indexed in R     a redirect or override clears every younger line and every    bench overrides (its redirect-offset phase)
    overrides in R+5 back onto the discarded path               override that it would raise
R5  rst_n alone leaves an APB access unacknowledged; presetn    each reset synchronized into the other domain, handshake      bench resets
    alone replays a handshake; a registered ready stays high    cleared on either, PSLVERR during core reset, ready and valid
    after its reset asserts                                     gated by the asynchronously asserting synchronizer output
R6  nothing ever writes a pointer with confidence 2, so every   a restart installs the successor with confidence 1 and each    bench training
    line waits for the verify successor: 1.7 G micro-ops/s      agreeing verify raises it
R7  eight SRAM clock pins of 25 fF on one driver: about 120     SRAM clock pins on leaf buffers of at most three pins, the    clock-pin slew at TT after the first clock
    ps of slew at TT against 60 ps                              tag arrays' eight under one branch point                      tree: 30.9 ps (sign-off run full)
R8  over 3,000 SRAM input pins need 50 ps of hold: BUFx2        HB1xp67 to HB4xp67 freed for hold, write-data nets buffered   hold-buffer share and FF hold after the
    repair takes 12.9% of cell area                             at their trunk, repair against 10 ps                          first routed pass: 1.4%, +6.3 ps (route2;
                                                                                                                              estimate: typical-only SRAM view)
R9  a 35 um data channel has about 1,690 tracks for 1,536       45 um channel, line write on a trunk west of the west column  global-route overflow and congestion map of the
    wires plus power and cell wiring                            crossing it on M6                                             data channel: 125 edges over by one or two
                                                                                                                              tracks, closed by the router (route2)
R10 single feed points overstate drop; macro power charged      feeds spread over a 16 um pad at each bump, M8 and M9 at      sign-off ir: VDD 1.49%, VSS 1.19% on the
    twice                                                       twice the density and an M5 grid over the tag arrays, macro   workload's activity (record1; estimate:
                                                                power less the Liberty clock power, SRAM clocks never gated   typical-only SRAM view)
R11 a 12 um strip east of the data column gets no taps          strip of at least 16 um, taps checked at placement            sign-off placement taps: passed (run full)
=== =========================================================== ============================================================= ===============================================

Second review
-------------

The plan was later reviewed again in the same way, and every case below held for it.
Each has a directed bench run, which was run on the design before and after the fix.

=== =========================================================== ============================================================= ===============================================
id  failing case                                                fix                                                            covered by
=== =========================================================== ============================================================= ===============================================
R20 an override predicts a branch inside its own line taken     a line is never cut short: an exit-0 line predicts the next    bench override_wait
    while the line waits for rename; the line goes out whole    address, an exit-1 line's ending branch alone chooses a
    and the taken target follows its not-taken micro-ops        target bank, and a bank is trained only by a line followed
                                                                whole
R21 a restart compares a tag a cycle after reading it, so a     the compare and the data bank address fall in one cycle, and  bench walk_redirect (its lookup sweep)
    fill can replace the line between the tag read and the      no lookup starts in the write cycle or the one before
    data read
R22 a line continues past a taken branch or a direct jump, so   a line also closes after a taken conditional branch and a     bench lines (its jumps loop)
    address plus count is no fall-through and a restart goes    direct jump or call (new fill kind 3, exit 3)
    wrong after a plain micro-op, where nothing checks it
R23 a trap or interrupt redirect with no allocated checkpoint   redirect kinds 2 and 3 name no line, free every entry and     bench trap_redirect
    is ignored, so the cache goes on down the old path          restore the retired history
R24 rename takes a younger line in the cycle after a redirect   rename discards lines taken in the redirect's pin cycle and   bench backpressure (its flush windows)
    and keeps it ahead of the new path                          the cycle after; from the next cycle only the new path is
                                                                offered
R25 a one-cycle redirect during an invalidate walk or a fill    a redirect is held until its lookup starts, a walk keeps a    bench walk_redirect
    write is dropped and fetch stops for good                   held redirect, and a redirect after a walk request waits for
                                                                the walk to end
R26 found by the bench's wrong-path check on the fixed          exit-0 lines take no bank and are always checked against the  bench fill_replace (its stale-pointer
    design: two lines of one 1 KiB block meet in a target row   next address, with override_enable at 0 too; the target tag   phase), predictor, workload and every
    and take each other's successor, and a pointer into a       mixes in A[9:2]                                               run's wrong-path check
    replaced way follows a plain micro-op, both unseen by the
    branch unit
=== =========================================================== ============================================================= ===============================================

Minor findings
--------------

==== ============================================================== ==================================================================
id   failing case                                                   fix
==== ============================================================== ==================================================================
R12  reset does not reach the SRAMs and shift writes them at random  64-cycle invalidate walk after every rst_n release; SRAM enables off while scan_en is 1
R13  a fill and two pointer rewrites reach one tag write port        port priority walk, fill, pointer queue; a pointer write to an entry filled since it was queued is dropped
R14  after a redirect during a miss the late fill's restart pulls    a redirect drops the pending restart and miss, and the partial line
     fetch back
R15  at one retire a cycle every update displaces a prediction read  unchanged rows are not written, a displaced read updates nothing there; the rest is accepted
R16  a 1-bit exit kind cannot hold three values                      2-bit exit kind, 4-bit count
R17  a way select a cycle after the bank read sees the next line     the way select takes the banks' outputs in the cycle that they are valid
R18  17 chains need 17 scan ports; flip-flops nearer 14,000          scan_in and scan_out are 17 bits; area estimate 8,500 um2 of cells
R19  seven predictor macros in one row leave channels under 5 um     two rows, every pin channel at least 15 um
==== ============================================================== ==================================================================

The tests of the minor findings are the bench runs that exercise them: R12 and R14 in resets, R13 and R15 in training and workload, R17 in every run that checks micro-op contents.

The 1 GHz grade
---------------

The plan of the grade (Specification of uop_cache, section Speed grade at 1 GHz) carries five risks of its own.
Each row names the run or check that covers it.

=== =========================================================== ============================================================= ===============================================
id  case                                                        plan                                                          covered by
=== =========================================================== ============================================================= ===============================================
G1  the grade is synthesized and stitched again, so sign-off's  freeze A's ports, pin shapes and outline and the supply       sign-off frozen on the grade, start at A's
    frozen check cannot keep A's logic, clock tree or scan      straps on M8, V8 and M9; prove the function by equivalence    routed DEF (run fast3); sign-off equiv and rtl;
    nets, and a drop-in could drift from A's function           of the grade's netlist with its RTL and of that RTL with A's  make fast-equivalence and make rtl-equivalence
G2  constraints copied from A keep the 1176 ps bound on the     the grade's SDC carry 1000 ps on both crossing directions     sign-off sdc and exceptions (max delays 1 ns,
    crossings and resets, looser than the locked 1.0 ns         and on both resets in func and shift, and nothing else of A's run fast3); make fast-exceptions
                                                                constraints changes but period, hold uncertainty and
                                                                transition limit
G3  rst_n and the core reset synchronizer gate rename_valid     keep the gating, so that no port accepts or offers a          sign-off slack: rst_n to rename_valid +131.0
    and rename_kill_valid through the end of the rebuffered     transfer in reset, and give the east outputs a short,         ps, the synchronizer to rename_valid +129.2
    reset net: 423 ps against 410 at 1.0 ns, and the            low-fan-out gating term of their own; synthesis for 1000 ps   ps at SS (run fast2)
    synchronizer's path about 62 ps short                       builds one
G4  A's outline leaves 840 um2 for all that the shorter clock   synthesize for 1000 ps from the start rather than repair a    make fast-routed-checks: 9,444 um2 of cells and
    costs in cells, SLVT swaps, hold cells and buffers          missed clock, change the RTL only where a path needs it,      taps, 58.7% against 59% (run fast3)
                                                                and count the area of every run
G5  with A's pins the rename edge is as crowded as in A, and    detailed routing only after global routing leaves no more     make fast-congestion: 97 gcells, 87 on M6
    faster cells and more buffers add to it                     overflow than A's 124 gcells (122 on M6)                      (runs fast2 and fast3); router markers 0
=== =========================================================== ============================================================= ===============================================

Revision C
----------

The plan of revision C (Specification of uop_cache, section Revision C) carries the failing cases below, worked through it before its RTL patch was written.
C's own bench phases run after four released runs of the patched bench, each from both resets: ways after lines, ways_loop after fill_replace, ways_walk after walk_redirect and ways_registers after registers.
Each row names the phase or check that covers it.

=== =========================================================== ============================================================= ===============================================
id  failing case                                                fix                                                           covered by
=== =========================================================== ============================================================= ===============================================
C1  way_disable reset by the core reset: every rst_n turns a    way_disable is reset by the core domain's copy of the APB     bench phase ways_registers (rst_n in
    failed way back on, and its garbage hits                    reset alone and holds over rst_n; the mask reloads from it    mid-traffic keeps the mask; presetn alone
                                                                in the reset                                                  clears way_disable, not the mask)
C2  the mask loaded at the walk's start: a line indexed in the  the mask loads only in the walk's last cycle and in a core    bench phase ways_walk (64 walks at full rate
    walk's first cycle reads its banks under one mask and is    reset, while no line is indexed; the victim is remapped at    that change the mask, a closed line waiting
    written or selected under the other                         use, so a closed line waiting over the walk takes the new     and a redirect held over each);
                                                                mask                                                          ways_registers (STATUS during a walk)
C3  a next-enabled-way victim rule: with way 0 off, way 1       the pseudo-LRU's tree bits are forced away from disabled      bench phase ways_loop (loops that fit the
    takes its own victims and way 0's, ways 2 and 3 stay empty  ways, so the partner takes a disabled way's place and the     enabled ways miss once a line, with one, two
    half the time and the set thrashes                          other pair only when a whole pair is off; the other pair's    and three ways off)
                                                                bit is read from the set's pseudo-LRU at the write address
C4  a lookup miss selects way 0, which may be disabled, into    a miss selects the lowest enabled way; no port shows it, so   sign-off equiv and rtl of C's netlist with the
    stage_way and fetch_way, and its bank's data into the line  the bench cannot see it                                       patched RTL; bench phase ways (way 0 off, its
    register                                                                                                                  banks return random data)
C5  a CONTROL write of 0xFF under strobe 0001, which B accepts, writes that would set all four bits keep bits 5:2 and write   bench phase ways_registers (0xFF under strobe
    would disable every way                                     bits 1:0 without an error                                     0001 and 0x3C, with the mask at 0)
C6  B's netlist holds only the APB write data bits 1:0 that     the ECO adds bits 5:2 of the held write data as four more     sign-off frozen (twelve added flops listed),
    the core reads, so bits 5:2 of a CONTROL write never reach  flops on pclk, in the pclk chain                              equiv and rtl; make c-scan-shift
    the core
C7  gating the tag arrays' shared read enable puts a gate on    the read enable is not gated; a disabled way's valid bit is   sign-off slack of C (the loop's paths);
    the one-cycle next-line loop                                masked at the array's output instead, and its data banks'     bench phase ways (random tag and data of
                                                                chip enables are held off                                     disabled ways)
=== =========================================================== ============================================================= ===============================================

The plan of revisions D and D1 (Specification of uop_cache, sections Revision D and Revision D1) was reviewed the same way before D's ECO was written.
The review worked D1's register through each reset alone and in mid-traffic, APB's one access at a time, unused spare flops with scan_en at 0, each keep item of both frozen tables and the wall time of six levels, and found the faults below.

=== =========================================================== ============================================================= ===============================================
id  failing case                                                fix                                                           covered by
=== =========================================================== ============================================================= ===============================================
S1  spare flops load existing clock leaves: two on the leaf of  at most one spare flop a leaf, none on a leaf that clocks a   D's ECO timing at SS and FF on C's sign-off
    fill_uop[166]'s register add about 5.4 fF and slow every    port register or has an end under 8 ps of hold at either      parasitics (make eco-d) and D's sign-off;
    sink there by 2 to 3 ps at FF, which takes C's +1.8 ps of   corner before the change; D is timed on C's sign-off          make d-leaf-shift (each touched leaf's
    hold at FF and +2.6 ps in shift below zero, and D's plan    parasitics and its hold repaired inside the 2%                arrival shift at SS and FF)
    had no timing step
S2  D1 cannot be built from one small group: the clear term     every group has three-input AND, NAND and NOR, AO21, AOI22    make eco-d1-trial (D1's mapping on D's placed
    decodes COMMAND, which C's netlist does not decode, from    and OA21; the core register group has 42 gates and two        spares before D is routed); D1's ECO and its
    about ten inputs, and needs about 15 cells against a group  flops; D1 was mapped onto D's placed spares before D was      sign-off frozen check with base_layers
    of four two-input gates, two inverters and one AND-OR gate  routed
S3  the nearest leaf of a spare flop in the checkpoint queue    a spare flop takes only a register leaf whose buffers reach   make d-spare-leaves (each spare flop's leaf and
    sits behind an entry's clock gate, so the flop is clocked   clk or pclk with no clock gate between, never an SRAM leaf;   its buffers to the clock port), seen to fail
    about once in 24 lines and a metal fix that uses it reads   the specification lists each spare flop's leaf                on a copy with a spare flop behind a
    stale data, and shift cannot show it                                                                                      checkpoint entry's clock gate (make d-cases)
=== =========================================================== ============================================================= ===============================================

The plan of revision E (Specification of uop_cache, section Revision E) was reviewed the same way before its constraints and ECO were written.
The review worked each reset through the capture mode's bypasses into both clock domains, the crossing bounds with tester-driven ports, and the reset crossing entries mode by mode, and found the faults below.

=== =========================================================== ============================================================= ===============================================
id  failing case                                                fix                                                           covered by
=== =========================================================== ============================================================= ===============================================
R39 in capture presetn reaches clk registers (way_disable, the  the crossing bounds of capture start at each clock's          E's sign-off (sdc, constrained, slack and
    refused bit, the handshake's core half) through the core    registers, not at the clock; each reset is an input of both   exceptions in capture); the exceptions table by
    domain's bypass; as a pclk input with a 4 ns budget it      clocks with a 4 ns budget, held for hold against the clock    mode (make e-exceptions)
    falls under func's pclk to clk bound of 1176 ps (about -3.0 that captures it, since a capture cycle pulses one clock
    ns at SS), whose hold false path drops the check that
    capture should add
R40 reset hold in capture at FF from the tester's minimum of 0: the synchronizers' clear and set pins carry no hold check in  E's hold in capture at FF and SS (sign-off);
    removal at u_core_reset_sync.u_stage0 misses by about 49    capture, with a proof that scan_mode deselects their outputs; the count of short ends on D1's sign-off
    ps, and the resets' data-pin ends were expected a few ps    each reset is padded once, on its capture leg from its input  parasitics (runs/eco_e.rst); make reset-
    short of the 6 ps goal; padding each of about 1,300 ends    buffer to its bypass mux, where an end is short               deselect and its failing case with scan_mode at
    would spend most of the allowance and slow functional next-                                                               0
    state paths
R41 D1's reset crossing entries have no modes, so sign-off      the reset crossings are judged in func and shift, and capture E's sign-off, crossings in every mode
    judges capture too, where the bypass carries raw rst_n to   has its own entry for both resets with its reason
    about 1,300 flop data pins and presetn to way_disable; the
    reset scheme's rule fails
=== =========================================================== ============================================================= ===============================================
