Specification of uop_cache
==========================

uop_cache is the micro-op cache of one core of a 96-core server processor, built in ASAP7 for a core clock of 850 MHz (1176 ps).
It holds 256 lines of up to eight decoded micro-ops and sends one line a cycle to rename.
Each line's tag entry carries a pointer to the line that usually follows it, so the cache follows its own pointers at one line a cycle without a lookup by address.
A verify predictor checks every fetched line a few cycles later against a path-history predictor and overrides the pointer chain where the two disagree.
A fill unit builds new lines from the decode stream, and an APB4 register block on its own clock controls and observes the cache.

The ports, registers and the outcome of requests that meet are given in the interface document (Interface of uop_cache).
This document gives the function behind them, the sizes and margins, the floorplan and the clocking.

Sizes
-----

=============================== ======================================================
item                            value
=============================== ======================================================
sets x ways                     64 x 4, 256 lines
line                            8 micro-ops of 56 bits and 8 immediate bytes, 512 bits
tag entry                       64 bits, one 64x64 register file per way
data                            two 64x256 banks per way (half 0 and half 1)
bimodal table                   256 rows of 32 bits, 8 entries a row
tagged tables T1 to T4          256 rows of 32 bits each, one entry a row
target array                    2 banks of 256 rows of 64 bits
checkpoint entries              CHECKPOINT_DEPTH, 24 (accepted range 24 to 48)
output queue                    4 lines
global history                  64 bits
=============================== ======================================================

Checkpoint numbers are six bits wide at every depth.

The depth was set from the first synthesis and placement at depth 32, which gave 52,311 placed cells before the clock tree and hold repair, against the planned 50,000 that include them.
The checkpoint queue took 12,200 cells there, about 380 an entry, so depth 24 gives about 49,300 and comes nearest the plan.
The bench runs at 24, and a project test repeats every run at 32 and 48.

Line and tag entry
------------------

A line is identified by the address of its first micro-op.
Its set is address bits 7:2 and its tag is address bits 47:8, so the whole address is kept and two lines never alias.
A line holds micro-ops of consecutive addresses, so its address plus four times its count is the address after its last micro-op.
A conditional branch inside a line was not taken when the line was built, and only the last micro-op can change the flow (a taken conditional branch, a direct jump or call, an indirect branch, a return or a trap).
The directions of up to two conditional branches are stored with the line.

Half 0 of a line holds micro-ops 0 to 3 in bits 223:0 and immediate bytes 0 to 3 in bits 255:224.
Half 1 holds micro-ops 4 to 7 and immediate bytes 4 to 7 in the same places.

============= ======== ===============================================================
field         bits     meaning
============= ======== ===============================================================
valid         63       the entry holds a line
tag           62:23    address bits 47:8
taken         22:21    directions of branch slots 1 and 0 as built
branch_mask   20:19    which branch slots hold a conditional branch
pointer_valid 18       the successor pointer is set
pointer_set   17:12    successor set
pointer_way   11:10    successor way
confidence    9:8      2-bit saturating confidence of the pointer
path_tag      7:6      path hash under which the pointer was trained
count         5:2      micro-ops in the line, 1 to 8 (the fall-through offset in words)
exit          1:0      how the line ends, as in the interface document (1: the line ends with a conditional branch)
============= ======== ===============================================================

Branch slot 0 is the line's first conditional branch and slot 1 its second.
The pointer fields (bits 18:6) are written alone through the tag array's bit mask, so a pointer write never disturbs the rest of the entry.

Pipeline
--------

Cycles count from I, the first cycle in which a line's tag entries are valid at the tag arrays' outputs.
A memory stage is named by the cycle in which its output is valid; its address was captured at the edge that starts that cycle.

======= ============================================ ========================================= ==============================================
cycle   next-line loop                               data path                                 verify path
======= ============================================ ========================================= ==============================================
I       four tag entries of the line's set; the      data banks of the line's way take its
        line's pointer and confidence choose the     set and way (chip enable on that way
        next set and way, which reach the tag        only)
        arrays' read address before the edge
I+1                                                  banks give the line; the way select       line address and history form the seven table
                                                     takes it into the line register           addresses
I+2                                                  line register into the output queue       tables give their rows
I+3                                                  rename_valid, with the queue empty        provider choice, directions, predicted
                                                                                               successor
I+4                                                                                            successor compared with the line fetched next
I+5     an override reaches the next-address mux
======= ============================================ ========================================= ==============================================

A line leaves three cycles after its index and an override arrives five cycles after the line's fetch, inside the targets of four and five cycles.

Next-address choice
-------------------

In every cycle the loop chooses the set and way to fetch next, highest priority first:

#. invalidate walk (after rst_n, or from COMMAND)
#. redirect, registered at its pin in the cycle before
#. override from the verify predictor
#. restart after a fill that wrote the missed line
#. stall
#. wait for the verify predictor's successor, when the current pointer may not be followed
#. the current line's pointer

A pointer is followed only when pointer_valid is 1, confidence is 2 or more, path_tag equals the current path hash, and CONTROL.pointer_enable is 1.
The path hash for line L is bits 1:0 XOR 3:2 XOR 5:4 of the set of the line fetched before L, so it is ready one cycle before it is used.

A restart reads the four ways of the restart address's set and compares their tags in the cycle that they are valid.
Because the hit way is known only from that compare, a restart enables the data banks of all four ways, while a pointer fetch enables only its own way's.
The first valid way, lowest first, whose tag equals the address's tag is the hit way, and the loop continues from it as if it had been fetched by a pointer.
A lookup's tag compare and its data bank read address fall in the same cycle, so a fill write cannot land between its tag read and its data read as long as no lookup starts in the write cycle or the cycle before (see Fill unit).
A restart that finds no line sends a miss request with the restart address and delivers nothing until the fill unit writes that address or a redirect arrives.

A redirect or override clears the valid bit of every younger line in the data and verify stages and in the output queue, together with any override that those lines would raise.
It also drops the fill unit's partial line and any pending restart or miss.
Lines of an override that already reached rename are dropped there by rename_kill.

After reset and after every invalidate walk, fetch is idle until the first redirect.
A redirect is held in the pending restart register until its lookup starts, so one that arrives while a walk is pending or running, during a fill write window or during a stall is never lost.
A walk drops a pending override or fill restart when it starts, because fetch stays idle after a walk until a redirect, but keeps a pending redirect.
A redirect that arrives once the walk has been requested waits for the walk to end, so it always starts the path that fetch follows after the walk.

After every core reset the verify predictor clears its tables: for 256 cycles, in parallel with the 64-cycle tag walk, it writes zero to every row of the seven predictor memories.
The memories have no reset, and their first reads would otherwise give unknown predictions.
While the clear runs it owns every table port, so each prediction read counts as displaced.

Stall and output queue
----------------------

The loop stalls, and indexes nothing in that cycle, when any of these holds:

- the output queue's free entries less the lines indexed but not yet queued is zero;
- no checkpoint entry is free;
- the fill unit's write is due and the line chosen next is of the victim way (see Fill unit).

The stall applies to every source of the next address, so nothing is indexed that has no place to land.
The queue has four entries behind the rename port register, and the credit count covers the four entries.
They take the three lines in flight when rename stops, and at full rate the credit count never stops the loop.
A stall reads the current set again, so that its pointer is still at hand when the stall ends.

Pointer training
----------------

A pointer write sets the pointer fields of one tag entry.
Writes are queued in a four-entry pointer queue and take the tag write port when no walk or fill write has it.

============================================= ==================================================================
event                                         pointer write to the predecessor line P
============================================= ==================================================================
a restart finds line X after P                pointer to X, path_tag the path hash of P's fetch, confidence 1
a restart after waiting on P finds the line   confidence raised by one (saturates at 3, so a line at 3 needs no
and path that P's pointer, as P's fetch read  write)
it, already names
P's pointer is followed and the verify of P   confidence raised by one, up to 3
agrees with the line fetched after it
an override of P, once its restart finds X    pointer to X, confidence 1
a redirect of kind 0 naming P that leaves P   pointer to X, confidence 1
after its last micro-op, once its restart
finds X
============================================= ==================================================================

A restart after a miss trains the line that preceded the miss.
A redirect of kind 1, 2 or 3, and a restart after a walk, train nothing.
A queued write to a set and way that a fill has written since the write was queued is dropped, and so is a new write that finds the queue full.

A line of correctly predicted code therefore gets confidence 1 from the first restart and 2 from the second, and is followed at one line a cycle from the third visit that reaches it on the same path, or later when a raise finds the pointer queue full.
A training write to an entry in the same cycle as a confidence raise wins, and the raise is dropped.
A walk empties the pointer queue.

Fill unit
---------

The fill unit collects micro-ops from decode into an eight-slot line buffer.
The line's address is that of its first micro-op, taken from fill_address and the micro-op's place in its beat.
A line closes:

- when its eighth micro-op is added;
- before a third conditional branch, which then starts the next line;
- after a taken conditional branch;
- after a direct jump or call;
- after an indirect branch, a return or a trap.

Every point where decode's stream leaves the next address therefore ends a line, and the micro-ops of a line lie at consecutive addresses.

A beat with fill_start set drops the partial line and starts a new one.
A beat may close one line and start the next.
A closed line waits in a write register, and the beats after it wait in the two-beat queue at the pins.

A closed line is written in one cycle W to both data banks of its victim way and to the tag entry, whose pointer is cleared.
The victim way is chosen by a three-bit pseudo-LRU per set, which every fetched line and every fill write update, so a line just written is the most recently used of its set.
A line that closes in the write cycle of the line before it takes its victim before that write, so two lines of one set that close back to back can take the same way.
Delivery has priority on a data bank, but a closed line that has waited four cycles takes the port.
The loop indexes no line of the victim way in cycles W-1 and W, because the bank port is busy in W and a tag read in W would return the old entry beside the new data.
A pointer into the victim way in W-1 or W is treated as not followable, so the loop waits for the verify successor and looks the line up again by address after W.
A closed line is written at once when the loop is not fetching.

Checkpoint queue
----------------

Each fetched line takes the next entry of a circular queue of CHECKPOINT_DEPTH entries, and its number goes to rename with the line.

======================= ====== ==============================================================
field                   bits   meaning
======================= ====== ==============================================================
history                 64     global history before the line
address                 33     line address bits 34:2 (no hash reads bits 47:35)
way                     2      way of the line
path                    2      path hash of the line's fetch, for training after a redirect
taken, branch_mask      4      as in the tag entry
predicted               2      verify directions of the two slots
provider                3      0 bimodal, 1 to 4 tagged table
provider_row            32     the provider's row as read
target_row              64     the row of the chosen target bank as read
read_lost               6      which of the six reads an update displaced
exit                    2      how the line ends, as in the tag entry
======================= ====== ==============================================================

Redirect and override read an entry chosen by number, and retire reads the oldest.
A redirect of kind 0 or 1 restores history from the named entry, frees every younger entry and keeps the named one.
A redirect of kind 2 or 3, and any redirect while no entry is allocated, frees every entry and restores the retired history.
An override does the same from the overriding line's entry.
Retire frees the oldest entry and sends one update to the predictor tables.
After every entry is freed, the next number is free, and the numbers that follow run on from it.

Verify predictor
----------------

History
~~~~~~~

The global history is 64 bits.
Each fetched line L shifts two bits into it: fold2(address bits 17:2) XOR (taken AND branch_mask), where fold2 is the XOR of the 2-bit slices of its argument.
A redirect rebuilds history as the named entry's history shifted by the same two bits, with redirect_taken in place of taken.
An override rebuilds it from the overriding line's entry with the line's own taken bits.
The retired history is kept the same way from the retiring line's entry with retire_taken, one shift a retire, and a redirect that names no line takes it, with the line that retires in the same cycle included.

Table addresses
~~~~~~~~~~~~~~~

For a line of address A with history h before it, where foldN is the XOR of the N-bit slices of its argument:

============== ============================================ ============================================
table          row                                          tag or entry
============== ============================================ ============================================
bimodal        A[9:2]                                       entry e = A[12:10]: slot 0 in bits 4e+1:4e, slot 1 in 4e+3:4e+2
T1 to T4       A[9:2] XOR fold8(h[Hi-1:0])                  fold25 of h[Hi-1:0] XOR A[34:10]
target banks   A[9:2] XOR fold8(h[15:0])                    {A[24:18], A[17:10] XOR A[9:2]}, 15 bits
============== ============================================ ============================================

The history lengths Hi are 8, 16, 32 and 64 bits for T1 to T4.
A tagged row is {valid, counter1 (3 bits), counter0 (3 bits), tag (25 bits)} from bit 31 down.
A target row is {valid, hysteresis (2 bits), tag (15 bits), successor address bits 47:2} from bit 63 down.

Prediction
~~~~~~~~~~

The provider is the highest tagged table whose row is valid with a matching tag, or else the bimodal table.
The predicted direction of each slot in branch_mask is the top bit of the provider's counter for that slot.
A line that ends with a plain micro-op (exit 0) has one successor, the next address A + 4 x count, and that is its prediction, without any table.
A line that ends with a conditional branch (exit 1) has two successors, and target bank b holds the one for that branch going in direction b.
Its last branch slot is slot 1 if branch_mask bit 1 is set, otherwise slot 0, and the predicted direction of that slot chooses the bank.
A line that ends with an indirect branch, a return, a trap, a direct jump or a call (exits 2 and 3) uses bank 0.
The predicted directions of branches inside a line choose nothing.
A line is never cut short after it is fetched, so where the tables disagree with a built direction inside the line, the line is still delivered whole with its built successor, and the branch unit finds the wrong direction.
The target tag mixes A[9:2] into the block address, so two lines of one 1 KiB block that meet in a row never take each other's successor.

For exits 1 to 3, the predicted successor is the chosen bank's address when its row is valid with a matching tag and its read was not displaced.
Otherwise there is no target prediction, and the sequential address A + 4 x count stands in, only for a loop that waits for a successor.

Override
~~~~~~~~

The predicted successor of L is compared with the address of the line that the loop fetched after L.
When L has a target prediction, CONTROL.override_enable is 1, and the two differ, L overrides: fetch restarts at the predicted successor, every line younger than L is cleared, checkpoints younger than L are freed, and rename_kill names L with slot 8.
The predicted successor always follows L's last micro-op, so the override leaves L whole, wherever L waits.
An exit-0 line always has a target prediction, and it overrides with CONTROL.override_enable at 0 too.
The branch unit cannot see a wrong line after a plain micro-op, so this compare is what keeps a stale pointer (one into a way that a fill has since replaced) from sending the core down a wrong path.
When the loop waits after L for a successor, the predicted successor (or the sequential address) is the restart address, and nothing is killed.
When a stall delays the line after L beyond I+4, L's verify result is held and compared when that line is fetched, so under stalls an override can come later than I+5.
Lines indexed before a walk still leave, so L is compared during a walk too, and its override clears, frees and kills as above.
The walk drops only the restart.
The kill always names the checkpoint of the decision that raised it, also when a walk starts in the cycle of that decision.

Update
~~~~~~

Retire reads the oldest entry and, in the next cycle, writes the tables:

- the provider's counters for the slots in branch_mask move one step towards retire_taken, and the provider's row is written with them if it changed;
- when a predicted direction was wrong and the provider is not T4, the next longer table gets a new row with the line's tag and counters at weak values (4 for taken, 3 for not taken);
- when the line ends with a branch (exits 1 to 3) and was followed whole, that is, every branch slot inside it went its built direction: the target bank of the actual direction of a conditional branch that ends the line, or bank 0 for exits 2 and 3, where a row with the line's tag and the same successor gets its hysteresis raised, a different successor lowers the hysteresis or, at 0, is replaced with hysteresis 1, and any other row is replaced by the line's own with hysteresis 1.

A line left at a branch inside it has retire_target at that branch's target, which is no successor of the whole line, so it updates no target bank.

A row that would be written unchanged is not written, and a table whose read was displaced for this line is not written.
Note that a line retires with only its predicted target bank marked, so a line fetched during the clear after reset still writes the bank of its other direction.
An update takes the port of each table that it writes in that cycle, and the prediction read that it displaces is lost.
At one retire a cycle in well-predicted code almost every row is unchanged, so few reads are lost; in code that trains continuously the remaining loss is accepted.

Registers and crossings
-----------------------

The APB block answers its own registers (ID, SCRATCH) in the pclk domain.
An access to a core register is passed to the core by a four-phase request and acknowledge handshake, whose address and data are held stable until acknowledged and whose response is held until the request falls.
The request and the acknowledge each cross through a two-stage synchronizer.
The core's counters and CONTROL, COMMAND and STATUS live in the core domain.

Each reset is synchronized into its own domain by a two-stage reset synchronizer that asserts asynchronously and releases synchronously.
presetn is also synchronized into the core domain, where it clears the core half of the handshake.
The handshake runs through a core reset, which it sees two clk edges late at both ends, and the core half answers every request in that time with an error and no effect.
Flip-flops take the synchronized reset as a synchronous reset, because ASAP7's scan flip-flops have no asynchronous reset.
Ready and valid outputs are gated by the synchronizer's output, which asserts asynchronously, so no port accepts or offers a transfer from the moment its reset is asserted.

Clocking and test
-----------------

=========== ======== =========== ================================================
clock       period   source      what it clocks
=========== ======== =========== ================================================
clk         1176 ps  port clk    everything but the APB block
pclk        10 ns    port pclk   the APB block, asynchronous to clk
=========== ======== =========== ================================================

The modes are func and shift, and revision E adds capture (section Revision E).
In shift, scan_mode and scan_en are 1 by case analysis and both clocks run at 10 ns.
Every flip-flop is scanned except the synchronizer stages, in 16 chains on clk and one on pclk, stitched by location after placement.
No chain mixes clocks or ends on a synchronizer's first stage.
Clock gates are ICGx1 cells with their test enable on scan_en.
SRAM clocks are never gated, and SRAM write and chip enables are forced off while scan_en is 1.

Timing exceptions
~~~~~~~~~~~~~~~~~

Both modes carry the same crossing bounds and reset exceptions, and each mode adds false paths to the ports that it leaves unused.
Every max delay also ignores clock latency.
The table lists each exception and case analysis with the endpoints that it covers on the routed database of Revision A at commit e88db32.
An endpoint is counted when a path that the exception names ends there.
A false path is taken back while it is counted, so that its paths can be found, and paths from rst_n and presetn count even though those pins have no input delay and their paths are unclocked.
The table is generated by ``make exceptions`` (``scripts/exceptions.tcl``), which runs each mode's constraints one command at a time on the database and fails when a command cannot be read or an exception covers no endpoint.

===== ============================================== ========= ===============================================================
mode  exception                                      endpoints reason
===== ============================================== ========= ===============================================================
func  case analysis 0 on scan_mode and scan_en       2 ports   the reset synchronizers are in use and the flops take D
func  case analysis 0 on scan_in[16:0]               17 ports  the chains are idle
func  false path to scan_out[16:0]                   17        the chain outputs follow the last flop of each chain and are
                                                               not observed in this mode
func  max delay 1176 ps from clk to pclk             34        every crossing passes a two-stage synchronizer or carries data
                                                               held until acknowledged, so one clk period bounds it
func  max delay 1176 ps from pclk to clk             38        as above
func  hold false path from clk to pclk               34        as above, and the two clocks are asynchronous
func  hold false path from pclk to clk               38        as above
func  max delay 1176 ps from rst_n and presetn       1,311     each reset asserts asynchronously and is released through its
                                                               synchronizers, so it is bounded like a crossing
func  hold false path from rst_n and presetn         1,312     as above
func  false path from presetn to apb_pready          1         presetn clears apb_pready through its synchronizer's
                                                               asynchronous set while the requester is in reset too, and the
                                                               4 ns output budget of pclk would exceed the 1176 ps bound
shift case analysis 1 on scan_mode and scan_en       2 ports   the flops take SI and the reset synchronizers are bypassed
shift case analysis 0 on the functional inputs       489 ports the tester holds them still while the chains shift
shift false path to fill_ready, miss_* and rename_*  630       only the chain outputs are strobed while shifting
shift false path to the APB outputs                  34        as above
shift max delay 1176 ps from clk to pclk             34        as in func
shift max delay 1176 ps from pclk to clk             38        as in func
shift hold false path from clk to pclk               34        as in func
shift hold false path from pclk to clk               38        as in func
shift max delay 1176 ps from rst_n and presetn       737       the resets reach the flops directly while scan_mode bypasses
                                                               the synchronizers
shift hold false path from rst_n and presetn         737       as above
===== ============================================== ========= ===============================================================

The 16 exceptions cover 2,785 endpoints in func and 2,282 in shift, 5,067 when each exception's endpoints are counted on their own.
Sign-off recorded 22 exceptions, case analysis included, over 5,078 endpoints on the layout of fix1.

The two reset exceptions, the widest, were checked against the netlist, and none is kinder than the hardware.
The constraints need no change for them.

In func the bound and the hold false path cover the six asynchronous pins of the three reset synchronizers (stage 0 clear and stage 1 set of u_core_reset_sync, u_apb_regs.u_reset_sync and u_core_registers.u_apb_reset_sync), 1,297 flop data pins, four internal pins and the outputs fill_ready, miss_valid, rename_valid and rename_kill_valid (apb_pready for hold too).

- The six asynchronous pins are where a reset is meant to arrive at any time. Stage 0 resolves a release close to a clock edge, and stage 1 finds its set value at D on the first edge after release, so a removal miss at either cannot disturb the reset.
- Every other endpoint is reached only through the redundant term of the test-mode reset mux. Synthesis built scan_mode ? ~rst_n : ~released as (~s + r)(s + q)(r + q), and the timer keeps the arc through the third term although the output equals q while s is 0.
- A formal check proved those paths static. On the routed netlist with every flop, clock gate and macro cut into free inputs and outputs, and with scan_mode, scan_en and scan_in at 0, no flop, clock gate or macro input and no output changes between a reset pin at 0 and at 1, apart from the six synchronizer pins (one SAT miter for each reset, ``make reset-static``, ``scripts/reset_static.py``, about 10 minutes for both modes). The same miter in capture mode (scan_mode at 1, scan_en at 0) finds a counterexample, as it must, and ``make reset-static-cases`` checks that it does.
- The asserting edge reaches the flops through stage 1's asynchronous set. The timer does not trace set and clear arcs by default, so that edge is timed in neither mode. It is asynchronous by design. A flop that the reset clears or sets may go metastable at that edge, and takes its reset value on the next edge, because the reset is held for many cycles.
- A flop that a reset keeps must not see that edge. The core registers' handshake decides the write enables of CONTROL, way_disable, STATUS bits 1 and 20 and the response, and it sees each reset through a two-flop copy (u_core_reset_hold, u_apb_reset_hold), so a write there is performed whole or not at all. A formal check on the same cut netlist proves, for each of the three reset synchronizers in func, that every input of a register that the reset keeps is either constant while that reset is asserted or independent of its synchronizer's output (``make reset-kept``, ``scripts/reset_kept.py``). presetn keeps every flop, clock gate and macro of the core domain. rst_n keeps the core registers and the spare flop that holds STATUS bit 20. The other flops that rst_n reaches without clearing hold data behind a count or valid bit that it clears (the fill unit's beat slots, the fetch and lookup way), or are loaded by it in every cycle (Revision C's active mask), so none is read before it is written again.

In shift the exceptions cover the same six synchronizer pins, 660 data pins of scan flops and 71 internal pins where case analysis stops the path.

- All 12,510 scan flops have SE at 1 under the mode's case analysis, so their data pins are not sampled, and scan_mode deselects the synchronizers' outputs.
- With the scan flops' data pins and the functional outputs left out (those outputs are false paths in this mode), the miter with scan_mode and scan_en at 1 and the functional inputs at 0 proves that nothing depends on either reset, scan_out included. With them left in, it fails on them, as it must.
- No path from a reset pin is therefore captured in shift, so 1176 ps is not a requirement there and neither is the shift period. The bound is only stricter than needed.
- In a capture cycle (scan_mode at 1, scan_en at 0) rst_n does reach flop data pins directly against the test clock. Revisions A to D1 constrain no capture mode, so that timing is unchecked there; revision E's capture mode times it (section Revision E).

For the record, the reset paths were also timed for hold at FF with the hold false path taken back, each reset pin given a minimum input delay of 0 from the mean arrival of clk and of pclk as if a register on either clock drove it, and the routed database extracted with the kit's rules.
Only the synchronizers' own pins would miss, which is the case that they are built for.

===== ============================================= =========================================================
mode  endpoints                                     worst hold slack without the exception (ps)
===== ============================================= =========================================================
func  synchronizer clear and set pins (removal)     -44.4 at u_core_reset_sync.u_stage0/RESETN
func  flop data pins                                +48.8
func  outputs                                       +86.6 (apb_pready)
shift synchronizer clear and set pins (removal)     -44.4 at u_core_reset_sync.u_stage0/RESETN
shift scan flop data pins, not sampled              +4.7
===== ============================================= =========================================================

Loop budget
-----------

The loop runs from the tag arrays' clock pins back to their read address pins at SS:

=============================================== ======
item                                            ps
=============================================== ======
period                                          1176
setup uncertainty                               -35
read clock to data, 218 ps with the 10% derate  -240
read address setup, 50 ps with the derate       -55
skew among the four tag arrays' clocks          -15
left for way select, priority, fan-out, wires   831
=============================================== ======

The two SRAM rows come from the tag arrays' typical-only Liberty view, so this budget is an estimate.
The way select, pointer check and priority mux take about ten gate levels (about 300 ps).
The wires take about 100 ps if the four tag arrays and the loop logic sit within 60 um of each other.

Port budgets
------------

Every functional port is registered next to its pin, so a port path is a short wire, the budget and one flip-flop.
The tightest is the redirect input: 1176 - 645 - 35 = 496 ps for the input buffer, the wire and the flip-flop's setup, so its flip-flops sit within 30 um of the south pins.

Area and outline
----------------

The plan's estimate is about 50,000 placed cells with about 14,000 flip-flops, 8,500 um2 of cells, and 16,545 um2 of macros (data 12,449, tag 936, predictor 3,160).
Utilization is cell area (taps included) plus macro area over core area, so 56% gives a core of about 45,000 um2, about 212 um square.
The outline is fixed from measured areas at RTL freeze.

Power
-----

The macros' Liberty views already charge about 2.3 mW a clock pin at 850 MHz, so the sign-off configuration adds only the rest of each estimate: 2.7 mW for each 64x256 bank and 0.7 mW for each 256x64 bank, while the smaller macros' views already exceed their 2 mW.
The macros total about 76 mW and the logic about 25 mW at TT, about 2.2 W/mm2 over the block and 3.5 W/mm2 over the data columns.
The static drop limit is 3% of the supply on each rail.
Every power and IR-drop figure of this design rests on the SRAMs' typical-only views and is an estimate.

Floorplan
---------

Pins follow the data flow: fill and miss on the west, rename on the east, redirect and retire on the south, APB, clocks and scan on the north.

- The data banks stand in two columns of four, way 0 at the top, half 0 in the west column (flipped so its pins face east) and half 1 in the east column (pins facing west), with a channel of about 45 um between them for the way select, the line register and the write-data drivers.
- The selected 512 bits cross the east column on M6 to a strip of at least 16 um along the east edge that holds the output queue.
- The four tag arrays stand as two facing pairs at the centre-west with the loop logic between them, all within 60 um.
- The predictor macros stand along the south edge in the west half: the five 256x32 tables as facing pairs in one row and the two 256x64 target banks facing each other in a second row, with pin channels of at least 15 um.
- The checkpoint queue and the verify predictor's logic sit above them, between the south pins and the tag block, the fill unit along the west edge and the APB block in the north-west corner.
- Soft placement blockages at the mouths of the data channel keep unrelated logic out of it.

Signals route on M1 to M7.
The power grid has M1 and M2 rails, M5 and M6 straps over the logic, macro grids to each SRAM's M4 supply pins, and M7 to M9 straps on top; the block's supply pins are its M9 straps.
The tag arrays draw the most power for their width (4.7 mW each in their typical-only Liberty view on 8.36 um, an estimate), so they get M5 straps at 1.08 um of their own, and the M8 and M9 straps stand at an 8.1 um pitch, twice the density of the lower mesh.

RTL freeze
----------

The RTL was first frozen at commit 28b5d2f, after every bench run passed, lines and branches were fully covered and the routed design met timing in both modes (paths at the SRAMs are estimates, timed on their typical-only views).
A second review of the plan then found the cases R20 to R25 of the design review, and the bench's new wrong-path check found R26.
Their fixes change the line closing rules, the target banks, the redirect kinds and the pending restart, and the RTL is frozen again with them at commit 29135b6.
From here an RTL change needs a reason from a report, a review or a failing test, written in its commit.
The one change since is at commit e88db32: the bimodal row update is written as one constant-offset write per entry in place of an indexed part-select, because sign-off's mutant netlist rendered the indexed write as a select at a negative offset that simulated as zero.
The routed netlist of that commit was proved equal both to its own RTL and to the RTL of 29135b6 by the flow's equivalence job.

The outline was fixed from the measured areas of the routed design (sign-off run ``full``): 8,434 um2 of placed cells, 213 um2 of taps and end caps, and 16,545 um2 of macros, 25,192 um2 in all.
At 56% that asks for a core of 44,986 um2, and the core of 225.0 x 196.8 um (44,280 um2, aspect 1.14) gives 56.9%.
The die, with a margin of 2.2 um on each side of the core, is 229.3 x 201.3 um (46,167 um2).

Revision B
----------

Revision B takes a hold uncertainty of 10 ps and a transition limit of 110 ps, with every other target of A.
It is a timing ECO on A's routed database, so the floorplan, pins, grid, clock tree and function above hold for it unchanged.

- Transitions are repaired to 100 ps, 10 ps inside the limit, because each repaired net is routed again after the repair has timed it.
- A driver that no size brings under 100 ps keeps its size, and every load of its net moves behind a BUFx4 beside it, so the driver sees one short wire.
- Hold ends are padded to the 10 ps uncertainty plus the measured difference between the flow's timer and sign-off on A's layout with sign-off's parasitics: 4.7 ps at FF and 10.5 ps at SS, all of it on paths from input ports.
- On the flow's own extraction sign-off reads ends up to 8.0 ps (FF) and 17.6 ps (SS) worse than the flow does, and margins that large pad far more ends, so the ECO times on the parasitics of A's sign-off run.
- Cells added and moved together stay within 3% of A's standard cells (1,495 of 49,850 in run mend1); resizing in place does not count.

Speed grade at 1 GHz
--------------------

The grade (``uop_cache_fast``) is the block for the faster part of the product line.
It keeps A's function, outline, pin map and supply straps, so that the chip can place it where A stands, and it is closed at a core clock of 1000 ps with B's hold uncertainty and transition limit from the start.
It is synthesized, placed and routed again by A's flow with its own settings (``fast.mk``), in its own build folder.

=============================== ===================== ======================================================
item                            revision A            grade
=============================== ===================== ======================================================
clk period                      1176 ps               1000 ps
crossing and reset bounds       1176 ps               1000 ps
hold uncertainty                5 ps                  10 ps
transition limit                150 ps                110 ps
port delays                     as in Port budgets    the same in picoseconds
synthesis target                1176 ps               1000 ps
output queue RTL                ``rtl/line_output``   ``rtl/fast/line_output``: the same registers and cycles
pins                            placed by the flow    A's pin shapes, copied by ``scripts/pin_map.tcl``
routed repair                   one pass              transitions and setup first, then hold
=============================== ===================== ======================================================

The grade's constraints (``constraints/func_fast.sdc``, ``constraints/shift_fast.sdc``) differ from A's only in the four values above.
Their exceptions are those of the table in Timing exceptions, for the reasons given there, with the bounds below.
On the grade's routed database (run fast3, ``make fast-exceptions``) they cover the same endpoints as A's but for the reset exceptions in shift, whose 741 endpoints include 75 internal pins where case analysis stops a reset path, where A's netlist has 71.

===== ============================================== =========
mode  exception                                      endpoints
===== ============================================== =========
func  max delay 1000 ps from clk to pclk             34
func  max delay 1000 ps from pclk to clk             38
func  max delay 1000 ps from rst_n and presetn       1,311
shift max delay 1000 ps from clk to pclk             34
shift max delay 1000 ps from pclk to clk             38
shift max delay 1000 ps from rst_n and presetn       741
shift hold false path from rst_n and presetn         741
===== ============================================== =========

The proof that each reset pin is static at every register, macro and output but the synchronizers' holds on the grade's routed netlist too, in func and in shift (``make reset-static RESET_STATIC_NETLIST=build/fast/14_final.v``, run fast3).

The loop budget at 1000 ps leaves 1000 - 35 - 240 - 55 - 15 = 655 ps for the way select, the priority mux, the fan-out and the wires, 176 ps less than at 1176 ps.
Synthesized for 1000 ps, the loop takes it with about 80 ps to spare at sign-off (run fast3), without a change to its RTL or to the tag arrays' places.

rename_ready leaves the least.
It arrives 590 ps after the clock edge, so 1000 - 590 - 35 = 375 ps remain for the port buffer, the fan-out to the 2,870 queue and port registers, their data select and setup.
In A's structure rename_ready first forms the queue's take, load and shift terms, and every register's enable and data select follow them, which took 14 cells.
The grade's output queue builds each register's next value for both values of rename_ready and selects between them with rename_ready last, so the pin drives a buffer tree and one mux at each register.
The cycle at every port is A's, the locked bench passes on the grade's RTL unchanged, and ``make rtl-equivalence`` proves that RTL equal to A's register by register.
The grade adds, removes and retimes no register, so the grade's sign-off configuration has no ``[[retimed]]`` entry, and the bench judges the grade's registers at the same cycles as A's.

Ready and valid outputs stay gated by the core reset synchronizer's output, as in A.
Synthesized for 1000 ps, the gating term of rename_valid and rename_kill_valid is a short chain of its own from the reset mux to the east pins (fan-out 1 to 4), and rst_n reaches rename_valid with 131 ps to spare against the 410 ps that the 1000 ps bound leaves after the 590 ps output delay (sign-off, run fast2).

The outline is A's, so at the 59% that the utilization check allows, cells and taps may take 9,580 um2 of A's core of 44,280 um2, 840 um2 more than A's 8,740 um2.
The grade takes 9,444 um2 (run fast3): synthesis for the shorter clock, more SLVT cells (20.7% of cells), the duplicated next-state logic of the queue, and hold repair to 20 ps at the faster clock tree (3.6% of cell area in delay cells).

Revision C
----------

Revision C (``uop_cache_c``) adds way disable, so that a core whose tag array or data bank fails at test still ships with the ways that work.
It is a functional ECO on B's routed database with B's targets: 850 MHz, 10 ps of hold uncertainty and a 110 ps transition limit.
A's RTL and B's scripts stay as they are.
The RTL change is a patch (``eco/c/rtl.patch``) that make applies to a copy in ``build/c``, and the ECO's stages in ``eco/c`` edit B's final database, keeping B's macros, pins, outline, power grid and clock tree buffers.
With CONTROL bits 5:2 at 0 in every write, C behaves as B cycle for cycle.

State
~~~~~

==================== ====== ====== ==================================== ============================================================
register             bits   clock  reset                                loads
==================== ====== ====== ==================================== ============================================================
way_disable          4      clk    0, by the APB reset alone            CONTROL bits 5:2 on a performed CONTROL write under strobe 0,
                                                                        unless all four bits are 1
active mask          4      clk    none                                 way_disable, in every cycle of a core reset and in the last
                                                                        cycle of an invalidate walk
held write data 5:2  4      pclk   none                                 the APB write data while the request path is idle, as bits 1:0
==================== ====== ====== ==================================== ============================================================

way_disable is reset through the core domain's synchronizer of presetn, the same one that clears the core side of the handshake, so rst_n never clears it and a failed way stays off after every core reset.
A write that would set all four bits leaves bits 5:2 as they were and writes pointer_enable and override_enable, without an error, so every write that B accepts does the same in C and at least one way is always enabled.
The held write data bits 5:2 are new flops on the APB side: B reads only bits 1:0 of a core register write, so synthesis kept only those.

The active mask is what fetch and fill use, and a CONTROL write alone changes nothing until the next walk, from COMMAND or after rst_n.
The walk stops fetch and holds restarts, so the mask changes only while no line is indexed: lines indexed before the walk read their banks under the old mask, and every lookup, fill write and victim choice after it uses the new one.
The mask has no reset of its own, because it must survive rst_n; it loads from way_disable in every cycle of a core reset, and way_disable holds over rst_n, so a core reset keeps the mask that the last walk loaded unless CONTROL was written since.
After power-up both resets are asserted together, so way_disable and then the mask are 0.

====================== ============================ ==================================
event                  way_disable                  active mask
====================== ============================ ==================================
presetn alone          cleared to 0                 kept until the next walk or rst_n
rst_n alone            kept                         loaded from way_disable
walk from COMMAND      kept                         loaded in the walk's last cycle
both resets            0                            0
====================== ============================ ==================================

Function with a way disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A failed macro can return anything, so no read data of a disabled way may reach a valid transfer or any state that a later choice reads.
The mask is applied where the arrays' data enters the logic and where their enables leave it.

=========================== =======================================================================================
function                    with way w disabled
=========================== =======================================================================================
tag compare                 w's valid bit (bit 63 of its entry) reads 0 at the tag array's output, so w never hits
                            and no field of its entry reaches a valid line; the hit way is the first valid and enabled
                            way, lowest first, whose tag matches
lookup miss                 stage_way and fetch_way take the lowest enabled way in place of way 0 (below)
victim                      each tree bit of the pseudo-LRU is forced away from a disabled way (below)
tag array writes            w's write enable is held off but during a walk, so no fill or pointer write reaches w and
                            the walk still clears all four ways
data bank enables           both banks of w have chip and write enables held off
tag array read enable       not gated: it lies on the next-line loop and is shared by the four arrays; w's entry is
                            masked instead
STATUS bits 19:16           the active mask
CONTROL bits 5:2            way_disable
=========================== =======================================================================================

The victim is chosen as in B when the line closes, and remapped under the active mask whenever it is used.
The stored victim holds the tree's pair bit and the bit of its own pair.
If both ways of the stored pair are disabled, the other pair is used and its bit is read from the set's pseudo-LRU at the write address; a disabled way then gives way to its pair partner.
The pair bit of the tree follows every fetch and fill, so with one pair off the other pair's two ways still alternate by their own tree bit, and with one way off its partner takes every victim of that pair.
The remapped victim is also what the victim register holds from the cycle after the line closes, so a closed line that waits over a walk takes an enabled way under the new mask.

A lookup that misses still loads stage_way and fetch_way, because both registers load in every cycle.
B loads way 0 there, and C loads the lowest enabled way.
No transfer, no valid, ready or miss output, no register that APB reads and no state that a later choice reads shows that way, because each of its readers ignores it or is qualified by a valid bit that the miss leaves at 0.
Cycles are named as in Pipeline, with I the lookup's compare cycle.

============================ ========== ===========================================================================
reader                       cycle      why the way of a miss has no effect
============================ ========== ===========================================================================
next set, tag read enable    I          no entry is selected, so no pointer is followed and the next set is the
                                        redirect's, the pending restart's or the current one
data bank enables            I on       a lookup enables the banks of every enabled way, and stage_way enables a
                                        bank only together with stage_fetch, which a miss never sets
pointer training             I          the trained pointer takes hit_way and is written only after a hit, and the
                                        line before the miss is trained by the restart that later hits
miss request                 I+1        miss_valid and miss_address carry no way, nor does STATUS.miss_pending
pointer check                I+1 on     stage_way selects an entry, but a pointer is followed or held only in a
                                        cycle with a fetched, held or hit line
fetched line                 I+1        line_new is 0 in I, so fetch_valid and then line_valid stay 0
pseudo-LRU                   I+1        a fetched line updates the tree of its set only with fetch_valid
checkpoint queue             I+1        an entry is allocated, and its clock enabled, only with fetch_valid
verify predictor             I+1 to I+4 table reads and history follow fetch_valid, the way passes the stage registers
                                        with their valid bits at 0, and next_way is compared only for a valid line
============================ ========== ===========================================================================

What the remap changes is the source of the registers that load in every cycle, with no enable, and are judged by a valid bit.
After a miss they load from the arrays of the way that stage_way and fetch_way name, in I+1 and in every idle cycle until the next lookup.
The fetched line's fields are fetch_address bits 47:8, fetch_count, fetch_taken, fetch_mask, fetch_exit and fetch_pointer.
With way 0 disabled and no remap, these registers would load from way 0's failed arrays: the line register from data banks whose chip enables are held off, and the fetched line's fields from way 0's tag array with only its valid bit masked.

======================================= =========== ====================================================
register                                loads from  source
======================================= =========== ====================================================
line register, micro-ops and immediates end of I+1  both data banks of fetch_way
fetched line's fields                   end of I+1  tag entry of stage_way
line register, address and line fields  end of I+2  the fetched line's fields
output port register                    end of I+2  the line register, while the port and the output
                                                    queue are empty
verify predictor stage registers        end of I+1  the fetched line's fields and fetch_way, one stage a
                                                    cycle
======================================= =========== ====================================================

The remap covers a taken miss alone.
These registers still load a disabled way's arrays, always with their valid bits at 0, in two cases:

- in idle cycles after a walk or a core reset that disables the way that stage_way last took, until the first lookup, because stage_way has no reset and holds over both;
- after a lookup without a hit in a cycle in which a redirect is accepted, a restart is pending or the core is in reset, because no miss is taken and the lookup selects hit_way, which is way 0 whatever the mask.

The rename data outputs (rename_uop, rename_immediate, rename_address, rename_count, rename_taken, rename_branch_mask and rename_exit) come from the port register.
In cycles with rename_valid at 0 they can therefore carry a disabled way's data, or the data of the way that a miss selected.
They have no defined value in those cycles, and the testbench reads them only on a transfer.
Scan shift shows every register above.

Timing of revision C
~~~~~~~~~~~~~~~~~~~~

C is closed with B's constraints (``constraints/func_b.sdc``, ``constraints/shift_b.sdc``) unchanged, and no new path needs an exception of its own.
The held write data crosses from pclk to clk into way_disable under the same one-period bound as the other held request fields, and the APB reset reaches way_disable, and the core reset the active mask, through the reset muxes under the reset bounds.
On C's routed database (``make c-exceptions``, run c1) B's exceptions cover these endpoints more than in B; every other count is B's:

===== ============================================== ========= =========
mode  exception                                      B         C
===== ============================================== ========= =========
func  max delay 1176 ps from pclk to clk             38        42
func  hold false path from pclk to clk               38        42
func  max delay 1176 ps from rst_n and presetn       1,311     1,317
func  hold false path from rst_n and presetn         1,312     1,318
shift max delay 1176 ps from pclk to clk             38        42
shift hold false path from pclk to clk               38        42
shift max delay 1176 ps from rst_n and presetn       737       749
shift hold false path from rst_n and presetn         737       749
===== ============================================== ========= =========

The victim remap adds a path from the write address through the pseudo-LRU read and the remapped way to the pointer queue, which is C's worst at SS with +44.9 ps (sign-off, run c1).
The tag valid mask adds one gate between each tag array's valid bit and the compare, and the next-line loop keeps its one cycle.

Revision D
----------

Revision D (``uop_cache_d``) is C with spare cells, so that a fix found late can be made in the metal masks alone.
It has C's function, RTL, bench and targets, and is built as an ECO on C's routed database (``eco/d``), timed on the parasitics of C's sign-off.
No cell of C moves, and C's macros, pins, outline, power grid and clock tree buffers stay as they are.

Spare group
~~~~~~~~~~~

C's edit used mostly wide AND-OR gates, and about 17 gates and 29 repair cells a flop, so a group holds what a small change of that kind needs.

============== ===== ===========================================================================
cell           count reason
============== ===== ===========================================================================
SDFHx1         0-1   a register; a scan flop, so that it sits in a chain and shift tests it
NAND2x1        1     two-input terms in either polarity
NOR2x1         1
AND2x2         1
OR2x2          1
NAND3x1        1     three-input terms, such as an address decode
NOR3x1         1
AND3x1         1
OR3x1          1
AO21x1         1     the AND-OR terms of a next state or a read multiplexer
AOI22x1        1
OA21x2         1
INVx1          1     a polarity change
BUFx2          1     repair of a changed net that is long or loaded
BUFx4f         1
TIELOx1        1     ties every input of the group low
============== ===== ===========================================================================

Every input is tied low through the group's tie cell, and every output is left open, so the spares hold no state that the function reads.
Gates are marked dont_touch, so that no repair resizes or removes them.

The core register group, at the core side of the APB handshake and the held request (centroid (50.5, 194.2) um in run mend1), is sized for a new status bit with margin: two flops, eight AND3, eight NOR2, three AND2, three AOI22, two each of NAND2, OR2, NAND3, NOR3, AO21, OA21 and BUFx2, four INVx1, one each of OR3 and BUFx4f, and two tie cells (46 cells).

Grid
~~~~

Groups follow the registers.
A 20 um tile of the core that holds at least 150 flops is a register cluster, and gets a group at its flops' centroid (38 groups in run mend1).
Elsewhere a 40 um block that holds no cluster and at least 400 standard cells gets one group at its cells' centroid (5 groups).
No group lies under the soft blockages of the data-bank channel, and the one grid group within 12 um of the core register group gives way to it.
Each group is legalized into the free sites around its point with every cell of C locked, and ends within 4 um of its centroid.

Spare flops
~~~~~~~~~~~

A spare flop takes its clock from an existing leaf net, so that a metal change that uses it needs no clock or chain edit.
Each adds about 2.7 fF to its leaf, and at FF a leaf driver slows by about 0.4 to 0.6 ps a femtofarad, so a leaf qualifies only if:

- every sink is a register, none of them an SRAM or a clock gate;
- its buffers lead back to clk or pclk with no clock gate between (so no leaf of a checkpoint entry's clock gates);
- none of its registers is a port register (captures from a data input or launches to an output through logic alone);
- every end that it clocks has at least 8 ps of hold at both corners on C's sign-off parasitics, which leaves at least 5 ps after the shift.

A leaf takes at most one spare flop, and no clock buffer is added.
Each group's flop takes the nearest qualifying leaf of its region's clock within 15 um of the group, and a group with none has no flop.
Of C's 439 ungated register leaves in run mend1, 274 clock a port register and 19 have an end under the hold floor, leaving 146 on clk; every pclk leaf clocks the APB port registers, so no spare flop is on pclk.
Fifteen grid groups found no qualifying leaf, and 30 spare flops were placed, two at the core registers.
The data input of each is tied low, and the flop is stitched into the clk chain in front of the chain flop nearest to it.

================= =================== ================= ===================
spare flop        leaf net            spare flop        leaf net
================= =================== ================= ===================
spare_core_flop_0 clknet_leaf_155_clk spare_20_flop_0   clknet_leaf_193_clk
spare_core_flop_1 clknet_leaf_158_clk spare_22_flop_0   clknet_leaf_66_clk
spare_0_flop_0    clknet_leaf_103_clk spare_23_flop_0   clknet_leaf_191_clk
spare_2_flop_0    clknet_leaf_102_clk spare_24_flop_0   clknet_leaf_83_clk
spare_3_flop_0    clknet_leaf_113_clk spare_25_flop_0   clknet_leaf_75_clk
spare_4_flop_0    clknet_leaf_118_clk spare_28_flop_0   clknet_leaf_89_clk
spare_6_flop_0    clknet_leaf_127_clk spare_29_flop_0   clknet_leaf_91_clk
spare_7_flop_0    clknet_leaf_245_clk spare_32_flop_0   clknet_leaf_144_clk
spare_8_flop_0    clknet_leaf_130_clk spare_33_flop_0   clknet_leaf_41_clk
spare_9_flop_0    clknet_leaf_125_clk spare_34_flop_0   clknet_leaf_49_clk
spare_10_flop_0   clknet_leaf_349_clk spare_35_flop_0   clknet_leaf_31_clk
spare_11_flop_0   clknet_leaf_253_clk spare_36_flop_0   clknet_leaf_164_clk
spare_12_flop_0   clknet_leaf_267_clk spare_37_flop_0   clknet_leaf_479_clk
spare_13_flop_0   clknet_leaf_362_clk spare_39_flop_0   clknet_leaf_442_clk
spare_14_flop_0   clknet_leaf_62_clk  spare_40_flop_0   clknet_leaf_452_clk
spare_15_flop_0   clknet_leaf_63_clk  spare_41_flop_0   clknet_leaf_490_clk
spare_16_flop_0   clknet_leaf_192_clk
================= =================== ================= ===================

Cell budget
~~~~~~~~~~~

The spares and D's repair cells together may add at most 2% of C's standard cells (1,009 of 50,489 in run mend1).
In run spare1 the 707 spare cells (77.3 um2) and 30 hold delay cells added 737, and utilization rose from 57.2% to 57.4%.

Timing of revision D
~~~~~~~~~~~~~~~~~~~~

D is closed with B's constraints unchanged, and its spare flops' shift paths are the only new paths.
Each spare flop sits in front of the chain flop nearest to it, so its QN to SI link is short, and the repair stage pads those ends for hold at FF.
The leaves that took a spare flop arrive up to 4.4 ps later at SS and 2.5 ps later at FF on sign-off's extraction (run spare1, ``runs/eco_d.rst``), and no port register or end under 8 ps of hold is on them.

Revision D1
-----------

Revision D1 (``uop_cache_d1``) tells software that a CONTROL write was refused.
Since C, a write that would set all four way_disable bits leaves them as they were and completes without an error, so firmware could not tell that its write did nothing.
D1 adds one sticky status bit for it, as a metal-only change on revision D, which is C with spare cells.
The RTL change is a patch (``eco/d1/rtl.patch``) that make applies to a copy in ``build/d1`` after C's patches.
With no CONTROL write that sets all four bits, D1 behaves as C cycle for cycle and STATUS bit 20 reads 0.

==================== ====== ====== ==================================== ============================================================
register             bits   clock  reset                                loads
==================== ====== ====== ==================================== ============================================================
way_disable_refused  1      clk    0, by the APB reset alone            1 on a performed CONTROL write under strobe 0 whose bits 5:2
                                                                        are all 1; 0 on a performed COMMAND write under strobe 0
                                                                        whose bit 2 is 1
==================== ====== ====== ==================================== ============================================================

The bit is reset as way_disable is, through the core domain's synchronizer of presetn, so rst_n never clears it.
A write is performed when the core answers it outside the handshake's copies of both resets, as every core register write is; a write answered with an error leaves the bit as it was.
The set term is C's CONTROL write with the term that already keeps way_disable, and the clear term decodes COMMAND with the held write data bit 2.
APB gives one access at a time and the core performs at most one in a cycle, so a setting and a clearing write never meet, and the register gives the set priority only for completeness.
The APB reset wins over both, since no access is performed while the core domain's copy of it is asserted.

====================================== ================================================================
event                                  way_disable_refused
====================================== ================================================================
CONTROL write, strobe 0, bits 5:2 1111 set; bits 1:0 written and bits 5:2 kept, as in C
CONTROL write, strobe 0, other bits    kept
CONTROL write without strobe 0         kept, whatever the data
COMMAND write, strobe 0, bit 2         cleared; bits 0 and 1 act as in C in the same write
COMMAND write without strobe 0         kept
presetn alone                          cleared
rst_n alone                            kept
both resets                            0
====================================== ================================================================

Metal-only build of D1
~~~~~~~~~~~~~~~~~~~~~~

D1 is built from D's spare cells by changing wires and vias on M1 to M7 alone (``eco/d1``): every cell of D keeps its master, place and orientation, and the fill is D's.
C's edit left named gates for the core register decode, and D1 reads them: the performed access, the CONTROL and STATUS accesses, the write under strobe 0, the APB reset as the core sees it and the test that keeps one way enabled.
What they lack, the COMMAND decode and write data bit 2, comes from registers, whose value is their QN inverted.
The address bit 2 and write data bit 2 registers are SDFHx1 cells whose outputs already stand at about 94 ps at SS, so each feeds a spare buffer that takes over its load farthest from the register and drives the new ones.
The core register group builds the change alone, with 14 of its 42 gates and buffers and one of its two flops:

============= ======== =====================================================================================
cell          type     function
============= ======== =====================================================================================
upper_low     AND3x1   address bits 7:5 are 0
command_word  AND3x1   address bits 11:5 are 0 and bit 4 is 1 (C's upper_zero and address_4)
command_write AND3x1   a performed write under strobe 0 to words 4 to 7 with that address (C's perform and
                       write_strobe)
address_2_qn  BUFx2    address bit 2 inverted; also drives the scan input that it takes over
data_2_qn     BUFx4f   write data bit 2 inverted; also drives the way_disable[0] next-state input that it takes
                       over
command_bit   NOR2x1   address bit 2 and write data bit 2 are 1
clear         AND3x1   the clear term: a COMMAND write of bit 2 (with address bit 3 at 0)
set_low       NAND2x1  not a CONTROL write under strobe 0 (C's control_read and write_strobe)
set           NOR2x1   the set term: that write with bits 5:2 all 1 (C's some_way_left at 0)
keep          NOR2x1   the bit, unless cleared
next          OA21x2   next state: set or kept, and no APB reset (C's apb_running)
refused       INVx1    the bit, from the flop's QN
status_term   AND2x2   a performed STATUS access with the bit at 1 (C's status_read)
read_data     OR2x2    bit 20 of the core read data's next state, with the STATUS term added
============= ======== =====================================================================================

The flop is the core group's spare_core_flop_0, whose data input takes ``next``, and bit 20 of the core read data register takes ``read_data`` in place of its old input, which becomes one of its inputs.
The added term is 1 only on a performed STATUS access, where C's next state of bit 20 is STATUS bit 20, which is 0, so the OR gives D1's next state in every cycle.
The mapping was first tried on D's placed spares, before D was routed (``make eco-d1-trial``): a first mapping from registers and ports alone took 24 gates, all from the core group, and is the one that broke the transition limit (``runs/eco_d1.rst``).

Revision E
----------

Revision E (``uop_cache_e``) is the revision for a chip that times the block flat and tests it.
It has D1's function, RTL, bench and targets, and is built as an ECO on D1's routed database (``eco/e``), timed on the parasitics of D1's sign-off.
Cells may be added, resized or changed in Vt, and at most 3% of D1's standard cells (1,537 of 51,258 in run mend1) are added or moved together.
D1's macros, pins, outline, power grid (V7 to M9) and clock tree buffers stay as they are.
E adds three things to D1: hold margin for flat chip timing, a constrained capture mode, and the spare cells that D1 used.

Hold margin
~~~~~~~~~~~

Hold inside an ASAP7 block of this size has read 4 to 6 ps worse in flat chip timing than in the block alone, so every hold end of E keeps at least 6 ps over the 10 ps uncertainty, at FF and SS and in every mode.
Input-port ends count too, because their minimum budget of 0 is what the chip is held to.
On D1's sign-off parasitics with E's constraints (``make e-hold-margin`` on D1's layout) the ends under 6 ps were:

===== ====== ===== ========== ========== ========= ===== ========
mode  corner ends  input port scan input SRAM pin  reset register
===== ====== ===== ========== ========== ========= ===== ========
func  FF     165   55         100        10        0     0
shift FF     114   0          104        10        0     0
capt. FF     170   55         104        10        1     0
any   SS     0     0          0          0         0     0
===== ====== ===== ========== ========== ========= ===== ========

A scan input end is a flop's SI pin, reached from the chain flop before it or from scan_in; the check is live in every mode, since the kit's scan flop times SI whatever scan_en holds.
Each short end is padded with delay cells at its own pin, as in revision B, never on a clock net, and a padded end keeps at least 10 ps of setup at SS.
The pad is sized for 6 ps plus the most by which sign-off read an end of its kind worse than the ECO's timer on D1's layout: 4.2 ps at FF and 12.3 ps at SS for ends reached from a port, whose clock reference sign-off takes at each corner alone, and 0.7 and 0.2 ps for ends reached from a register.
Transitions are repaired to 100 ps, 10 ps inside the 110 ps limit.

Capture mode
~~~~~~~~~~~~

The capture mode (``constraints/capture_b.sdc``) holds scan_mode at 1 and scan_en at 0, so the flops take D and every reset synchronizer is bypassed.
clk and pclk come from the tester at 10 ns, and the test procedure pulses one clock in each capture cycle.
Functional inputs and outputs are driven and strobed at the test rate by the neighbouring blocks' scan flops on the same clock, with budgets of 4 ns.
scan_in is not read, since scan_en is 0, and scan_out keeps its shift budget.
The tester drives rst_n and presetn as data.
Through the bypasses rst_n reaches the core flops, and presetn the APB flops and the core domain's copy of the APB reset, which holds way_disable and the refused bit.
Each reset is constrained as an input of both clocks with the 4 ns budget, and its hold to every flop data pin is checked against the clock that captures it.

Exceptions of capture mode, with the endpoints that each covers on E's routed database (``make e-exceptions``):

======================================================= ========= ==============================================================
exception                                               endpoints reason
======================================================= ========= ==============================================================
case analysis 1 on scan_mode, 0 on scan_en              2 ports   the flops take D and the reset synchronizers are bypassed
hold false path from pclk through the resets' input     1,248     one clock is pulsed in a capture cycle, so a reset is held
buffers to clk                                                    for hold against the clock that captures it; its launch on
                                                                  the other clock keeps the setup check of the test period
hold false path from clk through the resets' input      69        as above
buffers to pclk
max delay 1176 ps from clk's registers to pclk          34        a path between the clocks launches and captures in different
                                                                  patterns, and keeps func's bound; it starts at the
                                                                  registers, so that no port of either clock falls under it
max delay 1176 ps from pclk's registers to clk          43        as above
hold false path from clk's registers to pclk            34        as above
hold false path from pclk's registers to clk            43        as above
hold false path from the resets to the synchronizers'   6         scan_mode deselects the synchronizers' outputs, so a
clear and set pins                                                removal miss there reaches no register; the recovery check
                                                                  stays, against the test clock with the tester's budget
======================================================= ========= ==============================================================

The synchronizers' clear and set pins keep the recovery check of the test clock in capture, not func's 1176 ps bound from the pin.
The tester's 4 ns budget counts in the arrival there, so a 1176 ps bound would miss by about 3 ns on any layout.
``make reset-deselect`` proves on the routed netlist that with scan_mode at 1 neither stage of any synchronizer reaches a register, clock gate or macro input or an output, stage 1's own D input aside, by a miter and by an unknown-value check, in capture and in shift; with scan_mode at 0 both fail, as they must (``make reset-deselect-cases``).
In sign-off the reset crossings are judged in func and shift, and capture has its own entry for both resets, because raw resets reach flop data pins there by design.

Each reset's capture ends are padded once, on its capture leg: the net from its input buffer to the gates of its bypass mux, which synthesis merged into the logic behind it (the pins on the reset's net whose cell also reads the synchronizer's output).
Only the core domain's copy of presetn was short (awaiting_idle at +1.0 ps at FF on D1), and one BUFx2 in front of its three bypass pins serves it; rst_n's worst data-pin end had +43.9 ps, and presetn's into the APB domain +37.7 ps.

At-speed capture is not part of E.
It needs the chip's clock controller to give a launch and a capture pulse at 1176 ps, and its paths are func's with the synchronizers bypassed, whose reset inputs an at-speed pattern holds inactive.
Those paths are timed in func, and the bypass adds only the raw reset's term, which is static in an at-speed pattern.

Spare cells of E
~~~~~~~~~~~~~~~~

D1 used 14 gates and buffers and one flop of the core register group.
E puts cells of the same masters back at the group's point, inputs tied low through a tie cell of their own and gates marked dont_touch, so that E carries D's spare set in full.
The flop takes the nearest qualifying clk leaf under D's rules (section Spare flops), and is stitched into chain 5.

================ ================== ================== ===================== =====================
cell             core group, D      used by D1         put back in E         core group, E free
================ ================== ================== ===================== =====================
SDFHx1           2                  1                  1 (spare_core_flop_2) 2
AND3x1           8                  4                  4                     8
NOR2x1           8                  3                  3                     8
AND2x2           3                  1                  1                     3
NAND2x1          2                  1                  1                     2
OR2x2            2                  1                  1                     2
OA21x2           2                  1                  1                     2
INVx1            4                  1                  1                     4
BUFx2            2                  1                  1                     2
BUFx4f           1                  1                  1                     1
TIELOx1          2                  0                  1                     3
================ ================== ================== ===================== =====================

spare_core_flop_2 is on clknet_leaf_152_clk, which clocks no port register and had no end under 8 ps of hold.
