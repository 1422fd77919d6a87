--- a/tb/uop_cache_tb.sv
+++ b/tb/uop_cache_tb.sv
@@ -298,9 +298,9 @@
     end
     for (int i = 0; i < RUN_LIMIT; i++)
       path_entry[i] = '0;
-    name = $sformatf("tests/cases/bench/%s_program.memh", test_name);
+    name = $sformatf("tests/cases/bench/%s_program.memh", vector_test());
     $readmemh(name, program_word);
-    name = $sformatf("tests/cases/bench/%s_path.memh", test_name);
+    name = $sformatf("tests/cases/bench/%s_path.memh", vector_test());
     $readmemh(name, path_entry);
 
     runs = 0;
@@ -2584,6 +2584,7 @@
     bit expect_error;
     logic [31:0] expect_data;
     expect_error = item.flags[0];
+    refused_observe(item, data, error);
     if (item.check == CHECK_ANY_ERROR)
       return;
     if (error != expect_error) begin
@@ -2849,6 +2850,8 @@
     $display("lines that overrode before held on the port %0d; kills sent with the port idle and rename ready low %0d, %0d of them after a hold",
              prone_holds, kill_drops, kill_drops_held);
     $display("decode streams that went on across a redirect %0d", streams_continued);
+    $display("STATUS reads with way_disable_refused checked %0d, %0d of them expecting 1", refused_reads,
+             refused_reads_set);
     $display("lines after a plain end not at the next address %0d: %0d overridden, %0d kept; overrides with override_enable at 0 %0d",
              stale_windows, stale_overrides, stale_missed, plain_overrides_off);
     if (predictor_check)
@@ -2971,6 +2974,7 @@
         max_cycles = 140000;
       end
       "ways", "ways_loop", "ways_walk", "ways_registers": configure_ways();
+      "refused_writes", "refused_resets": max_cycles = 40000;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -4680,12 +4684,12 @@
 
   // A COMMAND walk with fetch stopped and the cache model cleared, as the
   // released registers run does it.  Fetch stays stopped after it.
-  task automatic ways_walk_stopped();
+  task automatic ways_walk_stopped(logic [31:0] command = 32'h1);
     int fall;
     ways_hold(way_disable_expected);
     decode_quiet();
     quiet_until = cycle + 100000;
-    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
+    apb_push(APB_WRITE, 12'h014, command, 4'h1, CHECK_NONE, 0, 0, 0);
     ways_wait_fall(cycle, fall);
     way_settle_from = fall + 64;
     apb_wait_all(2000);
@@ -5242,6 +5246,8 @@
       "ways_loop": run_ways_loop();
       "ways_walk": run_ways_walk();
       "ways_registers": run_ways_registers();
+      "refused_writes": run_refused_writes();
+      "refused_resets": run_refused_resets();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -5767,11 +5773,398 @@
     way_held_redirects = 0;
     way_trials = 0;
 
+    // refused way disable
+    refused_expected = 0;
+    refused_reads = 0;
+    refused_reads_set = 0;
+    refused_errors = 0;
+    refused_performed = 0;
+
     // watchdog
     progress_mark = 0;
     progress_cycle = 0;
   endtask
 
+  // REFUSED WAY DISABLE
+  // Revision D1's STATUS bit 20, way_disable_refused, is followed in every
+  // run over the accesses that the core answers without an error: a CONTROL
+  // write under strobe 0 whose bits 5:2 are all 1 sets it, a COMMAND write
+  // under strobe 0 with bit 2 set clears it, and presetn clears it.  Every
+  // STATUS read that the core performs must return it, with bits 31:21 at 0.
+  bit          refused_expected = 0;
+  int          refused_reads = 0;           // STATUS reads whose bit 20 was checked
+  int          refused_reads_set = 0;       // those that expected 1
+  int          refused_errors = 0;          // setting writes that met the end of a core reset, answered with an error
+  int          refused_performed = 0;       // and performed
+
+  always @(negedge presetn)
+    refused_expected = 0;
+
+  // D1's runs take the loop of C's register run.
+  function automatic string vector_test();
+    if (test_name == "refused_writes" || test_name == "refused_resets")
+      return "ways_registers";
+    return test_name;
+  endfunction
+
+  task automatic refused_observe(apb_op_t item, logic [31:0] data, bit error);
+    if (error)
+      return;
+    if (item.op == APB_WRITE && item.strobe[0] && item.addr[11:2] == 10'h4 && item.data[5:2] == 4'hF)
+      refused_expected = 1;
+    if (item.op == APB_WRITE && item.strobe[0] && item.addr[11:2] == 10'h5 && item.data[2])
+      refused_expected = 0;
+    if (item.op == APB_READ && item.addr[11:2] == 10'h6) begin
+      refused_reads++;
+      if (refused_expected)
+        refused_reads_set++;
+      if (data[31:20] != {11'h0, refused_expected})
+        fail($sformatf("STATUS reads %h, way_disable_refused %b; expected %b, with bits 31:21 at 0", data, data[20],
+                       refused_expected));
+    end
+  endtask
+
+  // A STATUS read, once the bench's account of the bit agrees with the step.
+  task automatic refused_status(bit value);
+    if (refused_expected != value)
+      fail($sformatf("the bench expects way_disable_refused %b where the step expects %b", refused_expected, value));
+    apb_push(APB_READ, 12'h018, 0, 0, CHECK_NONE, 0, 0, 0);
+    apb_wait_all(3000);
+  endtask
+
+  // A COMMAND write with decode idle that must start no walk: fill_ready stays 1.
+  task automatic refused_command(logic [31:0] data, logic [3:0] strobe);
+    apb_push(APB_WRITE, 12'h014, data, strobe, CHECK_DATA, 0, 0, 0);
+    while ((apb_queue.size() > 0 || apb_state != 0) && !finished) begin
+      settle_cycle();
+      if (fill_ready !== 1'b1)
+        fail($sformatf("fill_ready fell after a COMMAND write of %h under strobe %b", data, strobe));
+    end
+    for (int i = 0; i < 100 && !finished; i++) begin
+      settle_cycle();
+      if (fill_ready !== 1'b1)
+        fail($sformatf("fill_ready fell after a COMMAND write of %h under strobe %b", data, strobe));
+    end
+    if (strobe[0] && data[1])
+      error_expected = 0;
+  endtask
+
+  // A retire with nothing allocated sets checkpoint_error.
+  task automatic refused_error_event();
+    inject_retire_cycle = cycle + 2;
+    inject_retire_checkpoint = 6'd0;
+    wait_cycles(6);
+    check_status_error(1);
+  endtask
+
+  // The reference model's script of setting, keeping and clearing writes,
+  // each followed by reads of STATUS bit 20 and of CONTROL.
+  logic [127:0] refused_script [256];
+
+  task automatic refused_model_script();
+    int accesses;
+    for (int i = 0; i < 256; i++)
+      refused_script[i] = {APB_END, 124'h0};
+    $readmemh("tests/cases/bench/registers_refused_apb.memh", refused_script);
+    accesses = 0;
+    for (int i = 0; i < 256 && refused_script[i][127:124] != APB_END; i++) begin
+      apb_op_t item;
+      item = '0;
+      item.op = refused_script[i][127:124];
+      item.flags = refused_script[i][123:120];
+      item.addr = refused_script[i][119:108];
+      item.strobe = refused_script[i][107:104];
+      item.data = refused_script[i][103:72];
+      item.expect_data = refused_script[i][71:40];
+      item.mask = refused_script[i][39:8];
+      item.check = CHECK_DATA;
+      apb_queue.push_back(item);
+      accesses++;
+    end
+    apb_wait_all(20000);
+    $display("accesses of the model's script: %0d", accesses);
+    if (accesses < 20)
+      fail($sformatf("the model's script holds %0d accesses, fewer than 20", accesses));
+  endtask
+
+  task automatic refused_halt();
+    while ((diverged || expect_first) && !finished)
+      @(posedge clk);
+    if (!halted && allocated.size() > 0) begin
+      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 0);
+      redirects_divergence++;
+    end
+    wait_halt(max_cycles);
+    final_checks();
+  endtask
+
+  task automatic refused_judge(int minimum);
+    $display("way_disable_refused: %0d STATUS reads checked, %0d of them expecting 1", refused_reads, refused_reads_set);
+    if (refused_reads_set < minimum || refused_reads - refused_reads_set < minimum)
+      fail($sformatf("fewer than %0d STATUS reads checked way_disable_refused at 1 or at 0", minimum));
+  endtask
+
+  // WRITES
+  // The model's script, then CONTROL and COMMAND writes that set, keep and
+  // clear the bit, first with decode idle and then in mid-traffic.  Each is followed by a STATUS read
+  // and most by a CONTROL read, which must show what C does with the same
+  // write: bits 1:0 written under strobe 0, way_disable written unless all
+  // four bits are 1, a walk only from COMMAND bit 0 and checkpoint_error
+  // cleared only by COMMAND bit 1.
+  task automatic run_refused_writes();
+    logic [31:0] three [4];
+    bit          reached;
+
+    three = '{32'h0000_003B, 32'h0000_0036, 32'h0000_002D, 32'h0000_001C};
+    boot();
+    ways_start();
+    wait_fill_ready();
+    refused_status(0);
+    ways_check_registers();
+    refused_model_script();
+    refused_status(0);
+    ways_check_registers();
+
+    // all four way bits without strobe 0, and three of them under it
+    ways_control(32'h0000_00FF, 4'h0);
+    ways_control(32'h0000_00FF, 4'h2);
+    ways_control(32'h0000_003C, 4'h2);
+    ways_control(32'hFFFF_FFFF, 4'hE);
+    refused_status(0);
+    ways_check_registers();
+    for (int i = 0; i < 4; i++) begin
+      ways_control(three[i], 4'h1);
+      refused_status(0);
+      ways_check_registers();
+    end
+
+    // 0xFF sets it and keeps way_disable at 0111
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+
+    // kept by three way bits, by writes without strobe 0 and by COMMAND without bit 2
+    ways_control(32'h0000_002F, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+    ways_control(32'h0000_00C3, 4'h1);
+    ways_control(32'h0000_00FF, 4'h2);
+    refused_status(1);
+    ways_check_registers();
+    refused_error_event();
+    refused_command(32'h0000_0004, 4'h0);
+    refused_command(32'h0000_0004, 4'h2);
+    refused_command(32'h0000_0005, 4'hE);
+    refused_command(32'hFFFF_FFFF, 4'hE);
+    refused_status(1);
+    check_status_error(1);
+    refused_command(32'h0000_0002, 4'h1);
+    refused_status(1);
+    check_status_error(0);
+
+    // COMMAND bit 2 clears it, with no walk and checkpoint_error kept
+    refused_error_event();
+    refused_command(32'h0000_0004, 4'h1);
+    refused_status(0);
+    check_status_error(1);
+    ways_check_registers();
+    refused_command(32'h0000_0006, 4'h1);
+    refused_status(0);
+    check_status_error(0);
+
+    // 0x3C sets it and writes bits 1:0 to 00, and a second setting write keeps it
+    ways_control(32'h0000_003C, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+    ways_control(32'h0000_003D, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+    refused_command(32'h0000_0004, 4'h1);
+    refused_status(0);
+    refused_command(32'h0000_0004, 4'h1);
+    refused_status(0);
+
+    // COMMAND bits 0 and 2 start a walk that loads way_disable 0110 into the mask, and clear it
+    ways_control(32'h0000_001B, 4'h1);
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+    ways_walk_stopped(32'h0000_0005);
+    refused_status(0);
+    ways_check_registers();
+
+    // the same in mid-traffic, ending with way_disable 0001 in the mask
+    start_traffic();
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    ways_control(32'h0000_003F, 4'h1);
+    refused_status(1);
+    ways_check_registers();
+    wait_cycles(200);
+    apb_push(APB_WRITE, 12'h014, 32'h0000_0004, 4'h1, CHECK_DATA, 0, 0, 0);
+    apb_wait_all(3000);
+    refused_status(0);
+    ways_check_registers();
+    wait_cycles(200);
+    ways_control(32'h0000_0007, 4'h1);
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    ways_walk_stopped(32'h0000_0005);
+    refused_status(0);
+    ways_check_registers();
+    traffic = 1;
+    @(posedge clk);
+    send_boot_redirect();
+    wait_cycles(600);
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+
+    refused_halt();
+    refused_judge(10);
+  endtask
+
+  // RESETS
+  // rst_n alone in mid-traffic keeps the bit, and a write that the core
+  // answers with an error in the reset, clearing or setting, leaves it as it
+  // was.  presetn alone in mid-traffic clears it, with a setting write
+  // dropped by it, and the first access after presetn, a setting write, is
+  // performed.  Each reset is followed by an access in the first cycle after
+  // it ends.
+  task automatic run_refused_resets();
+    bit          reached;
+    int          dropped;
+
+    boot();
+    ways_start();
+    wait_fill_ready();
+    ways_control(32'h0000_0013, 4'h1);
+    ways_walk_stopped();
+    start_traffic();
+
+    // rst_n with the bit set, and a clearing COMMAND write in the reset
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    fork
+      ways_core_reset(120);
+      begin
+        #(40.0);
+        apb_push(APB_WRITE, 12'h014, 32'h0000_0004, 4'h1, CHECK_DATA, 0, 0, 1);
+        apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, 0, 0, 1);
+      end
+    join
+    ways_resume_after_reset();
+    refused_status(1);
+    ways_check_registers();
+    wait_cycles(600);
+
+    // rst_n with the bit clear, and setting CONTROL writes in the reset
+    apb_push(APB_WRITE, 12'h014, 32'h0000_0004, 4'h1, CHECK_DATA, 0, 0, 0);
+    apb_wait_all(3000);
+    refused_status(0);
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    fork
+      ways_core_reset(120);
+      begin
+        #(40.0);
+        apb_push(APB_WRITE, 12'h010, 32'h0000_00FF, 4'h1, CHECK_DATA, 0, 0, 1);
+        apb_push(APB_WRITE, 12'h010, 32'h0000_003C, 4'h1, CHECK_DATA, 0, 0, 1);
+      end
+    join
+    ways_resume_after_reset();
+    refused_status(0);
+    ways_check_registers();
+    wait_cycles(600);
+
+    // presetn with the bit set and a setting write in progress
+    ways_control(32'h0000_00FF, 4'h1);
+    refused_status(1);
+    ways_full_rate(3000, reached);
+    if (!reached)
+      fail($sformatf("the loop did not run at one line a cycle with ways %b disabled", active_mask));
+    dropped = apb_dropped;
+    apb_push(APB_WRITE, 12'h010, 32'h0000_003F, 4'h1, CHECK_ANY_ERROR, 0, 0, 0);
+    #(12.0);
+    presetn = 0;
+    #(35.0);
+    @(posedge pclk);
+    #(1.0);
+    presetn = 1;
+    way_disable_expected = '0;
+    way_apb_resets++;
+    if (apb_dropped == dropped)
+      fail("the setting CONTROL write was not in progress when presetn fell");
+    apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, {12'h0, active_mask, 16'h0}, 32'h000F_0000, 0);
+    apb_wait_all(3000);
+    refused_status(0);
+    ways_check_registers();
+    wait_cycles(300);
+
+    // presetn with the bit clear, and a setting write first after it
+    ways_apb_reset();
+    apb_push(APB_WRITE, 12'h010, 32'h0000_00FF, 4'h1, CHECK_DATA, 0, 0, 0);
+    apb_wait_all(3000);
+    refused_status(1);
+    ways_check_registers();
+    ways_walk_stopped();
+    ways_check_registers();
+    traffic = 1;
+    @(posedge clk);
+    send_boot_redirect();
+    wait_cycles(600);
+    refused_halt();
+
+    // A setting write that meets the end of a core reset, with decode idle.
+    // Answered with an error in the reset, it leaves the bit clear; performed
+    // after it, it sets the bit.  The write is queued a cycle earlier in each
+    // trial, so that both outcomes are seen.
+    for (int trial = 0; trial < 16 && !finished; trial++) begin
+      if (refused_expected) begin
+        apb_push(APB_WRITE, 12'h014, 32'h0000_0004, 4'h1, CHECK_DATA, 0, 0, 0);
+        apb_wait_all(3000);
+      end
+      fork
+        ways_core_reset(40);
+        begin
+          wait_cycles(38 - trial);
+          apb_push(APB_WRITE, 12'h010, 32'h0000_00FF, 4'h1, CHECK_ANY_ERROR, 0, 0, 0);
+        end
+      join
+      apb_wait_all(3000);
+      if (refused_expected)
+        refused_performed++;
+      else
+        refused_errors++;
+      ways_wait_settled(400);
+      refused_status(refused_expected);
+    end
+    $display("setting writes at the end of a core reset: %0d answered with an error, %0d performed", refused_errors,
+             refused_performed);
+    if (refused_errors < 2 || refused_performed < 2)
+      fail("fewer than two setting writes at the end of a core reset were answered with an error, or performed");
+    refused_judge(8);
+    $display("way disable: %0d walks, %0d core resets and %0d APB resets", way_walks, way_core_resets, way_apb_resets);
+  endtask
+
+  // APPENDED D1 TEST
+  // A run may name one of D1's tests to follow the released test, or C's
+  // test where the run names one (+refused=refused_writes +refused_seed=31).
+  string           refused_test = "";
+  longint unsigned refused_seed = 1;
+
+  initial begin
+    void'($value$plusargs("refused=%s", refused_test));
+    void'($value$plusargs("refused_seed=%d", refused_seed));
+  end
+
   initial begin
     for (int i = 0; i < 64; i++) begin
       stale_watch[i] = -1;
@@ -5791,7 +6184,7 @@
       "predictor": run_predictor();
       "trap_redirect": run_trap_redirect();
       "walk_redirect": run_walk_redirect();
-      "ways", "ways_loop", "ways_walk", "ways_registers": run_way_test();
+      "ways", "ways_loop", "ways_walk", "ways_registers", "refused_writes", "refused_resets": run_way_test();
       default: run_path_test();
     endcase
     test_checks();
@@ -5799,6 +6192,11 @@
     run_walk_phases();
     if (appended_test != "" && errors == 0)
       run_appended();
+    if (refused_test != "" && errors == 0) begin
+      appended_test = refused_test;
+      appended_seed = refused_seed;
+      run_appended();
+    end
     finish_run();
   end
 
