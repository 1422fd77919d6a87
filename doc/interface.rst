Interface of uop_cache
======================

The micro-op cache takes decoded micro-ops from decode on the west side, builds them into lines of up to eight micro-ops, and sends one line a cycle to rename on the east side.
It follows its own successor pointers from line to line, asks the instruction cache for the address it misses on, and takes redirects and retire updates from the branch unit on the south side.
An APB4 completer on its own clock controls and observes it from the north side.

Every functional input is registered in the cycle it arrives, and every functional output comes straight from a register next to its pin.
A cycle named here is a cycle of ``clk`` unless it says otherwise.
Addresses are 48-bit byte addresses of 4-byte instructions, so bits 1:0 of every address port are zero and are ignored on inputs.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
clk             in    1      core clock, 1176 ps
pclk            in    1      APB clock, 10 ns, asynchronous to clk
rst_n           in    1      core reset, active low, asserted asynchronously
presetn         in    1      APB reset, active low, asserted asynchronously
scan_mode       in    1      1 in every test mode; bypasses both reset synchronizers
scan_en         in    1      1 while the chains shift; SRAM chip and write enables are forced off
scan_in         in    17     chain inputs; bits 15:0 on clk, bit 16 on pclk
scan_out        out   17     chain outputs, same order
=============== ===== ====== ==========================================================

The scan chains are stitched after placement.
In the RTL, scan_out is tied low and scan_in is unused.

Fill from decode (west)
~~~~~~~~~~~~~~~~~~~~~~~

A beat carries one to four micro-ops that decode took from consecutive 4-byte instructions, so micro-op j of the beat comes from fill_address + 4j.
A taken conditional branch, a direct jump or call, an indirect branch, a return or a trap is always the last micro-op of its beat, and the next beat starts at the address that it goes to.
Every other beat is followed by the beat at the next address, unless the next beat has fill_start set.
A beat is transferred in a cycle in which fill_valid and fill_ready are both 1.

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
fill_valid      in    1      a beat is offered
fill_ready      out   1      the fill unit takes the beat in this cycle
fill_start      in    1      the beat starts a new decode stream: any partial line is dropped
fill_address    in    48     address of the beat's first micro-op
fill_count      in    3      micro-ops in the beat, 1 to 4 (0, 5, 6 and 7 are taken as 4)
fill_uop        in    224    micro-op j in bits 56j+55:56j
fill_immediate  in    32     immediate byte of micro-op j in bits 8j+7:8j
fill_kind       in    8      kind of micro-op j in bits 2j+1:2j (table below)
fill_taken      in    4      bit j: direction of micro-op j on the decoded path, for a conditional branch
=============== ===== ====== ==========================================================

======= ==================================================
kind    micro-op
======= ==================================================
0       plain
1       conditional branch
2       indirect branch, return or trap
3       direct jump or call
======= ==================================================

Beats enter a two-beat queue at the pins.
fill_ready is 0 while rst_n is asserted, while an invalidate walk is pending or running, and while the queue is full.
It falls in the first cycle of a pending walk, the cycle in which STATUS.walk_busy first reads 1.
The queue fills when the fill unit's write register holds a closed line that waits for the data bank port, or when a beat closes more than one line, which takes a cycle for each line.

Miss request (west)
~~~~~~~~~~~~~~~~~~~

=============== ===== ====== ==========================================================
port            dir   width  meaning
=============== ===== ====== ==========================================================
miss_valid      out   1      one-cycle pulse: the cache has no line at miss_address
miss_address    out   48     address that decode should start a new stream at
=============== ===== ====== ==========================================================

After a miss the cache delivers nothing until the fill unit writes a line whose address equals miss_address, or until a redirect arrives.
Decode is expected to answer a pulse with a beat that has fill_start set and fill_address equal to miss_address.
A new pulse replaces any older request.

Lines to rename (east)
~~~~~~~~~~~~~~~~~~~~~~

A line is transferred in a cycle in which rename_valid and rename_ready are both 1.
rename_ready is used in the cycle that it arrives, so the line on the port in a cycle is taken at the end of that cycle.

====================== ===== ====== ===================================================
port                   dir   width  meaning
====================== ===== ====== ===================================================
rename_valid           out   1      a line is offered
rename_ready           in    1      rename takes the line in this cycle
rename_uop             out   448    micro-op k in bits 56k+55:56k, for k below rename_count
rename_immediate       out   64     immediate byte of micro-op k in bits 8k+7:8k
rename_address         out   48     address of micro-op 0
rename_count           out   4      micro-ops in the line, 1 to 8
rename_taken           out   2      directions of the line's first and second conditional branch as built
rename_branch_mask     out   2      which of the two branch slots hold a conditional branch
rename_exit            out   2      how the line ends (table below)
rename_checkpoint      out   6      checkpoint entry of the line
rename_kill_valid      out   1      one-cycle pulse: drop micro-ops, see below
rename_kill_checkpoint out   6      line whose later micro-ops and younger lines are dropped
rename_kill_slot       out   4      first micro-op of that line to drop, 0 to 7, or 8 for none of it
====================== ===== ====== ===================================================

======= ==================================================================
exit    the line ends
======= ==================================================================
0       after a plain micro-op, at eight micro-ops or before a third conditional branch
1       after a conditional branch that is taken, is the eighth micro-op, or comes before a third one
2       after an indirect branch, return or trap
3       after a direct jump or call
======= ==================================================================

The micro-ops of a line lie at consecutive addresses, micro-op k at rename_address + 4k.
A conditional branch inside a line was not taken on the path that built the line, and only a line's last micro-op can change the flow.
The line that rename takes next is the cache's prediction of where that last micro-op goes.
The branch unit checks every branch, conditional or not, against the address of the micro-op that follows it on the port.
A plain micro-op is always followed by the micro-op at the next address, so the branch unit never needs to check one.

On rename_kill_valid, rename drops micro-op rename_kill_slot and every later micro-op of the line with checkpoint rename_kill_checkpoint, and every line that it received after that line.
The cache drives a kill for an override only, and always with slot 8, because an override never changes the line that raises it.
Lines after a redirect need no kill, because the branch unit that sends the redirect also flushes rename.
A kill in a redirect's pin cycle or the next can name a line that rename discards for that redirect, and then drops nothing more.
A kill names a line that rename has already received or receives in the same cycle.
A kill drops no line that rename took more than two cycles before it.
When the overriding line is still in the output queue, the kill waits until rename takes it, and a newer override replaces a kill that is still waiting.
A waiting kill goes out in the cycle after rename takes its line, and the port offers no line in that cycle, so that no line younger than the named one can be taken ahead of the kill.
An override that a redirect clears, or that a newer override replaces, is not counted in OVERRIDES.

Redirect from the branch unit (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
port                  dir   width  meaning
===================== ===== ====== ==================================================
redirect_valid        in    1      one-cycle pulse: fetch restarts at redirect_address
redirect_address      in    48     address of the first correct micro-op
redirect_checkpoint   in    6      kinds 0 and 1: the last line of which some micro-ops were correct
redirect_taken        in    2      kinds 0 and 1: actual directions of that line's two branch slots
redirect_kind         in    2      see the table below
===================== ===== ====== ==================================================

====== ===============================================================================
kind   redirect
====== ===============================================================================
0      branch at the named line; its successor pointer is trained
1      exception at the named line; nothing is trained
2, 3   restart that names no line (trap, interrupt, first fetch); nothing is trained
====== ===============================================================================

For kinds 0 and 1, the named line must be one that rename has already received, and it stays allocated.
Every younger checkpoint entry is freed, history is rebuilt from the named entry with redirect_taken, and fetch restarts at redirect_address.
For kind 0, the successor pointer of the named line is rewritten to the line that the restart finds, provided that the redirect leaves the line after its last micro-op, that is, every branch slot other than a branch that ends the line has redirect_taken equal to its built direction.
A redirect of kind 0 or 1 that names an entry that is not allocated, while some entry is, is ignored and sets STATUS.checkpoint_error.

A redirect of kind 2 or 3 reads neither redirect_checkpoint nor redirect_taken.
It frees every checkpoint entry, rebuilds history from the lines retired so far, including one that retires in the same cycle, and restarts fetch at redirect_address.
A redirect of kind 0 or 1 while no entry is allocated is taken the same way, which lets the first redirect after reset or after a walk start fetch.

Lines on the rename port in the redirect's pin cycle and the cycle after it are still transferred, and rename discards them as younger than the named line, or for kinds 2 and 3 as younger than every retired line.
From the second cycle after the pin cycle, the port offers only lines of the new path.
A redirect is never lost.
One that arrives while an invalidate walk is pending or running, or while the fill unit's write or a stall holds fetch back, is held and restarts fetch as soon as that ends, and a newer redirect replaces it.

Retire (south)
~~~~~~~~~~~~~~

===================== ===== ====== ==================================================
port                  dir   width  meaning
===================== ===== ====== ==================================================
retire_valid          in    1      one-cycle pulse: the oldest line has retired
retire_checkpoint     in    6      its checkpoint entry
retire_taken          in    2      actual directions of its two branch slots
retire_target         in    48     address of the first micro-op after it on the retired path
===================== ===== ====== ==================================================

Retire frees the oldest entry and sends one update to the predictor tables.
A retire that names any entry other than the oldest allocated one, or that comes with no entry allocated, is ignored and sets STATUS.checkpoint_error.

APB4 (north, pclk)
~~~~~~~~~~~~~~~~~~

============= ===== ====== ==========================================================
port          dir   width  meaning
============= ===== ====== ==========================================================
apb_psel      in    1      completer selected
apb_penable   in    1      access phase
apb_pwrite    in    1      write
apb_paddr     in    12     byte address; bits 1:0 ignored
apb_pwdata    in    32     write data
apb_pstrb     in    4      byte strobes of a write
apb_prdata    out   32     read data, valid with apb_pready
apb_pready    out   1      access complete
apb_pslverr   out   1      access failed, valid with apb_pready
============= ===== ====== ==========================================================

PPROT is not implemented.
Registers in the APB clock domain answer in the first access cycle.
Registers in the core clock domain answer after a request and acknowledge handshake across the two clocks, within 12 pclk cycles while clk runs.
An access to an unmapped address or a write to a read-only register completes with apb_pslverr set and no effect.
While the core is in reset, an access to a core register completes with apb_pslverr set and no effect, from two clk cycles after rst_n falls (see Resets).

The request of a core register access rises on the pclk edge that ends its setup phase.
It crosses two clk flip-flops, and the core answers on the next clk edge, so with clk at its 1176 ps period the acknowledge rises at most 3.5 ns after the request, before the next pclk edge.
The acknowledge crosses two pclk flip-flops, and the response register loads on the third pclk edge after the request, so the access has three wait states.
An access that starts before the acknowledge of the previous one has fallen at the APB side waits for it first.

After presetn rises, the APB block leaves reset on the second pclk edge, and its registers first load on the third.
The core side of the handshake leaves reset on the fourth clk edge, with its acknowledge cleared on the third clk edge after presetn fell, long before a request can reach it.
With presetn held low for at least one clk cycle and clk at its period, the first access after presetn rises has these wait states, by the pclk edge after the release that ends its setup phase:

=========== ============== ===============
setup edge  ID, SCRATCH    core register
=========== ============== ===============
1           2              5
2           1              4
3 or later  0              3
=========== ============== ===============

rst_n does not reset the handshake.
A core register access whose setup phase ends after the second clk edge after rst_n rises is performed, with three wait states when no acknowledge is left high.
One whose setup phase ends between rst_n rising and that edge is answered with an error (see Resets).

Registers
---------

======= =================== ====== ====== =====================================================
offset  name                domain access  meaning
======= =================== ====== ====== =====================================================
0x000   ID                  pclk   RO     0x554F_4301
0x004   SCRATCH             pclk   RW     32 bits, reset 0, byte strobes honoured
0x010   CONTROL             clk    RW     bit 0 pointer_enable (reset 1), bit 1 override_enable (reset 1)
0x014   COMMAND             clk    WO     bit 0: start an invalidate walk; bit 1: clear STATUS.checkpoint_error; reads 0
0x018   STATUS              clk    RO     bit 0 walk_busy, bit 1 checkpoint_error (sticky), bit 2 miss_pending (from a miss pulse until the missed line is written, or until a redirect, an override or a walk), bits 13:8 checkpoint occupancy
0x020   LINES               clk    RO     lines taken by rename, 32 bits, wraps
0x024   OVERRIDES           clk    RO     overrides whose kill was sent, 32 bits, wraps
0x028   MISSES              clk    RO     miss requests sent, 32 bits, wraps
0x02C   REDIRECTS           clk    RO     redirects not ignored, including a held one that a newer redirect replaces, 32 bits, wraps
======= =================== ====== ====== =====================================================

COMMAND is write-only, so a read of COMMAND returns 0 without an error.
A walk requested while a walk is pending or running keeps walk_busy at 1 until a whole walk has run after the request.
A checkpoint error in the same cycle as a COMMAND clear leaves STATUS.checkpoint_error set.
Every address other than ID and SCRATCH is passed to the core, so an unmapped address answers with its error after the handshake.
Byte strobes apply to SCRATCH and CONTROL; a write to COMMAND acts on the bits whose strobes are set.
Bits that the table does not name read 0, and writes to them are ignored.
With pointer_enable at 0, the loop never follows a pointer and waits for the verify predictor's successor after every line.
With override_enable at 0, the verify predictor still trains but never overrides a line that ends with a branch.
A line that ends with a plain micro-op is still corrected when the line fetched after it is not at the next address, because the branch unit cannot see that fault.

Timing at the ports
-------------------

Budgets are counted from the mean clock arrival at the port registers.

============================== ======= ====== ======================
ports                          clock   input  output
============================== ======= ====== ======================
fill_*                         clk     530 ps 530 ps (fill_ready)
miss_*                         clk             470 ps
rename_*                       clk     590 ps 590 ps
redirect_*                     clk     645 ps
retire_*                       clk     470 ps
apb_*                          pclk    4 ns   4 ns
scan_*                         shift   4 ns   4 ns
============================== ======= ====== ======================

Latency without contention, with the output queue empty and rename ready:

============================================================ ===============================
event                                                        result
============================================================ ===============================
redirect_valid in cycle R, target line present               first line on rename by cycle R+7
line L on rename in cycle T, override raised by L            rename_kill_valid for L by cycle T+3
line fetched by a followed pointer                           on rename 1 cycle after its predecessor
============================================================ ===============================

Requests that meet
------------------

===================================================================== =================================================================
requests                                                              outcome
===================================================================== =================================================================
fill write and a read of the same set and way                         the loop indexes no line of the victim way in the write cycle or the cycle before, and a line wanted there is looked up again by address after the write
fill write and a restart lookup of the same set                       a lookup compares its tags in the cycle that its set goes to the data banks, and none starts in the write cycle or the cycle before, so its tags and data are both read before the write or both after it
override raised by a line that waits for rename                       the line is delivered whole, and its kill with slot 8 waits until rename takes it
pointer into a way that a fill has since replaced                     the new line is fetched; after a line that ends with a plain micro-op the verify predictor overrides it, after any other line the branch unit redirects
pointer write and fill write to one tag entry                         the fill wins the write port; a pointer write to a set and way that a fill wrote since the pointer write was queued is dropped
pointer writes with the pointer queue full                            the new pointer write is dropped
predictor update and prediction read of one table                     the update takes the table's port; that table gives no prediction for the line whose read was lost, and a line without a target prediction is never overridden
redirect, override and restart in one cycle                           redirect wins; a redirect or an override clears every younger line and every override that those lines would raise
redirect during a miss                                                the miss request and any pending restart are dropped, the fill unit drops its partial line, and fetch restarts at the redirect address
invalidate walk during traffic                                        the walk has the highest priority on the tag write port and stops fetch; lines indexed before it still leave, the fill unit drops its partial line but keeps the beats queued at its pins, so the first line after the walk starts at the head beat's first micro-op not yet taken, and fetch stays idle after the walk until a redirect
redirect while a walk is pending or running                           the redirect is held and restarts fetch when the walk ends, pending or running alike; with room in the fill queue, fill_ready rises at the end of the walk, and the redirect's line or miss request comes after that
walk and a line closed shortly before it                              a line whose write window starts by the walk request, the cycle before fill_ready falls, is written and then cleared by the walk, and a later one is written after the walk and kept; the window starts at most six cycles after the line enters the write register, so a line that entered it seven or more cycles before fill_ready fell is cleared, and for a later one the order is free
retire or redirect naming an unallocated entry                        ignored; STATUS.checkpoint_error is set (a redirect with no entry allocated starts fetch instead)
redirect naming a line that a kill in its pin cycle or the next drops ignored; STATUS.checkpoint_error is set, and REDIRECTS does not count it (a redirect with no entry allocated starts fetch instead)
retire and a redirect of kind 2 or 3 in one cycle                     the retire acts first, so the rebuilt history includes the retired line
retire and redirect in one cycle                                      both act; a retire of the entry that the redirect names still frees it
APB access to a core register and core reset                          completes with apb_pslverr and no effect, unless the core answered it within two clk cycles after rst_n fell, when it is performed whole
===================================================================== =================================================================

Resets
------

rst_n resets the core clock domain alone.
From the moment rst_n falls, fill_ready, rename_valid, rename_kill_valid and miss_valid are 0, redirect and retire inputs are ignored, and every checkpoint entry is freed.
After rst_n rises, the reset synchronizer releases the core two clk cycles later, the cache walks all 64 sets in 64 cycles and clears every tag entry, and only then can fill_ready rise.
In parallel the verify predictor writes zero to all 256 rows of its seven tables, which takes 256 cycles.
Fetch may start before that clear ends; until then the predictor gives no prediction for a line that ends with a branch, raises no override for it, and writes no update.
A redirect or retire in the first cycle after the core leaves reset is taken as usual: a retire finds no entry allocated and sets STATUS.checkpoint_error, and a redirect starts fetch once the walk has ended.
The APB registers in the pclk domain keep their values.

presetn resets the APB clock domain alone.
From the moment presetn falls, apb_pready is 0, SCRATCH returns to 0, and any access in progress is dropped.
The first access after presetn rises is answered with the wait states given for the APB port.
The core side of the request and acknowledge handshake is cleared too, so an access dropped by the reset is neither performed later nor acknowledged.
The core keeps running with CONTROL as it was, and its counters keep counting.
A core register write whose acknowledge has not reached apb_pready when presetn falls may already have taken effect, or may take effect whole in the next two clk cycles; it is never performed later.

Whether an access to a core register meets the core reset is decided in the core domain.
The core side of the handshake runs through a core reset and sees it through two clk flops, so that a write is performed whole or not at all.
It answers every request from the third clk edge after rst_n falls through the second edge after the core leaves reset with an error and no effect, so an error always means that nothing was written.
A request answered before or after that is performed.
A core reset clears the counters and STATUS.checkpoint_error and sets CONTROL to 0x3.

No port accepts or offers a transfer while the logic behind it is in reset.

Revision C: way disable
-----------------------

Revision C has the ports, timing and behaviour above, and two register fields more.
With CONTROL bits 5:2 at 0 in every write it behaves as revision B in every cycle.

======= ========= ====== ====== ===========================================================================
offset  name      domain access  bits added in revision C
======= ========= ====== ====== ===========================================================================
0x010   CONTROL   clk    RW     bits 5:2 way_disable, bit w for way w; reset 0 by presetn alone, kept over rst_n
0x018   STATUS    clk    RO     bits 19:16 the active mask that fetch and fill use, bit w for way w
======= ========= ====== ====== ===========================================================================

A CONTROL write under strobe 0 writes bits 5:2 with bits 1:0, except that a write that would set all four bits leaves bits 5:2 as they were; bits 1:0 are written and the access completes without an error.
A CONTROL write changes STATUS bits 19:16 only through the next walk.
A core reset sets CONTROL bits 1:0 to 1 and keeps bits 5:2.
The active mask loads from way_disable in the last cycle of an invalidate walk, started from COMMAND or by rst_n, and in every cycle of a core reset.
STATUS.walk_busy falls at the clock edge that loads the mask, so a read that returns walk_busy 0 after a walk returns the new mask.

With way w disabled in the active mask:

- no lookup hits way w, and a lookup that misses reports the miss as in B;
- no fill is written to way w: the victim is the pseudo-LRU's choice with each tree bit forced away from a disabled way, so the disabled way's pair partner takes its place, and the other pair is used only when both ways of a pair are disabled;
- no successor pointer names way w, and no pointer write reaches it;
- a walk clears all four ways;
- way w's tag array and data banks may return any data, and nothing that they return reaches a valid transfer or changes the cache's state; the rename data outputs may carry it while rename_valid is 0, when they have no defined value.

Reset rules:

============================ ========================== ===================================================
event                        CONTROL.way_disable        STATUS bits 19:16
============================ ========================== ===================================================
presetn alone                0                          kept
rst_n alone                  kept                       way_disable, loaded at every clk edge in the reset
invalidate walk from COMMAND kept                       way_disable, from the cycle after the walk's last
============================ ========================== ===================================================

Requests that meet on the mask:

================================================== =================================================================
requests                                           outcome
================================================== =================================================================
CONTROL write and a walk in progress               the walk loads the mask from way_disable as it is in the walk's last cycle; a write performed after that cycle waits for the next walk
walk that changes the mask, line in write window   a line whose window opened before the walk request is written under the old mask, as in B, and then cleared by the walk; a closed line whose window had not opened waits over the walk and is written under the new mask
redirect held over a walk that changes the mask    the redirect restarts fetch after the walk, and its lookup uses the new mask; it can come before a closed line that waited over the walk is written, so a lookup of that line misses, and the refill that follows may place a second copy of the line in another way of the set, where the lookup takes the lowest way that hits and both copies hold the same line (as in B)
rst_n in mid-traffic with a mask set               the mask is kept (loaded again from way_disable), and the walk after the reset clears all four ways
================================================== =================================================================

Revision D1: refused way disable
--------------------------------

Revision D1 has C's ports, timing and behaviour, and one status bit more.
With no CONTROL write that would set all four way_disable bits, it behaves as C in every cycle and STATUS bit 20 reads 0.

======= ========= ====== ====== ===========================================================================
offset  name      domain access  bits added in revision D1
======= ========= ====== ====== ===========================================================================
0x014   COMMAND   clk    WO     bit 2: clear STATUS.way_disable_refused
0x018   STATUS    clk    RO     bit 20 way_disable_refused (sticky); reset 0 by presetn alone, kept over rst_n
======= ========= ====== ====== ===========================================================================

STATUS.way_disable_refused is set by a performed CONTROL write under strobe 0 whose bits 5:2 are all 1, the write that leaves way_disable as it was.
It is cleared by a performed COMMAND write under strobe 0 with bit 2 set, and a COMMAND write of bits 0 and 2 together starts a walk and clears it.
A write without strobe 0 leaves it as it was, and so does a CONTROL write with any other value of bits 5:2.
A write that completes with apb_pslverr has no effect on it.
STATUS bits 31:21 read 0.
The bit changes at the clk edge at which the core performs the write, so a STATUS read that follows the write's completion returns the new value.

================================================== =================================================================
event                                              STATUS.way_disable_refused
================================================== =================================================================
CONTROL write 0x3C or 0xFF under strobe 0001       set; CONTROL bits 1:0 written, bits 5:2 kept
CONTROL write with three of bits 5:2 set           kept; way_disable written as in C
CONTROL write of 0xFF under strobe 0000 or 0010    kept
COMMAND write of bit 2 under strobe 0001           cleared
COMMAND write of bit 2 under strobe 0000           kept
COMMAND write of bits 0 and 2 under strobe 0001    cleared, and a walk starts
presetn alone                                      cleared; every access in progress is dropped as above
rst_n alone                                        kept
================================================== =================================================================

Requests that meet on the bit:

================================================== =================================================================
requests                                           outcome
================================================== =================================================================
setting CONTROL write and clearing COMMAND write   never meet: APB gives one access at a time, and the core performs one write in a cycle
setting write answered in the last cycle of rst_n  completes with apb_pslverr and leaves the bit as it was; one answered in the first cycle after the core leaves reset is performed and sets it
setting write and presetn                          the write is dropped and the bit cleared; the first access after presetn rises is performed as usual
================================================== =================================================================
