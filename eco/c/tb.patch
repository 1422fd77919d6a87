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
@@ -173,6 +191,7 @@
 
   // BENCH STATE
   int          cycle = 0;
+  int          cycles_before = 0;           // cycles of a released test that another followed
   int          errors = 0;
   string       first_error = "";
   longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
@@ -2688,7 +2707,7 @@
     if (finished)
       return;
     finished = 1;
-    $display("FIGURE cycles %0d", cycle);
+    $display("FIGURE cycles %0d", cycles_before + cycle);
     if (kept_failures > 0)
       $display("silent wrong paths after a plain micro-op: %0d, %0d of them at the retired successor of a line with the same target tag",
                kept_failures, kept_aliases);
@@ -2936,6 +2955,7 @@
         first_line_limit = 400;
         max_cycles = 140000;
       end
+      "ways", "ways_loop", "ways_walk", "ways_registers": configure_ways();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -4122,6 +4142,1232 @@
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
+  // (+ways=ways_loop +ways_seed=22), and passes only when both pass.  Once
+  // the released test has passed, both resets are asserted, and at the
+  // next time at which clk and pclk stand as they do at time 0, every bench
+  // variable is set back to its starting value and the cycle count to 0.
+  // The appended test then repeats its own run cycle for cycle.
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
+    longint half_ps;
+    longint pclk_ps;
+    longint clk_ps;
+    longint start_ps;
+    real    now_ns;
+
+    $display("test %s passed; test %s follows with seed %0d after rst_n and presetn", test_name, appended_test,
+             appended_seed);
+    traffic = 0;
+    core_in_reset = 1;
+    rst_n = 0;
+    presetn = 0;
+
+    // The next time at which clk and pclk stand as they do at time 0, with a
+    // rising clk edge a half period and 1 ps after it and a rising pclk edge
+    // 8.7 ns after it.  When no such time exists, which only a change of the
+    // clock period can cause, the test starts with the pclk edge alone in
+    // place.
+    // $realtime goes through a variable, because the simulator rounds it to whole ns inside an expression.
+    half_ps = longint'(period_ns * 500.0);
+    @(posedge pclk);
+    now_ns = $realtime;
+    pclk_ps = longint'(now_ns * 1000.0);
+    @(posedge clk);
+    now_ns = $realtime;
+    clk_ps = longint'(now_ns * 1000.0);
+    start_ps = pclk_ps + 91300;
+    for (longint k = 0; k < 2 * half_ps; k++)
+      if ((pclk_ps + 91300 + 10000 * k + half_ps + 1 - clk_ps) % (2 * half_ps) == 0) begin
+        start_ps = pclk_ps + 91300 + 10000 * k;
+        break;
+      end
+    now_ns = $realtime;
+    #(real'(start_ps - longint'(now_ns * 1000.0)) / 1000.0);
+    cycles_before += cycle;
+
+    test_name = appended_test;
+    seed = appended_seed;
+    random_state = 64'h2545_F491_4F6C_DD1D ^ (seed * 64'h0000_0100_0000_01B3);
+    apb_random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hC2B2_AE3D_27D4_EB4F);
+    for (int i = 0; i < 8; i++) begin
+      void'(next_random());
+      void'(next_apb_random());
+    end
+    restart_bench();
+    configure();
+    load_vectors();
+    model_reset();
+    run_way_test();
+    report();
+  endtask
+
+  task automatic restart_bench();
+    // ports
+    scan_mode = 0;
+    scan_en = 0;
+    scan_in = '0;
+    fill_valid = 0;
+    fill_start = 0;
+    fill_address = '0;
+    fill_count = '0;
+    fill_uop = '0;
+    fill_immediate = '0;
+    fill_kind = '0;
+    fill_taken = '0;
+    rename_ready = 0;
+    redirect_valid = 0;
+    redirect_address = '0;
+    redirect_checkpoint = '0;
+    redirect_taken = '0;
+    redirect_kind = '0;
+    retire_valid = 0;
+    retire_checkpoint = '0;
+    retire_taken = '0;
+    retire_target = '0;
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    apb_pstrb = '0;
+
+    // failed ways
+    way_faults::noisy = '0;
+    way_faults::fenced = '0;
+    way_faults::walk_writes = 0;
+    way_faults::violations = 0;
+    way_faults::last_violation = "";
+
+    // test settings
+    max_cycles = 20000;
+    ready_drop_percent = 0;
+    long_drop_permille = 0;
+    retire_percent = 100;
+    redirect_latency_min = 3;
+    redirect_latency_max = 3;
+    decode_latency_min = 2;
+    decode_latency_max = 2;
+    stream_limit = 64;
+    beat_min = 4;
+    beat_max = 4;
+    beat_codes = 0;
+    restart_permille = 0;
+    foreign_permille = 0;
+    exception_permille = 0;
+    illegal_permille = 0;
+    check_redirect_latency = 0;
+    prefill = 0;
+    measure_from_uop = -1;
+    measure_cycles = 3000;
+    training_lines = 0;
+    minimum_kills = 0;
+    minimum_offsets = 0;
+    minimum_full_rate_drops = 0;
+    prone_hold_min = 0;
+    prone_hold_max = 0;
+    drop_at_kill = 0;
+    minimum_kill_drops = 0;
+    minimum_flush_windows = 0;
+    continue_permille = 0;
+    minimum_continued = 0;
+
+    // program and true path
+    path_length = 0;
+    expected_lines = 0;
+
+    // bench state
+    cycle = 0;
+    kept_failures = 0;
+    kept_aliases = 0;
+
+    // fill unit model
+    fill_generation = 0;
+    old_lines_allowed = 0;
+    built_generation.delete();
+    built_key_load.delete();
+    built_load.delete();
+    write_bound = -100;
+    beat_consumed_bound = -100;
+    walk_near_lines = 0;
+    old_lines_until = -1;
+    built_cycle.delete();
+    delivered_cycle.delete();
+    set_fill_cycle = '{default: 0};
+    partial_address = '0;
+    partial_count = 0;
+    partial_branches = 0;
+    partial_taken = '0;
+    partial_kind_last = '0;
+    lines_built = 0;
+    lines_built_eight = 0;
+    lines_built_third = 0;
+    lines_built_indirect = 0;
+    lines_built_jump = 0;
+    lines_built_taken = 0;
+    beats_closing_two = 0;
+    model_line_position = 0;
+    model_lines_match = 1;
+    beat_log.delete();
+    alternatives.delete();
+    collect_lines = 0;
+    collected_lines.delete();
+    alternative_lines.delete();
+    alternative_keys = 0;
+
+    // line checks
+    line_checks = 0;
+    line_exits = '{default: 0};
+    lines_taken_end = 0;
+    lines_pointers_off = 0;
+    stale_watch = '{default: -1};
+    stale_windows = 0;
+    stale_overrides = 0;
+    stale_missed = 0;
+    plain_overrides_off = 0;
+    received_exit = '{default: 2'd3};
+    kept_valid = 0;
+    kept_plain_end = 0;
+    kept_address = '0;
+    kept_end = '0;
+    kept_sequential = 0;
+    retired_successor.delete();
+
+    // verify predictor model
+    predictor_check = 0;
+    retire_when_full = 0;
+    model_table = '{default: '{default: 0}};
+    model_bank = '{default: '{default: 0}};
+    model_writes.delete();
+    last_ready_low = 0;
+    last_port_idle = 0;
+    inexact_reads = 0;
+    displaced_reads = '{default: 0};
+    guard_skips = 0;
+    guard_new = 0;
+    guard_address.delete();
+    guard_successor.delete();
+    guard_read = 0;
+    lost_skips = 0;
+    bimodal_trained = '{default: '{default: 0}};
+    bimodal_checked = '{default: '{default: 0}};
+    model_history = '0;
+    model_retired_history = '0;
+    restore_retired = 0;
+    retired_restores = 0;
+    entry_history = '{default: 0};
+    entry_address = '{default: 0};
+    entry_taken = '{default: 0};
+    entry_mask = '{default: 0};
+    entry_exit = '{default: 0};
+    entry_predicted = '{default: 0};
+    entry_provider = '{default: 0};
+    entry_provider_row = '{default: 0};
+    entry_target_row = '{default: 0};
+    entry_target = '{default: 0};
+    entry_successor = '{default: 0};
+    entry_killed = '{default: 0};
+    entry_lost = '{default: 0};
+    entry_restarted = '{default: 0};
+    entry_waited = '{default: 0};
+    entry_count = '{default: 0};
+    pointer_off_from = -1;
+    model_waits = 0;
+    model_checks = 0;
+    model_overrides = 0;
+    model_agreements = 0;
+    model_plain_agreements = 0;
+    model_providers = '{default: 0};
+    model_allocations = 0;
+    prologue_lines = 0;
+    prologue_pass = 0;
+    prologue_entries = 0;
+    prologue_checks = 0;
+    prologue_redirect_cycle = -1;
+    last_committed_address = '0;
+
+    // rename and branch unit
+    pending.delete();
+    allocated.delete();
+    position = 0;
+    last_checkpoint = -1;
+    diverged = 0;
+    redirect_due = 0;
+    next_redirect_address = '0;
+    next_redirect_checkpoint = '0;
+    next_redirect_taken = '0;
+    next_redirect_kind = '0;
+    next_redirect_boot = 0;
+    directed_commit = 0;
+    next_redirect_resume = 1;
+    free_all_due = 0;
+    retire_now = 0;
+    trap_retire_permille = 300;
+    restarts_unnamed = 0;
+    restarts_unnamed_retire = 0;
+    first_offered = 0;
+    first_line_limit = 1500;
+    lost_redirects = 0;
+    flush_until = -1;
+    expect_first = 0;
+    first_any_checkpoint = 0;
+    first_address = '0;
+    first_checkpoint = '0;
+    last_redirect_cycle = -100;
+    latency_armed = 0;
+    halted = 0;
+    observe_only = 0;
+    halt_cycle = 0;
+    idle_since = 0;
+    last_receive_cycle = -10;
+    ready_history = 0;
+    taken_recent = 0;
+    full_rate_drops = 0;
+    long_drops = 0;
+    kills_after_take = 0;
+    kill_drops = 0;
+    kill_drops_held = 0;
+    prone_holds = 0;
+    prone_hold_until = -100;
+    prone_line_before = 0;
+    lines_taken = 0;
+    lines_stale = 0;
+    lines_killed = 0;
+    lines_committed = 0;
+    lines_wrong = 0;
+    uops_committed = 0;
+    kills = 0;
+    misses = 0;
+    redirects = 0;
+    redirects_divergence = 0;
+    redirects_exception = 0;
+    illegal_events = 0;
+    error_expected = 0;
+    retires = 0;
+    back_to_back = 0;
+    kill_latency_max = 0;
+    redirect_latency_max_seen = 0;
+    last_kill_cycle = -1000;
+    offset_after_kill = '{default: 0};
+    offset_after_line = '{default: 0};
+    kill_prone.delete();
+    aimed_redirect_cycle = -1;
+    aimed_kill_cycle = -1;
+    aimed_line_cycle = -1;
+    measure_start = -1;
+    measure_uops = 0;
+    streak = 0;
+    training_done_cycle = -1;
+    boot_cycle = 0;
+    last_committed_receive = -10;
+    no_back_to_back = 0;
+    no_back_to_back_from = 0;
+    no_kills = 0;
+    no_kills_from = 0;
+    retire_hold = 0;
+    retire_keep = 1;
+
+    // decode
+    stream_active = 0;
+    stream_on_path = 0;
+    stream_position = 0;
+    stream_word = 0;
+    stream_left = 0;
+    stream_start = 0;
+    answer_due = -1;
+    answer_address = '0;
+    beat_offered = 0;
+    quiet_until = -1;
+    expect_miss = 0;
+    expect_miss_address = '0;
+    expect_miss_by = 0;
+    misses_expected = 0;
+    fill_beats = 0;
+    stream_first_lines = 0;
+    unanswerable_since = -1;
+    redirects_fault = 0;
+    last_beat_cycle = -100;
+    streams_continued = 0;
+    miss_cycle.delete();
+    decode_hold = 0;
+    answer_pool_only = 0;
+    pool_address = '{default: 0};
+    beat_address = '0;
+    beat_code = '0;
+    beat_count = '0;
+    beat_uops = '0;
+    beat_immediates = '0;
+    beat_kinds = '0;
+    beat_taken = '0;
+    beat_start = '0;
+
+    // directed runs
+    hold_address_valid = 0;
+    hold_address = '0;
+    hold_until = -1;
+    hold_windows = 0;
+    hold_windows_taken = 0;
+    last_take_cycle = -10;
+    hold_line_before = 0;
+    keep_state = 0;
+    keep_kind = 1;
+    keep_address = '0;
+    keep_successor = '0;
+    keep_line_cycle = '0;
+    keep_checkpoint = '0;
+    keep_checked = '{default: 0};
+    keep_unclear = 0;
+    keep_enabled = 0;
+    followed_by.delete();
+    visit_path.delete();
+    zero_state = 0;
+    zero_address = '0;
+    zero_successor = '0;
+    zero_path = '0;
+    zero_line_cycle = '0;
+    zero_checkpoint = '0;
+    zero_entry = '0;
+    zero_checked = '{default: '{default: 0}};
+    zero_unclear = 0;
+    trap_permille = 0;
+    trap_state = 0;
+    trap_variant = 0;
+    trap_retires_left = 0;
+    trap_wait_until = 0;
+    trap_count = 0;
+    trap_variants = '{default: 0};
+    trap_returns = 0;
+    trap_returns_named_kind = 0;
+    restart_model_checks = 0;
+    boot_kind = 1;
+    last_retired_checkpoint = '0;
+    flush_permille = 0;
+    flush_state = 0;
+    flush_hold_until = -1;
+    flush_ready_until = -1;
+    flush_redirect_cycle = -1;
+    flush_offered_at_hold = '0;
+    flush_offered_at_pin = '0;
+    flush_windows = 0;
+    stall_redirects = 0;
+    window_lookups = 0;
+    lookup_boundary = 0;
+    walk_pin_pending = 0;
+    walk_pin_active = 0;
+    walk_request_cycle = -1000;
+    first_line_floor = -1;
+    walk_waits_checked = 0;
+    victims_checked = 0;
+    writes_checked = 0;
+    walk_from = -1000;
+    walk_command = 0;
+    walk_seen = 0;
+
+    // cycle step
+    traffic = 0;
+    core_in_reset = 1;
+    core_release_cycle = 0;
+    long_drop_until = -1;
+    inject_retire_cycle = -1;
+    inject_redirect_cycle = -1;
+    inject_retire_checkpoint = '0;
+    inject_redirect_checkpoint = '0;
+    inject_redirect_address = '0;
+    inject_redirect_starts = 0;
+    inject_retire_mode = 0;
+    inject_redirect_mode = 0;
+
+    // apb
+    apb_queue.delete();
+    apb_completed = 0;
+    apb_dropped = 0;
+    apb_last_data = '0;
+    apb_state = 0;
+    apb_waits = 0;
+    apb_current = '0;
+    apb_release_edges = 0;
+    apb_setup_edge = 0;
+    apb_release_accesses = '{default: 0};
+    apb_edges = 0;
+    apb_core_done_edge = -100;
+    apb_first_after_apb = 0;
+    apb_first_after_core = 0;
+    apb_current_first = 0;
+    apb_first_checks = '{default: '{default: 0}};
+    apb_first_unchecked = 0;
+
+    // run control
+    prefilling = 0;
+
+    // tests
+    control_after_reset = '0;
+
+    // directed run tasks
+    probe_b = 0;
+    jump_exits_from = 0;
+    taken_ends_from = 0;
+    stale_overrides_from = 0;
+
+    // walk in a write window
+    window_trials = 0;
+    window_streaming = 0;
+    window_found = 0;
+    window_missed = 0;
+    window_alternative_found = 0;
+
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
+    // watchdog
+    progress_mark = 0;
+    progress_cycle = 0;
+  endtask
+
   initial begin
     for (int i = 0; i < 64; i++) begin
       stale_watch[i] = -1;
@@ -4140,6 +5386,7 @@
       "predictor": run_predictor();
       "trap_redirect": run_trap_redirect();
       "walk_redirect": run_walk_redirect();
+      "ways", "ways_loop", "ways_walk", "ways_registers": run_way_test();
       default: run_path_test();
     endcase
     if (measure_from_uop >= 0) begin
@@ -4198,6 +5445,8 @@
     end
     directed_checks();
     report();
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
