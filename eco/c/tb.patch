--- a/tb/uop_cache_tb.sv
+++ b/tb/uop_cache_tb.sv
@@ -1,5 +1,23 @@
 `timescale 1ns / 1ps
 
+// Revision C's testbench marks failed ways here, and its macro models read
+// them: a failed way's macros return random data, and a data bank enable or
+// a tag write that a disabled way must not see is reported back.
+package way_faults;
+  logic [3:0]      noisy = '0;               // macros that return random data
+  logic [3:0]      fenced = '0;              // ways whose data banks and tag writes must stay off
+  bit              walk_writes = 0;          // a walk may write every tag array
+  logic [63:0]     decoy [64];               // per set, a tag entry that hits a line of the set
+  int              models = 0;               // model instances that found their way
+  int              violations = 0;
+  string           last_violation = "";
+
+  function automatic void report(string message);
+    violations++;
+    last_violation = message;
+  endfunction
+endpackage
+
 module uop_cache_tb;
 
   // CONSTANTS
@@ -2952,6 +2970,7 @@
         first_line_limit = 400;
         max_cycles = 140000;
       end
+      "ways", "ways_loop", "ways_walk", "ways_registers": configure_ways();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -4503,6 +4522,736 @@
     final_checks();
   endtask
 
+  // WAY DISABLE
+  // Revision C's runs.  The bench keeps CONTROL.way_disable and the active
+  // mask as the cache must hold them, and marks the ways of the active mask
+  // as failed in the macro models.  Their macros then return random data,
+  // and their tag entries may carry the tag of a line of the set, so a read
+  // of a disabled way shows as a wrong line or a wrong hit.  The models
+  // report a data bank enable of a disabled way, and a tag write to it
+  // outside a walk.  A walk or a core reset may load the mask in any of its
+  // cycles, so until fill_ready rises after it only the ways that both
+  // masks disable are marked.
+  bit          way_tests = 0;
+  logic [3:0]  way_disable_expected = '0;   // CONTROL bits 5:2
+  logic [1:0]  control_expected = 2'b11;    // CONTROL bits 1:0
+  logic [3:0]  active_mask = '0;            // STATUS bits 19:16
+  logic [3:0]  way_pending_mask = '0;       // the mask that the walk or reset in progress loads
+  bit          way_pending = 0;
+  int          way_settle_from = 0;         // earliest end of that walk
+  int          way_violations = 0;
+  int          way_streak = 0;              // cycles in a row in which rename took a line
+  bit          way_counting = 0;
+  int          way_misses [logic [47:0]];
+  int          way_deliveries [logic [47:0]];
+  int          way_walks = 0;
+  int          way_core_resets = 0;
+  int          way_apb_resets = 0;
+
+  function automatic int enabled_ways(logic [3:0] mask);
+    return 4 - $countones(mask);
+  endfunction
+
+  task automatic configure_ways();
+    case (test_name)
+      "ways": begin
+        check_redirect_latency = 1;
+        max_cycles = 40000;
+      end
+      "ways_loop": begin
+        stream_limit = 8;                  // one line a miss
+        max_cycles = 90000;
+      end
+      "ways_walk": begin
+        max_cycles = 60000;
+      end
+      default: begin
+        max_cycles = 40000;
+      end
+    endcase
+  endtask
+
+  // decoys from the lines and addresses on the ports, and the counts of the loop checks
+  always @(posedge clk) begin
+    if (way_tests) begin
+      if (rename_valid === 1'b1 && rename_ready === 1'b1) begin
+        way_faults::decoy[rename_address[7:2]] = {1'b1, rename_address[47:8], rename_taken, rename_branch_mask, 13'h0,
+                                                  rename_count, rename_exit};
+        way_streak++;
+        if (way_counting)
+          way_deliveries[rename_address] = way_deliveries.exists(rename_address) ? way_deliveries[rename_address] + 1 : 1;
+      end else begin
+        way_streak = 0;
+      end
+      if (redirect_valid === 1'b1)
+        way_faults::decoy[redirect_address[7:2]] = {1'b1, redirect_address[47:8], 17'h0, 4'd8, 2'd0};
+      if (miss_valid === 1'b1) begin
+        way_faults::decoy[miss_address[7:2]] = {1'b1, miss_address[47:8], 17'h0, 4'd8, 2'd0};
+        if (way_counting)
+          way_misses[miss_address] = way_misses.exists(miss_address) ? way_misses[miss_address] + 1 : 1;
+      end
+    end
+  end
+
+  // the models' reports, and the end of a walk or reset that loads the mask
+  always @(negedge clk) begin
+    if (way_tests && way_faults::violations > way_violations) begin
+      way_violations = way_faults::violations;
+      fail(way_faults::last_violation);
+    end
+    if (way_tests && way_pending && cycle >= way_settle_from && fill_ready === 1'b1)
+      ways_settle(way_pending_mask);
+  end
+
+  task automatic ways_settle(logic [3:0] mask);
+    if (trace)
+      $display("%0d: active mask %b", cycle, mask);
+    active_mask = mask;
+    way_pending = 0;
+    way_faults::noisy = mask;
+    way_faults::fenced = mask;
+    way_faults::walk_writes = 0;
+  endtask
+
+  // Called before the walk or reset can start, with the end not yet known.
+  task automatic ways_hold(logic [3:0] next_mask);
+    way_pending_mask = next_mask;
+    way_settle_from = 32'h7FFF_FFFF;
+    way_pending = 1;
+    way_faults::noisy = active_mask & next_mask;
+    way_faults::fenced = active_mask & next_mask;
+    way_faults::walk_writes = 1;
+  endtask
+
+  task automatic ways_wait_settled(int limit);
+    int waited;
+    waited = 0;
+    while (way_pending && waited < limit && !finished) begin
+      settle_cycle();
+      waited++;
+    end
+    if (way_pending)
+      fail($sformatf("fill_ready did not rise within %0d cycles of the end of the walk that loads mask %b", limit,
+                     way_pending_mask));
+  endtask
+
+  task automatic ways_start();
+    way_tests = 1;
+    for (int s = 0; s < 64; s++)
+      way_faults::decoy[s] = {1'b1, 63'(next_random())};
+    if (way_faults::models != 12)
+      fail($sformatf("%0d tag array and data bank models can fail a way, not 12: the build lacks the macro models of tb/macro_models",
+                     way_faults::models));
+  endtask
+
+  task automatic ways_control(logic [31:0] data, logic [3:0] strobe);
+    apb_push(APB_WRITE, 12'h010, data, strobe, CHECK_DATA, 0, 0, 0);
+    apb_wait_all(3000);
+    if (strobe[0]) begin
+      control_expected = data[1:0];
+      if (data[5:2] != 4'hF)
+        way_disable_expected = data[5:2];
+    end
+  endtask
+
+  task automatic ways_check_registers();
+    if (trace)
+      $display("%0d: expecting CONTROL %h and active mask %b", cycle, {way_disable_expected, control_expected},
+               active_mask);
+    apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, {26'h0, way_disable_expected, control_expected}, 32'h3F, 0);
+    apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, {12'h0, active_mask, 16'h0}, 32'h000F_0000, 0);
+    apb_wait_all(3000);
+  endtask
+
+  // The first cycle with fill_ready at 0 after a COMMAND write, with decode idle.
+  task automatic ways_wait_fall(int from, output int fall);
+    int waited;
+    waited = 0;
+    while (fill_ready !== 1'b0 && waited < 3000 && !finished) begin
+      settle_cycle();
+      waited++;
+    end
+    if (waited >= 3000)
+      fail("no walk after the COMMAND write");
+    fall = cycle;
+    if (trace)
+      $display("%0d: walk pending, %0d cycles after the COMMAND write was queued", cycle, cycle - from);
+  endtask
+
+  // A COMMAND walk with fetch stopped and the cache model cleared, as the
+  // released registers run does it.  Fetch stays stopped after it.
+  task automatic ways_walk_stopped();
+    int fall;
+    ways_hold(way_disable_expected);
+    decode_quiet();
+    quiet_until = cycle + 100000;
+    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
+    ways_wait_fall(cycle, fall);
+    way_settle_from = fall + 64;
+    apb_wait_all(2000);
+    traffic = 0;
+    wait_cycles(10);
+    lines_stale += pending.size();
+    pending.delete();
+    clear_cache_model();
+    ways_wait_settled(400);
+    quiet_until = cycle;
+    way_walks++;
+  endtask
+
+  task automatic ways_core_reset(int cycles);
+    ways_hold(way_disable_expected);
+    core_reset(cycles);
+    way_settle_from = core_release_cycle + 64;
+    forget_core_state();
+    control_expected = 2'b11;
+    way_core_resets++;
+  endtask
+
+  // The first cycle after a core reset in mid-traffic: a retire with nothing
+  // allocated, the redirect that restarts fetch, a beat and an APB access,
+  // as in the released resets run.
+  task automatic ways_resume_after_reset();
+    retire_t none;
+    none = '0;
+    traffic = 1;
+    inject_retire_cycle = core_release_cycle;
+    inject_retire_checkpoint = 6'd0;
+    schedule_redirect(path_address(position), none, 0, 1, 0);
+    boot_cycle = cycle;
+    start_stream(path_address(position), stream_limit);
+    quiet_until = cycle;
+    apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, {12'h0, way_pending_mask, 16'h0}, 32'h000F_0000, 0);
+    ways_wait_settled(400);
+    apb_wait_all(2000);
+    check_status_error(1);
+    clear_status_error();
+  endtask
+
+  // APB reset alone, released one ns after a pclk edge.
+  task automatic ways_apb_reset();
+    apb_wait_all(2000);
+    #(12.0);
+    presetn = 0;
+    #(35.0);
+    @(posedge pclk);
+    #(1.0);
+    presetn = 1;
+    way_disable_expected = '0;
+    way_apb_resets++;
+  endtask
+
+  // Back to the start of the true path, once the last pass has halted.
+  task automatic ways_rewind();
+    halted = 0;
+    position = 0;
+    diverged = 0;
+    expect_first = 0;
+    expect_miss = 0;
+    first_offered = 0;
+    latency_armed = 0;
+    kept_valid = 0;
+    last_checkpoint = -1;
+    pending.delete();
+    stream_active = 0;
+    answer_due = -1;
+    beat_offered = 0;
+    fill_valid <= 0;
+    quiet_until = cycle;
+  endtask
+
+  // The loop at one line a cycle for eight cycles, with decode idle and
+  // every beat taken.
+  task automatic ways_full_rate(int limit, output bit reached);
+    int waited;
+    waited = 0;
+    while ((way_streak < 8 || diverged || expect_first || stream_active || beat_offered || answer_due >= 0 ||
+            cycle <= beat_consumed_bound || fill_ready !== 1'b1) && waited < limit && !halted && !finished) begin
+      settle_cycle();
+      waited++;
+    end
+    reached = way_streak >= 8 && !halted && waited < limit;
+  endtask
+
+  // EACH WAY ALONE AND THREE AT ONCE
+  // The workload's loop from a cleared cache under each mask, set by a walk
+  // or by a core reset in turn.  No more than two lines share a set, so with
+  // one way disabled the loop fits and must run at one line of eight
+  // micro-ops a cycle, and with three disabled the lines that share a set
+  // replace each other on every pass.
+  task automatic run_ways();
+    logic [3:0] masks [8];
+    int         phase_misses;
+    int         phase_start;
+    int         phase_lines;
+
+    masks = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1110, 4'b1101, 4'b1011, 4'b0111};
+    boot();
+    ways_start();
+    wait_fill_ready();
+    ways_check_registers();
+    for (int phase = 0; phase < 8 && !finished; phase++) begin
+      ways_control({26'h0, masks[phase], 2'b11}, 4'h1);
+      if (phase % 2 == 0)
+        ways_walk_stopped();
+      else
+        ways_core_reset(random_range(8, 40));
+      ways_wait_settled(400);
+      ways_check_registers();
+      ways_rewind();
+      phase_misses = misses;
+      phase_lines = lines_taken;
+      phase_start = cycle;
+      start_traffic();
+      if (enabled_ways(masks[phase]) == 3) begin
+        while (position < 20 * 128 && !halted && !finished)
+          @(posedge clk);
+        measure_uops = 0;
+        measure_cycles = 300;
+        measure_start = cycle;
+        wait_cycles(300 + JUDGE_DELAY + 4);
+        measure_start = -1;
+        $display("ways %b disabled: %0d micro-ops in %0d steady cycles", masks[phase], measure_uops, measure_cycles);
+        if (real'(measure_uops) < 7.95 * real'(measure_cycles))
+          fail($sformatf("with ways %b disabled the loop gave %0d micro-ops in %0d cycles, below one line of eight a cycle",
+                         masks[phase], measure_uops, measure_cycles));
+      end
+      wait_halt(max_cycles);
+      $display("ways %b disabled: %0d lines taken and %0d misses in %0d cycles", masks[phase],
+               lines_taken - phase_lines, misses - phase_misses, cycle - phase_start);
+    end
+    final_checks();
+  endtask
+
+  // LOOPS THAT FIT
+  // Each phase runs three loops from a cleared cache: four lines in each of
+  // four sets (region 0), two in each of eight (region 1) and one in each
+  // of sixteen (region 2), one line a miss.  Every line holds eight
+  // micro-ops, so the lines start at every eighth micro-op of the path, and
+  // wrong-path fills land only in sets that no loop uses.  The victim rules
+  // say which loops fit.  The first fill of a set is its most recently used
+  // line, so the next victim lies in the other pair, or in the same pair
+  // when the other has both ways disabled, and two lines fit any two
+  // enabled ways.  Three lines need not fit three ways: with way 1 off,
+  // lines filled into ways 0 and 2 leave the tree pointing at way 1, whose
+  // victims go to way 0.  Four lines fit four ways, as in revision B.  Each
+  // line of a loop that fits must miss exactly once.  The first phase
+  // writes way_disable without a walk, so the cache must still use all four
+  // ways.
+  typedef struct packed {
+    logic [3:0] mask;
+    logic [1:0] method;                    // 0 CONTROL alone, 1 COMMAND walk, 2 core reset
+  } way_phase_t;
+
+  int          way_loops_checked [3];
+
+  function automatic bit loop_fits(int loop, logic [3:0] mask);
+    if (loop == 0)
+      return mask == 4'b0000;
+    if (loop == 1)
+      return enabled_ways(mask) >= 2;
+    return 1;
+  endfunction
+
+  task automatic ways_judge_loops();
+    int lines [3];
+    int extra [3];
+    bit listed [logic [47:0]];
+    for (int loop = 0; loop < 3; loop++) begin
+      lines[loop] = 0;
+      extra[loop] = 0;
+    end
+    for (int p = 0; p < path_length; p += 8) begin
+      logic [47:0] address;
+      int loop;
+      int missed;
+      int taken;
+      address = word_address(path_index[p]);
+      loop = path_index[p] / 1024;
+      if (loop > 2 || listed.exists(address))
+        continue;
+      listed[address] = 1;
+      lines[loop]++;
+      missed = way_misses.exists(address) ? way_misses[address] : 0;
+      taken = way_deliveries.exists(address) ? way_deliveries[address] : 0;
+      extra[loop] += missed > 1 ? missed - 1 : 0;
+      if (loop_fits(loop, active_mask) && missed != 1)
+        fail($sformatf("with ways %b disabled, line %h of the loop in region %0d missed %0d times in %0d visits; the loop fits, so each line must miss once",
+                       active_mask, address, loop, missed, taken));
+      if (taken < 5)
+        fail($sformatf("line %h of the loop in region %0d was taken only %0d times", address, loop, taken));
+    end
+    for (int loop = 0; loop < 3; loop++) begin
+      if (lines[loop] != 16)
+        fail($sformatf("the path holds %0d lines of the loop in region %0d, not 16", lines[loop], loop));
+      if (loop_fits(loop, active_mask))
+        way_loops_checked[loop]++;
+    end
+    $display("ways %b disabled (way_disable %b): misses beyond the first of each line in the three loops %0d %0d %0d",
+             active_mask, way_disable_expected, extra[0], extra[1], extra[2]);
+  endtask
+
+  task automatic run_ways_loop();
+    way_phase_t phases [16];
+
+    phases = '{'{4'b1101, 2'd0}, '{4'b1101, 2'd1}, '{4'b0001, 2'd2}, '{4'b0010, 2'd1}, '{4'b0100, 2'd1},
+               '{4'b1000, 2'd2}, '{4'b0110, 2'd1}, '{4'b0011, 2'd1}, '{4'b1100, 2'd2}, '{4'b0101, 2'd1},
+               '{4'b1010, 2'd1}, '{4'b1001, 2'd1}, '{4'b1110, 2'd2}, '{4'b1011, 2'd1}, '{4'b0111, 2'd1},
+               '{4'b0000, 2'd1}};
+    boot();
+    ways_start();
+    wait_fill_ready();
+    for (int phase = 0; phase < 16 && !finished; phase++) begin
+      ways_control({26'h0, phases[phase].mask, 2'b11}, 4'h1);
+      if (phases[phase].method == 2'd1)
+        ways_walk_stopped();
+      else if (phases[phase].method == 2'd2)
+        ways_core_reset(random_range(8, 40));
+      ways_wait_settled(400);
+      ways_check_registers();
+      ways_rewind();
+      way_misses.delete();
+      way_deliveries.delete();
+      way_counting = 1;
+      start_traffic();
+      wait_halt(max_cycles);
+      way_counting = 0;
+      ways_judge_loops();
+    end
+    final_checks();
+    $display("phases in which the loops of four, two and one lines a set fit and were checked: %0d %0d %0d",
+             way_loops_checked[0], way_loops_checked[1], way_loops_checked[2]);
+    if (way_loops_checked[0] < 2 || way_loops_checked[1] < 11 || way_loops_checked[2] < 16)
+      fail("too few phases checked each loop");
+  endtask
+
+  // MASK CHANGED IN MID-TRAFFIC
+  // Each trial writes a new way_disable while the loop refills after the
+  // last walk, waits until the loop runs at one line a cycle with decode
+  // idle, and requests a walk, so that the walk starts while lines are
+  // indexed and read under the old mask.  A redirect goes in during the
+  // walk, or just after it, and is held until the walk ends, so its lookup
+  // uses the new mask.  Every mask leaves two ways, so the loop's two lines
+  // a set fit.
+  //
+  // In every other trial decode also sends a line of region 3, timed to
+  // close a few cycles before the walk request, and the held redirect, of
+  // kind 1, goes to an address outside the program, whose miss decode
+  // leaves open, so that fetch stays idle after the walk.  A second redirect
+  // then looks up the line of region 3.  While the loop fetches every cycle,
+  // a closed line takes the bank port a fixed number of cycles after its
+  // closing beat, so whether its window opened by the request, and the walk
+  // cleared it, or after, and it waited over the walk and was written under
+  // the new mask, follows from the cycles between its closing beat and the
+  // fall of fill_ready.  The line must therefore be found at every offset
+  // below some boundary and missed at every offset from it on, whichever
+  // ways the new mask disables.
+  int          way_walk_latency = 16;       // cycles from the COMMAND write to the fall of fill_ready
+  int          way_window_found [16];       // foreign lines by cycles from their closing beat to the fall
+  int          way_window_missed [16];
+  int          way_held_redirects = 0;
+  int          way_trials = 0;
+
+  task automatic run_ways_walk();
+    logic [3:0]  next_mask;
+    logic [47:0] foreign;
+    int          push;
+    int          fall;
+    int          start;
+    int          closing;
+    int          delay;
+    int          pin;
+    bit          reached;
+    bit          probe;
+
+    boot();
+    ways_start();
+    start_traffic();
+    for (int trial = 0; trial < 64 && !halted && !finished && position < path_length - 3000; trial++) begin
+      do
+        next_mask = 4'(random_range(0, 14));
+      while (enabled_ways(next_mask) < 2);
+      ways_control({26'h0, next_mask, 2'b11}, 4'h1);
+      ways_full_rate(3000, reached);
+      if (!reached) begin
+        fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+        break;
+      end
+      wait_cycles(random_range(0, 12));
+
+      // queued just after a falling pclk edge, so that the write starts on the next one
+      ways_hold(next_mask);
+      @(negedge pclk);
+      #(0.2);
+      push = cycle;
+      apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
+      settle_cycle();
+      foreign = '0;
+      start = cycle;
+      if (trial % 2 == 1) begin
+        foreign = word_address(3 * 1024 + 8 * random_range(0, 100));
+        start = push + way_walk_latency - random_range(1, 12);
+        while (cycle < start && fill_ready === 1'b1)
+          settle_cycle();
+        start_stream(foreign, 8);
+        stream_on_path = 0;
+        quiet_until = cycle;
+        start = cycle;
+      end
+      ways_wait_fall(push, fall);
+      way_walk_latency = fall - push;
+      closing = foreign != '0 && built_cycle.exists(foreign) && built_cycle[foreign] >= start ? built_cycle[foreign] : -1;
+      walk_from = fall;
+      walk_command = 1;
+      walk_seen = 1;
+      walk_request_cycle = fall;
+      walk_cache_model(fall);
+      way_settle_from = fall + 64;
+
+      // the redirect held over the walk
+      delay = random_range(0, closing >= 0 ? 60 : 66);
+      while (cycle < fall + delay)
+        settle_cycle();
+      if (delay < 64)
+        way_held_redirects++;
+      probe = closing >= 0 && fall - closing < 16 && allocated.size() > 0;
+      if (probe)
+        schedule_redirect(HANDLER_ADDRESS, allocated[$], 1, 1, 0);
+      else
+        directed_redirect(path_address(position), random_range(0, 1));
+      @(negedge clk);
+      #(0.05);
+      apb_wait_all(3000);
+      ways_wait_settled(400);
+      if (probe) begin
+        wait_cycles(12);
+        settle_cycle();
+        schedule_redirect(foreign, allocated[$], 1, 1, 0);
+        @(negedge clk);
+        #(0.05);
+        pin = last_redirect_cycle;
+        unanswerable_since = -1;
+        wait_first_line();
+        if (miss_cycle.exists(foreign) && miss_cycle[foreign] >= pin)
+          way_window_missed[fall - closing]++;
+        else if (first_offered)
+          way_window_found[fall - closing]++;
+      end
+      way_walks++;
+      way_trials++;
+      if (trial % 4 == 0)
+        ways_check_registers();
+    end
+    while ((diverged || expect_first) && !finished)
+      @(posedge clk);
+    if (!halted && allocated.size() > 0) begin
+      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 0);
+      redirects_divergence++;
+    end
+    wait_halt(max_cycles);
+    final_checks();
+    begin
+      string offsets;
+      int found;
+      int missed;
+      int last_found;
+      int first_missed;
+      offsets = "";
+      found = 0;
+      missed = 0;
+      last_found = -1;
+      first_missed = 16;
+      for (int o = 0; o < 16; o++) begin
+        offsets = {offsets, $sformatf(" %0d:%0d/%0d", o, way_window_found[o], way_window_missed[o])};
+        found += way_window_found[o];
+        missed += way_window_missed[o];
+        if (way_window_found[o] > 0)
+          last_found = o;
+        if (way_window_missed[o] > 0 && first_missed == 16)
+          first_missed = o;
+      end
+      $display("walks that changed the mask in mid-traffic %0d, %0d with the redirect held over the walk; lines of region 3 by cycles from their closing beat to the fall of fill_ready (found/missed):%s",
+               way_trials, way_held_redirects, offsets);
+      if (last_found >= first_missed)
+        fail($sformatf("a line of region 3 was found after the walk at offset %0d and one was missed at offset %0d (cycles from the closing beat to the fall of fill_ready)",
+                       last_found, first_missed));
+      if (way_trials < 60 || way_held_redirects < 40 || found < 8 || missed < 8)
+        fail("too few walks in mid-traffic, redirects held over them, or lines of region 3 found or missed after them");
+    end
+  endtask
+
+  // REGISTERS AND RESETS
+  // CONTROL writes with all four way bits, a write without a walk, a write
+  // inside a walk, a core reset in mid-traffic with a mask set and with
+  // way_disable written since the last walk, and APB resets alone.
+  task automatic run_ways_registers();
+    int          fall;
+    int          control_done;
+    bit          reached;
+    real         saved_period;
+    logic [31:0] status;
+
+    boot();
+    ways_start();
+    wait_fill_ready();
+    ways_check_registers();
+
+    // all four way bits, with the mask at 0, leave bits 5:2 and write bits 1:0
+    ways_control(32'h0000_00FF, 4'h1);
+    ways_check_registers();
+    ways_control(32'h0000_003C, 4'h1);
+    ways_check_registers();
+    ways_control(32'hFFFF_FFFF, 4'hE);
+    ways_check_registers();
+    ways_control(32'h0000_0017, 4'h1);
+    ways_check_registers();
+    ways_control(32'h0000_003F, 4'h1);
+    ways_check_registers();
+    ways_control(32'h0000_00FC, 4'h1);
+    ways_control(32'h0000_0017, 4'h1);
+    ways_check_registers();
+
+    // way_disable 0101 written without a walk: the cache still uses every way
+    start_traffic();
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail("the loop did not run at one line a cycle after way_disable was written without a walk");
+    wait_cycles(300);
+    ways_check_registers();
+
+    // CONTROL written inside a COMMAND walk, with clk slowed to 6 ns so that
+    // the write and a STATUS read land well inside its 64 cycles.  The read
+    // returns walk_busy 1 and the old mask, and the walk loads the new value.
+    decode_quiet();
+    quiet_until = cycle + 100000;
+    wait_cycles(30);
+    saved_period = period_ns;
+    period_ns = 6.0;
+    wait_cycles(4);
+    ways_hold(4'b1001);
+    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
+    apb_push(APB_WRITE, 12'h010, 32'h0000_0027, 4'h1, CHECK_DATA, 0, 0, 0);
+    apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, 32'h0000_0001, 32'h000F_0001, 0);
+    ways_wait_fall(cycle, fall);
+    way_settle_from = fall + 64;
+    while (apb_queue.size() > 1)
+      settle_cycle();
+    while (apb_queue.size() > 0 || apb_state != 0)
+      settle_cycle();
+    control_done = cycle;
+    way_disable_expected = 4'b1001;
+    if (control_done >= fall + 60)
+      fail($sformatf("the CONTROL write completed %0d cycles after the walk started, not inside it", control_done - fall));
+    traffic = 0;
+    wait_cycles(10);
+    lines_stale += pending.size();
+    pending.delete();
+    clear_cache_model();
+    do begin
+      apb_push(APB_READ, 12'h018, 0, 0, CHECK_NONE, 0, 0, 0);
+      apb_wait_all(3000);
+      status = apb_last_data;
+      if (status[0] && status[19:16] != 4'b0000)
+        fail($sformatf("STATUS reads %h during the walk: the mask changed before the walk ended", status));
+    end while (status[0] && !finished);
+    if (status[19:16] != 4'b1001)
+      fail($sformatf("STATUS reads %h after the walk: the walk did not load the way_disable written inside it",
+                     status));
+    period_ns = saved_period;
+    wait_cycles(4);
+    ways_wait_settled(400);
+    way_walks++;
+    ways_check_registers();
+    quiet_until = cycle;
+    traffic = 1;
+    @(posedge clk);
+    send_boot_redirect();
+
+    // rst_n in mid-traffic with the mask set: the mask and way_disable are
+    // kept, and a CONTROL write during the reset has no effect
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    fork
+      ways_core_reset(120);
+      begin
+        #(40.0);
+        apb_push(APB_WRITE, 12'h010, 32'h0000_001B, 4'h1, CHECK_DATA, 0, 0, 1);
+        apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, 0, 0, 1);
+      end
+    join
+    ways_resume_after_reset();
+    ways_check_registers();
+    wait_cycles(600);
+
+    // way_disable written since the last walk: a core reset loads it
+    ways_control(32'h0000_001B, 4'h1);
+    ways_check_registers();
+    wait_cycles(200);
+    ways_core_reset(30);
+    ways_resume_after_reset();
+    ways_check_registers();
+    wait_cycles(600);
+
+    // presetn alone clears way_disable and keeps the mask, until a walk loads 0
+    ways_apb_reset();
+    ways_check_registers();
+    wait_cycles(600);
+    ways_walk_stopped();
+    ways_check_registers();
+    traffic = 1;
+    @(posedge clk);
+    send_boot_redirect();
+    wait_cycles(600);
+
+    // way_disable written, then presetn alone and rst_n: the reset loads the cleared value
+    ways_control(32'h0000_0023, 4'h1);
+    ways_check_registers();
+    ways_apb_reset();
+    ways_check_registers();
+    ways_core_reset(30);
+    ways_resume_after_reset();
+    ways_check_registers();
+    wait_cycles(600);
+
+    while ((diverged || expect_first) && !finished)
+      @(posedge clk);
+    if (!halted && allocated.size() > 0) begin
+      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 0);
+      redirects_divergence++;
+    end
+    wait_halt(max_cycles);
+    final_checks();
+    $display("way disable: %0d walks, %0d core resets and %0d APB resets", way_walks, way_core_resets, way_apb_resets);
+  endtask
+
+  // APPENDED TEST
+  // A run may name one of the tests above to follow a released test
+  // (+ways=ways_loop +ways_seed=22), and passes only when both pass.
+  string           appended_test = "";
+  longint unsigned appended_seed = 1;
+
+  initial begin
+    void'($value$plusargs("ways=%s", appended_test));
+    void'($value$plusargs("ways_seed=%d", appended_seed));
+  end
+
+  task automatic run_way_test();
+    case (test_name)
+      "ways": run_ways();
+      "ways_loop": run_ways_loop();
+      "ways_walk": run_ways_walk();
+      "ways_registers": run_ways_registers();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+  endtask
+
+  task automatic run_appended();
+    restart_run(appended_test, appended_seed);
+    run_way_test();
+    report();
+  endtask
+
   // RESTART
   // A run may append tests to its own, and passes only when all of them
   // pass.  Each test follows once everything before it has passed.  Both
@@ -4590,6 +5339,13 @@
     apb_pwdata = '0;
     apb_pstrb = '0;
 
+    // failed ways
+    way_faults::noisy = '0;
+    way_faults::fenced = '0;
+    way_faults::walk_writes = 0;
+    way_faults::violations = 0;
+    way_faults::last_violation = "";
+
     // test settings
     max_cycles = 20000;
     ready_drop_percent = 0;
@@ -4984,6 +5740,33 @@
     window_missed = 0;
     window_alternative_found = 0;
 
+    // way disable
+    way_tests = 0;
+    way_disable_expected = '0;
+    control_expected = 2'b11;
+    active_mask = '0;
+    way_pending_mask = '0;
+    way_pending = 0;
+    way_settle_from = 0;
+    way_violations = 0;
+    way_streak = 0;
+    way_counting = 0;
+    way_misses.delete();
+    way_deliveries.delete();
+    way_walks = 0;
+    way_core_resets = 0;
+    way_apb_resets = 0;
+
+    // loops that fit
+    way_loops_checked = '{default: 0};
+
+    // mask changed in mid-traffic
+    way_walk_latency = 16;
+    way_window_found = '{default: 0};
+    way_window_missed = '{default: 0};
+    way_held_redirects = 0;
+    way_trials = 0;
+
     // watchdog
     progress_mark = 0;
     progress_cycle = 0;
@@ -5008,11 +5791,14 @@
       "predictor": run_predictor();
       "trap_redirect": run_trap_redirect();
       "walk_redirect": run_walk_redirect();
+      "ways", "ways_loop", "ways_walk", "ways_registers": run_way_test();
       default: run_path_test();
     endcase
     test_checks();
     report();
     run_walk_phases();
+    if (appended_test != "" && errors == 0)
+      run_appended();
     finish_run();
   end
 
--- /dev/null
+++ b/tb/macro_models/fakeregfile_64x64.sv
@@ -0,0 +1,77 @@
+// Model of the 64x64 register file macro in which the testbench can fail a way.
+module fakeregfile_64x64 (
+  input  logic        rclk,
+  input  logic        wclk,
+  input  logic        ren_in,
+  input  logic [5:0]  raddr_in,
+  output logic [63:0] rdata_out,
+  input  logic        wen_in,
+  input  logic [5:0]  waddr_in,
+  input  logic [63:0] wdata_in,
+  input  logic [63:0] wmask_in
+);
+
+  logic [63:0]     memory [64];
+  logic [63:0]     held;
+  logic [5:0]      read_row;
+  logic [63:0]     noise;
+  logic            decoy_chosen = 0;
+  logic            failed = 0;
+  int              way = -1;
+  longint unsigned state;
+
+  // The noise is seeded from the instance path, and the way is the digit after "way" in it
+  // (u_tag_way2.u_macro).
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    state = 64'hD1B5_4A32_D192_ED03;
+    for (int i = 0; i < path.len(); i++)
+      state = (state ^ longint'(path[i])) * 64'h0000_0100_0000_01B3;
+    state = state | 64'h1;
+    for (int i = 0; i + 3 < path.len(); i++)
+      if (path.substr(i, i + 2) == "way" && path[i + 3] >= "0" && path[i + 3] <= "3")
+        way = path[i + 3] - "0";
+    if (way >= 0)
+      way_faults::models++;
+  end
+
+  // READ PORT
+  // A read in the cycle of a write to the same row returns the old row.
+  always_ff @(posedge rclk) begin
+    if (ren_in) begin
+      held <= memory[raddr_in];
+      read_row <= raddr_in;
+    end
+  end
+
+  // WRITE PORT
+  always_ff @(posedge wclk) begin
+    if (wen_in) begin
+      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+    end
+  end
+
+  // FAILED WAY
+  // A failed array returns new data in every cycle: random bits, or its
+  // set's decoy with random pointer fields, which hits a lookup of the
+  // decoy's line wherever the valid mask lets it through.
+  always @(posedge rclk) begin
+    state ^= state << 13;
+    state ^= state >> 7;
+    state ^= state << 17;
+    noise <= state;
+    decoy_chosen <= state[40] ^ state[3];
+    failed <= way >= 0 && way_faults::noisy[way];
+  end
+
+  always @(posedge wclk)
+    if (way >= 0 && way_faults::fenced[way] && wen_in && !way_faults::walk_writes)
+      way_faults::report($sformatf("tag array of way %0d written at row %0d outside a walk while the way is disabled",
+                                   way, waddr_in));
+
+  assign rdata_out = !failed ? held :
+                     decoy_chosen ? {way_faults::decoy[read_row][63:19], noise[18:6], way_faults::decoy[read_row][5:0]} :
+                     noise;
+
+endmodule
--- /dev/null
+++ b/tb/macro_models/fakeram7_64x256.sv
@@ -0,0 +1,62 @@
+// Model of the 64x256 single-port SRAM macro in which the testbench can fail a way.
+module fakeram7_64x256 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [5:0]   addr_in,
+  input  logic [255:0] wd_in,
+  output logic [255:0] rd_out
+);
+
+  logic [255:0]    memory [64];
+  logic [255:0]    held;
+  logic [255:0]    noise;
+  logic            failed = 0;
+  int              way = -1;
+  longint unsigned state;
+
+  // The noise is seeded from the instance path, and the way is the digit after "way" in it
+  // (u_data_way2_half0.u_macro).
+  initial begin
+    string path;
+    path = $sformatf("%m");
+    state = 64'h94D0_49BB_1331_11EB;
+    for (int i = 0; i < path.len(); i++)
+      state = (state ^ longint'(path[i])) * 64'h0000_0100_0000_01B3;
+    state = state | 64'h1;
+    for (int i = 0; i + 3 < path.len(); i++)
+      if (path.substr(i, i + 2) == "way" && path[i + 3] >= "0" && path[i + 3] <= "3")
+        way = path[i + 3] - "0";
+    if (way >= 0)
+      way_faults::models++;
+  end
+
+  // A write leaves the read data unchanged, and so does an idle cycle.
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+      else begin
+        held <= memory[addr_in];
+      end
+    end
+  end
+
+  // FAILED WAY
+  always @(posedge clk) begin
+    for (int i = 0; i < 4; i++) begin
+      state ^= state << 13;
+      state ^= state >> 7;
+      state ^= state << 17;
+      noise[64*i +: 64] <= state;
+    end
+    failed <= way >= 0 && way_faults::noisy[way];
+    if (way >= 0 && way_faults::fenced[way] && (ce_in || we_in))
+      way_faults::report($sformatf("data bank of way %0d %s at row %0d while the way is disabled", way,
+                                   we_in ? string'("written") : string'("read"), addr_in));
+  end
+
+  assign rd_out = failed ? noise : held;
+
+endmodule
