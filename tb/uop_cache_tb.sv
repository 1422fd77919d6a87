`timescale 1ns / 1ps

module uop_cache_tb;

  // CONSTANTS
`ifdef UOP_CACHE_TB_DEPTH
  localparam int DEPTH = `UOP_CACHE_TB_DEPTH;
`else
  localparam int DEPTH = 24;
`endif
  localparam int PROGRAM_WORDS = 4096;
  localparam int PATH_LIMIT = 65536;
  localparam int RUN_LIMIT = 16384;
  localparam int JUDGE_DELAY = 8;          // cycles rename holds a line before the branch unit acts on it
  localparam int KILL_LIMIT = 3;           // override kill after the line's rename cycle, no contention
  localparam int REDIRECT_LIMIT = 7;       // first line after a redirect, no contention
  localparam int APB_CORE_LIMIT = 12;      // pclk cycles for a core register
  localparam logic [47:0] HALT_ADDRESS = 48'h0000_0000_0F00;
  localparam logic [47:0] HANDLER_ADDRESS = 48'h0000_0000_0E00;   // outside the program, so it never fills
  localparam logic [31:0] ID_VALUE = 32'h554F_4301;
  localparam int PLAIN = 0, BRANCH = 1, INDIRECT = 2, JUMP = 3;

  localparam logic [47:0] REGION_BASE [4] = '{48'h0000_0001_0000, 48'h7FFF_8042_3000,
                                              48'hA5A5_0000_1000, 48'hFFFF_FFFF_F000};

  // PORTS
  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         scan_mode = 0;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         fill_valid = 0;
  logic         fill_ready;
  logic         fill_start = 0;
  logic [47:0]  fill_address = '0;
  logic [2:0]   fill_count = '0;
  logic [223:0] fill_uop = '0;
  logic [31:0]  fill_immediate = '0;
  logic [7:0]   fill_kind = '0;
  logic [3:0]   fill_taken = '0;

  logic         miss_valid;
  logic [47:0]  miss_address;

  logic         rename_valid;
  logic         rename_ready = 0;
  logic [447:0] rename_uop;
  logic [63:0]  rename_immediate;
  logic [47:0]  rename_address;
  logic [3:0]   rename_count;
  logic [1:0]   rename_taken;
  logic [1:0]   rename_branch_mask;
  logic [1:0]   rename_exit;
  logic [5:0]   rename_checkpoint;
  logic         rename_kill_valid;
  logic [5:0]   rename_kill_checkpoint;
  logic [3:0]   rename_kill_slot;

  logic         redirect_valid = 0;
  logic [47:0]  redirect_address = '0;
  logic [5:0]   redirect_checkpoint = '0;
  logic [1:0]   redirect_taken = '0;
  logic [1:0]   redirect_kind = '0;

  logic         retire_valid = 0;
  logic [5:0]   retire_checkpoint = '0;
  logic [1:0]   retire_taken = '0;
  logic [47:0]  retire_target = '0;

  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

`ifdef UOP_CACHE_TB_DEPTH
  uop_cache #(.CHECKPOINT_DEPTH(`UOP_CACHE_TB_DEPTH)) dut (.*);
`else
  uop_cache dut (.*);
`endif

  // TYPES
  typedef struct packed {
    logic [447:0] uops;
    logic [63:0]  immediates;
    logic [47:0]  address;
    logic [3:0]   count;
    logic [1:0]   taken;
    logic [1:0]   mask;
    logic [1:0]   exit_code;
    logic [5:0]   checkpoint;
    logic [31:0]  cycle;
  } line_t;

  typedef struct packed {
    logic [5:0]  checkpoint;
    logic [1:0]  actual;
    logic [47:0] successor;
    logic [31:0] start;                    // true-path position of its first micro-op
    logic [47:0] address;
  } retire_t;

  typedef struct packed {
    logic [3:0]  op;
    logic [3:0]  flags;
    logic [11:0] addr;
    logic [3:0]  strobe;
    logic [31:0] data;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic [3:0]  check;
    logic [3:0]  spare;
  } apb_op_t;

  localparam logic [3:0] APB_READ = 0, APB_WRITE = 1, APB_END = 15;
  localparam logic [3:0] CHECK_DATA = 0, CHECK_LINES = 1, CHECK_MISSES = 2, CHECK_REDIRECTS = 3,
                         CHECK_OVERRIDES = 4, CHECK_STATUS = 5, CHECK_NONE = 6, CHECK_ANY_ERROR = 7;

  // TEST SETTINGS
  string       test_name = "workload";
  longint unsigned seed = 1;
  real         period_ns = 1.176;
  int          max_cycles = 20000;
  int          ready_drop_percent = 0;
  int          long_drop_permille = 0;
  int          retire_percent = 100;
  int          redirect_latency_min = 3;
  int          redirect_latency_max = 3;
  int          decode_latency_min = 2;
  int          decode_latency_max = 2;
  int          stream_limit = 64;
  int          beat_min = 4;
  int          beat_max = 4;
  bit          beat_codes = 0;
  int          restart_permille = 0;
  int          foreign_permille = 0;
  int          exception_permille = 0;
  int          illegal_permille = 0;
  bit          check_redirect_latency = 0;
  bit          prefill = 0;
  int          measure_from_uop = -1;
  int          measure_cycles = 3000;
  int          training_lines = 0;
  int          minimum_kills = 0;
  int          minimum_offsets = 0;
  int          minimum_full_rate_drops = 0;
  int          prone_hold_min = 0;         // cycles that a line which overrode before is held on the port
  int          prone_hold_max = 0;
  bit          drop_at_kill = 0;           // rename_ready low while a waiting kill goes out
  int          minimum_kill_drops = 0;
  int          minimum_flush_windows = 0;
  int          continue_permille = 0;      // decode goes on with its stream across a redirect
  int          minimum_continued = 0;

  // PROGRAM AND TRUE PATH
  logic [87:0] program_word [PROGRAM_WORDS];
  logic [39:0] path_entry [RUN_LIMIT];
  logic [23:0] expected_line [2048];
  logic [127:0] apb_script [256];
  int          path_index [PATH_LIMIT];
  int          path_next [PATH_LIMIT];       // -1 for the halt address
  bit          path_taken [PATH_LIMIT];
  int          path_length = 0;
  int          expected_lines = 0;

  // BENCH STATE
  int          cycle = 0;
  int          cycles_before = 0;           // cycles of the tests that ran before this one
  int          errors = 0;
  string       first_error = "";
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned apb_random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          finished = 0;
  bit          trace = 0;

  int          other_errors = 0;
  string       first_other_error = "";
  int          error_limit = 20;

  task automatic fail(string message);
    errors++;
    other_errors++;
    if (errors == 1)
      first_error = message;
    if (other_errors == 1)
      first_other_error = message;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (other_errors >= error_limit)
      finish_run();
  endtask

  // Silent wrong paths are counted apart, so that the other checks go on.
  int          kept_failures = 0;
  int          kept_aliases = 0;

  task automatic fail_kept(string message);
    errors++;
    kept_failures++;
    if (errors == 1)
      first_error = message;
    if (kept_failures <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance_permille(int permille);
    return int'(next_random() % 1000) < permille;
  endfunction

  function automatic longint unsigned next_apb_random();
    apb_random_state ^= apb_random_state << 13;
    apb_random_state ^= apb_random_state >> 7;
    apb_random_state ^= apb_random_state << 17;
    return apb_random_state;
  endfunction

  // ADDRESSES
  function automatic logic [47:0] word_address(int index);
    return REGION_BASE[index >> 10] + 48'(4 * (index & 1023));
  endfunction

  function automatic int word_index(logic [47:0] address);
    for (int region = 0; region < 4; region++)
      if (address[47:12] == REGION_BASE[region][47:12])
        return region * 1024 + int'(address[11:2]);
    return -1;
  endfunction

  function automatic int word_kind(int index);
    return int'(program_word[index][65:64]);
  endfunction

  function automatic logic [47:0] path_address(int position);
    if (position >= path_length)
      return HALT_ADDRESS;
    return word_address(path_index[position]);
  endfunction

  function automatic logic [47:0] path_successor(int position);
    if (path_next[position] < 0)
      return HALT_ADDRESS;
    return word_address(path_next[position]);
  endfunction

  // VECTOR LOADING
  task automatic load_vectors();
    string name;
    int runs;
    int run_start [RUN_LIMIT];
    int run_length [RUN_LIMIT];
    int run_next [RUN_LIMIT];
    bit run_taken [RUN_LIMIT];
    bit run_halt [RUN_LIMIT];
    int index;
    longint unsigned payload;

    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      payload = longint'(i + 1) * 64'h9E37_79B9_7F4A_7C15;
      program_word[i] = {24'h0, 8'(i[7:0] ^ 8'h5A), payload[55:0]};
    end
    for (int i = 0; i < RUN_LIMIT; i++)
      path_entry[i] = '0;
    name = $sformatf("tests/cases/bench/%s_program.memh", test_name);
    $readmemh(name, program_word);
    name = $sformatf("tests/cases/bench/%s_path.memh", test_name);
    $readmemh(name, path_entry);

    runs = 0;
    for (int entry = 0; entry < RUN_LIMIT && path_entry[entry] != '0; entry++) begin
      if (path_entry[entry][38]) begin
        int period = int'(path_entry[entry][11:0]);
        int repeats = int'(path_entry[entry][23:12]);
        int first = runs - period;
        for (int r = 0; r < repeats; r++)
          for (int k = 0; k < period; k++) begin
            run_start[runs] = run_start[first + k];
            run_length[runs] = run_length[first + k];
            run_next[runs] = run_next[first + k];
            run_taken[runs] = run_taken[first + k];
            run_halt[runs] = run_halt[first + k];
            runs++;
          end
      end else begin
        run_start[runs] = int'(path_entry[entry][11:0]);
        run_length[runs] = int'(path_entry[entry][23:12]);
        run_next[runs] = int'(path_entry[entry][35:24]);
        run_taken[runs] = path_entry[entry][36];
        run_halt[runs] = path_entry[entry][37];
        runs++;
      end
    end

    path_length = 0;
    for (int r = 0; r < runs; r++)
      for (int k = 0; k < run_length[r]; k++) begin
        index = run_start[r] + k;
        path_index[path_length] = index;
        if (k < run_length[r] - 1) begin
          path_next[path_length] = index + 1;
          path_taken[path_length] = 0;
        end else begin
          path_next[path_length] = run_halt[r] ? -1 : run_next[r];
          path_taken[path_length] = run_taken[r];
        end
        path_length++;
      end
    if (path_length == 0)
      fail($sformatf("no true path read for test %s", test_name));
    $display("test %s: %0d micro-ops on the true path, %0d runs", test_name, path_length, runs);

    if (test_name == "lines") begin
      for (int i = 0; i < 2048; i++)
        expected_line[i] = 24'hFFFFFF;
      $readmemh("tests/cases/bench/lines_lines.memh", expected_line);
      expected_lines = 0;
      while (expected_lines < 2048 && expected_line[expected_lines] != 24'hFFFFFF)
        expected_lines++;
    end
    if (test_name == "registers") begin
      for (int i = 0; i < 256; i++)
        apb_script[i] = {APB_END, 124'h0};
      $readmemh("tests/cases/bench/registers_apb.memh", apb_script);
    end
  endtask

  // FILL UNIT MODEL
  // Lines built from the beats that decode delivered, keyed by address and
  // trace, with the fill generation that built them.
  int          fill_generation = 0;
  bit          old_lines_allowed = 0;
  int          built_generation [logic [57:0]];
  int          built_key_load [logic [57:0]];  // latest cycle in which the line can enter the write register
  int          built_load [logic [47:0]];
  int          write_bound = -100;           // latest write cycle of the last line closed
  int          beat_consumed_bound = -100;   // latest cycle in which the fill unit takes the last beat
  int          walk_near_lines = 0;          // lines that a walk may leave, because their write may come after it
  int          old_lines_until = -1;
  int          built_cycle [logic [47:0]];
  int          delivered_cycle [logic [47:0]];
  int          set_fill_cycle [64];
  logic [47:0] partial_address;
  int          partial_count = 0;
  int          partial_branches = 0;
  logic [1:0]  partial_taken;
  int          partial_kind_last;
  int          lines_built = 0;
  int          lines_built_eight = 0;
  int          lines_built_third = 0;
  int          lines_built_indirect = 0;
  int          lines_built_jump = 0;
  int          lines_built_taken = 0;
  int          beats_closing_two = 0;
  int          model_line_position = 0;
  bit          model_lines_match = 1;

  function automatic logic [57:0] line_key(logic [47:0] address, int count, logic [1:0] taken,
                                           logic [1:0] mask, logic [1:0] exit_code);
    return {address, 4'(count), taken & mask, mask, exit_code};
  endfunction

  task automatic close_partial(int reason);
    int load;
    logic [1:0] mask;
    logic [1:0] exit_code;
    logic [57:0] key;
    mask = partial_branches == 0 ? 2'b00 : (partial_branches == 1 ? 2'b01 : 2'b11);
    exit_code = 2'(partial_kind_last);
    key = line_key(partial_address, partial_count, partial_taken, mask, exit_code);
    built_generation[key] = fill_generation;
    // A closed line enters the write register after its closing beat and
    // after the write of the line before it, and waits at most four cycles
    // and a window of two for the data bank port.
    load = cycle + 1 > write_bound ? cycle + 1 : write_bound;
    write_bound = load + 7;
    built_key_load[key] = load;
    built_load[partial_address] = load;
    built_cycle[partial_address] = cycle;
    set_fill_cycle[partial_address[7:2]] = cycle;
    if (collect_lines)
      collected_lines.push_back(partial_address);
    lines_built++;
    if (trace)
      $display("%0d: built %h count %0d taken %b mask %b exit %0d", cycle, partial_address, partial_count,
               partial_taken & mask, mask, exit_code);
    case (reason)
      0: lines_built_eight++;
      1: lines_built_third++;
      2: lines_built_indirect++;
      3: lines_built_jump++;
      default: lines_built_taken++;
    endcase
    if (test_name == "lines" && model_lines_match) begin
      logic [23:0] expected;
      expected = {exit_code, mask, partial_taken & mask, 4'(partial_count), 2'b00, 12'(word_index(partial_address))};
      if (model_line_position < expected_lines && expected_line[model_line_position] != expected) begin
        fail($sformatf("fill model line %0d is %h, the reference model has %h", model_line_position,
                       expected, expected_line[model_line_position]));
        model_lines_match = 0;
      end
      model_line_position++;
    end
    partial_count = 0;
    partial_branches = 0;
    partial_taken = '0;
  endtask

  task automatic drop_partial();
    partial_count = 0;
    partial_branches = 0;
    partial_taken = '0;
    alternatives.delete();
  endtask

  task automatic clear_cache_model();
    fill_generation++;
    old_lines_allowed = 1;
    built_cycle.delete();
    delivered_cycle.delete();
    for (int s = 0; s < 64; s++) begin
      set_fill_cycle[s] = cycle;
    end
    drop_partial();
  endtask

  // A walk in mid-traffic drops the partial line.  A closed line whose write
  // window starts after the walk request, the cycle before fill_ready falls,
  // is written after the walk and stays.  A window starts at most six cycles
  // after the line enters the write register, so a line that entered it
  // seven or more cycles before fill_ready fell is gone, and a later one may
  // stay.  The fall is given as its earliest possible cycle.
  task automatic walk_cache_model(int fall);
    logic [47:0] gone [$];
    if (trace)
      $display("%0d: walk requested, fill_ready fell in cycle %0d or later", cycle, fall);
    fill_generation++;
    old_lines_allowed = 1;

    // The simulator stops a foreach at the first entry deleted inside it, so the entries go afterwards.
    foreach (built_cycle[address])
      if (built_load[address] < fall - 6)
        gone.push_back(address);
      else
        walk_near_lines++;
    foreach (gone[i])
      built_cycle.delete(gone[i]);
    foreach (built_generation[key])
      if (built_generation[key] == fill_generation - 1 && built_key_load[key] >= fall - 6)
        built_generation[key] = fill_generation;
    delivered_cycle.delete();
    for (int s = 0; s < 64; s++)
      set_fill_cycle[s] = cycle;
    drop_partial();
  endtask

  // Beats that a walk may find queued.  The walk drops the partial line,
  // and the fill unit goes on from the head beat of its two-beat queue, so
  // after the walk a line may start at the first micro-op of either of the
  // last two beats taken, or where a line closed inside them.  Each such
  // start is followed as an alternative partial line through the beats that
  // decode sends after the walk, until it meets the model's own partial
  // line or a beat with fill_start.
  typedef struct packed {
    logic [31:0] cycle;
    logic        start;
    logic [47:0] address;
    logic [2:0]  count;
    logic [7:0]  kinds;
    logic [3:0]  taken;
    logic [3:0]  line_starts;                // micro-ops at which the model started a line
  } beat_t;

  typedef struct packed {
    logic [47:0] address;
    logic [3:0]  count;
    logic [1:0]  branches;
    logic [1:0]  taken;
    logic [1:0]  last_kind;
  } partial_t;

  beat_t       beat_log [$];
  partial_t    alternatives [$];
  bit          collect_lines = 0;
  logic [47:0] collected_lines [$];          // lines that the model closed while collect_lines is set
  logic [47:0] alternative_lines [$];        // lines that an alternative closed
  int          alternative_keys = 0;

  task automatic add_alternative_line(partial_t state);
    logic [1:0] mask;
    logic [57:0] key;
    mask = state.branches == 0 ? 2'b00 : (state.branches == 1 ? 2'b01 : 2'b11);
    key = line_key(state.address, int'(state.count), state.taken, mask, state.last_kind);
    if (!built_generation.exists(key) || built_generation[key] != fill_generation) begin
      built_generation[key] = fill_generation;
      alternative_keys++;
      if (trace)
        $display("%0d: line %h count %0d taken %b may start from a queued beat", cycle, state.address, state.count,
                 state.taken & mask);
    end
    built_key_load[key] = cycle + 100;
    built_load[state.address] = cycle + 100;
    built_cycle[state.address] = cycle;
    alternative_lines.push_back(state.address);
  endtask

  task automatic feed_alternative(inout partial_t state, input beat_t beat, input int first);
    for (int j = first; j < int'(beat.count); j++) begin
      int kind;
      kind = int'(beat.kinds[2*j +: 2]);
      if (kind == BRANCH && state.branches == 2) begin
        add_alternative_line(state);
        state = '0;
      end
      if (state.count == 0)
        state.address = beat.address + 48'(4 * j);
      if (kind == BRANCH) begin
        state.taken[state.branches[0]] = beat.taken[j];
        state.branches++;
      end
      state.count++;
      state.last_kind = 2'(kind);
      if (kind == INDIRECT || kind == JUMP || (kind == BRANCH && beat.taken[j]) || state.count == 8) begin
        add_alternative_line(state);
        state = '0;
      end
    end
  endtask

  // Alternatives that equal the model's own partial line, or each other, are dropped.
  task automatic prune_alternatives();
    partial_t own;
    own = '0;
    if (partial_count > 0) begin
      own.address = partial_address;
      own.count = 4'(partial_count);
      own.branches = 2'(partial_branches);
      own.taken = partial_taken;
      own.last_kind = 2'(partial_kind_last);
    end
    for (int k = alternatives.size() - 1; k >= 0; k--) begin
      bit same;
      same = alternatives[k] == own;
      for (int other = 0; other < k; other++)
        if (alternatives[other] == alternatives[k])
          same = 1;
      if (same)
        alternatives.delete(k);
    end
  endtask

  task automatic walk_alternatives();
    int first;
    alternatives.delete();
    first = beat_log.size() > 2 ? beat_log.size() - 2 : 0;
    for (int b = first; b < beat_log.size(); b++)
      for (int j = 0; j < int'(beat_log[b].count); j++)
        if (j == 0 || beat_log[b].line_starts[j]) begin
          partial_t state;
          state = '0;
          feed_alternative(state, beat_log[b], j);
          for (int later = b + 1; later < beat_log.size(); later++) begin
            if (beat_log[later].start)
              state = '0;
            feed_alternative(state, beat_log[later], 0);
          end
          alternatives.push_back(state);
        end
    prune_alternatives();
  endtask

  task automatic accept_beat(bit start, logic [47:0] address, int count, logic [7:0] kinds, logic [3:0] taken);
    int closes;
    beat_t logged;
    logged.cycle = 32'(cycle);
    logged.start = start;
    logged.address = address;
    logged.count = 3'(count);
    logged.kinds = kinds;
    logged.taken = taken;
    logged.line_starts = '0;
    closes = 0;
    if (start)
      drop_partial();
    for (int k = 0; k < alternatives.size(); k++)
      feed_alternative(alternatives[k], logged, 0);
    for (int j = 0; j < count; j++) begin
      int kind;
      kind = int'(kinds[2*j +: 2]);
      if (kind == BRANCH && partial_branches == 2) begin
        close_partial(1);
        closes++;
      end
      if (partial_count == 0) begin
        partial_address = address + 48'(4 * j);
        logged.line_starts[j] = 1;
      end
      if (kind == BRANCH) begin
        partial_taken[partial_branches] = taken[j];
        partial_branches++;
      end
      partial_count++;
      partial_kind_last = kind;
      if (kind == INDIRECT || kind == JUMP || (kind == BRANCH && taken[j])) begin
        close_partial(kind == INDIRECT ? 2 : (kind == JUMP ? 3 : 4));
        closes++;
      end else if (partial_count == 8) begin
        close_partial(0);
        closes++;
      end
    end
    beat_log.push_back(logged);
    if (beat_log.size() > 4)
      void'(beat_log.pop_front());
    prune_alternatives();
    if (closes > 1)
      beats_closing_two++;
    if (closes > 0 && write_bound - 7 > beat_consumed_bound)
      beat_consumed_bound = write_bound - 7;
    else if (closes == 0 && cycle + 1 > beat_consumed_bound)
      beat_consumed_bound = cycle + 1;
  endtask

  // LINE CHECKS
  // Every line on the rename port, on any path, must hold micro-ops of
  // consecutive addresses that the fill unit built from decode's beats, with
  // a taken branch, a jump or an indirect branch only as its last micro-op.
  int line_checks = 0;
  int line_exits [4];
  int lines_taken_end = 0;                 // shorter than eight, ending in a taken branch
  int lines_pointers_off = 0;

  task automatic check_line(line_t line);
    logic [47:0] address;
    int index;
    int kind;
    int branches;
    int last_kind;
    bit last_taken;
    bit last;
    logic [1:0] mask;
    logic [1:0] exit_code;
    logic [57:0] key;
    bit closed;

    line_checks++;
    if (line.count < 1 || line.count > 8) begin
      fail($sformatf("line at %h has count %0d", line.address, line.count));
      return;
    end
    if (line.address[1:0] != 0)
      fail($sformatf("line address %h is not word aligned", line.address));
    address = line.address;
    branches = 0;
    last_kind = PLAIN;
    last_taken = 0;
    for (int k = 0; k < int'(line.count); k++) begin
      last = k == int'(line.count) - 1;
      index = word_index(address);
      if (index < 0) begin
        fail($sformatf("line at %h: micro-op %0d at %h lies outside the program", line.address, k, address));
        return;
      end
      if (line.uops[56*k +: 56] != program_word[index][55:0] ||
          line.immediates[8*k +: 8] != program_word[index][63:56]) begin
        fail($sformatf("line at %h checkpoint %0d: micro-op %0d (%h) is %h/%h, program has %h/%h",
                       line.address, line.checkpoint, k, address, line.uops[56*k +: 56],
                       line.immediates[8*k +: 8], program_word[index][55:0], program_word[index][63:56]));
        return;
      end
      kind = word_kind(index);
      if ((kind == INDIRECT || kind == JUMP) && !last)
        fail($sformatf("line at %h holds a micro-op of kind %0d (jump 3, indirect 2) at micro-op %0d before its end",
                       line.address, kind, k));
      last_taken = 0;
      if (kind == BRANCH) begin
        if (branches >= 2) begin
          fail($sformatf("line at %h holds a third conditional branch", line.address));
          return;
        end
        last_taken = line.taken[branches];
        if (line.taken[branches] && !last)
          fail($sformatf("line at %h holds a taken conditional branch at micro-op %0d before its end",
                         line.address, k));
        branches++;
      end
      last_kind = kind;
      address = address + 4;
    end
    mask = branches == 0 ? 2'b00 : (branches == 1 ? 2'b01 : 2'b11);
    exit_code = 2'(last_kind);
    if (line.mask != mask)
      fail($sformatf("line at %h: branch mask %b, its micro-ops give %b", line.address, line.mask, mask));
    if (line.exit_code != exit_code)
      fail($sformatf("line at %h: exit %0d, its last micro-op gives %0d", line.address, line.exit_code, exit_code));
    closed = line.count == 8 || last_kind == INDIRECT || last_kind == JUMP || last_taken;
    if (!closed && branches == 2) begin
      index = word_index(address);
      closed = index >= 0 && word_kind(index) == BRANCH;
    end
    if (!closed)
      fail($sformatf("line at %h with %0d micro-ops meets no closing rule", line.address, line.count));
    key = line_key(line.address, int'(line.count), line.taken, line.mask, line.exit_code);
    if (!built_generation.exists(key))
      fail($sformatf("line at %h count %0d taken %b was never built from decode's beats",
                     line.address, line.count, line.taken & line.mask));
    else if (built_generation[key] != fill_generation &&
             !((old_lines_allowed || cycle <= old_lines_until) && built_generation[key] == fill_generation - 1))
      fail($sformatf("line at %h was built before the last invalidation", line.address));
  endtask

  // A line after a plain end that is not at the next address opens a window
  // that only an override of the plain end may close.
  int          stale_watch [64];           // rename cycle of the plain end, -1 for none
  int          stale_windows = 0;
  int          stale_overrides = 0;
  int          stale_missed = 0;
  int          plain_overrides_off = 0;    // kills with override_enable at 0
  logic [1:0]  received_exit [64];

  // The branch unit checks only branches, so a line kept after a line that
  // ends in a plain micro-op must start at the next address.
  bit          kept_valid = 0;
  bit          kept_plain_end = 0;
  logic [47:0] kept_address;
  logic [47:0] kept_end;
  int          kept_sequential = 0;
  logic [47:0] retired_successor [logic [47:0]];

  task automatic check_kept(line_t line);
    int index;
    if (stale_watch[line.checkpoint] == int'(line.cycle)) begin
      stale_watch[line.checkpoint] = -1;
      stale_missed++;
    end
    if (kept_valid && kept_plain_end) begin
      kept_sequential++;
      if (line.address != kept_end) begin
        string alias_note;
        alias_note = "";
        foreach (retired_successor[other])
          if (other != kept_address && target_tag(other) == target_tag(kept_address) && retired_successor[other] == line.address &&
              alias_note == "") begin
            alias_note = $sformatf(" (the retired successor of the line at %h, whose target tag is the same)", other);
            kept_aliases++;
          end
        fail_kept($sformatf("line at %h checkpoint %0d follows the line at %h, which ends in a plain micro-op, so it must start at %h%s",
                            line.address, line.checkpoint, kept_address, kept_end, alias_note));
      end
    end
    kept_valid = 1;
    kept_address = line.address;
    kept_end = line.address + 48'(4 * int'(line.count));
    index = word_index(kept_end - 4);
    kept_plain_end = index >= 0 && word_kind(index) == PLAIN;
  endtask

  // VERIFY PREDICTOR MODEL
  // The tables change only at retire, two cycles after the retire pin, and a
  // line reads them two cycles before it reaches rename while rename_ready
  // has stayed high since the output queue was last empty.  A table written
  // in the read's cycle gives that line nothing.  With retire_when_full set, the branch
  // unit retires only while fetch is stalled on a full checkpoint queue, so
  // no update displaces a prediction read.
  bit          predictor_check = 0;
  bit          retire_when_full = 0;
  logic [31:0] model_table [5][256];       // bimodal, T1 to T4
  logic [63:0] model_bank [2][256];

  typedef struct packed {
    logic [31:0] cycle;
    logic [2:0]  number;                   // 0 bimodal, 1 to 4 tagged, 5 and 6 the target banks
    logic [7:0]  row;
    logic [63:0] data;
  } table_write_t;

  table_write_t model_writes [$];
  int          last_ready_low = 0;         // last cycle of traffic with rename_ready at 0
  int          last_port_idle = 0;         // last cycle of traffic with no line offered, so the output queue was empty
  int          inexact_reads = 0;          // lines read while a write was due, with their read cycle unknown
  int          displaced_reads [7];
  int          guard_skips = 0;            // target updates left out because their line's read was displaced
  int          guard_new = 0;              // of them, updates that would have changed the row's line or successor
  logic [47:0] guard_address [logic [8:0]];  // bank and row of such an update, with its line
  logic [47:0] guard_successor [logic [8:0]];
  int          guard_read = 0;             // rows of those updates read next with pointers off, where the line differs
  int          lost_skips = 0;             // table writes left out for the same reason
  int          bimodal_trained [8][2];     // counter steps by entry and slot
  int          bimodal_checked [8][2];     // checked successors chosen by that counter
  logic [63:0] model_history = '0;         // history before the next line
  logic [63:0] model_retired_history = '0; // history after the last retired line
  bit          restore_retired = 0;        // a redirect that names no line, after this cycle's retire
  int          retired_restores = 0;
  logic [63:0] entry_history [64];
  logic [47:0] entry_address [64];
  logic [1:0]  entry_taken [64];
  logic [1:0]  entry_mask [64];
  logic [1:0]  entry_exit [64];
  logic [1:0]  entry_predicted [64];
  int          entry_provider [64];
  logic [31:0] entry_provider_row [64];
  logic [63:0] entry_target_row [64];
  bit          entry_target [64];
  logic [47:0] entry_successor [64];
  bit          entry_killed [64];
  logic [6:0]  entry_lost [64];            // tables whose read an update displaced
  bit          entry_restarted [64];       // first line after a redirect
  bit          entry_waited [64];          // fetched with pointer_enable at 0
  logic [3:0]  entry_count [64];
  int          pointer_off_from = -1;
  int          model_waits = 0;
  int          model_checks = 0;
  int          model_overrides = 0;
  int          model_agreements = 0;        // lines that end with a branch
  int          model_plain_agreements = 0;
  int          model_providers [5];
  int          model_allocations = 0;
  int          prologue_lines = 0;         // straight lines that run three times before the loop
  int          prologue_pass = 0;          // by the first line's commit
  int          prologue_entries = 0;       // by the first line's arrival
  int          prologue_checks = 0;
  int          prologue_redirect_cycle = -1;
  logic [47:0] last_committed_address = '0;

  function automatic logic [1:0] fold_two(logic [47:0] address);
    logic [1:0] result;
    result = '0;
    for (int s = 0; s < 8; s++)
      result ^= address[2 + 2*s +: 2];
    return result;
  endfunction

  function automatic logic [7:0] fold_eight(logic [63:0] history, int length);
    logic [7:0] result;
    result = '0;
    for (int s = 0; s < length / 8; s++)
      result ^= history[8*s +: 8];
    return result;
  endfunction

  function automatic logic [24:0] fold_tag(logic [63:0] history, int length);
    logic [24:0] result;
    result = '0;
    for (int b = 0; b < length; b++)
      result[b % 25] ^= history[b];
    return result;
  endfunction

  // T1 to T4 read 8, 16, 32 and 64 bits of history, the target banks 16
  function automatic logic [7:0] table_row(int number, logic [47:0] address, logic [63:0] history);
    if (number == 0)
      return address[9:2];
    return address[9:2] ^ fold_eight(history, 4 << number);
  endfunction

  function automatic logic [24:0] table_tag(int number, logic [47:0] address, logic [63:0] history);
    return fold_tag(history, 4 << number) ^ address[34:10];
  endfunction

  function automatic logic [14:0] target_tag(logic [47:0] address);
    return {address[24:18], address[17:10] ^ address[9:2]};
  endfunction

  function automatic logic [63:0] shifted_history(logic [63:0] history, logic [47:0] address, logic [1:0] taken,
                                                  logic [1:0] mask);
    return {history[61:0], fold_two(address) ^ (taken & mask)};
  endfunction

  function automatic logic [1:0] step_counter(logic [1:0] counter, bit taken);
    if (taken)
      return counter == 2'd3 ? counter : counter + 2'd1;
    return counter == 2'd0 ? counter : counter - 2'd1;
  endfunction

  function automatic logic [2:0] step_tagged(logic [2:0] counter, bit taken);
    if (taken)
      return counter == 3'd7 ? counter : counter + 3'd1;
    return counter == 3'd0 ? counter : counter - 3'd1;
  endfunction

  task automatic model_reset();
    for (int t = 0; t < 5; t++)
      for (int r = 0; r < 256; r++)
        model_table[t][r] = '0;
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 256; r++)
        model_bank[b][r] = '0;
    model_history = '0;
    model_retired_history = '0;
    model_writes.delete();
    for (int t = 0; t < 5; t++)
      model_providers[t] = 0;
  endtask

  task automatic model_write(int number, logic [7:0] row, logic [63:0] data);
    table_write_t item;
    item.cycle = 32'(cycle + 2);
    item.number = 3'(number);
    item.row = row;
    item.data = data;
    model_writes.push_back(item);
  endtask

  // Writes of earlier cycles land before the read, and one in its cycle displaces it.
  task automatic model_settle(int read_cycle, output logic [6:0] lost);
    lost = '0;
    while (model_writes.size() > 0 && int'(model_writes[0].cycle) < read_cycle) begin
      if (model_writes[0].number < 5) begin
        model_table[model_writes[0].number][model_writes[0].row] = model_writes[0].data[31:0];
      end else begin
        model_bank[model_writes[0].number - 5][model_writes[0].row] = model_writes[0].data;
        guard_address.delete({model_writes[0].number == 3'd6, model_writes[0].row});
      end
      void'(model_writes.pop_front());
    end
    foreach (model_writes[i])
      if (int'(model_writes[i].cycle) == read_cycle)
        lost[model_writes[i].number] = 1'b1;
  endtask

  task automatic model_predict(int number, int read_cycle);
    logic [47:0] address;
    logic [63:0] history;
    logic [31:0] row;
    logic [63:0] target_row;
    logic [1:0]  directions;
    logic [6:0]  lost;
    int          provider;
    int          entry;
    bit          bank;

    model_settle(read_cycle, lost);
    entry_lost[number] = lost;
    for (int t = 0; t < 7; t++)
      if (lost[t])
        displaced_reads[t]++;
    address = entry_address[number];
    history = entry_history[number];
    provider = 0;
    for (int t = 1; t <= 4; t++) begin
      row = model_table[t][table_row(t, address, history)];
      if (row[31] && row[24:0] == table_tag(t, address, history) && !lost[t])
        provider = t;
    end
    row = model_table[provider][table_row(provider, address, history)];
    entry = int'(address[12:10]);
    // without the bimodal row the line's own directions stand in
    if (provider != 0)
      directions = {row[30], row[27]};
    else if (lost[0])
      directions = entry_taken[number];
    else
      directions = {row[4*entry + 3], row[4*entry + 1]};
    // only a line that ends with a conditional branch has a second successor
    bank = entry_exit[number] == 2'd1 ? (entry_mask[number][1] ? directions[1] : directions[0]) : 1'b0;
    target_row = model_bank[bank][table_row(2, address, history)];
    entry_predicted[number] = directions;
    entry_provider[number] = provider;
    entry_provider_row[number] = row;
    entry_target_row[number] = target_row;
    entry_target[number] = target_row[63] && target_row[60:46] == target_tag(address) && !lost[5 + bank];

    entry_successor[number] = {target_row[45:0], 2'b00};

    // a row that a left-out update would have given its line, read with pointers off
    if (entry_exit[number] != 2'd0 && !lost[5 + bank] && guard_address.exists({bank, table_row(2, address, history)})) begin
      if (entry_waited[number] &&
          (guard_address[{bank, table_row(2, address, history)}] == address ?
           !entry_target[number] || entry_successor[number] != guard_successor[{bank, table_row(2, address, history)}] :
           entry_target[number]))
        guard_read++;
      guard_address.delete({bank, table_row(2, address, history)});
    end

    // a line that ends with a plain micro-op has the next address, without a bank
    if (entry_exit[number] == 2'd0) begin
      entry_target[number] = 1;
      entry_successor[number] = address + 48'(4 * int'(entry_count[number]));
    end
    model_providers[provider]++;
    if (trace)
      $display("%0d: model prediction for %h checkpoint %0d: provider %0d, directions %b, bank %0d row %h, %s %h, reads lost %b",
               cycle, address, number, provider, directions, bank, table_row(2, address, history),
               entry_target[number] ? "target" : "no target", entry_successor[number], lost);
  endtask

  task automatic model_receive(line_t line, bit restarted);
    int number;
    number = int'(line.checkpoint);
    entry_history[number] = model_history;
    entry_address[number] = line.address;
    entry_taken[number] = line.taken;
    entry_mask[number] = line.mask;
    entry_exit[number] = line.exit_code;
    entry_killed[number] = 0;
    entry_restarted[number] = restarted;
    entry_waited[number] = pointer_off_from >= 0 && cycle >= pointer_off_from;
    entry_count[number] = line.count;
    if (last_port_idle <= last_ready_low && model_writes.size() > 0) begin
      inexact_reads++;
      if (!retire_when_full)
        fail($sformatf("line at %h checkpoint %0d: rename_ready fell since the output queue was last empty, so its table read cycle is unknown while updates are due",
                       line.address, number));
    end
    model_predict(number, cycle - 2);
    model_history = shifted_history(model_history, line.address, line.taken, line.mask);
  endtask

  task automatic model_restore(int number, logic [1:0] taken);
    model_history = shifted_history(entry_history[number], entry_address[number], taken, entry_mask[number]);
  endtask

  // line is the committed line after the line in entry number
  task automatic model_check(int number, line_t line);
    int errors_before;
    if (entry_restarted[line.checkpoint] || int'(line.checkpoint) != (number + 1) % DEPTH)
      return;
    model_checks++;
    errors_before = errors;
    model_compare(number, line);

    // a branch end chosen by a bimodal counter
    if (errors == errors_before && entry_exit[number] == 2'd1 && entry_provider[number] == 0 && !entry_lost[number][0] &&
        (entry_waited[number] || entry_killed[number] || entry_target[number]))
      bimodal_checked[entry_address[number][12:10]][entry_mask[number][1] ? 1 : 0]++;
  endtask

  task automatic model_compare(int number, line_t line);
    logic [47:0] expected;

    // With pointers off the loop restarts after every line at the predicted
    // successor, or at the sequential address when the tables hold none.
    if (entry_restarted[number] && entry_target[number])
      restart_model_checks++;
    if (entry_waited[number]) begin
      expected = entry_target[number] ? entry_successor[number] : entry_address[number] + 48'(4 * entry_count[number]);
      if (entry_killed[number])
        fail($sformatf("line at %h checkpoint %0d overrode with pointer_enable at 0", entry_address[number], number));
      else if (line.address != expected)
        fail($sformatf("line at %h checkpoint %0d is followed by %h with pointer_enable at 0; the tables give %s %h",
                       entry_address[number], number, line.address,
                       entry_target[number] ? string'("the successor") : string'("no target, so the sequential address"),
                       expected));
      else
        model_waits++;
      return;
    end
    if (entry_killed[number]) begin
      if (!entry_target[number])
        fail($sformatf("line at %h checkpoint %0d overrode, but the tables hold no target for it",
                       entry_address[number], number));
      else if (entry_successor[number] != line.address)
        fail($sformatf("line at %h checkpoint %0d overrode and fetch went on at %h, the tables predict %h",
                       entry_address[number], number, line.address, entry_successor[number]));
      else
        model_overrides++;
    end else if (entry_target[number]) begin
      if (entry_successor[number] != line.address)
        fail($sformatf("line at %h checkpoint %0d did not override: the prediction is %h, the next line is at %h",
                       entry_address[number], number, entry_successor[number], line.address));
      else if (entry_exit[number] == 2'd0)
        model_plain_agreements++;
      else
        model_agreements++;
    end
  endtask

  // The prologue runs before the first retire, so every restart after a wait
  // takes the sequential address.  Pointers get confidence 1 in the first
  // pass and 2 in the second, and are followed in the third.  After the last
  // line the restart finds the sequential line, and the redirect of kind 0
  // back to the prologue leaves that line's pointer at confidence 1.
  task automatic check_prologue(line_t line);
    int previous;
    int gap;
    if (line.address == path_address(0))
      prologue_pass++;
    previous = (word_index(last_committed_address) - path_index[0]) / 8;
    if (entry_restarted[line.checkpoint] || last_committed_address < path_address(0) ||
        previous >= prologue_lines || prologue_pass > 3)
      return;
    gap = int'(line.cycle) - last_committed_receive;
    if (prologue_pass < 3 && gap == 1)
      fail($sformatf("pass %0d of the prologue: line at %h came in the cycle after the line at %h, whose pointer can have confidence 1 at most",
                     prologue_pass, line.address, last_committed_address));
    if (prologue_pass == 3 && previous > 0 && previous < prologue_lines - 1 && gap != 1)
      fail($sformatf("third pass of the prologue: line at %h came %0d cycles after the line at %h, whose pointer two restarts trained",
                     line.address, gap, last_committed_address));
    if (prologue_pass == 3 && previous == prologue_lines - 1 && gap == 1)
      fail($sformatf("third pass of the prologue: line at %h came in the cycle after the last line, whose pointer the redirect of the second pass left at confidence 1",
                     line.address));
    prologue_checks++;
  endtask

  task automatic model_update(int number, logic [1:0] taken, logic [47:0] successor);
    logic [47:0] address;
    logic [63:0] history;
    logic [1:0]  mask;
    logic [31:0] row;
    logic [31:0] new_row;
    logic [63:0] old_target;
    logic [63:0] new_target;
    int          provider;
    int          entry;
    int          ending;
    bit          whole;
    bit          actual;
    bit          predicted;
    bit          write;

    address = entry_address[number];
    history = entry_history[number];
    mask = entry_mask[number];
    provider = entry_provider[number];
    row = entry_provider_row[number];
    model_retired_history = shifted_history(history, address, taken, mask);

    // provider counters
    new_row = row;
    if (provider == 0) begin
      entry = int'(address[12:10]);
      for (int slot = 0; slot < 2; slot++)
        if (mask[slot])
          new_row[4*entry + 2*slot +: 2] = step_counter(row[4*entry + 2*slot +: 2], taken[slot]);
    end else begin
      if (mask[0])
        new_row[27:25] = step_tagged(row[27:25], taken[0]);
      if (mask[1])
        new_row[30:28] = step_tagged(row[30:28], taken[1]);
    end
    // a table whose read was displaced for this line is not written
    if (new_row != row && entry_lost[number][provider]) begin
      lost_skips++;
    end else if (new_row != row) begin
      model_write(provider, table_row(provider, address, history), 64'(new_row));
      if (provider == 0)
        for (int slot = 0; slot < 2; slot++)
          if (new_row[4*entry + 2*slot +: 2] != row[4*entry + 2*slot +: 2])
            bimodal_trained[entry][slot]++;
    end

    // a wrong direction allocates in the next longer table
    if ((mask & (entry_predicted[number] ^ taken)) != 0 && provider < 4 && entry_lost[number][provider + 1]) begin
      lost_skips++;
    end else if ((mask & (entry_predicted[number] ^ taken)) != 0 && provider < 4) begin
      model_write(provider + 1, table_row(provider + 1, address, history),
                  64'({1'b1, (mask[1] & taken[1]) ? 3'd4 : 3'd3, (mask[0] & taken[0]) ? 3'd4 : 3'd3,
                       table_tag(provider + 1, address, history)}));
      model_allocations++;
    end

    // target bank, only for a line that ends with a branch and was followed whole
    if (entry_exit[number] == 2'd0) begin
      if (trace)
        $display("%0d: model update of %h: provider %0d, plain end, no target written", cycle, address, provider);
      return;
    end
    ending = entry_exit[number] == 2'd1 ? (mask[1] ? 1 : 0) : -1;
    whole = 1;
    for (int slot = 0; slot < 2; slot++)
      if (mask[slot] && slot != ending && taken[slot] != entry_taken[number][slot])
        whole = 0;
    if (!whole) begin
      if (trace)
        $display("%0d: model update of %h: provider %0d, left inside the line, no target written", cycle, address,
                 provider);
      return;
    end
    actual = ending >= 0 ? taken[ending] : 1'b0;
    predicted = ending >= 0 ? entry_predicted[number][ending] : 1'b0;
    old_target = entry_target_row[number];
    new_target = {1'b1, 2'd1, target_tag(address), successor[47:2]};
    write = 1;
    if (actual == predicted && old_target[63] && old_target[60:46] == target_tag(address)) begin
      if (old_target[45:0] == successor[47:2]) begin
        if (old_target[62:61] == 2'd3)
          write = 0;
        else
          new_target = {old_target[63], old_target[62:61] + 2'd1, old_target[60:0]};
      end else if (old_target[62:61] != 2'd0) begin
        new_target = {old_target[63], old_target[62:61] - 2'd1, old_target[60:0]};
      end
    end
    // the row read for the predicted bank was lost, so nothing is known to update
    if (actual == predicted && entry_lost[number][5 + int'(predicted)]) begin
      write = 0;
      guard_skips++;
      if (!(old_target[63] && old_target[60:46] == target_tag(address) && old_target[45:0] == successor[47:2])) begin
        guard_new++;
        guard_address[{predicted, table_row(2, address, history)}] = address;
        guard_successor[{predicted, table_row(2, address, history)}] = successor;
      end
    end
    if (write)
      model_write(5 + int'(actual), table_row(2, address, history), new_target);
    if (trace)
      $display("%0d: model update of %h: provider %0d, bank %0d row %h %s", cycle, address, provider, actual,
               table_row(2, address, history), write ? "written" : "unchanged");
  endtask

  // RENAME AND BRANCH UNIT
  line_t       pending [$];
  retire_t     allocated [$];
  int          position = 0;                 // next true-path micro-op to commit
  int          last_checkpoint = -1;
  bit          diverged = 0;
  int          redirect_due = 0;
  logic [47:0] next_redirect_address;
  logic [5:0]  next_redirect_checkpoint;
  logic [1:0]  next_redirect_taken;
  logic [1:0]  next_redirect_kind;
  bit          next_redirect_boot = 0;
  bit          directed_commit = 0;          // commit every line without a true path
  bit          next_redirect_resume = 1;     // a redirect that names no line goes on after the last retired line
  bit          free_all_due = 0;             // a redirect that names no line, after this cycle's retire
  bit          retire_now = 0;               // retire the oldest line in this cycle
  int          trap_retire_permille = 300;   // a retire in the same cycle as a redirect that names no line
  int          restarts_unnamed = 0;
  int          restarts_unnamed_retire = 0;
  bit          first_offered = 0;
  int          first_line_limit = 1500;      // cycles from a redirect to its first line
  int          lost_redirects = 0;
  int          flush_until = -1;
  bit          expect_first = 0;
  bit          first_any_checkpoint = 0;
  logic [47:0] first_address;
  logic [5:0]  first_checkpoint;
  int          last_redirect_cycle = -100;
  bit          latency_armed = 0;
  bit          halted = 0;
  bit          observe_only = 0;
  int          halt_cycle = 0;
  int          idle_since = 0;
  int          last_receive_cycle = -10;
  longint unsigned ready_history = 0;
  bit [1:0]    taken_recent = 0;             // lines taken in the last two cycles
  int          full_rate_drops = 0;
  int          long_drops = 0;
  int          kills_after_take = 0;
  int          kill_drops = 0;             // kills sent with the port idle and rename_ready low
  int          kill_drops_held = 0;        // of them, within 20 cycles of a hold on the port
  int          prone_holds = 0;
  int          prone_hold_until = -100;
  bit          prone_line_before = 0;

  int          lines_taken = 0;
  int          lines_stale = 0;
  int          lines_killed = 0;
  int          lines_committed = 0;
  int          lines_wrong = 0;
  int          uops_committed = 0;
  int          kills = 0;
  int          misses = 0;
  int          redirects = 0;
  int          redirects_divergence = 0;
  int          redirects_exception = 0;
  int          illegal_events = 0;
  bit          error_expected = 0;
  int          retires = 0;
  int          back_to_back = 0;
  int          kill_latency_max = 0;
  int          redirect_latency_max_seen = 0;
  int          last_kill_cycle = -1000;
  int          offset_after_kill [8];     // redirect cycle less the last kill's cycle
  int          offset_after_line [8];     // redirect cycle less the arrival of a line that overrode before
  int          kill_prone [logic [47:0]];
  int          aimed_redirect_cycle = -1;
  int          aimed_kill_cycle = -1;
  int          aimed_line_cycle = -1;

  // measurement
  int          measure_start = -1;
  int          measure_uops = 0;
  int          streak = 0;
  int          training_done_cycle = -1;
  int          boot_cycle = 0;
  int          last_committed_receive = -10;
  bit          no_back_to_back = 0;
  int          no_back_to_back_from = 0;
  bit          no_kills = 0;
  int          no_kills_from = 0;

  function automatic bit ready_steady(int from_cycle, int to_cycle);
    // rename_ready was 1 in every cycle of the window (history bit 0 is this cycle)
    for (int c = from_cycle; c <= to_cycle; c++) begin
      int age = cycle - c;
      if (age < 0 || age > 63 || !ready_history[age])
        return 0;
    end
    return 1;
  endfunction

  bit retire_hold = 0;
  int retire_keep = 1;                     // committed lines that the branch unit keeps unretired

  function automatic bit retire_allowed();
    return !retire_hold;
  endfunction

  task automatic schedule_redirect(logic [47:0] address, retire_t named, bit use_named, int kind, int latency);
    diverged = 1;
    redirect_due = cycle + latency;
    next_redirect_address = address;
    next_redirect_kind = 2'(kind);
    next_redirect_boot = !use_named;
    if (use_named && kind < 2) begin
      next_redirect_checkpoint = named.checkpoint;
      next_redirect_taken = named.actual;
    end else begin
      // with nothing allocated the number is not read, so any value will do
      next_redirect_checkpoint = 6'(next_random());
      next_redirect_taken = '0;
    end

    // Decode pauses around the redirect and then goes on with its stream
    // without fill_start.  The cache must have dropped the partial line, so
    // the next beat starts a new one.  The pause lets every beat reach the
    // line buffer before the redirect does.
    if (latency > 0 && continue_permille > 0 && stream_active && partial_count > 0 &&
        answer_due < 0 && chance_permille(continue_permille)) begin
      if (redirect_due < last_beat_cycle + 10)
        redirect_due = last_beat_cycle + 10;
      quiet_until = redirect_due + 4;
      streams_continued++;
    end else begin
      decode_quiet();
    end
  endtask

  task automatic judge(line_t line);
    logic [47:0] address;
    int index;
    int kind;
    int branches;
    logic [1:0] actual;
    int diverge_at;
    int start_position;
    retire_t entry;

    check_kept(line);
    if (directed_commit) begin
      entry.checkpoint = line.checkpoint;
      entry.actual = '0;
      entry.successor = line.address + 48'(4 * int'(line.count));
      entry.start = '0;
      entry.address = line.address;
      allocated.push_back(entry);
      lines_committed++;
      uops_committed += int'(line.count);
      return;
    end
    if (diverged || halted) begin
      lines_wrong++;
      return;
    end
    // the tables decide the line after a committed one, on any path
    if (predictor_check && allocated.size() > 0)
      model_check(int'(allocated[$].checkpoint), line);
    start_position = position;
    address = line.address;
    branches = 0;
    actual = '0;
    diverge_at = -1;
    for (int k = 0; k < int'(line.count); k++) begin
      index = word_index(address);
      if (position >= path_length || index != path_index[position]) begin
        diverge_at = k;
        break;
      end
      kind = word_kind(index);
      position++;
      if (kind == BRANCH) begin
        actual[branches] = path_taken[position - 1];
        if (line.taken[branches] != path_taken[position - 1]) begin
          branches++;
          diverge_at = k + 1 < int'(line.count) ? k + 1 : -1;
          if (k + 1 < int'(line.count))
            break;
          continue;
        end
        branches++;
      end
      address = address + 4;
    end
    if (diverge_at == 0) begin
      lines_wrong++;
      if (allocated.size() == 0) begin
        fail($sformatf("line at %h checkpoint %0d is off the path with no earlier line to name",
                       line.address, line.checkpoint));
        return;
      end
      schedule_redirect(path_address(position), allocated[$], 1, position >= path_length ? 1 : 0,
                        random_range(redirect_latency_min, redirect_latency_max));
      redirects_divergence++;
      return;
    end
    entry.checkpoint = line.checkpoint;
    entry.actual = actual;
    entry.successor = path_address(position);
    entry.start = 32'(start_position);
    entry.address = line.address;
    if (prologue_lines > 0)
      check_prologue(line);
    allocated.push_back(entry);
    lines_committed++;
    uops_committed += diverge_at < 0 ? int'(line.count) : diverge_at;
    if (measure_start >= 0 && int'(line.cycle) >= measure_start &&
        int'(line.cycle) < measure_start + measure_cycles)
      measure_uops += diverge_at < 0 ? int'(line.count) : diverge_at;
    if (measure_from_uop >= 0 && measure_start < 0 && position >= measure_from_uop)
      measure_start = cycle;
    if (training_lines > 0 && training_done_cycle < 0 && diverge_at < 0) begin
      if (int'(line.cycle) == last_committed_receive + 1)
        streak++;
      else
        streak = 0;
      if (streak >= training_lines) begin
        training_done_cycle = int'(line.cycle);
        $display("training: %0d lines in a row at one a cycle by cycle %0d, %0d cycles after the first redirect",
                 streak, training_done_cycle, training_done_cycle - boot_cycle);
      end
    end
    last_committed_receive = int'(line.cycle);
    last_committed_address = line.address;
    if (diverge_at > 0) begin
      schedule_redirect(path_address(position), entry, 1, 0, random_range(redirect_latency_min, redirect_latency_max));
      redirects_divergence++;
    end
  endtask

  task automatic receive_line(line_t line);
    if (trace)
      $display("%0d: line %h count %0d taken %b mask %b exit %0d checkpoint %0d", cycle, line.address, line.count,
               line.taken, line.mask, line.exit_code, line.checkpoint);
    lines_taken++;
    if (watch_active)
      watch_receive(line);
    if (observe_only)
      return;
    check_line(line);
    received_exit[line.checkpoint] = line.exit_code;
    last_receive_cycle = cycle;
    delivered_cycle[line.address] = cycle;
    if (halted && cycle > flush_until) begin
      fail($sformatf("line at %h on rename after the restart at the halt address", line.address));
      return;
    end
    if (cycle <= flush_until) begin
      lines_stale++;
      return;
    end
    if (keep_enabled)
      keep_watch(line);
    if (predictor_check)
      model_receive(line, expect_first);
    if (hold_address_valid && line.address == hold_address && cycle == hold_until + 1 && predictor_check &&
        entry_mask[line.checkpoint][0] && entry_predicted[line.checkpoint][0])
      hold_windows_taken++;
    line_exits[line.exit_code]++;
    if (line.exit_code == 2'd1 && line.count < 8 && (line.taken & line.mask) != 0)
      lines_taken_end++;
    if (pointer_off_from >= 0 && cycle >= pointer_off_from)
      lines_pointers_off++;

    // After the last line of the first two passes of the prologue, rename
    // stops taking lines, so that the loop stalls on a full output queue, and
    // the branch unit sends the redirect back to the prologue while it does.
    if (prologue_lines > 0 && line.address == path_address(0))
      prologue_entries++;
    if (prologue_lines > 0 && prologue_entries < 3 && word_index(line.address) == path_index[0] + 8 * prologue_lines - 8) begin
      long_drop_until = cycle + 64;
      prologue_redirect_cycle = cycle + 60;
    end
    if (expect_first) begin
      if (line.address != first_address)
        fail($sformatf("first line after the redirect in cycle %0d is at %h, not at %h",
                       last_redirect_cycle, line.address, first_address));
      if (!first_any_checkpoint && line.checkpoint != first_checkpoint)
        fail($sformatf("first line after the redirect in cycle %0d has checkpoint %0d, expected %0d",
                       last_redirect_cycle, line.checkpoint, first_checkpoint));
      if (first_line_floor >= 0 && (walk_seen || cycle < first_line_floor))
        fail($sformatf("first line after the redirect in cycle %0d came in cycle %0d, before the walk started in cycle %0d ended",
                       last_redirect_cycle, cycle, first_line_floor - 64));
      else if (first_line_floor >= 0)
        walk_waits_checked++;
      if (latency_armed && cycle > last_redirect_cycle + REDIRECT_LIMIT)
        fail($sformatf("first line after the redirect in cycle %0d came in cycle %0d", last_redirect_cycle, cycle));
      if (cycle - last_redirect_cycle > redirect_latency_max_seen && latency_armed)
        redirect_latency_max_seen = cycle - last_redirect_cycle;
      expect_first = 0;
      first_offered = 1;
      latency_armed = 0;
    end else if (last_checkpoint >= 0 && int'(line.checkpoint) != (last_checkpoint + 1) % DEPTH) begin
      fail($sformatf("line at %h has checkpoint %0d after %0d: a line was lost or repeated",
                     line.address, line.checkpoint, last_checkpoint));
    end
    if (int'(line.checkpoint) >= DEPTH)
      fail($sformatf("checkpoint %0d is beyond the depth %0d", line.checkpoint, DEPTH));
    last_checkpoint = int'(line.checkpoint);
    if (no_back_to_back && cycle >= no_back_to_back_from && pending.size() > 0 &&
        int'(pending[$].cycle) == cycle - 1)
      fail($sformatf("lines in cycles %0d and %0d with pointer_enable at 0", cycle - 1, cycle));
    if (pending.size() > 0 && int'(pending[$].cycle) == cycle - 1)
      back_to_back++;

    // a plain end followed by a line at another address
    if (pending.size() > 0 && pending[$].exit_code == 2'd0 &&
        int'(line.checkpoint) == (int'(pending[$].checkpoint) + 1) % DEPTH &&
        line.address != pending[$].address + 48'(4 * int'(pending[$].count))) begin
      stale_watch[pending[$].checkpoint] = int'(pending[$].cycle);
      stale_windows++;
    end
    if (exception_permille > 0 && kill_prone.exists(line.address) && aimed_redirect_cycle < cycle &&
        chance_permille(150)) begin
      aimed_redirect_cycle = cycle + random_range(0, 7);
      aimed_line_cycle = cycle;
      aimed_kill_cycle = -1;
    end
    pending.push_back(line);
  endtask

  task automatic receive_kill(int checkpoint, int slot, bit offered);
    int found;
    if (trace)
      $display("%0d: kill checkpoint %0d slot %0d", cycle, checkpoint, slot);
    if (watch_active)
      watch_kill(checkpoint, slot);
    if (slot != 8)
      fail($sformatf("kill of checkpoint %0d with slot %0d; the cache kills only with slot 8", checkpoint, slot));
    found = -1;
    for (int i = pending.size() - 1; i >= 0; i--)
      if (int'(pending[i].checkpoint) == checkpoint) begin
        found = i;
        break;
      end

    // with override_enable at 0 only a line that ends with a plain micro-op overrides
    if (no_kills && cycle >= no_kills_from) begin
      if ((found >= 0 ? pending[found].exit_code : received_exit[checkpoint]) != 2'd0)
        fail($sformatf("kill of checkpoint %0d with override_enable at 0, and its line does not end with a plain micro-op",
                       checkpoint));
      else
        plain_overrides_off++;
    end

    // a plain end predicts the next address, so the line after it decides
    if (found >= 0 && pending[found].exit_code == 2'd0 && found + 1 < pending.size() &&
        pending[found + 1].address == pending[found].address + 48'(4 * int'(pending[found].count)))
      fail($sformatf("kill of checkpoint %0d, whose line at %h ends with a plain micro-op and is followed by the line at the next address",
                     checkpoint, pending[found].address));
    if (found >= 0 && stale_watch[checkpoint] == int'(pending[found].cycle)) begin
      stale_watch[checkpoint] = -1;
      stale_overrides++;
    end
    last_kill_cycle = cycle;
    kills++;
    if (exception_permille > 0 && aimed_redirect_cycle < cycle && chance_permille(300)) begin
      aimed_redirect_cycle = cycle + random_range(0, 7);
      aimed_kill_cycle = cycle;
      aimed_line_cycle = -1;
    end
    if (found < 0) begin
      if (cycle <= flush_until || halted)
        return;
      // While fetch waits for a free checkpoint, a line compares with its
      // successor only once that is fetched, which can be after the branch
      // unit has judged it: the youngest committed line, or a wrong-path line
      // ahead of the redirect that is due.
      if (retire_when_full && diverged)
        return;
      if (retire_when_full && allocated.size() > 0 && int'(allocated[$].checkpoint) == checkpoint) begin
        entry_killed[checkpoint] = 1;
        model_restore(checkpoint, entry_taken[checkpoint]);
        lines_killed += pending.size();
        pending.delete();
        last_checkpoint = checkpoint;
        return;
      end
      fail($sformatf("kill names checkpoint %0d, which rename does not hold", checkpoint));
      return;
    end
    if (predictor_check) begin
      entry_killed[checkpoint] = 1;
      model_restore(checkpoint, entry_taken[checkpoint]);
    end
    if (int'(pending[found].cycle) == cycle - 1) begin
      kills_after_take++;
      if (offered)
        fail($sformatf("kill of checkpoint %0d in the cycle after rename took its line, with a line offered beside it",
                       checkpoint));
    end
    if (cycle - int'(pending[found].cycle) > kill_latency_max)
      kill_latency_max = cycle - int'(pending[found].cycle);
    if (cycle > int'(pending[found].cycle) + KILL_LIMIT &&
        ready_steady(int'(pending[found].cycle) - 8, cycle))
      fail($sformatf("kill of checkpoint %0d in cycle %0d, its line came in cycle %0d", checkpoint, cycle,
                     pending[found].cycle));
    kill_prone[pending[found].address] = 1;
    lines_killed += pending.size() - 1 - found;
    while (pending.size() > found + 1)
      void'(pending.pop_back());
    last_checkpoint = checkpoint;
  endtask

  // DECODE
  bit          stream_active = 0;
  bit          stream_on_path = 0;
  int          stream_position = 0;
  int          stream_word = 0;
  int          stream_left = 0;
  bit          stream_start = 0;
  int          answer_due = -1;
  logic [47:0] answer_address;
  bit          beat_offered = 0;
  int          quiet_until = -1;
  bit          expect_miss = 0;
  logic [47:0] expect_miss_address;
  int          expect_miss_by = 0;
  int          misses_expected = 0;
  int          fill_beats = 0;
  int          stream_first_lines = 0;
  int          unanswerable_since = -1;
  int          redirects_fault = 0;
  int          last_beat_cycle = -100;
  int          streams_continued = 0;

  int          miss_cycle [logic [47:0]];
  bit          decode_hold = 0;             // decode offers no beat and starts no stream
  bit          answer_pool_only = 0;        // decode answers only misses of the pool lines
  logic [47:0] pool_address [8];

  // the pool, and the lines of sets 17 and 4 that the victim checks use
  function automatic bit in_pool(logic [47:0] address);
    int index;
    for (int i = 0; i < 8; i++)
      if (pool_address[i] == address)
        return 1;
    index = word_index(address) % 1024;
    return index >= 768 && (index % 64 == 17 || index % 64 == 4) && address[1:0] == 0;
  endfunction

  task automatic decode_quiet();
    stream_active = 0;
    answer_due = -1;
    beat_offered = 0;
    quiet_until = cycle + 3;
  endtask

  task automatic start_stream(logic [47:0] address, int limit);
    int index;
    index = word_index(address);
    stream_active = 0;
    if (index < 0)
      return;
    stream_on_path = 0;
    for (int p = position; p < path_length && p < position + 4096; p++)
      if (path_index[p] == index) begin
        stream_on_path = 1;
        stream_position = p;
        break;
      end
    stream_word = index;
    stream_first_lines = lines_built;
    stream_left = limit;
    stream_start = 1;
    stream_active = 1;
  endtask

  logic [47:0]  beat_address;
  logic [2:0]   beat_code;
  int           beat_count;
  logic [223:0] beat_uops;
  logic [31:0]  beat_immediates;
  logic [7:0]   beat_kinds;
  logic [3:0]   beat_taken;
  bit           beat_start;

  task automatic build_beat();
    int index;
    int kind;
    bit taken;
    int following;
    bit stop;
    int size;

    // lanes past the count carry noise
    beat_uops = {next_random(), next_random(), next_random(), next_random()};
    beat_immediates = 32'(next_random());
    beat_kinds = 8'(next_random());
    beat_taken = 4'(next_random());
    beat_count = 0;
    stop = 0;
    size = random_range(beat_min, beat_max);
    for (int j = 0; j < size && !stop && stream_left > 0; j++) begin
      index = stream_on_path ? path_index[stream_position] : stream_word;
      kind = word_kind(index);
      if (stream_on_path) begin
        taken = path_taken[stream_position];
        following = path_next[stream_position];
        stream_position++;
      end else begin
        taken = kind == BRANCH ? program_word[index][66] : 1'b0;
        if (kind == INDIRECT || kind == JUMP || (kind == BRANCH && taken))
          following = int'(program_word[index][79:68]);
        else if ((index & 1023) == 1023)
          following = -1;
        else
          following = index + 1;
        stream_word = following;
      end
      beat_uops[56*j +: 56] = program_word[index][55:0];
      beat_immediates[8*j +: 8] = program_word[index][63:56];
      beat_kinds[2*j +: 2] = program_word[index][65:64];
      if (kind == BRANCH)
        beat_taken[j] = taken;
      if (j == 0)
        beat_address = word_address(index);
      beat_count++;
      stream_left--;
      if (following < 0 || (stream_on_path && stream_position >= path_length))
        stream_left = 0;
      if (kind == INDIRECT || taken || following != index + 1)
        stop = 1;
    end
    if (beat_count == 0) begin
      stream_active = 0;
      return;
    end
    beat_code = 3'(beat_count);
    if (beat_count == 4 && beat_codes && chance_permille(400))
      beat_code = chance_permille(250) ? 3'd0 : 3'(random_range(5, 7));
    beat_start = stream_start;
    stream_start = 0;
    beat_offered = 1;
    if (stream_left <= 0)
      stream_active = 0;
  endtask

  // DIRECTED RUNS
  // override_wait: the watched line is held on the port for five cycles from its arrival
  bit          hold_address_valid = 0;
  logic [47:0] hold_address;
  int          hold_until = -1;
  int          hold_windows = 0;
  int          hold_windows_taken = 0;       // the tables predict its inner branch taken
  int          last_take_cycle = -10;
  bit          hold_line_before = 0;         // the watched line was on the port in the cycle before

  // training: a redirect of kind 1 or 2 names a line whose pointer was
  // followed, and that pointer must still be followed on its next visit
  int          keep_state = 0;               // 1: waiting for the named line, 2: for the line after it
  int          keep_kind = 1;
  logic [47:0] keep_address;
  logic [47:0] keep_successor;
  int          keep_line_cycle;
  int          keep_checkpoint;
  int          keep_checked [4];
  int          keep_unclear = 0;
  bit          keep_enabled = 0;
  logic [47:0] followed_by [logic [47:0]];  // line taken right after, on the last visit; 0 for none
  int          visit_path [logic [47:0]];   // path hash of the last visit, -1 unless the line came right after its predecessor

  // training, kind 0: the named line waits on its next visit and is followed
  // again on the visit after, with the path hash that its entry kept
  int          zero_state = 0;              // 1, 3: waiting for the named line; 2, 4: for the line after it
  logic [47:0] zero_address;
  logic [47:0] zero_successor;
  int          zero_path;
  int          zero_line_cycle;
  int          zero_checkpoint;
  int          zero_entry;                  // the entry that the redirect named
  int          zero_checked [64][2];        // by entry, for path hashes 0 and 3
  int          zero_unclear = 0;

  function automatic bit zero_done();
    for (int entry = 0; entry < DEPTH; entry++)
      if (zero_checked[entry][0] == 0 || zero_checked[entry][1] == 0)
        return 0;
    return 1;
  endfunction

  function automatic int path_hash(logic [47:0] address);
    return int'(address[3:2] ^ address[5:4] ^ address[7:6]);
  endfunction

  task automatic zero_watch(line_t line, bit after_previous, int path);
    if (zero_state == 2 || zero_state == 4) begin
      if (line.address != zero_successor || expect_first || int'(line.checkpoint) != (zero_checkpoint + 1) % DEPTH) begin
        zero_unclear++;
        zero_state = 0;
      end else if (zero_state == 2) begin
        if (cycle == zero_line_cycle + 1)
          fail($sformatf("line at %h came in the cycle after the line at %h, whose pointer a redirect of kind 0 had set to confidence 1",
                         line.address, zero_address));
        zero_state = 3;
      end else begin
        if (cycle != zero_line_cycle + 1)
          fail($sformatf("line at %h came %0d cycles after the line at %h, whose pointer a redirect of kind 0 and one restart with the same path hash %0d should have raised to confidence 2",
                         line.address, cycle - zero_line_cycle, zero_address, zero_path));
        else
          zero_checked[zero_entry][zero_path == 3]++;
        zero_state = 0;
      end
    end else if ((zero_state == 1 || zero_state == 3) && line.address == zero_address) begin
      if (!after_previous || path != zero_path) begin
        zero_unclear++;
        zero_state = 0;
      end else begin
        zero_line_cycle = cycle;
        zero_checkpoint = int'(line.checkpoint);
        zero_state++;
      end
    end
  endtask

  task automatic keep_watch(line_t line);
    bit after_previous;
    after_previous = !expect_first && pending.size() > 0 && int'(pending[$].cycle) == cycle - 1 &&
                     int'(line.checkpoint) == (int'(pending[$].checkpoint) + 1) % DEPTH;
    if (!expect_first && pending.size() > 0)
      followed_by[pending[$].address] = after_previous ? line.address : '0;
    visit_path[line.address] = after_previous ? path_hash(pending[$].address) : -1;
    zero_watch(line, after_previous, visit_path[line.address]);
    if (keep_state == 2) begin
      keep_state = 0;
      if (line.address == keep_successor && !expect_first && int'(line.checkpoint) == (keep_checkpoint + 1) % DEPTH) begin
        keep_checked[keep_kind]++;
        if (cycle != keep_line_cycle + 1)
          fail($sformatf("line at %h came %0d cycles after the line at %h, whose pointer was followed to it on the visit before a redirect of kind %0d named that line",
                         line.address, cycle - keep_line_cycle, keep_address, keep_kind));
      end else begin
        keep_unclear++;
      end
    end else if (keep_state == 1 && line.address == keep_address) begin
      // The first line after a redirect has no known path hash, so its pointer may be retrained.
      if (expect_first) begin
        keep_state = 0;
        keep_unclear++;
      end else if (after_previous) begin
        keep_state = 2;
        keep_line_cycle = cycle;
        keep_checkpoint = int'(line.checkpoint);
      end
    end
  endtask

  // trap_redirect
  int          trap_permille = 0;
  int          trap_state = 0;
  int          trap_variant = 0;
  int          trap_retires_left = 0;
  int          trap_wait_until = 0;
  int          trap_count = 0;
  int          trap_variants [3];
  int          trap_returns = 0;
  int          trap_returns_named_kind = 0;  // kind 0 or 1 with nothing allocated
  int          restart_model_checks = 0;
  int          boot_kind = 1;
  logic [5:0]  last_retired_checkpoint = '0;

  // redirect into a full queue
  int          flush_permille = 0;
  int          flush_state = 0;
  int          flush_hold_until = -1;
  int          flush_ready_until = -1;
  int          flush_redirect_cycle = -1;
  bit          flush_offered_at_hold;
  bit          flush_offered_at_pin;
  int          flush_windows = 0;

  // walk_redirect
  int          stall_redirects = 0;          // trials whose lookup fell in the write window
  int          window_lookups = 0;           // redirects of the lookup sweep at the first two offsets that see the write
  int          lookup_boundary = 0;          // offset from a closing beat at which lookups first see its write
  int          walk_pin_pending = 0;         // redirects in the first cycle of a pending walk
  int          walk_pin_active = 0;          // redirects later in the walk
  int          walk_request_cycle = -1000;
  int          first_line_floor = -1;        // earliest first line of a redirect sent during a walk
  int          walk_waits_checked = 0;
  int          victims_checked = 0;          // probes after each fifth line
  int          writes_checked = 0;           // probes after four writes with no fetch between

  // The walk as the ports show it.  A COMMAND walk starts in the first cycle
  // of fill_ready at 0 after the write, while decode is idle, and lasts,
  // pending or running, while fill_ready stays 0.  The walk after a core
  // reset takes the 64 cycles from the core's release.
  int          walk_from = -1000;
  bit          walk_command = 0;
  bit          walk_seen = 0;

  task automatic directed_events(output bit drove);
    retire_t none;
    none = '0;
    drove = 0;

    // trap_redirect: retire a few lines, then a trap that names no line, or a
    // trap or exception to a handler that misses, then a return that names no line
    case (trap_state)
      0: if (trap_permille > 0 && !diverged && !halted && !expect_first && allocated.size() > 4 &&
             allocated.size() + pending.size() >= DEPTH && cycle >= last_receive_cycle + 4 && cycle >= last_kill_cycle + 4 &&
             chance_permille(trap_permille)) begin
           trap_state = 1;
           trap_variant = trap_count % 3;
           trap_retires_left = random_range(1, 3);
           retire_hold = 1;
         end
      1: if (trap_retires_left > 0) begin
           retire_now = 1;
           trap_retires_left--;
         end else begin
           trap_state = 2;
         end
      default: ;
    endcase
    if (trap_state == 2) begin
      if (trap_variant == 2) begin
        schedule_redirect(HANDLER_ADDRESS, allocated[$], 1, 1, 0);
      end else begin
        schedule_redirect(path_address(position), allocated[$], 1, random_range(2, 3), 0);
        next_redirect_checkpoint = last_retired_checkpoint;
        if (trap_variant == 1) begin
          next_redirect_resume = 0;
          next_redirect_address = HANDLER_ADDRESS;
        end
      end
      drive_redirect();
      drove = 1;
      trap_variants[trap_variant]++;
      trap_count++;
      trap_state = trap_variant == 0 ? 0 : 3;
      retire_hold = trap_variant != 0;
      trap_wait_until = cycle + random_range(30, 80);
    end else if (trap_state == 3) begin
      if (trap_variant == 2 && allocated.size() > 0 && cycle > last_redirect_cycle + 4)
        retire_now = 1;
      if (cycle >= trap_wait_until && allocated.size() == 0 && pending.size() == 0 && !retire_now) begin
        int kind;
        kind = random_range(0, 3);
        if (kind < 2)
          trap_returns_named_kind++;
        schedule_redirect(path_address(position), none, 0, kind, 0);
        drive_redirect();
        drove = 1;
        trap_returns++;
        trap_state = 0;
        retire_hold = 0;
      end
    end

    // Rename ready low until the output queue is full, then a
    // redirect while ready stays high and the queue drains
    if (flush_permille > 0 && !drove) begin
      if (flush_state == 0 && !diverged && !halted && !expect_first && allocated.size() > 0 &&
          cycle > last_redirect_cycle + 20 && chance_permille(flush_permille)) begin
        flush_state = 1;
        flush_hold_until = cycle + random_range(12, 20);
        flush_redirect_cycle = flush_hold_until + 1 + random_range(0, 1);
        flush_ready_until = flush_redirect_cycle + 8;
        if (trace)
          $display("%0d: rename ready held low to cycle %0d, redirect in cycle %0d", cycle, flush_hold_until,
                   flush_redirect_cycle);
      end else if (flush_state == 1 && cycle == flush_hold_until) begin
        flush_offered_at_hold = rename_valid === 1'b1;
      end else if (flush_state == 1 && cycle == flush_redirect_cycle) begin
        if (diverged || halted || expect_first || allocated.size() == 0) begin
          if (trace)
            $display("%0d: flush window dropped: diverged %b expect_first %b allocated %0d", cycle, diverged,
                     expect_first, allocated.size());
          flush_state = 0;
        end else begin
          int kind;
          kind = random_range(0, 1);
          flush_offered_at_pin = rename_valid === 1'b1;
          lines_stale += pending.size();
          schedule_redirect(path_address(position), allocated[$], 1, kind, 0);
          drive_redirect();
          drove = 1;
          flush_state = 2;
        end
      end else if (flush_state == 2) begin
        if (flush_offered_at_hold && flush_offered_at_pin && rename_valid === 1'b1)
          flush_windows++;
        flush_state = 0;
      end
    end
  endtask

  // CYCLE STEP
  bit traffic = 0;           // decode and branch unit active
  bit core_in_reset = 1;
  int core_release_cycle = 0;
  int long_drop_until = -1;
  int inject_retire_cycle = -1;
  int inject_redirect_cycle = -1;
  logic [5:0] inject_retire_checkpoint;
  logic [5:0] inject_redirect_checkpoint;
  logic [47:0] inject_redirect_address = '0;
  bit         inject_redirect_starts = 0;   // nothing allocated: the redirect starts fetch
  int         inject_retire_mode = 0;       // 1: an unallocated number below the depth, 2: a younger entry
  int         inject_redirect_mode = 0;

  task automatic send_boot_redirect();
    retire_t none;
    none = '0;
    if (allocated.size() > 0)
      schedule_redirect(path_address(position), allocated[$], 1, 1, 1);
    else
      schedule_redirect(path_address(position), none, 0, boot_kind, 1);
    boot_cycle = cycle + 1;
  endtask

  // The cache holds the entries from the oldest that the bench has not
  // retired up to the youngest line in flight.  Three numbers below the
  // oldest lie outside them, even with two retires still on their way in,
  // while the lines that rename holds and those in flight leave room.
  function automatic bit unallocated_number_known();
    return !diverged && !halted && !expect_first && allocated.size() > 0 && cycle > last_redirect_cycle + 4 &&
           allocated.size() + pending.size() + 12 < DEPTH;
  endfunction

  function automatic logic [5:0] unallocated_number();
    return 6'((int'(allocated[0].checkpoint) + DEPTH - 3) % DEPTH);
  endfunction

  task automatic drive_redirect();
    int restart;
    bit unnamed;

    // A redirect of kind 2 or 3 frees every entry, so fetch goes on after
    // the last retired line, which may retire in this very cycle.
    unnamed = next_redirect_boot || next_redirect_kind >= 2;
    if (next_redirect_kind >= 2 && !next_redirect_boot && next_redirect_address != HALT_ADDRESS && !directed_commit) begin
      retire_now = allocated.size() > 0 && cycle != inject_retire_cycle && chance_permille(trap_retire_permille);
      restart = position;
      if (allocated.size() > 1 || (allocated.size() == 1 && !retire_now)) begin
        retire_t oldest;
        oldest = retire_now ? allocated[1] : allocated[0];
        restart = int'(oldest.start);
      end
      if (restart != position) begin
        uops_committed -= position - restart;
        position = restart;
      end
      if (next_redirect_resume)
        next_redirect_address = path_address(position);
      restarts_unnamed++;
      if (retire_now)
        restarts_unnamed_retire++;
    end
    // Kinds 2 and 3 free every entry, even when the branch unit held none as the redirect was planned.
    if (next_redirect_kind >= 2)
      free_all_due = 1;
    next_redirect_resume = 1;
    if (trace)
      $display("%0d: redirect to %h checkpoint %0d taken %b kind %0d%s", cycle, next_redirect_address,
               next_redirect_checkpoint, next_redirect_taken, next_redirect_kind, next_redirect_boot ? " (boot)" : "");
    redirect_valid <= 1;
    redirect_address <= next_redirect_address;
    redirect_checkpoint <= next_redirect_checkpoint;
    redirect_taken <= next_redirect_taken;
    redirect_kind <= next_redirect_kind;
    redirects++;
    last_redirect_cycle = cycle;
    flush_until = cycle + 1;
    if (walk_seen && walk_command && cycle == walk_from)
      walk_pin_pending++;
    else if (walk_seen)
      walk_pin_active++;

    // a redirect after the walk request waits for the 64 cycles of the walk and for its end at the ports
    first_line_floor = walk_seen ? walk_from + 64 : -1;
    lines_stale += pending.size();
    pending.delete();
    diverged = 0;
    expect_first = 1;
    first_offered = 0;
    kept_valid = 0;
    first_address = next_redirect_address;
    first_any_checkpoint = unnamed;
    first_checkpoint = 6'((int'(next_redirect_checkpoint) + 1) % DEPTH);
    last_checkpoint = -1;
    if (predictor_check && unnamed)
      restore_retired = 1;
    else if (predictor_check)
      model_restore(int'(next_redirect_checkpoint), next_redirect_taken);
    drop_partial();
    if (fill_generation > 0 && old_lines_allowed) begin
      old_lines_allowed = 0;
      old_lines_until = cycle + 1;
    end
    if (next_redirect_address == HALT_ADDRESS) begin
      halted = 1;
      halt_cycle = cycle;
    end
    // The victim choice is not visible, so a line counts as present only when
    // it was fetched and no fill has gone into its set since.
    latency_armed = check_redirect_latency && delivered_cycle.exists(next_redirect_address) &&
                    set_fill_cycle[next_redirect_address[7:2]] < delivered_cycle[next_redirect_address] - 30 &&
                    allocated.size() < DEPTH - 8;
    if (!built_cycle.exists(next_redirect_address)) begin
      expect_miss = 1;
      expect_miss_address = next_redirect_address;
      // the walk after a core reset or a COMMAND write holds fetch for 64 cycles
      expect_miss_by = (cycle > core_release_cycle + 64 ? cycle : core_release_cycle + 64) + 16;
      if (cycle < walk_request_cycle + 90 && expect_miss_by < walk_request_cycle + 90)
        expect_miss_by = walk_request_cycle + 90;
      misses_expected++;
    end else begin
      expect_miss = 0;
    end
  endtask

  // Every step runs at the falling edge of clk: it reads this cycle's
  // outputs and drives this cycle's inputs, which the next rising edge samples.
  task automatic cycle_step();
    line_t line;
    bit ready;
    bit drove;

    redirect_valid <= 0;
    retire_valid <= 0;

    // outputs held at zero in reset
    if (core_in_reset && (fill_ready !== 1'b0 || rename_valid !== 1'b0 || miss_valid !== 1'b0 ||
                          rename_kill_valid !== 1'b0))
      fail($sformatf("core in reset but fill_ready %b rename_valid %b miss_valid %b rename_kill_valid %b",
                     fill_ready, rename_valid, miss_valid, rename_kill_valid));
    if (!core_in_reset && cycle < core_release_cycle + 64 && fill_ready === 1'b1)
      fail("fill_ready rose before the invalidate walk of 64 cycles ended");
    if (core_in_reset)
      return;

    // end of the walk
    if (walk_seen && (walk_command ? fill_ready === 1'b1 : cycle >= walk_from + 64)) begin
      if (walk_command && cycle < walk_from + 64)
        fail($sformatf("fill_ready rose %0d cycles after the COMMAND walk started, before its 64 cycles ended",
                       cycle - walk_from));
      walk_seen = 0;
    end

    // retire and redirect numbers set by the test, some in the first cycle after the core leaves reset
    if (cycle == inject_retire_cycle && inject_retire_mode == 1) begin
      if (!unallocated_number_known())
        inject_retire_cycle++;
      else
        inject_retire_checkpoint = unallocated_number();
    end
    if (cycle == inject_retire_cycle && inject_retire_mode == 2) begin
      // an allocated entry younger than the oldest
      if (allocated.size() > 1)
        inject_retire_checkpoint = allocated[1].checkpoint;
      else if (allocated.size() == 1 && pending.size() > 0)
        inject_retire_checkpoint = pending[0].checkpoint;
      else
        inject_retire_cycle++;
    end
    if (cycle == inject_redirect_cycle && inject_redirect_mode == 1) begin
      if (!unallocated_number_known())
        inject_redirect_cycle++;
      else
        inject_redirect_checkpoint = unallocated_number();
    end
    if (cycle == inject_retire_cycle) begin
      if (trace)
        $display("%0d: illegal retire of checkpoint %0d", cycle, inject_retire_checkpoint);
      retire_valid <= 1;
      retire_checkpoint <= inject_retire_checkpoint;
      retire_taken <= 2'(next_random());
      retire_target <= word_address(9);
      illegal_events++;
      error_expected = 1;
    end
    if (cycle == inject_redirect_cycle) begin
      if (trace)
        $display("%0d: redirect naming checkpoint %0d (%0d allocated)", cycle, inject_redirect_checkpoint,
                 allocated.size());
      redirect_valid <= 1;
      redirect_address <= inject_redirect_address;
      redirect_checkpoint <= inject_redirect_checkpoint;
      redirect_taken <= 2'b11;
      redirect_kind <= 2'd0;
      if (inject_redirect_starts) begin
        redirects++;
        last_redirect_cycle = cycle;
        expect_miss = 1;
        expect_miss_address = inject_redirect_address;
        expect_miss_by = core_release_cycle + 64 + 16;
        misses_expected++;
      end else begin
        illegal_events++;
        error_expected = 1;
      end
    end
    if (!traffic)
      return;

    // rename: this cycle's ready, transfer and kill
    if (long_drop_permille > 0 && cycle > long_drop_until && chance_permille(long_drop_permille)) begin
      long_drop_until = cycle + random_range(20, 200);
      long_drops++;
    end
    ready = cycle < long_drop_until ? 1'b0 :
            (ready_drop_percent > 0 ? int'(next_random() % 100) >= ready_drop_percent : 1'b1);
    if (hold_address_valid && rename_valid === 1'b1 && rename_address == hold_address && cycle > hold_until + 1 &&
        !hold_line_before) begin
      hold_until = cycle + 4;
      hold_windows++;
    end
    hold_line_before = rename_valid === 1'b1 && rename_address == hold_address;

    // A line that overrode before is held on the port, so that the lines of
    // its override queue up behind it and its kill waits.
    if (prone_hold_max > 0 && flush_state == 0 && rename_valid === 1'b1 && kill_prone.exists(rename_address) &&
        cycle > prone_hold_until + 1 && !prone_line_before) begin
      prone_hold_until = cycle + random_range(prone_hold_min, prone_hold_max) - 1;
      prone_holds++;
    end
    prone_line_before = rename_valid === 1'b1 && kill_prone.exists(rename_address);
    if (cycle <= hold_until || cycle <= flush_hold_until || cycle <= prone_hold_until)
      ready = 0;
    else if (cycle <= flush_ready_until)
      ready = 1;

    // The port is idle while a waiting kill goes out, so the output queue
    // moves up into the port with rename_ready low.
    if (drop_at_kill && rename_kill_valid === 1'b1 && rename_valid === 1'b0) begin
      ready = 0;
      kill_drops++;
      if (cycle <= prone_hold_until + 20)
        kill_drops_held++;
    end
    rename_ready <= ready;
    ready_history = (ready_history << 1) | longint'(ready);
    if (!ready)
      last_ready_low = cycle;
    if (rename_valid !== 1'b1)
      last_port_idle = cycle;

    // a drop after two lines in two cycles meets the lines already in flight
    if (rename_valid === 1'b1 && !ready && taken_recent == 2'b11)
      full_rate_drops++;
    taken_recent = {taken_recent[0], rename_valid === 1'b1 && ready};
    if (rename_valid === 1'bx || rename_kill_valid === 1'bx || miss_valid === 1'bx || fill_ready === 1'bx)
      fail("a valid or ready output is unknown");
    if (rename_valid && ready) begin
      line.uops = rename_uop;
      line.immediates = rename_immediate;
      line.address = rename_address;
      line.count = rename_count;
      line.taken = rename_taken;
      line.mask = rename_branch_mask;
      line.exit_code = rename_exit;
      line.checkpoint = rename_checkpoint;
      line.cycle = 32'(cycle);
      last_take_cycle = cycle;
      receive_line(line);
    end
    if (rename_kill_valid)
      receive_kill(int'(rename_kill_checkpoint), int'(rename_kill_slot), rename_valid);

    // from the second cycle after a redirect the port offers only the new path
    if (expect_first && !observe_only && cycle > flush_until && rename_valid === 1'b1) begin
      if (rename_address != first_address && !first_offered)
        fail($sformatf("line at %h checkpoint %0d offered %0d cycles after the redirect to %h is not on the new path",
                       rename_address, rename_checkpoint, cycle - last_redirect_cycle, first_address));
      first_offered = 1;
    end
    if (expect_first && !first_offered && !halted && !observe_only && cycle == last_redirect_cycle + first_line_limit) begin
      lost_redirects++;
      fail($sformatf("no line offered %0d cycles after the redirect in cycle %0d to %h: the redirect was lost",
                     first_line_limit, last_redirect_cycle, first_address));
    end

    // miss requests
    if (miss_valid) begin
      miss_cycle[miss_address] = cycle;
      if (trace)
        $display("%0d: miss %h", cycle, miss_address);
      misses++;
      if (cycle < core_release_cycle + 64)
        fail($sformatf("miss request at %h during the invalidate walk after reset", miss_address));
      if (miss_address[1:0] != 0)
        fail($sformatf("miss address %h is not word aligned", miss_address));
      // the miss of a redirect sent during a walk is its first sign at the ports
      if (expect_first && !first_offered && first_line_floor >= 0 && miss_address == first_address) begin
        if (walk_seen || cycle < first_line_floor)
          fail($sformatf("miss at %h for the redirect in cycle %0d came in cycle %0d, before the walk started in cycle %0d ended",
                         miss_address, last_redirect_cycle, cycle, first_line_floor - 64));
        else
          walk_waits_checked++;
        first_line_floor = -1;
      end
      if (expect_miss && cycle > last_redirect_cycle + 1) begin
        if (miss_address != expect_miss_address)
          fail($sformatf("miss at %h after the redirect to %h, which was never filled", miss_address,
                         expect_miss_address));
        expect_miss = 0;
      end
      stream_active = 0;
      beat_offered = 0;
      answer_address = miss_address;
      answer_due = answer_pool_only && (!in_pool(miss_address) || probe_b) ? -1 :
                   cycle + random_range(decode_latency_min, decode_latency_max);
      unanswerable_since = word_index(miss_address) < 0 && miss_address != HALT_ADDRESS ? cycle : -1;
    end
    if (expect_miss && cycle > expect_miss_by) begin
      fail($sformatf("no miss request for the redirect to %h, which was never filled", expect_miss_address));
      expect_miss = 0;
    end
    if (latency_armed && expect_first && cycle > last_redirect_cycle + REDIRECT_LIMIT) begin
      fail($sformatf("no line on rename %0d cycles after the redirect in cycle %0d to %h", REDIRECT_LIMIT,
                     last_redirect_cycle, first_address));
      latency_armed = 0;
    end

    // branch unit: act on lines old enough that no kill can reach them
    while (pending.size() > 0 && int'(pending[0].cycle) + JUDGE_DELAY <= cycle)
      judge(pending.pop_front());
    if (!diverged && !halted && !directed_commit && position >= path_length && cycle > last_receive_cycle + 40 &&
        allocated.size() > 0 && trap_state == 0) begin
      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 3);
      redirects_divergence++;
    end

    // a miss outside the program is a fetch fault: the branch unit restarts fetch
    if (unanswerable_since >= 0 && cycle > unanswerable_since + 100 && !diverged && !halted &&
        allocated.size() > 0 && cycle > last_receive_cycle + 100) begin
      unanswerable_since = -1;
      lines_stale += pending.size();
      schedule_redirect(path_address(position), allocated[$], 1, 3, 0);
      redirects_fault++;
    end
    directed_events(drove);
    if (drove || cycle == inject_redirect_cycle) begin
      // the directed or injected redirect holds the port this cycle
    end else if (cycle == prologue_redirect_cycle && !diverged && allocated.size() > 0) begin
      schedule_redirect(path_address(position), allocated[$], 1, 0, 0);
      drive_redirect();
      redirects_divergence++;
    end else if (diverged && cycle >= redirect_due) begin
      drive_redirect();
    end else if (!diverged && !halted && !expect_first && exception_permille > 0 && allocated.size() > 0 &&
               pending.size() == 0 && chance_permille(exception_permille)) begin
      // with decode going on across redirects, an exception is sent in the
      // next cycle or later, so that decode can pause ahead of it
      schedule_redirect(path_address(position), allocated[$], 1, random_range(1, 3), continue_permille > 0);
      if (continue_permille == 0)
        drive_redirect();
      redirects_exception++;
    end else if (!diverged && !halted && cycle == aimed_redirect_cycle && allocated.size() > 0) begin
      // aimed at an override: the lines in rename are younger than the named one and are dropped
      if (aimed_kill_cycle >= 0)
        offset_after_kill[cycle - aimed_kill_cycle]++;
      if (aimed_line_cycle >= 0)
        offset_after_line[cycle - aimed_line_cycle]++;
      lines_stale += pending.size();
      schedule_redirect(path_address(position), allocated[$], 1, random_range(1, 3), 0);
      drive_redirect();
      redirects_exception++;
    end

    // retire
    if (cycle != inject_retire_cycle && allocated.size() > 0 && (retire_now || retire_allowed()) &&
        (retire_now || allocated.size() > retire_keep || halted) &&
        (retire_now || !retire_when_full || halted ||
         (allocated.size() + pending.size() >= DEPTH && cycle >= last_receive_cycle + 4 && cycle >= last_kill_cycle + 4)) &&
        (retire_now || int'(next_random() % 100) < retire_percent)) begin
      retire_t entry;
      entry = allocated.pop_front();
      if (predictor_check)
        model_update(int'(entry.checkpoint), entry.actual, entry.successor);
      if (trace)
        $display("%0d: retire checkpoint %0d taken %b target %h", cycle, entry.checkpoint, entry.actual,
                 entry.successor);
      last_retired_checkpoint = entry.checkpoint;
      retired_successor[entry.address] = entry.successor;
      retire_valid <= 1;
      retire_checkpoint <= entry.checkpoint;
      retire_taken <= entry.actual;
      retire_target <= entry.successor;
      retires++;
    end
    retire_now = 0;
    if (free_all_due) begin
      allocated.delete();
      free_all_due = 0;
    end
    if (restore_retired) begin
      model_history = model_retired_history;
      restore_retired = 0;
      retired_restores++;
    end

    // decode: answer misses, stream beats, offer one beat this cycle
    if (answer_due >= 0 && cycle >= answer_due && cycle >= quiet_until && !decode_hold) begin
      answer_due = -1;
      beat_offered = 0;
      start_stream(answer_address, stream_limit);
    end
    if (foreign_permille > 0 && !stream_active && !beat_offered && answer_due < 0 && cycle >= quiet_until &&
        !decode_hold && !halted && chance_permille(foreign_permille)) begin
      int region;
      int word;
      region = random_range(1, 3);
      word = 8 * random_range(0, 120);
      start_stream(word_address(region * 1024 + word), 8 * random_range(1, 2));
      stream_on_path = 0;
    end
    if (!beat_offered && stream_active && cycle >= quiet_until && !decode_hold) begin
      // a restart may drop a partial line only once the missed line is closed
      if (restart_permille > 0 && lines_built > stream_first_lines && chance_permille(restart_permille))
        stream_start = 1;
      build_beat();
    end
    if (beat_offered && cycle >= quiet_until && !decode_hold) begin
      fill_valid <= 1;
      fill_start <= beat_start;
      fill_address <= beat_address;
      fill_count <= beat_code;
      fill_uop <= beat_uops;
      fill_immediate <= beat_immediates;
      fill_kind <= beat_kinds;
      fill_taken <= beat_taken;
      if (fill_ready) begin
        if (trace)
          $display("%0d: beat %h count %0d start %b kinds %b taken %b", cycle, beat_address, beat_count, beat_start,
                   beat_kinds, beat_taken);
        accept_beat(beat_start, beat_address, beat_count, beat_kinds, beat_taken);
        fill_beats++;
        last_beat_cycle = cycle;
        beat_offered = 0;
      end
    end else begin
      fill_valid <= 0;
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("errors=%d", error_limit));
    trace = $test$plusargs("trace");
    random_state ^= seed * 64'h0000_0100_0000_01B3;
    apb_random_state ^= seed * 64'hC2B2_AE3D_27D4_EB4F;
    for (int i = 0; i < 8; i++) begin
      void'(next_random());
      void'(next_apb_random());
    end
    #(3.7);
    forever #(5.0) pclk = ~pclk;
  end

  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (!finished)
      cycle_step();

  // RESET OUTPUT CHECKS
  always @(negedge rst_n) begin
    #(0.01);
    if (fill_ready !== 1'b0 || rename_valid !== 1'b0 || miss_valid !== 1'b0 || rename_kill_valid !== 1'b0)
      fail("a core valid or ready output is not 0 right after rst_n fell");
  end

  always @(negedge presetn) begin
    #(0.01);
    if (apb_pready !== 1'b0)
      fail("apb_pready is not 0 right after presetn fell");
  end

  always @(negedge pclk)
    if (!presetn && apb_pready !== 1'b0)
      fail("apb_pready is 1 while presetn is asserted");

  // APB
  apb_op_t     apb_queue [$];
  int          apb_completed = 0;
  int          apb_dropped = 0;
  logic [31:0] apb_last_data;
  int          apb_state = 0;              // 0 idle, 1 setup, 2 access
  int          apb_waits = 0;
  apb_op_t     apb_current;
  int          apb_release_edges = 0;      // rising pclk edges since presetn rose
  int          apb_setup_edge = 0;         // the edge that ends the current setup phase
  int          apb_release_accesses [3];   // pclk register accesses by that edge, 1, 2 or later
  int          apb_edges = 0;              // rising pclk edges from the start
  int          apb_core_done_edge = -100;  // edge on which the last core register access completed
  bit          apb_first_after_apb = 0;    // no core register access since presetn rose
  bit          apb_first_after_core = 0;   // none since rst_n rose
  int          apb_current_first = 0;      // the current access is the first after presetn (1) or rst_n (2)
  int          apb_first_checks [3][4];    // first core register accesses by reset and setup edge, 1, 2, 3 or later
  int          apb_first_unchecked = 0;    // first after rst_n, but the acknowledge before it may still be high

  // The block leaves reset on the second rising edge after presetn rises and
  // answers from the third, so a setup phase that ends on edge 1 costs two
  // wait states and one that ends on edge 2 costs one.
  always @(posedge pclk) begin
    apb_edges++;
    if (!presetn)
      apb_release_edges = 0;
    else if (apb_release_edges < 1000)
      apb_release_edges++;
  end

  always @(negedge presetn)
    apb_first_after_apb = 1;

  always @(posedge rst_n)
    apb_first_after_core = 1;

  function automatic bit core_register(logic [11:0] addr);
    return addr[11:2] >= 10'h4 && addr[11:2] <= 10'hB;
  endfunction

  function automatic bit pclk_register(logic [11:0] addr);
    return addr[11:2] <= 10'h1;
  endfunction

  task automatic apb_push(logic [3:0] op, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                          logic [3:0] check, logic [31:0] expect_data, logic [31:0] mask, bit expect_error);
    apb_op_t item;
    item = '0;
    item.op = op;
    item.addr = addr;
    item.data = data;
    item.strobe = strobe;
    item.check = check;
    item.expect_data = expect_data;
    item.mask = mask;
    item.flags = {3'b0, expect_error};
    apb_queue.push_back(item);
  endtask

  function automatic logic [31:0] expected_status();
    return {18'h0, 6'(allocated.size()), 5'h0, 1'b1, error_expected, 1'b0};
  endfunction

  task automatic apb_check(apb_op_t item, logic [31:0] data, bit error);
    bit expect_error;
    logic [31:0] expect_data;
    expect_error = item.flags[0];
    if (item.check == CHECK_ANY_ERROR)
      return;
    if (error != expect_error) begin
      fail($sformatf("APB %s of %h answered pslverr %b, expected %b", item.op == APB_WRITE ? "write" : "read",
                     item.addr, error, expect_error));
      return;
    end
    if (item.op != APB_READ || expect_error)
      return;
    case (item.check)
      CHECK_DATA: expect_data = item.expect_data;
      CHECK_LINES: expect_data = 32'(lines_taken);
      CHECK_MISSES: expect_data = 32'(misses);
      CHECK_REDIRECTS: expect_data = 32'(redirects);
      CHECK_OVERRIDES: expect_data = 32'(kills);
      CHECK_STATUS: expect_data = expected_status();
      default: return;
    endcase
    if (item.check == CHECK_STATUS) begin
      if ((data & 32'h3F07) != expect_data)
        fail($sformatf("STATUS reads %h: walk_busy %b error %b miss_pending %b occupancy %0d; expected error %b miss_pending 1 occupancy %0d",
                       data, data[0], data[1], data[2], data[13:8], expect_data[1], expect_data[13:8]));
    end else if ((data & item.mask) != (expect_data & item.mask)) begin
      fail($sformatf("APB read of %h gives %h, expected %h (mask %h)", item.addr, data, expect_data, item.mask));
    end
  endtask

  always @(negedge pclk) begin
    if (!presetn) begin
      if (apb_state != 0)
        apb_dropped++;
      apb_state = 0;
      apb_psel <= 0;
      apb_penable <= 0;
    end else begin
      if (apb_state == 3) begin
        apb_psel <= 0;
        apb_penable <= 0;
        apb_state = 0;
      end
      case (apb_state)
        0: if (apb_queue.size() > 0) begin
             apb_current = apb_queue.pop_front();
             apb_psel <= 1;
             apb_penable <= 0;
             apb_pwrite <= apb_current.op == APB_WRITE;
             apb_paddr <= apb_current.addr;
             apb_pwdata <= apb_current.op == APB_WRITE ? apb_current.data : 32'(next_apb_random());
             apb_pstrb <= apb_current.op == APB_WRITE ? apb_current.strobe : 4'h0;
             apb_state = 1;
             apb_setup_edge = apb_release_edges + 1;
             apb_current_first = 0;
             if (!pclk_register(apb_current.addr)) begin
               if (apb_first_after_apb)
                 apb_current_first = 1;
               else if (apb_first_after_core && apb_edges + 1 >= apb_core_done_edge + 2)
                 apb_current_first = 2;
               else if (apb_first_after_core)
                 apb_first_unchecked++;
               apb_first_after_apb = 0;
               apb_first_after_core = 0;
             end
           end
        default: begin
          // pready is a register output, so the value here is the one the
          // coming rising edge samples in the access phase
          if (apb_state == 1) begin
            apb_penable <= 1;
            apb_waits = 0;
            apb_state = 2;
          end else begin
            apb_waits++;
          end
          if (apb_pready) begin
            apb_last_data = apb_prdata;
            if (pclk_register(apb_current.addr)) begin
              int expect_waits;
              expect_waits = apb_setup_edge <= 1 ? 2 : apb_setup_edge == 2 ? 1 : 0;
              apb_release_accesses[apb_setup_edge < 3 ? apb_setup_edge : 0]++;
              if (apb_waits != expect_waits)
                fail($sformatf("APB access to %h with its setup phase ending on pclk edge %0d after presetn rose took %0d wait states, expected %0d",
                               apb_current.addr, apb_setup_edge, apb_waits, expect_waits));
            end else begin
              apb_core_done_edge = apb_edges + 1;
            end

            // the first core register access after a reset, with no acknowledge left high
            if (apb_current_first > 0) begin
              int expect_waits;
              expect_waits = apb_current_first == 2 || apb_setup_edge >= 3 ? 3 : (apb_setup_edge == 2 ? 4 : 5);
              apb_first_checks[apb_current_first][apb_current_first == 2 || apb_setup_edge >= 3 ? 3 : apb_setup_edge]++;
              if (apb_waits != expect_waits)
                fail($sformatf("first core register access to %h after %s rose, with its setup phase on pclk edge %0d after presetn rose, took %0d wait states, expected %0d",
                               apb_current.addr, apb_current_first == 1 ? "presetn" : "rst_n", apb_setup_edge, apb_waits,
                               expect_waits));
            end
            if (trace)
              $display("%0d: APB %s of %h answered after %0d wait states, pslverr %b", cycle,
                       apb_current.op == APB_WRITE ? "write" : "read", apb_current.addr, apb_waits, apb_pslverr);
            apb_check(apb_current, apb_prdata, apb_pslverr);
            apb_completed++;
            apb_state = 3;
          end else if (apb_waits == APB_CORE_LIMIT + 1) begin
            fail($sformatf("APB access to %h not answered within %0d pclk cycles", apb_current.addr,
                           APB_CORE_LIMIT));
          end
        end
      endcase
    end
  end

  task automatic apb_wait_all(int limit_ns);
    int waited;
    waited = 0;
    while ((apb_queue.size() > 0 || apb_state != 0) && waited < limit_ns) begin
      #(10.0);
      waited += 10;
    end
    if (waited >= limit_ns)
      fail("APB script did not finish");
  endtask

  // RUN CONTROL
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", cycles_before + cycle);
    if (kept_failures > 0)
      $display("silent wrong paths after a plain micro-op: %0d, %0d of them at the retired successor of a line with the same target tag",
               kept_failures, kept_aliases);
    if (other_errors > 0 && kept_failures > 0)
      $display("first error of the other checks: %s", first_other_error);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish(0);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset(int cycles);
    #(period_ns * 0.3);
    rst_n = 0;
    core_in_reset = 1;
    traffic = 0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1;
    core_release_cycle = cycle + 2;
    walk_from = core_release_cycle;
    walk_command = 0;
    walk_seen = 1;
    @(posedge clk);
    @(posedge clk);
    core_in_reset = 0;
  endtask

  task automatic forget_core_state();
    pending.delete();
    allocated.delete();
    kept_valid = 0;
    free_all_due = 0;
    retire_now = 0;
    first_offered = 0;
    diverged = 0;
    expect_first = 0;
    expect_miss = 0;
    latency_armed = 0;
    last_checkpoint = -1;
    flush_until = -1;
    stream_active = 0;
    answer_due = -1;
    beat_offered = 0;
    fill_valid <= 0;
    clear_cache_model();
    lines_taken = 0;
    misses = 0;
    redirects = 0;
    kills = 0;
    error_expected = 0;
  endtask

  task automatic wait_fill_ready();
    int waited;
    waited = 0;
    while (fill_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400)
      fail("fill_ready never rose after the invalidate walk");
  endtask

  bit prefilling = 0;                      // decode streams the whole path before the first redirect

  task automatic start_traffic();
    wait_fill_ready();
    @(posedge clk);
    if (prefill) begin
      start_stream(path_address(position), PATH_LIMIT);
      prefilling = 1;
      traffic = 1;
      while (stream_active || beat_offered)
        @(posedge clk);
      wait_cycles(40);
      prefilling = 0;
    end
    // the predictor clears its tables for 256 cycles after the core reset
    if (predictor_check)
      while (cycle < core_release_cycle + 260)
        @(posedge clk);
    traffic = 1;
    @(posedge clk);
    send_boot_redirect();
  endtask

  task automatic wait_halt(int limit);
    int start;
    start = cycle;
    while (!halted && cycle - start < limit && !finished)
      @(posedge clk);
    if (!halted)
      fail($sformatf("the true path was not finished after %0d cycles (at micro-op %0d of %0d)", limit, position,
                     path_length));
    wait_cycles(30);
    if (!finished && misses_expected > 0 && expect_miss)
      fail("no miss request for the halt address");
    while (allocated.size() > 0 && !finished)
      @(posedge clk);
    wait_cycles(20);
  endtask

  task automatic final_checks();
    apb_push(APB_READ, 12'h018, 0, 0, CHECK_STATUS, 0, 32'hFFFF_FFFF, 0);
    apb_push(APB_READ, 12'h020, 0, 0, CHECK_LINES, 0, 32'hFFFF_FFFF, 0);
    apb_push(APB_READ, 12'h028, 0, 0, CHECK_MISSES, 0, 32'hFFFF_FFFF, 0);
    apb_push(APB_READ, 12'h02C, 0, 0, CHECK_REDIRECTS, 0, 32'hFFFF_FFFF, 0);
    apb_push(APB_READ, 12'h024, 0, 0, CHECK_OVERRIDES, 0, 32'hFFFF_FFFF, 0);
    apb_wait_all(5000);
  endtask

  task automatic report();
    $display("lines: taken %0d, committed %0d, wrong path %0d, discarded at redirects %0d, killed %0d",
             lines_taken, lines_committed, lines_wrong, lines_stale, lines_killed);
    $display("micro-ops committed %0d of %0d; misses %0d; redirects %0d (%0d on divergence, %0d exceptions, %0d fetch faults); kills %0d; retires %0d",
             uops_committed, path_length, misses, redirects, redirects_divergence, redirects_exception, redirects_fault,
             kills, retires);
    $display("lines built %0d (eight %0d, before a third branch %0d, after an indirect %0d), beats closing two lines %0d",
             lines_built, lines_built_eight, lines_built_third, lines_built_indirect, beats_closing_two);
    $display("lines built after a jump %0d, after a taken branch %0d; kept lines checked after a plain end %0d",
             lines_built_jump, lines_built_taken, kept_sequential);
    $display("redirects naming no line %0d (%0d with a retire in the same cycle); history restored from retired lines %0d",
             restarts_unnamed, restarts_unnamed_retire, retired_restores);
    $display("largest kill latency %0d cycles; largest checked redirect latency %0d cycles; %0d illegal numbers sent",
             kill_latency_max, redirect_latency_max_seen, illegal_events);
    $display("rename ready drops after two lines in two cycles %0d; long drops %0d; kills in the cycle after their line %0d",
             full_rate_drops, long_drops, kills_after_take);
    $display("lines that overrode before held on the port %0d; kills sent with the port idle and rename ready low %0d, %0d of them after a hold",
             prone_holds, kill_drops, kill_drops_held);
    $display("decode streams that went on across a redirect %0d", streams_continued);
    $display("lines after a plain end not at the next address %0d: %0d overridden, %0d kept; overrides with override_enable at 0 %0d",
             stale_windows, stale_overrides, stale_missed, plain_overrides_off);
    if (predictor_check)
      $display("predictor model: %0d lines checked, %0d overrides, %0d agreeing targets and %0d plain ends at the next address as predicted, %0d restarts with pointers off; providers %0d %0d %0d %0d %0d; %0d allocations",
               model_checks, model_overrides, model_agreements, model_plain_agreements, model_waits, model_providers[0], model_providers[1],
               model_providers[2], model_providers[3], model_providers[4], model_allocations);
    if (predictor_check)
      $display("prediction reads displaced by updates: bimodal %0d, T1 to T4 %0d %0d %0d %0d, target banks %0d %0d; target updates left out for a displaced read %0d (%0d that change the row's line or successor, %0d such rows read next with pointers off), other table writes left out %0d",
               displaced_reads[0], displaced_reads[1], displaced_reads[2], displaced_reads[3], displaced_reads[4],
               displaced_reads[5], displaced_reads[6], guard_skips, guard_new, guard_read, lost_skips);
    if (predictor_check)
      $display("lines read with an update due while rename_ready had fallen, taken as read two cycles before rename: %0d",
               inexact_reads);
  endtask

  // TESTS
  task automatic configure();
    case (test_name)
      "workload": begin
        stream_limit = 400;
        measure_from_uop = 40 * 128;
        measure_cycles = 3000;
        check_redirect_latency = 1;
        max_cycles = 12000;
      end
      "training": begin
        stream_limit = 200;
        training_lines = 13;
        check_redirect_latency = 1;
        max_cycles = 12000;
      end
      "backpressure": begin
        ready_drop_percent = 35;
        long_drop_permille = 4;
        retire_percent = 80;
        beat_min = 1;
        stream_limit = 64;
        flush_permille = 3;
        minimum_flush_windows = 20;
        minimum_full_rate_drops = 40;      // 20 for each pass over the program
        prone_hold_min = 10;
        prone_hold_max = 16;
        drop_at_kill = 1;
        minimum_kill_drops = 4;
        max_cycles = 80000;
      end
      "fill_replace": begin
        stream_limit = 300;
        foreign_permille = 40;
        max_cycles = 70000;
      end
      "overrides": begin
        stream_limit = 100;
        minimum_kills = 100;               // in each phase
        max_cycles = 90000;
      end
      "resets": begin
        continue_permille = 1000;          // misses first, then resets_phase
        minimum_continued = 3;
        decode_latency_min = 1;
        decode_latency_max = 24;
        restart_permille = 30;
        exception_permille = 3;
        beat_min = 1;
        stream_limit = 24;
        max_cycles = 80000;
      end
      "lines": begin
        prefill = 1;
        beat_min = 1;
        beat_codes = 1;
        stream_limit = 64;
        check_redirect_latency = 1;
        max_cycles = 40000;
      end
      "registers": begin
        stream_limit = 200;
        max_cycles = 30000;
      end
      "predictor": begin
        stream_limit = 56;                 // the prologue, so that decode builds no second copy of it
        predictor_check = 1;
        retire_when_full = 1;
        prologue_lines = 7;
        minimum_kills = 10;
        max_cycles = 120000;
      end
      "override_wait": begin
        stream_limit = 32;                 // one pass, so line A is built with its branch not taken
        predictor_check = 1;
        retire_when_full = 1;
        hold_address_valid = 1;
        hold_address = word_address(72);
        max_cycles = 30000;
      end
      "trap_redirect": begin
        predictor_check = 1;
        retire_when_full = 1;
        trap_permille = 300;
        boot_kind = 2;
        stream_limit = 64;
        max_cycles = 60000;
      end
      "walk_override": begin
        stream_limit = 24;                 // one pass of the loop for each miss
        loop_lines = 3;
        max_cycles = 40000;
      end
      "walk_kill": begin
        stream_limit = 32;
        loop_lines = 4;
        restart_skip = 1;
        max_cycles = 50000;
      end
      "walk_redirect": begin
        directed_commit = 1;               // the lookup sweep, before the walks
        answer_pool_only = 1;
        stream_limit = 8;
        first_line_limit = 400;
        max_cycles = 140000;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic boot();
    rst_n = 0;
    presetn = 0;
    core_in_reset = 1;
    #(25.0);
    presetn = 1;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1;
    core_release_cycle = cycle + 2;
    walk_from = core_release_cycle;
    walk_command = 0;
    walk_seen = 1;
    @(posedge clk);
    @(posedge clk);
    core_in_reset = 0;
  endtask

  task automatic run_path_test();
    boot();
    start_traffic();
    wait_halt(max_cycles);
    final_checks();
  endtask

  // After the loop runs at one line a cycle, redirects of kinds 1 and 2 name
  // the youngest committed line, which trains nothing.  The named line must
  // have been followed by its successor in the cycle after it on its last
  // visit, so that its pointer was followable.  Kind 1 resumes at its
  // successor and kind 2 at the oldest unretired line, so retires are held
  // for a few lines first to keep that restart off the named line.
  task automatic run_training();
    retire_t named;
    int kind;
    boot();
    keep_enabled = 1;
    start_traffic();
    while (training_done_cycle < 0 && !halted && !finished)
      @(posedge clk);
    for (int trial = 0; trial < 10 && !halted && !finished; trial++) begin
      kind = trial % 2 == 0 ? 1 : 2;
      wait_cycles(random_range(30, 60));
      while ((diverged || expect_first || keep_state != 0 || allocated.size() == 0) && !halted && !finished)
        @(posedge clk);
      if (kind == 2) begin
        retire_hold = 1;
        wait_cycles(random_range(4, 8));
      end
      settle_cycle();
      if (diverged || expect_first || halted || allocated.size() == 0 || position >= path_length ||
          !followed_by.exists(allocated[$].address) || followed_by[allocated[$].address] != allocated[$].successor) begin
        retire_hold = 0;
        continue;
      end
      named = allocated[$];
      keep_kind = kind;
      directed_redirect(path_address(position), keep_kind);
      if (keep_kind == 2) begin
        next_redirect_checkpoint = named.checkpoint;
        next_redirect_taken = named.actual;
      end
      @(negedge clk);
      #(0.05);
      retire_hold = 0;
      keep_address = named.address;
      keep_successor = named.successor;
      keep_state = 1;
    end
    while (keep_state != 0 && !halted && !finished)
      @(posedge clk);
    keep_state = 0;

    // In the loop of five lines, redirects of kind 0 name a committed visit
    // of a line that came right after its predecessor and was followed, so
    // that its entry holds the path hash of its next visits.  The redirect
    // goes in while the loop indexes the next visit of that line, so that the
    // restart looks up its successor with the same path hash, and the pointer
    // of the successor is followed.  Every entry is named with path hash 3 and
    // with 0, so each stored path bit is seen at 1 and at 0.  The named line
    // comes back four cycles after the lookup, so its pointer writes must go
    // out at once.
    while (!halted && !finished && path_index[position] < 1024)
      @(posedge clk);
    retire_keep = 8;
    while (!halted && !finished && position < path_length - 400 && !zero_done()) begin
      int path;
      int entry;
      int found;
      logic [47:0] indexed;
      while ((diverged || expect_first || zero_state != 0) && !halted && !finished)
        @(posedge clk);
      settle_cycle();
      if (diverged || expect_first || halted || rename_valid !== 1'b1 || position >= path_length)
        continue;

      // the line that the loop indexes now, three after the one on the port
      indexed = rename_address;
      for (int step = 0; step < 3; step++)
        if (followed_by.exists(indexed) && followed_by[indexed] != '0)
          indexed = followed_by[indexed];
        else
          indexed = '0;
      found = -1;
      for (int i = allocated.size() - 1; i >= 0 && found < 0; i--)
        if (allocated[i].address == indexed)
          found = i;
      if (found < 0 || found == allocated.size() - 1 || !visit_path.exists(indexed) || followed_by[indexed] != allocated[found].successor)
        continue;
      named = allocated[found];
      entry = int'(named.checkpoint);
      path = visit_path[indexed];
      if (!(path == 3 && zero_checked[entry][1] == 0) && !(path == 0 && zero_checked[entry][0] == 0))
        continue;

      // the younger committed lines go back to the branch unit
      uops_committed -= position - int'(allocated[found + 1].start);
      position = int'(allocated[found + 1].start);
      while (allocated.size() > found + 1)
        void'(allocated.pop_back());
      schedule_redirect(path_address(position), named, 1, 0, 0);
      @(negedge clk);
      #(0.05);
      zero_address = named.address;
      zero_successor = named.successor;
      zero_path = path;
      zero_entry = entry;
      zero_state = 1;
    end
    retire_keep = 1;
    while (zero_state != 0 && !halted && !finished)
      @(posedge clk);
    zero_state = 0;
    wait_halt(max_cycles);
    final_checks();
  endtask

  task automatic check_status_error(bit expect_set);
    error_expected = expect_set;
    apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, {30'h0, expect_set, 1'b0}, 32'h2, 0);
    apb_wait_all(2000);
  endtask

  task automatic clear_status_error();
    apb_push(APB_WRITE, 12'h014, 32'h2, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    error_expected = 0;
  endtask

  task automatic illegal_rounds();
    for (int round = 0; round < 6 && !halted; round++) begin
      wait_cycles(random_range(300, 700));
      if (halted)
        break;
      // retires: not the oldest, beyond the depth, below the depth but free;
      // redirects: 63, beyond the depth, below the depth but free
      if (round % 2 == 0) begin
        inject_retire_cycle = cycle + 2;
        inject_retire_mode = round == 0 ? 2 : (round == 4 ? 1 : 0);
        inject_retire_checkpoint = 6'(DEPTH + 3);
      end else begin
        inject_redirect_cycle = cycle + 2;
        inject_redirect_mode = round == 5;
        inject_redirect_address = word_address(7);
        inject_redirect_checkpoint = round == 1 ? 6'd63 : 6'(DEPTH + round % 8);
      end
      wait_cycles(4);
      while ((cycle <= inject_retire_cycle || cycle <= inject_redirect_cycle) && !halted)
        @(posedge clk);
      wait_cycles(4);
      check_status_error(1);
      clear_status_error();
    end
  endtask

  // Overrides and illegal numbers for 120 passes of the program, then 80
  // more with exceptions, some of them aimed at an override.
  task automatic run_overrides();
    int first_kills;
    boot();
    // first cycle after the core leaves reset: a retire with nothing allocated
    inject_retire_cycle = core_release_cycle;
    inject_retire_checkpoint = 6'd0;
    traffic = 1;
    wait_cycles(4);
    check_status_error(1);
    clear_status_error();
    check_status_error(0);
    start_traffic();
    illegal_rounds();
    while (!halted && !finished && position < path_length * 120 / 200)
      @(posedge clk);
    first_kills = kills;
    if (first_kills < minimum_kills)
      fail($sformatf("only %0d overrides before the exceptions, fewer than %0d", first_kills, minimum_kills));

    exception_permille = 8;
    minimum_offsets = 1;
    illegal_rounds();
    wait_halt(max_cycles);
    final_checks();
    $display("overrides %0d before the exceptions, %0d with them", first_kills, kills - first_kills);
    if (kills - first_kills < minimum_kills)
      fail($sformatf("only %0d overrides with exceptions, fewer than %0d", kills - first_kills, minimum_kills));
  endtask

  task automatic run_registers();
    boot();
    for (int i = 0; i < 256 && apb_script[i][127:124] != APB_END; i++) begin
      apb_op_t item;
      item = '0;
      item.op = apb_script[i][127:124];
      item.flags = apb_script[i][123:120];
      item.addr = apb_script[i][119:108];
      item.strobe = apb_script[i][107:104];
      item.data = apb_script[i][103:72];
      item.expect_data = apb_script[i][71:40];
      item.mask = apb_script[i][39:8];
      item.check = CHECK_DATA;
      apb_queue.push_back(item);
    end
    apb_wait_all(20000);

    // With clk slowed to 6 ns, a core access that follows another at once
    // starts while the acknowledge of the first has not yet fallen.
    begin
      real saved_period;
      saved_period = period_ns;
      period_ns = 6.0;
      wait_cycles(4);
      apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, 32'h3, 32'h3, 0);
      apb_push(APB_WRITE, 12'h010, 32'h3, 4'h1, CHECK_NONE, 0, 0, 0);
      apb_push(APB_READ, 12'h028, 0, 0, CHECK_DATA, 32'h0, 32'hFFFF_FFFF, 0);
      apb_wait_all(3000);
      period_ns = saved_period;
      wait_cycles(4);
    end
    start_traffic();
    wait_cycles(1500);

    // pointer_enable off: no line follows its predecessor in the next cycle
    if (back_to_back == 0)
      fail("no line followed its predecessor in the next cycle before pointer_enable was cleared");
    apb_push(APB_WRITE, 12'h010, 32'h2, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    no_back_to_back_from = cycle + 12;
    no_back_to_back = 1;
    wait_cycles(800);
    no_back_to_back = 0;

    // override_enable off: no kills
    if (kills == 0)
      fail("no override before override_enable was cleared, so the check below proves nothing");
    apb_push(APB_WRITE, 12'h010, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    no_kills_from = cycle + 12;
    no_kills = 1;
    wait_cycles(800);
    no_kills = 0;
    apb_push(APB_WRITE, 12'h010, 32'h3, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, 32'h3, 32'h3, 0);
    apb_wait_all(2000);

    // invalidate walk in mid-traffic, then a restart that must miss
    decode_quiet();
    quiet_until = cycle + 100000;
    wait_cycles(30);
    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    traffic = 0;
    wait_cycles(10);
    lines_stale += pending.size();
    pending.delete();
    clear_cache_model();
    wait_fill_ready();
    quiet_until = cycle;
    traffic = 1;
    @(posedge clk);
    send_boot_redirect();
    wait_halt(max_cycles);
    final_checks();
  endtask

  // The loop starts with pointers off for twelve passes of copy 0, so that
  // bimodal counters choose the successors that are checked, and keeps them
  // on for the rest of that long visit, which trains the tagged tables and
  // checks overrides.  Pointers are off again for the first visits of the
  // other copies, whose rows are new, and on for the second round.  With
  // pointers off the branch unit retires as soon as it can, so updates
  // displace prediction reads.  With pointers on it retires only while fetch
  // waits for a free checkpoint, so lines wait for their successors with
  // their verify results held.
  function automatic int path_visit(int index, int visit, int from);
    int seen;
    seen = 0;
    for (int p = from; p < path_length; p++)
      if (path_index[p] == index) begin
        seen++;
        if (seen == visit)
          return p;
      end
    return path_length;
  endfunction

  task automatic set_pointers(bit enable);
    if (enable)
      pointer_off_from = -1;
    apb_push(APB_WRITE, 12'h010, {30'h0, 1'b1, enable}, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    if (!enable)
      pointer_off_from = cycle + 10;
  endtask

  task automatic run_predictor();
    int loop_start;
    int phase_end [4];

    loop_start = path_index[0] + 8 * prologue_lines;
    phase_end[0] = path_visit(loop_start, 1, 0);
    phase_end[1] = path_visit(loop_start, 13, 0);
    phase_end[2] = phase_end[1];
    while (phase_end[2] < path_length && path_index[phase_end[2]] < 256)
      phase_end[2]++;
    phase_end[3] = path_visit(loop_start, 1, phase_end[2]);
    if (phase_end[3] >= path_length)
      fail("the predictor path has no second round");

    boot();
    start_traffic();
    for (int phase = 0; phase < 4 && !halted && !finished; phase++) begin
      while (!halted && !finished && position < phase_end[phase])
        @(posedge clk);
      retire_when_full = phase % 2 == 1;
      set_pointers(phase % 2 == 1);
    end
    wait_halt(max_cycles);
    final_checks();
  endtask

  logic [31:0] control_after_reset;

  // Misses for the first 8000 micro-ops of the path, from a cold cache:
  // decode answers late, restarts its stream and goes on across exceptions.
  // Then core and APB resets in mid-traffic, with rename ready dropped at
  // random, for the other 9000.
  task automatic resets_phase();
    continue_permille = 0;
    decode_latency_min = 2;
    decode_latency_max = 2;
    restart_permille = 0;
    exception_permille = 0;
    ready_drop_percent = 10;
    stream_limit = 48;
  endtask

  task automatic run_resets();
    boot();
    start_traffic();
    while (!halted && !finished && position < path_length * 8 / 17)
      @(posedge clk);
    resets_phase();
    for (int round = 0; round < 2; round++) begin
      wait_cycles(random_range(600, 1200));
      if (halted)
        break;

      // core reset alone, with an APB access to a core register during it
      fork
        core_reset(120);
        begin
          #(40.0);
          apb_push(APB_READ, 12'h018, 0, 0, CHECK_DATA, 0, 0, 1);
          apb_push(APB_READ, 12'h004, 0, 0, CHECK_NONE, 0, 0, 0);
        end
      join
      // first cycle after the core leaves reset: a retire with nothing
      // allocated, the redirect that restarts fetch, a beat, rename ready
      // and an APB access to a core register
      forget_core_state();
      traffic = 1;
      inject_retire_cycle = core_release_cycle;
      inject_retire_checkpoint = 6'd0;
      begin
        retire_t none;
        none = '0;
        schedule_redirect(path_address(position), none, 0, 1, 0);
        boot_cycle = cycle;
      end
      start_stream(path_address(position), stream_limit);
      quiet_until = cycle;
      apb_push(APB_READ, 12'h020, 0, 0, CHECK_DATA, 32'h0, 32'hFFFF_FFFF, 0);
      wait_cycles(100);
      apb_wait_all(2000);
      check_status_error(1);
      clear_status_error();

      wait_cycles(random_range(400, 900));
      if (halted)
        break;

      // APB reset alone, dropping a CONTROL write in progress
      apb_push(APB_WRITE, 12'h004, 32'hA5A5_5A5A, 4'hF, CHECK_NONE, 0, 0, 0);
      apb_wait_all(2000);
      apb_push(APB_WRITE, 12'h010, 32'h1, 4'h1, CHECK_ANY_ERROR, 0, 0, 0);
      #(12.0 + 3.0 * round);
      presetn = 0;
      #(35.0);

      // The ID read starts at the first falling edge after the release, so its
      // setup phase ends on the first rising edge in round 0 and on the second in round 1.
      @(posedge pclk);
      #(round == 0 ? 1.0 : 6.0);
      presetn = 1;
      apb_push(APB_READ, 12'h000, 0, 0, CHECK_DATA, ID_VALUE, 32'hFFFF_FFFF, 0);
      apb_push(APB_READ, 12'h004, 0, 0, CHECK_DATA, 32'h0, 32'hFFFF_FFFF, 0);
      apb_push(APB_READ, 12'h010, 0, 0, CHECK_NONE, 0, 0, 0);
      apb_wait_all(3000);
      control_after_reset = apb_last_data;
      if (control_after_reset[1:0] != 2'b11 && control_after_reset[1:0] != 2'b01)
        fail($sformatf("CONTROL reads %h after the dropped write of 1", control_after_reset));
      #(300.0);
      apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, control_after_reset, 32'h3, 0);
      apb_push(APB_WRITE, 12'h010, 32'h3, 4'h1, CHECK_NONE, 0, 0, 0);
      apb_wait_all(3000);

      // APB reset released 1 ns before a pclk edge, with a core register read first.  Its
      // setup phase ends on the second edge, and the core side leaves reset after the first.
      #(100.0);
      presetn = 0;
      #(35.0);
      @(posedge pclk);
      #(9.0);
      presetn = 1;
      apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, 32'h3, 32'h3, 0);
      apb_push(APB_READ, 12'h000, 0, 0, CHECK_DATA, ID_VALUE, 32'hFFFF_FFFF, 0);
      apb_wait_all(3000);
    end

    wait_halt(max_cycles);
    final_checks();
    if (apb_dropped == 0)
      fail("no APB access was in progress when presetn fell");

    if (apb_release_accesses[1] == 0 || apb_release_accesses[2] == 0)
      fail($sformatf("ID and SCRATCH reads with the setup phase on release edge 1: %0d, on edge 2: %0d; both are needed",
                     apb_release_accesses[1], apb_release_accesses[2]));
    $display("first core register accesses after presetn with the setup phase on edge 2: %0d, later: %0d; after rst_n: %0d, %0d not judged",
             apb_first_checks[1][2], apb_first_checks[1][3], apb_first_checks[2][3], apb_first_unchecked);
    if (apb_first_checks[1][2] < 2 || apb_first_checks[1][3] < 2 || apb_first_checks[2][3] < 2)
      fail("too few first core register accesses after a reset were timed");

    // Last core reset, with only a redirect in the first cycle after it.  It
    // names checkpoint 63 while nothing is allocated, so it starts fetch with
    // no error.  Its address lies outside the program and its miss stays open.
    core_reset(40);
    forget_core_state();
    observe_only = 1;
    traffic = 1;
    inject_redirect_cycle = core_release_cycle;
    inject_redirect_checkpoint = 6'd63;
    inject_redirect_address = HALT_ADDRESS;
    inject_redirect_starts = 1;
    wait_cycles(300);
    if (lines_taken != 0 || misses != 1)
      fail($sformatf("a redirect to %h with nothing allocated gave %0d misses and %0d lines, expected one miss",
                     HALT_ADDRESS, misses, lines_taken));
    final_checks();

    // The same in test mode, where scan_mode bypasses the reset synchronizer
    // and the core leaves reset with rst_n itself.
    scan_mode = 1;
    #(period_ns * 0.3);
    rst_n = 0;
    core_in_reset = 1;
    traffic = 0;
    wait_cycles(20);
    @(negedge clk);
    rst_n = 1;
    core_release_cycle = cycle + 1;
    @(posedge clk);
    core_in_reset = 0;
    forget_core_state();
    traffic = 1;
    inject_redirect_cycle = core_release_cycle;
    wait_cycles(300);
    if (lines_taken != 0 || misses != 1)
      fail($sformatf("in test mode a redirect to %h with nothing allocated gave %0d misses and %0d lines, expected one miss",
                     HALT_ADDRESS, misses, lines_taken));
    final_checks();
  endtask

  // DIRECTED RUN TASKS
  task automatic directed_redirect(logic [47:0] address, int kind);
    retire_t none;
    none = '0;
    if (allocated.size() > 0)
      schedule_redirect(address, allocated[$], 1, kind, 0);
    else
      schedule_redirect(address, none, 0, kind, 0);
  endtask

  task automatic settle_cycle();
    @(posedge clk);
    #(0.05);
  endtask

  // Redirects to a line and waits until it is offered or has missed, and
  // until the branch unit has taken it.
  task automatic lookup_visit(logic [47:0] address, output bit missed);
    int pin;
    settle_cycle();
    directed_redirect(address, 1);
    @(negedge clk);
    #(0.05);
    pin = last_redirect_cycle;
    while (!first_offered && cycle < pin + first_line_limit + 2 && !finished)
      settle_cycle();
    missed = miss_cycle.exists(address) && miss_cycle[address] >= pin;
    wait_cycles(14);
  endtask

  // Four lines of one set that miss in turn after reset, each fetched right
  // after its fill, take the set's four ways whatever the pseudo-LRU bits
  // held, and the first and third share a half of the tree, as do the second
  // and fourth.  After they are fetched again in a given order, the root
  // points away from the half of the last one, and the other half points
  // away from whichever of its two lines came later, so a fifth line of the
  // set replaces the earlier one.  The probes visit the lines that stay
  // first, because a miss is answered and refills the set.
  task automatic victim_order(int set, int first, int second, int third, int fourth);
    logic [47:0] set_line [5];
    int          visits [4];
    int          victim;
    int          half_last;
    int          position_of [4];
    bit          missed;

    visits = '{first, second, third, fourth};
    for (int i = 0; i < 4; i++)
      position_of[visits[i]] = i;
    half_last = visits[3] % 2;
    victim = position_of[1 - half_last] < position_of[3 - half_last] ? 1 - half_last : 3 - half_last;
    for (int i = 0; i < 5; i++)
      set_line[i] = set == 16 ? pool_address[i + 1] : word_address((i / 2) * 1024 + 768 + set + 64 * (i % 2));
    for (int i = 0; i < 4; i++) begin
      lookup_visit(set_line[i], missed);
      if (!missed)
        fail($sformatf("line %h hit in its first visit after reset", set_line[i]));
    end
    for (int i = 0; i < 4; i++) begin
      lookup_visit(set_line[visits[i]], missed);
      if (missed)
        fail($sformatf("line %0d of set %0d (%h) missed after four lines of the set were filled and fetched in turn",
                       visits[i], set, set_line[visits[i]]));
    end
    write_waiting(set, set_line[4]);
    for (int i = 0; i < 4; i++) begin
      int probe;
      probe = i < victim ? i : (i < 3 ? i + 1 : victim);
      lookup_visit(set_line[probe], missed);
      if (missed != (probe == victim))
        fail($sformatf("line %0d of set %0d (%h) %s after a fifth line was written with the lines fetched in the order %0d, %0d, %0d, %0d; line %0d is the victim",
                       probe, set, set_line[probe], missed ? "missed" : "hit", first, second, third, fourth, victim));
      else
        victims_checked++;
    end
  endtask

  // A fill write makes its line the most recently used of the set, so four
  // new lines written one after another with no fetch between take the
  // four ways, as four fetched lines do.  A write that left the bits of its
  // half unchanged would send a later write of the four onto an earlier one.
  // Four lines are filled and fetched first, so that all four must then miss.
  task automatic write_four(int set);
    logic [47:0] set_line [8];
    bit          missed;

    for (int i = 0; i < 8; i++)
      set_line[i] = word_address((i / 2) * 1024 + 896 + set + 64 * (i % 2));
    for (int i = 0; i < 4; i++) begin
      lookup_visit(set_line[i], missed);
      if (!missed)
        fail($sformatf("line %h hit in its first visit", set_line[i]));
    end
    for (int i = 4; i < 8; i++)
      write_waiting(set, set_line[i]);

    // the written lines first, then the four they replaced
    for (int i = 4; i < 12; i++) begin
      lookup_visit(set_line[i % 8], missed);
      if (missed != (i >= 8))
        fail($sformatf("line %0d of set %0d (%h) %s after lines 4 to 7 were written with no fetch between",
                       i % 8, set, set_line[i % 8], missed ? "missed" : "hit"));
      else
        writes_checked++;
    end
  endtask

  // Writes one line of a set while the loop waits on a miss that decode
  // leaves open.  The victim checks rely on the stream closing exactly this
  // line in the set and on no line of the set being fetched meanwhile.
  task automatic write_waiting(int set, logic [47:0] address);
    int from;
    settle_cycle();
    from = cycle;
    start_stream(address, 8);
    quiet_until = cycle;
    while ((stream_active || beat_offered) && !finished)
      settle_cycle();
    wait_cycles(20);
    if (!built_cycle.exists(address) || built_cycle[address] < from || set_fill_cycle[set] != built_cycle[address])
      fail($sformatf("the stream from %h did not close that line as the last of set %0d", address, set));
    foreach (delivered_cycle[line_address])
      if (line_address[7:2] == set && delivered_cycle[line_address] >= from)
        fail($sformatf("line %h of set %0d was fetched while line %h was written", line_address, set, address));
  endtask

  // Each trial makes line A present in its set, as the victim of the set,
  // writes line B into the same set from decode while the loop waits on a
  // miss, and redirects to A or to B a number of cycles after the beat that
  // closes B.  A lookup that reads the set before B's write finds A and
  // misses B, and one after it, or held by it, misses A and finds B, so at
  // every offset exactly one of the two is found, and A is never delivered
  // with B's data.  The probes of B come first and find the offset at which
  // lookups first see the write, wherever it lies; the probes of A then cover
  // four offsets on each side of it.  Decode leaves B's miss unanswered, so
  // that B is written once.
  bit          probe_b = 0;                 // decode does not answer a miss of B

  task automatic lookup_trial(logic [47:0] line_a, int offset, bit of_b, output int outcome);
    int order [7];
    int passes;
    bit clean;
    bit missed;
    bit probe_missed;
    int last_beat;
    int pin;
    logic [47:0] probe;
    logic [47:0] line_b;

    for (int i = 0; i < 7; i++)
      order[i] = i + 1;
    for (int i = 6; i > 0; i--) begin
      int j;
      int swap;
      j = random_range(0, i);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end

    // A, then three others of its set, until the three others all hit, so
    // that nothing was written into the set after A was delivered
    passes = 0;
    do begin
      lookup_visit(line_a, missed);
      clean = 1;
      for (int i = 0; i < 3; i++) begin
        lookup_visit(pool_address[order[i]], missed);
        if (missed)
          clean = 0;
      end
      passes++;
    end while (!clean && passes < 4 && !finished);

    // line B of the same set while the loop waits on a miss that decode leaves open
    line_b = pool_address[order[3]];
    settle_cycle();
    start_stream(line_b, 8);
    quiet_until = cycle;
    while ((stream_active || beat_offered) && !finished)
      settle_cycle();
    last_beat = last_beat_cycle;
    while (cycle < last_beat + offset)
      settle_cycle();
    probe = of_b ? line_b : line_a;
    probe_b = of_b;
    directed_redirect(probe, 1);
    @(negedge clk);
    #(0.05);
    pin = last_redirect_cycle;
    while (!first_offered && cycle < pin + first_line_limit + 2 && !finished)
      settle_cycle();
    probe_b = 0;
    missed = miss_cycle.exists(probe) && miss_cycle[probe] >= pin;
    wait_cycles(14);
    probe_missed = 0;
    if (!of_b)
      lookup_visit(line_a, probe_missed);

    // 0 before the write, 1 after it, 2 A kept, 3 A not known present
    if (!clean || pin != last_beat + offset)
      outcome = 3;
    else if (of_b)
      outcome = missed ? 0 : 1;
    else if (missed)
      outcome = 1;
    else if (probe_missed)
      outcome = 0;
    else
      outcome = 2;
  endtask

  task automatic run_lookup_fill();
    int outcome;
    int ahead [2][64];                    // by probe, A then B: looked up before the write
    int behind [2][64];                   // looked up after the write, or held by it
    int kept [64];                        // A delivered and kept: not the victim
    int unclean [2][64];                  // A may have gone before B was written
    int boundary;
    string histogram;
    logic [47:0] line_a;

    for (int i = 0; i < 8; i++)
      pool_address[i] = word_address((i / 2) * 1024 + 528 + 64 * (i % 2));   // set 16, above the loop
    line_a = pool_address[0];
    boot();
    wait_fill_ready();
    traffic = 1;

    // true LRU would take line 0 in set 16; set 4 puts the victim in the half of lines 0 and 2
    victim_order(16, 0, 3, 1, 2);
    victim_order(17, 3, 2, 1, 0);
    victim_order(4, 0, 2, 1, 3);
    write_four(4);
    write_four(17);

    // B, the fourth line of another order each time, at growing offsets until two in a row find it
    boundary = -1;
    for (int offset = 1; offset < 48 && boundary < 0 && !finished; offset++) begin
      lookup_trial(line_a, offset, 1, outcome);
      if (outcome == 0)
        ahead[1][offset]++;
      else if (outcome == 1)
        behind[1][offset]++;
      else
        unclean[1][offset]++;
      if (offset >= 2 && behind[1][offset] > 0 && behind[1][offset - 1] > 0)
        boundary = offset - 1;
    end
    if (boundary < 2) begin
      fail($sformatf("lookups of the new line did not turn from a miss to a hit at an offset from 2 to 47 after its closing beat (turned at %0d)",
                     boundary));
      boundary = 2;
    end

    // A six times and B three times at four offsets on each side of the boundary
    for (int round = 0; round < 6 && !finished; round++)
      for (int offset = boundary - 4; offset <= boundary + 4 && !finished; offset++) begin
        if (offset < 1)
          continue;
        for (int of_b = 0; of_b < 2; of_b++) begin
          if (of_b == 1 && round % 2 == 1)
            continue;
          lookup_trial(line_a, offset, of_b, outcome);
          case (outcome)
            0: ahead[of_b][offset]++;
            1: behind[of_b][offset]++;
            2: kept[offset]++;
            default: unclean[of_b][offset]++;
          endcase
        end
      end

    histogram = "";
    for (int o = 1; o < 48; o++)
      if (ahead[0][o] + behind[0][o] + kept[o] + unclean[0][o] + ahead[1][o] + behind[1][o] + unclean[1][o] > 0)
        histogram = {histogram, $sformatf(" %0d:%0d/%0d/%0d/%0d,%0d/%0d/%0d", o, ahead[0][o], behind[0][o], kept[o], unclean[0][o],
                                          ahead[1][o], behind[1][o], unclean[1][o])};
    $display("redirects by cycles from the beat that closed B (A before the write/after it/A kept/A not known present, B before/after/not known):%s",
             histogram);
    $display("lookups first see the write %0d cycles after the beat that closed B", boundary);
    lookup_boundary = boundary;

    // one outcome at each offset, the same for both lines, and the turn at the boundary
    for (int o = boundary - 4; o <= boundary + 4; o++) begin
      if (o < 1)
        continue;
      if (ahead[0][o] + behind[0][o] == 0 || ahead[1][o] + behind[1][o] == 0)
        fail($sformatf("no clean redirect to A and to B %0d cycles after the beat that closed B", o));
      else if ((o < boundary) != (ahead[0][o] > 0 && behind[0][o] == 0 && ahead[1][o] > 0 && behind[1][o] == 0) ||
               (o >= boundary) != (behind[0][o] > 0 && ahead[0][o] == 0 && behind[1][o] > 0 && ahead[1][o] == 0))
        fail($sformatf("redirects %0d cycles after the beat that closed B: A %0d before the write and %0d after, B %0d and %0d; lookups first see the write at %0d",
                       o, ahead[0][o], behind[0][o], ahead[1][o], behind[1][o], boundary));
    end
    for (int o = boundary; o <= boundary + 1; o++)
      window_lookups += behind[0][o] + behind[1][o];
    settle_cycle();
    directed_redirect(HALT_ADDRESS, 1);
    wait_cycles(40);
    while (allocated.size() > 0 && !finished)
      @(posedge clk);
    wait_cycles(20);
    final_checks();
  endtask

  // The single-pass code takes the first tenth of the path and the jumps
  // loop the rest.  Pointers are off in the middle third, and the counts of
  // the jumps loop start there.
  int          jump_exits_from = 0;
  int          taken_ends_from = 0;

  task automatic run_pointer_phases();
    boot();
    start_traffic();
    while (!halted && !finished && position < path_length / 3)
      @(posedge clk);
    apb_push(APB_WRITE, 12'h010, 32'h2, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    pointer_off_from = cycle + 10;
    jump_exits_from = line_exits[3];
    taken_ends_from = lines_taken_end;
    while (!halted && !finished && position < path_length * 2 / 3)
      @(posedge clk);
    pointer_off_from = -1;
    apb_push(APB_WRITE, 12'h010, 32'h3, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    wait_halt(max_cycles);
    final_checks();
  endtask

  // Foreign lines replace loop lines for 70 passes of the loop.  For the
  // other 120, override_enable is 0 and decode builds one line a miss, so it
  // refills no line ahead of the loop and pointers into replaced lines stay.
  int          stale_overrides_from = 0;

  task automatic run_fill_replace();
    boot();
    start_traffic();
    while (!halted && !finished && position < path_length * 70 / 190)
      @(posedge clk);
    apb_push(APB_WRITE, 12'h010, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_push(APB_READ, 12'h010, 0, 0, CHECK_DATA, 32'h1, 32'h3, 0);
    apb_wait_all(2000);
    no_kills_from = cycle + 12;
    no_kills = 1;
    stale_overrides_from = stale_overrides;
    stream_limit = 8;
    foreign_permille = 4;
    wait_halt(max_cycles);
    final_checks();
  endtask

  // The fork chain runs first, with pointers off and the branch unit retiring
  // as soon as it can, so that each update lands on the read of the line
  // three after its own.  Target updates of lines whose read was lost are
  // left out, and the model then checks every successor of those lines.  The
  // trap loop follows, with retires only on a full checkpoint queue.
  task automatic run_trap_redirect();
    boot();
    apb_push(APB_WRITE, 12'h010, 32'h2, 4'h1, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    pointer_off_from = 0;
    retire_when_full = 0;
    start_traffic();
    while (!halted && !finished && path_index[position] >= 1024)
      @(posedge clk);
    retire_when_full = 1;
    wait_halt(max_cycles);
    final_checks();
  endtask

  task automatic wait_first_line();
    int pin;
    pin = last_redirect_cycle;
    while (expect_first && !first_offered && cycle < pin + first_line_limit + 2 && !finished)
      @(posedge clk);
  endtask

  // After each COMMAND walk the first redirect misses on line M, and decode
  // answers it while the loop waits.  A second redirect to M goes in some
  // cycles after the beat that closes M.  The sweep assumes that M, with the
  // loop idle, is written as B was in the lookup sweep, so the offsets run
  // from four before the boundary that the lookup sweep found at the ports to
  // four after it.  A redirect whose lookup comes before the write then
  // misses again, and one whose lookup comes after it, or is held by it,
  // finds M, and the turn must come at that same boundary.
  task automatic run_walk_redirect();
    int waited;
    int delay;
    int offset;
    int closing;
    int pin;
    logic [47:0] target;
    string walk_bins;
    string stall_bins;
    int delay_bins [8];
    int stall_ahead [64];                 // a new miss for M: looked up before the write
    int stall_behind [64];                // M found: looked up after the write, or held by it
    int first_offset;

    // the lookup sweep, then a core reset and the loop of the path
    run_lookup_fill();
    first_offset = lookup_boundary > 5 ? lookup_boundary - 4 : 1;
    core_reset(20);
    forget_core_state();
    halted = 0;
    directed_commit = 0;
    answer_pool_only = 0;
    stream_limit = 200;
    position = 0;
    uops_committed = 0;
    start_traffic();

    // walks started through COMMAND, with a redirect swept across each
    for (int round = 0; round < 76 && !halted && !finished; round++) begin
      wait_cycles(random_range(20, 120));
      while ((diverged || expect_first) && !finished)
        @(posedge clk);

      // decode idle with every beat taken, so that only the walk can take
      // fill_ready to 0 and no queued beat starts a line after it
      decode_hold = 1;
      waited = 0;
      while ((fill_ready !== 1'b1 || cycle <= beat_consumed_bound) && waited < 3000 && !finished) begin
        settle_cycle();
        waited++;
      end
      apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
      waited = 0;
      do begin
        settle_cycle();
        waited++;
      end while (fill_ready !== 1'b0 && waited < 3000 && !finished);
      if (waited >= 3000) begin
        fail("no walk after the COMMAND write");
        break;
      end
      walk_from = cycle;
      walk_command = 1;
      walk_seen = 1;
      walk_request_cycle = cycle;
      walk_cache_model(cycle);
      delay = round < 4 ? 0 : round - 3;
      while (cycle < walk_from + delay)
        settle_cycle();
      directed_redirect(path_address(position), random_range(0, 1));
      decode_hold = 0;
      delay_bins[delay < 70 ? delay / 10 : 7]++;
      @(negedge clk);
      #(0.05);
      pin = last_redirect_cycle;
      target = first_address;

      // the second redirect, swept from the beat that closes M
      offset = first_offset + round % 9;
      while (!(built_cycle.exists(target) && built_cycle[target] > pin) && !first_offered &&
             cycle < pin + first_line_limit && !finished)
        settle_cycle();
      if (built_cycle.exists(target) && built_cycle[target] > pin) begin
        decode_hold = 1;
        closing = built_cycle[target];
        while (cycle < closing + offset)
          settle_cycle();
        if (path_address(position) == target && !diverged) begin
          directed_redirect(target, 1);
          decode_hold = 0;
          @(negedge clk);
          #(0.05);
          pin = last_redirect_cycle;
          wait_first_line();
          if (pin == closing + offset) begin
            if (miss_cycle.exists(target) && miss_cycle[target] >= pin)
              stall_ahead[offset]++;
            else
              stall_behind[offset]++;
          end
        end
        decode_hold = 0;
      end
      wait_first_line();
      apb_wait_all(3000);
    end
    decode_hold = 0;
    walk_bins = "";
    for (int b = 0; b < 8; b++)
      walk_bins = {walk_bins, $sformatf(" %0d:%0d", 10 * b, delay_bins[b])};
    $display("redirects by cycles after the walk started, in bins of ten:%s", walk_bins);
    stall_bins = "";
    for (int o = first_offset; o < first_offset + 9; o++) begin
      stall_bins = {stall_bins, $sformatf(" %0d:%0d/%0d", o, stall_ahead[o], stall_behind[o])};
      if (stall_ahead[o] + stall_behind[o] == 0)
        fail($sformatf("no redirect to M %0d cycles after the beat that closed it", o));
      else if (o < lookup_boundary ? stall_behind[o] > 0 : stall_ahead[o] > 0)
        fail($sformatf("redirects to M %0d cycles after the beat that closed it: %0d new misses, %0d found; lookups first see a write at %0d",
                       o, stall_ahead[o], stall_behind[o], lookup_boundary));
    end
    $display("redirects to M by cycles from the beat that closed it (new miss/found):%s", stall_bins);
    stall_redirects = stall_behind[lookup_boundary] + stall_behind[lookup_boundary + 1];

    // core resets, with the redirect swept over the walk that follows each
    for (int reset_offset = 0; reset_offset < 68 && !halted && !finished; reset_offset++) begin
      while ((diverged || expect_first) && !finished)
        @(posedge clk);
      core_reset(6);
      forget_core_state();
      traffic = 1;
      while (cycle < core_release_cycle + reset_offset)
        settle_cycle();
      directed_redirect(path_address(position), random_range(0, 3));
      @(negedge clk);
      wait_first_line();
      wait_cycles(random_range(20, 60));
    end
    while ((diverged || expect_first) && !finished)
      @(posedge clk);
    if (!halted && allocated.size() > 0) begin
      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 0);
      redirects_divergence++;
    end
    wait_halt(max_cycles);
    final_checks();
    run_walk_window();
  endtask

  // WALKS AGAINST AN OVERRIDE
  // The loop is Q, P and X in walk_override, and Q, A, B and X in
  // walk_kill, lines of eight micro-ops from word 32 with X ending in a jump
  // to Q.  Once it runs at one line a cycle, retires are held and a redirect
  // of kind 0 names X with an address that decode leaves unanswered.  Decode
  // then streams four lines of X's set, which replace X, so the pointer of
  // the watched line before X (P or B) finds one of them.  A second redirect
  // names X again and restarts at Q or A, and the COMMAND write of a walk is
  // performed a swept number of cycles after it.  However the walk falls,
  // a watched line that rename takes with a line at another address behind
  // it must be killed with slot 8 within the kill latency, no other line may
  // be killed, and the retires that follow must find every entry in place.
  int          loop_lines = 3;
  int          restart_skip = 0;             // loop lines from Q to the restart line
  bit          watch_active = 0;
  logic [47:0] watch_address;
  int          watch_pin = -1;
  bit          watch_taken = 0;
  bit          watch_followed = 0;           // a line was taken after it before any kill
  bit          watch_late = 0;
  int          watch_kills = 0;
  line_t       watch_line;
  line_t       watch_next;
  int          walk_delays [16];             // trials by cycles from the redirect to the performed write
  int          walk_stale [16];              // of them, a line at another address taken after the watched one
  int          watch_arrivals [16];          // watched line on rename, by cycles after the redirect
  int          walk_falls [16];              // fill_ready fall, by cycles after the redirect
  int          walk_unclear = 0;
  real         clk_rise_time = 0;
  real         pclk_fall_time = 0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(negedge pclk)
    pclk_fall_time = $realtime;

  // the cycle whose closing clk edge is the first one after a given time
  function automatic int cycle_closing_after(real when);
    real closing;
    int result;
    closing = clk_rise_time + period_ns;
    result = cycle;
    while (closing <= when) begin
      closing += period_ns;
      result++;
    end
    return result;
  endfunction

  function automatic logic [47:0] next_address(line_t line);
    return line.address + 48'(4 * int'(line.count));
  endfunction

  task automatic watch_receive(line_t line);
    if (cycle <= watch_pin + 1)
      return;
    if (!watch_taken && line.address == watch_address) begin
      watch_taken = 1;
      watch_line = line;
    end else if (watch_taken && !watch_followed && watch_kills == 0) begin
      watch_followed = 1;
      watch_next = line;
    end
  endtask

  task automatic watch_kill(int checkpoint, int slot);
    watch_kills++;
    if (!watch_taken)
      fail($sformatf("kill of checkpoint %0d slot %0d in cycle %0d, %0d cycles after the redirect, before the line at %h reached rename",
                     checkpoint, slot, cycle, cycle - watch_pin, watch_address));
    else if (checkpoint != int'(watch_line.checkpoint) || slot != 8 || watch_kills > 1)
      fail($sformatf("kill of checkpoint %0d slot %0d in cycle %0d, %0d cycles after the redirect; only the line at %h, checkpoint %0d, may be killed, once and with slot 8",
                     checkpoint, slot, cycle, cycle - watch_pin, watch_address, watch_line.checkpoint));
  endtask

  task automatic watch_step();
    settle_cycle();
    if (watch_active && watch_taken && watch_followed && watch_kills == 0 && !watch_late &&
        watch_next.address != next_address(watch_line) && cycle > int'(watch_line.cycle) + KILL_LIMIT) begin
      watch_late = 1;
      fail($sformatf("no kill of the line at %h, checkpoint %0d, by cycle %0d: it reached rename %0d cycles after the redirect, and the line at %h came after it instead of %h",
                     watch_line.address, watch_line.checkpoint, int'(watch_line.cycle) + KILL_LIMIT,
                     int'(watch_line.cycle) - watch_pin, watch_next.address, next_address(watch_line)));
    end
  endtask

  task automatic wait_loop_rate();
    int run;
    int taken_before;
    int waited;
    run = 0;
    waited = 0;
    taken_before = lines_taken;
    while (run < 4 * loop_lines && waited < 3000 && !finished) begin
      settle_cycle();
      waited++;
      run = lines_taken == taken_before + 1 && !diverged && !expect_first ? run + 1 : 0;
      taken_before = lines_taken;
    end
    if (run < 4 * loop_lines)
      fail("the loop did not come back to one line a cycle within 3000 cycles");
  endtask

  task automatic walk_trial(int delay);
    logic [47:0] last;
    retire_t     named;
    int          found;
    int          pin;
    int          perform;
    int          fall;
    int          waited;
    bit          idle_failed;

    last = path_address(0) + 48'(32 * (loop_lines - 1));
    wait_loop_rate();
    retire_hold = 1;

    // The first redirect goes in while the loop indexes the line before the
    // restart line, so that the restart line's pointer is checked under the
    // path hash it was trained with.  With X just taken by the branch unit
    // at one line a cycle, the loop indexes X in this cycle.
    found = -1;
    waited = 0;
    while (found < 0 && waited < 200 && !finished) begin
      settle_cycle();
      waited++;
      if (diverged || expect_first || allocated.size() == 0 || allocated[$].address != last || pending.size() != 8)
        continue;
      found = allocated.size() - 1;
      foreach (pending[k])
        if (int'(pending[k].cycle) != cycle - 8 + k)
          found = -1;
    end
    repeat (restart_skip)
      settle_cycle();
    for (int i = allocated.size() - 1; i >= 0 && found >= 0; i--)
      if (allocated[i].address == last) begin
        found = i;
        break;
      end
    if (found < 0 || allocated[found].address != last) begin
      walk_unclear++;
      retire_hold = 0;
      return;
    end

    // the younger committed lines go back to the branch unit
    named = allocated[found];
    if (found + 1 < allocated.size()) begin
      uops_committed -= position - int'(allocated[found + 1].start);
      position = int'(allocated[found + 1].start);
      while (allocated.size() > found + 1)
        void'(allocated.pop_back());
    end

    // A miss that decode leaves open, then four lines of X's set from
    // decode.  Each line is streamed once the one before it is written, as
    // in write_four, so that the four writes take the four ways.
    schedule_redirect(HANDLER_ADDRESS, named, 1, 0, 0);
    @(negedge clk);
    #(0.05);
    pin = last_redirect_cycle;
    while (!(miss_cycle.exists(HANDLER_ADDRESS) && miss_cycle[HANDLER_ADDRESS] >= pin) && cycle < pin + 40 && !finished)
      settle_cycle();
    answer_due = -1;
    unanswerable_since = -1;
    for (int k = 1; k <= 4; k++) begin
      start_stream(last + 48'(256 * k), 8);
      quiet_until = cycle;
      while ((stream_active || beat_offered) && !finished)
        settle_cycle();
      while ((cycle <= write_bound || fill_ready !== 1'b1) && !finished)
        settle_cycle();
      if (!built_cycle.exists(last + 48'(256 * k)) || built_cycle[last + 48'(256 * k)] < pin)
        fail($sformatf("decode's stream did not build the line at %h", last + 48'(256 * k)));
    end

    // The write is pushed just after a pclk fall, so the driver starts it at
    // the next fall and its setup phase ends 15 ns after this one.  The
    // request crosses two clk flops from that edge, and the core performs
    // the write in the cycle after.
    decode_hold = 1;
    while ((apb_queue.size() > 0 || apb_state != 0 || $realtime - pclk_fall_time > period_ns) && !finished)
      settle_cycle();
    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
    perform = cycle_closing_after(pclk_fall_time + 15.0) + 2;
    while (cycle < perform - delay && !finished)
      settle_cycle();

    // the second redirect names X again
    position += 8 * restart_skip;
    watch_address = last - 48'd32;
    watch_pin = cycle;
    watch_taken = 0;
    watch_followed = 0;
    watch_late = 0;
    watch_kills = 0;
    watch_active = 1;
    schedule_redirect(path_address(position), named, 1, 0, 0);
    @(negedge clk);
    #(0.05);
    delay = perform - last_redirect_cycle;

    waited = 0;
    while (fill_ready !== 1'b0 && waited < 40 && !finished) begin
      watch_step();
      waited++;
    end
    if (fill_ready !== 1'b0) begin
      fail($sformatf("no walk within 40 cycles of the COMMAND write performed in cycle %0d", perform));
      watch_active = 0;
      decode_hold = 0;
      retire_hold = 0;
      return;
    end
    fall = cycle;
    walk_from = fall;
    walk_command = 1;
    walk_seen = 1;
    walk_request_cycle = fall;
    walk_cache_model(fall);
    while (walk_seen && !finished)
      watch_step();

    // a miss from before the walk went with it, so decode drops its answer
    if (answer_due >= 0 && miss_cycle.exists(answer_address) && miss_cycle[answer_address] < fall)
      answer_due = -1;
    decode_hold = 0;

    // fetch stays idle after the walk until a redirect
    idle_failed = 0;
    waited = 0;
    while ((pending.size() > 0 || waited < 12) && !finished) begin
      watch_step();
      waited++;
      if (last_redirect_cycle == watch_pin && rename_valid === 1'b1 && !idle_failed) begin
        fail($sformatf("line at %h offered after the walk ended, before any redirect", rename_address));
        idle_failed = 1;
      end
    end
    watch_active = 0;
    if (delay >= 0 && delay < 16) begin
      walk_delays[delay]++;
      if (watch_followed && watch_next.address != next_address(watch_line))
        walk_stale[delay]++;
    end
    if (watch_taken)
      watch_arrivals[int'(watch_line.cycle) - watch_pin < 15 ? int'(watch_line.cycle) - watch_pin : 15]++;
    walk_falls[fall - watch_pin < 15 ? fall - watch_pin : 15]++;

    // fetch goes on after the youngest committed line, and the held lines retire
    retire_hold = 0;
    if (!diverged && !expect_first && !halted && last_redirect_cycle == watch_pin && allocated.size() > 0) begin
      schedule_redirect(path_address(position), allocated[$], 1, 0, 0);
      @(negedge clk);
      #(0.05);
    end
    wait_first_line();
    waited = 0;
    while (allocated.size() > retire_keep && waited < 200 && !finished) begin
      settle_cycle();
      waited++;
    end
    wait_cycles(4);
    apb_push(APB_READ, 12'h018, 0, 0, CHECK_NONE, 0, 0, 0);
    apb_wait_all(2000);
    if (apb_last_data[1]) begin
      fail($sformatf("STATUS.checkpoint_error is set after the retires that followed the walk of the write performed %0d cycles after the redirect",
                     delay));
      clear_status_error();
    end
  endtask

  task automatic run_walk_trials(int first_delay, int last_delay);
    int step;
    int low;
    int high;
    string delay_bins;
    string arrival_bins;
    string fall_bins;

    step = first_delay <= last_delay ? 1 : -1;
    low = step > 0 ? first_delay : last_delay;
    high = step > 0 ? last_delay : first_delay;
    boot();
    start_traffic();

    // the predictor gives no prediction while it clears its tables
    while (cycle < core_release_cycle + 260 && !finished)
      settle_cycle();
    for (int round = 0; round < 3 && !finished; round++)
      for (int delay = first_delay; delay != last_delay + step && !finished; delay += step)
        walk_trial(delay);
    for (int delay = low; delay <= high && !finished; delay++)
      for (int again = 0; again < 3 && walk_stale[delay] == 0 && !finished; again++)
        walk_trial(delay);

    while ((diverged || expect_first) && !finished)
      @(posedge clk);
    if (!halted && allocated.size() > 0) begin
      schedule_redirect(HALT_ADDRESS, allocated[$], 1, 1, 0);
      redirects_divergence++;
    end
    wait_halt(max_cycles);
    final_checks();

    delay_bins = "";
    arrival_bins = "";
    fall_bins = "";
    for (int d = 0; d < 16; d++) begin
      if (walk_delays[d] > 0)
        delay_bins = {delay_bins, $sformatf(" %0d:%0d/%0d", d, walk_delays[d], walk_stale[d])};
      if (watch_arrivals[d] > 0)
        arrival_bins = {arrival_bins, $sformatf(" %0d:%0d", d, watch_arrivals[d])};
      if (walk_falls[d] > 0)
        fall_bins = {fall_bins, $sformatf(" %0d:%0d", d, walk_falls[d])};
    end
    $display("walk trials by cycles from the redirect to the performed write (trials/with a line at another address taken after the watched line):%s; %0d trials not set up",
             delay_bins, walk_unclear);
    $display("watched line on rename by cycles after the redirect:%s", arrival_bins);
    $display("fill_ready fell by cycles after the redirect:%s", fall_bins);
    for (int d = low; d <= high; d++)
      if (walk_stale[d] == 0)
        fail($sformatf("no trial with the write performed %0d cycles after the redirect took a line at another address after the watched line",
                       d));
  endtask

  task automatic run_walk_test();
    if (test_name == "walk_override")
      run_walk_trials(1, 8);
    else
      run_walk_trials(11, 1);
  endtask

  // WALK PHASES
  // +walk_phases appends walk_override (seed 17) and then walk_kill (seed 18)
  // to the run, and +walk_phases=walk_kill appends one of them alone.
  string       walk_phases [$];

  initial begin
    string picked;
    if ($value$plusargs("walk_phases=%s", picked))
      walk_phases.push_back(picked);
    else if ($test$plusargs("walk_phases"))
      walk_phases = '{"walk_override", "walk_kill"};
  end

  task automatic run_walk_phases();
    foreach (walk_phases[i]) begin
      if (errors > 0) begin
        $display("test %s failed, so %s does not follow", test_name, walk_phases[i]);
        break;
      end
      if (walk_phases[i] != "walk_override" && walk_phases[i] != "walk_kill") begin
        fail($sformatf("unknown walk phase %s", walk_phases[i]));
        break;
      end
      restart_run(walk_phases[i], walk_phases[i] == "walk_override" ? 17 : 18);
      run_walk_test();
      test_checks();
      report();
    end
  endtask

  // WALK IN A WRITE WINDOW
  // Decode answers a miss with a long stream, and COMMAND requests a walk in
  // the middle of it, so that the request meets a closed line in its write
  // window and beats still queued at the pins.  Decode keeps its beat
  // offered and goes on with the stream after the walk.  In the stream
  // fill_ready also falls for a full queue, so the walk is taken to be the
  // first stretch of twelve cycles with fill_ready at 0, and it was
  // requested no earlier than the last cycle in which fill_ready was 1.
  // Every line that the stream closed, before and after the walk, and every
  // line that an alternative start gave, is then looked up.  A line written
  // seven or more cycles before the fall must miss, and a line found must be
  // one that the model allows after the walk.
  int          window_trials = 0;
  int          window_streaming = 0;         // walks that fell while decode was offering beats
  int          window_found = 0;
  int          window_missed = 0;
  int          window_alternative_found = 0; // found lines that only an alternative start gives

  task automatic window_quiet_walk();
    int waited;
    decode_hold = 1;
    waited = 0;
    while ((fill_ready !== 1'b1 || cycle <= beat_consumed_bound) && waited < 3000 && !finished) begin
      settle_cycle();
      waited++;
    end
    apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
    waited = 0;
    do begin
      settle_cycle();
      waited++;
    end while (fill_ready !== 1'b0 && waited < 3000 && !finished);
    walk_from = cycle;
    walk_command = 1;
    walk_seen = 1;
    walk_request_cycle = cycle;
    walk_cache_model(cycle);
    apb_wait_all(3000);
    while (walk_seen && !finished)
      settle_cycle();
    decode_hold = 0;
  endtask

  // Redirects here name no line, so that they never depend on which lines
  // the branch unit has judged by then.
  task automatic window_probe(logic [47:0] address, bit alternative_only);
    int pin;
    settle_cycle();
    while (pending.size() > 0 && !finished)
      settle_cycle();
    directed_redirect(address, random_range(2, 3));
    @(negedge clk);
    #(0.05);
    pin = last_redirect_cycle;
    while (!first_offered && !(miss_cycle.exists(address) && miss_cycle[address] >= pin) && cycle < pin + 200 &&
           !finished)
      settle_cycle();
    if (first_offered) begin
      window_found++;
      if (alternative_only)
        window_alternative_found++;
    end else if (miss_cycle.exists(address) && miss_cycle[address] >= pin) begin
      window_missed++;
    end else begin
      fail($sformatf("the lookup of %h after a walk neither found the line nor missed", address));
    end
    wait_cycles(6);
  endtask

  task automatic run_walk_window();
    logic [47:0] start_address;
    logic [47:0] candidates [$];
    bit          listed [logic [47:0]];
    bit          own [logic [47:0]];
    int          pin;
    int          waited;
    int          high;

    expect_first = 0;
    halted = 0;
    directed_commit = 1;
    stream_limit = 160;
    beat_min = 1;
    start_address = word_address(path_index[0]);
    for (int trial = 0; trial < 48 && !finished; trial++) begin
      answer_pool_only = 0;
      quiet_until = cycle;
      if (built_cycle.exists(start_address))
        window_quiet_walk();

      // a stream from a miss, and the walk in the middle of it
      collected_lines.delete();
      alternative_lines.delete();
      collect_lines = 1;
      settle_cycle();
      while (pending.size() > 0 && !finished)
        settle_cycle();
      directed_redirect(start_address, random_range(2, 3));
      @(negedge clk);
      #(0.05);
      pin = last_redirect_cycle;
      while (fill_valid !== 1'b1 && cycle < pin + 100 && !finished)
        settle_cycle();
      wait_cycles(trial % 16);
      apb_push(APB_WRITE, 12'h014, 32'h1, 4'h1, CHECK_NONE, 0, 0, 0);
      high = cycle;
      waited = 0;
      while (cycle - high < 12 && waited < 3000 && !finished) begin
        settle_cycle();
        waited++;
        if (fill_ready === 1'b1)
          high = cycle;
      end
      if (waited >= 3000) begin
        fail("no walk after the COMMAND write in a fill stream");
        break;
      end
      answer_pool_only = 1;
      walk_from = high + 1;
      walk_command = 1;
      walk_seen = 1;
      walk_request_cycle = high + 1;
      if (last_beat_cycle >= high - 1)
        window_streaming++;
      walk_cache_model(high + 1);
      walk_alternatives();
      window_trials++;
      apb_wait_all(3000);

      // fetch stays idle after the walk until a redirect, while decode ends its stream
      waited = 0;
      while ((walk_seen || stream_active || beat_offered || cycle <= beat_consumed_bound + 20) && waited < 3000 &&
             !finished) begin
        settle_cycle();
        waited++;
        if (!walk_seen && rename_valid === 1'b1)
          fail($sformatf("line at %h offered after the walk ended, before any redirect", rename_address));
      end
      collect_lines = 0;

      candidates.delete();
      listed.delete();
      own.delete();
      foreach (collected_lines[i])
        own[collected_lines[i]] = 1;
      foreach (collected_lines[i])
        if (!listed.exists(collected_lines[i])) begin
          listed[collected_lines[i]] = 1;
          candidates.push_back(collected_lines[i]);
        end
      foreach (alternative_lines[i])
        if (!listed.exists(alternative_lines[i])) begin
          listed[alternative_lines[i]] = 1;
          candidates.push_back(alternative_lines[i]);
        end
      foreach (candidates[i])
        window_probe(candidates[i], !own.exists(candidates[i]));
    end
    answer_pool_only = 0;
    settle_cycle();
    directed_redirect(HALT_ADDRESS, 2);
    wait_cycles(40);
    while (allocated.size() > 0 && !finished)
      @(posedge clk);
    wait_cycles(20);
    final_checks();
  endtask

  // RESTART
  // A run may append tests to its own, and passes only when all of them
  // pass.  Each test follows once everything before it has passed.  Both
  // resets are asserted, and at the next time at which clk and pclk stand as
  // they do at time 0, every bench variable is set back to its starting
  // value and the cycle count to 0, so the appended test repeats its own run
  // cycle for cycle.
  task automatic restart_run(string name, longint unsigned next_seed);
    longint half_ps;
    longint pclk_ps;
    longint clk_ps;
    longint start_ps;
    real    now_ns;

    $display("test %s passed; test %s follows with seed %0d after rst_n and presetn", test_name, name, next_seed);
    traffic = 0;
    core_in_reset = 1;
    rst_n = 0;
    presetn = 0;

    // The next time at which clk and pclk stand as they do at time 0, with a
    // rising clk edge a half period and 1 ps after it and a rising pclk edge
    // 8.7 ns after it.  When no such time exists, which only a change of the
    // clock period can cause, the test starts with the pclk edge alone in
    // place.
    // $realtime goes through a variable, because the simulator rounds it to whole ns inside an expression.
    half_ps = longint'(period_ns * 500.0);
    @(posedge pclk);
    now_ns = $realtime;
    pclk_ps = longint'(now_ns * 1000.0);
    @(posedge clk);
    now_ns = $realtime;
    clk_ps = longint'(now_ns * 1000.0);
    start_ps = pclk_ps + 91300;
    for (longint k = 0; k < 2 * half_ps; k++)
      if ((pclk_ps + 91300 + 10000 * k + half_ps + 1 - clk_ps) % (2 * half_ps) == 0) begin
        start_ps = pclk_ps + 91300 + 10000 * k;
        break;
      end
    now_ns = $realtime;
    #(real'(start_ps - longint'(now_ns * 1000.0)) / 1000.0);
    cycles_before += cycle;

    test_name = name;
    seed = next_seed;
    random_state = 64'h2545_F491_4F6C_DD1D ^ (seed * 64'h0000_0100_0000_01B3);
    apb_random_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hC2B2_AE3D_27D4_EB4F);
    for (int i = 0; i < 8; i++) begin
      void'(next_random());
      void'(next_apb_random());
    end
    restart_bench();
    configure();
    load_vectors();
    model_reset();
  endtask

  task automatic restart_bench();
    // ports
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    fill_valid = 0;
    fill_start = 0;
    fill_address = '0;
    fill_count = '0;
    fill_uop = '0;
    fill_immediate = '0;
    fill_kind = '0;
    fill_taken = '0;
    rename_ready = 0;
    redirect_valid = 0;
    redirect_address = '0;
    redirect_checkpoint = '0;
    redirect_taken = '0;
    redirect_kind = '0;
    retire_valid = 0;
    retire_checkpoint = '0;
    retire_taken = '0;
    retire_target = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // test settings
    max_cycles = 20000;
    ready_drop_percent = 0;
    long_drop_permille = 0;
    retire_percent = 100;
    redirect_latency_min = 3;
    redirect_latency_max = 3;
    decode_latency_min = 2;
    decode_latency_max = 2;
    stream_limit = 64;
    beat_min = 4;
    beat_max = 4;
    beat_codes = 0;
    restart_permille = 0;
    foreign_permille = 0;
    exception_permille = 0;
    illegal_permille = 0;
    check_redirect_latency = 0;
    prefill = 0;
    measure_from_uop = -1;
    measure_cycles = 3000;
    training_lines = 0;
    minimum_kills = 0;
    minimum_offsets = 0;
    minimum_full_rate_drops = 0;
    prone_hold_min = 0;
    prone_hold_max = 0;
    drop_at_kill = 0;
    minimum_kill_drops = 0;
    minimum_flush_windows = 0;
    continue_permille = 0;
    minimum_continued = 0;

    // program and true path
    path_length = 0;
    expected_lines = 0;

    // bench state
    cycle = 0;
    kept_failures = 0;
    kept_aliases = 0;

    // fill unit model
    fill_generation = 0;
    old_lines_allowed = 0;
    built_generation.delete();
    built_key_load.delete();
    built_load.delete();
    write_bound = -100;
    beat_consumed_bound = -100;
    walk_near_lines = 0;
    old_lines_until = -1;
    built_cycle.delete();
    delivered_cycle.delete();
    set_fill_cycle = '{default: 0};
    partial_address = '0;
    partial_count = 0;
    partial_branches = 0;
    partial_taken = '0;
    partial_kind_last = '0;
    lines_built = 0;
    lines_built_eight = 0;
    lines_built_third = 0;
    lines_built_indirect = 0;
    lines_built_jump = 0;
    lines_built_taken = 0;
    beats_closing_two = 0;
    model_line_position = 0;
    model_lines_match = 1;
    beat_log.delete();
    alternatives.delete();
    collect_lines = 0;
    collected_lines.delete();
    alternative_lines.delete();
    alternative_keys = 0;

    // line checks
    line_checks = 0;
    line_exits = '{default: 0};
    lines_taken_end = 0;
    lines_pointers_off = 0;
    stale_watch = '{default: -1};
    stale_windows = 0;
    stale_overrides = 0;
    stale_missed = 0;
    plain_overrides_off = 0;
    received_exit = '{default: 2'd3};
    kept_valid = 0;
    kept_plain_end = 0;
    kept_address = '0;
    kept_end = '0;
    kept_sequential = 0;
    retired_successor.delete();

    // verify predictor model
    predictor_check = 0;
    retire_when_full = 0;
    model_table = '{default: '{default: 0}};
    model_bank = '{default: '{default: 0}};
    model_writes.delete();
    last_ready_low = 0;
    last_port_idle = 0;
    inexact_reads = 0;
    displaced_reads = '{default: 0};
    guard_skips = 0;
    guard_new = 0;
    guard_address.delete();
    guard_successor.delete();
    guard_read = 0;
    lost_skips = 0;
    bimodal_trained = '{default: '{default: 0}};
    bimodal_checked = '{default: '{default: 0}};
    model_history = '0;
    model_retired_history = '0;
    restore_retired = 0;
    retired_restores = 0;
    entry_history = '{default: 0};
    entry_address = '{default: 0};
    entry_taken = '{default: 0};
    entry_mask = '{default: 0};
    entry_exit = '{default: 0};
    entry_predicted = '{default: 0};
    entry_provider = '{default: 0};
    entry_provider_row = '{default: 0};
    entry_target_row = '{default: 0};
    entry_target = '{default: 0};
    entry_successor = '{default: 0};
    entry_killed = '{default: 0};
    entry_lost = '{default: 0};
    entry_restarted = '{default: 0};
    entry_waited = '{default: 0};
    entry_count = '{default: 0};
    pointer_off_from = -1;
    model_waits = 0;
    model_checks = 0;
    model_overrides = 0;
    model_agreements = 0;
    model_plain_agreements = 0;
    model_providers = '{default: 0};
    model_allocations = 0;
    prologue_lines = 0;
    prologue_pass = 0;
    prologue_entries = 0;
    prologue_checks = 0;
    prologue_redirect_cycle = -1;
    last_committed_address = '0;

    // rename and branch unit
    pending.delete();
    allocated.delete();
    position = 0;
    last_checkpoint = -1;
    diverged = 0;
    redirect_due = 0;
    next_redirect_address = '0;
    next_redirect_checkpoint = '0;
    next_redirect_taken = '0;
    next_redirect_kind = '0;
    next_redirect_boot = 0;
    directed_commit = 0;
    next_redirect_resume = 1;
    free_all_due = 0;
    retire_now = 0;
    trap_retire_permille = 300;
    restarts_unnamed = 0;
    restarts_unnamed_retire = 0;
    first_offered = 0;
    first_line_limit = 1500;
    lost_redirects = 0;
    flush_until = -1;
    expect_first = 0;
    first_any_checkpoint = 0;
    first_address = '0;
    first_checkpoint = '0;
    last_redirect_cycle = -100;
    latency_armed = 0;
    halted = 0;
    observe_only = 0;
    halt_cycle = 0;
    idle_since = 0;
    last_receive_cycle = -10;
    ready_history = 0;
    taken_recent = 0;
    full_rate_drops = 0;
    long_drops = 0;
    kills_after_take = 0;
    kill_drops = 0;
    kill_drops_held = 0;
    prone_holds = 0;
    prone_hold_until = -100;
    prone_line_before = 0;
    lines_taken = 0;
    lines_stale = 0;
    lines_killed = 0;
    lines_committed = 0;
    lines_wrong = 0;
    uops_committed = 0;
    kills = 0;
    misses = 0;
    redirects = 0;
    redirects_divergence = 0;
    redirects_exception = 0;
    illegal_events = 0;
    error_expected = 0;
    retires = 0;
    back_to_back = 0;
    kill_latency_max = 0;
    redirect_latency_max_seen = 0;
    last_kill_cycle = -1000;
    offset_after_kill = '{default: 0};
    offset_after_line = '{default: 0};
    kill_prone.delete();
    aimed_redirect_cycle = -1;
    aimed_kill_cycle = -1;
    aimed_line_cycle = -1;
    measure_start = -1;
    measure_uops = 0;
    streak = 0;
    training_done_cycle = -1;
    boot_cycle = 0;
    last_committed_receive = -10;
    no_back_to_back = 0;
    no_back_to_back_from = 0;
    no_kills = 0;
    no_kills_from = 0;
    retire_hold = 0;
    retire_keep = 1;

    // decode
    stream_active = 0;
    stream_on_path = 0;
    stream_position = 0;
    stream_word = 0;
    stream_left = 0;
    stream_start = 0;
    answer_due = -1;
    answer_address = '0;
    beat_offered = 0;
    quiet_until = -1;
    expect_miss = 0;
    expect_miss_address = '0;
    expect_miss_by = 0;
    misses_expected = 0;
    fill_beats = 0;
    stream_first_lines = 0;
    unanswerable_since = -1;
    redirects_fault = 0;
    last_beat_cycle = -100;
    streams_continued = 0;
    miss_cycle.delete();
    decode_hold = 0;
    answer_pool_only = 0;
    pool_address = '{default: 0};
    beat_address = '0;
    beat_code = '0;
    beat_count = '0;
    beat_uops = '0;
    beat_immediates = '0;
    beat_kinds = '0;
    beat_taken = '0;
    beat_start = '0;

    // directed runs
    hold_address_valid = 0;
    hold_address = '0;
    hold_until = -1;
    hold_windows = 0;
    hold_windows_taken = 0;
    last_take_cycle = -10;
    hold_line_before = 0;
    keep_state = 0;
    keep_kind = 1;
    keep_address = '0;
    keep_successor = '0;
    keep_line_cycle = '0;
    keep_checkpoint = '0;
    keep_checked = '{default: 0};
    keep_unclear = 0;
    keep_enabled = 0;
    followed_by.delete();
    visit_path.delete();
    zero_state = 0;
    zero_address = '0;
    zero_successor = '0;
    zero_path = '0;
    zero_line_cycle = '0;
    zero_checkpoint = '0;
    zero_entry = '0;
    zero_checked = '{default: '{default: 0}};
    zero_unclear = 0;
    trap_permille = 0;
    trap_state = 0;
    trap_variant = 0;
    trap_retires_left = 0;
    trap_wait_until = 0;
    trap_count = 0;
    trap_variants = '{default: 0};
    trap_returns = 0;
    trap_returns_named_kind = 0;
    restart_model_checks = 0;
    boot_kind = 1;
    last_retired_checkpoint = '0;
    flush_permille = 0;
    flush_state = 0;
    flush_hold_until = -1;
    flush_ready_until = -1;
    flush_redirect_cycle = -1;
    flush_offered_at_hold = '0;
    flush_offered_at_pin = '0;
    flush_windows = 0;
    stall_redirects = 0;
    window_lookups = 0;
    lookup_boundary = 0;
    walk_pin_pending = 0;
    walk_pin_active = 0;
    walk_request_cycle = -1000;
    first_line_floor = -1;
    walk_waits_checked = 0;
    victims_checked = 0;
    writes_checked = 0;
    walk_from = -1000;
    walk_command = 0;
    walk_seen = 0;

    // cycle step
    traffic = 0;
    core_in_reset = 1;
    core_release_cycle = 0;
    long_drop_until = -1;
    inject_retire_cycle = -1;
    inject_redirect_cycle = -1;
    inject_retire_checkpoint = '0;
    inject_redirect_checkpoint = '0;
    inject_redirect_address = '0;
    inject_redirect_starts = 0;
    inject_retire_mode = 0;
    inject_redirect_mode = 0;

    // apb
    apb_queue.delete();
    apb_completed = 0;
    apb_dropped = 0;
    apb_last_data = '0;
    apb_state = 0;
    apb_waits = 0;
    apb_current = '0;
    apb_release_edges = 0;
    apb_setup_edge = 0;
    apb_release_accesses = '{default: 0};
    apb_edges = 0;
    apb_core_done_edge = -100;
    apb_first_after_apb = 0;
    apb_first_after_core = 0;
    apb_current_first = 0;
    apb_first_checks = '{default: '{default: 0}};
    apb_first_unchecked = 0;

    // run control
    prefilling = 0;

    // tests
    control_after_reset = '0;

    // directed run tasks
    probe_b = 0;
    jump_exits_from = 0;
    taken_ends_from = 0;
    stale_overrides_from = 0;

    // walks against an override
    loop_lines = 3;
    restart_skip = 0;
    watch_active = 0;
    watch_address = '0;
    watch_pin = -1;
    watch_taken = 0;
    watch_followed = 0;
    watch_late = 0;
    watch_kills = 0;
    watch_line = '0;
    watch_next = '0;
    walk_delays = '{default: 0};
    walk_stale = '{default: 0};
    watch_arrivals = '{default: 0};
    walk_falls = '{default: 0};
    walk_unclear = 0;

    // walk in a write window
    window_trials = 0;
    window_streaming = 0;
    window_found = 0;
    window_missed = 0;
    window_alternative_found = 0;

    // watchdog
    progress_mark = 0;
    progress_cycle = 0;
  endtask

  initial begin
    for (int i = 0; i < 64; i++) begin
      stale_watch[i] = -1;
      received_exit[i] = 2'd3;
    end
    configure();
    load_vectors();
    model_reset();
    case (test_name)
      "training": run_training();
      "fill_replace": run_fill_replace();
      "overrides": run_overrides();
      "registers": run_registers();
      "resets": run_resets();
      "lines": run_pointer_phases();
      "walk_override", "walk_kill": run_walk_test();
      "predictor": run_predictor();
      "trap_redirect": run_trap_redirect();
      "walk_redirect": run_walk_redirect();
      default: run_path_test();
    endcase
    test_checks();
    report();
    run_walk_phases();
    finish_run();
  end

  task automatic test_checks();
    if (measure_from_uop >= 0) begin
      if (measure_start < 0)
        fail("the steady phase never started");
      else begin
        $display("FIGURE uops_per_cycle %0.3f", real'(measure_uops) / real'(measure_cycles));
        // the loop's lines hold eight micro-ops each and leave at one a cycle
        if (real'(measure_uops) < 7.95 * real'(measure_cycles))
          fail($sformatf("%0d micro-ops in the %0d steady cycles, below one line of eight a cycle", measure_uops,
                         measure_cycles));
      end
      $display("FIGURE steady_start_ns %0.1f", real'(measure_start) * period_ns);
      $display("FIGURE steady_end_ns %0.1f", real'(measure_start + measure_cycles) * period_ns);
    end
    if (training_lines > 0) begin
      if (training_done_cycle < 0)
        fail("the loop never reached one line a cycle");
      else
        $display("FIGURE training_cycles %0d", training_done_cycle - boot_cycle);
    end
    if (test_name == "lines" && model_line_position < expected_lines)
      fail($sformatf("the fill model built %0d of the reference model's %0d lines", model_line_position, expected_lines));
    if (predictor_check && (model_overrides < minimum_kills || model_agreements < minimum_kills ||
                            model_waits < minimum_kills))
      fail($sformatf("the predictor model saw %0d overrides, %0d agreeing targets and %0d restarts with pointers off, fewer than %0d each",
                     model_overrides, model_agreements, model_waits, minimum_kills));
    if (prologue_lines > 0 && prologue_checks < 3 * prologue_lines - 3)
      fail($sformatf("only %0d steps of the prologue were checked", prologue_checks));
    if (streams_continued < minimum_continued)
      fail($sformatf("decode went on across only %0d redirects, fewer than %0d", streams_continued, minimum_continued));
    if (full_rate_drops < minimum_full_rate_drops)
      fail($sformatf("only %0d rename ready drops at full rate, fewer than %0d", full_rate_drops, minimum_full_rate_drops));
    if (kill_drops_held < minimum_kill_drops)
      fail($sformatf("only %0d kills sent with the port idle and rename ready low after a hold, fewer than %0d",
                     kill_drops_held, minimum_kill_drops));
    if (minimum_flush_windows > 0) begin
      $display("redirects with a full queue draining at the port %0d", flush_windows);
      if (flush_windows < minimum_flush_windows)
        fail($sformatf("only %0d redirects met a full queue draining at the port, fewer than %0d", flush_windows,
                       minimum_flush_windows));
    end
    if (minimum_offsets > 0) begin
      string after_kill;
      string after_line;
      after_kill = "";
      after_line = "";
      for (int o = 0; o < 8; o++) begin
        after_kill = {after_kill, $sformatf(" %0d:%0d", o, offset_after_kill[o])};
        after_line = {after_line, $sformatf(" %0d:%0d", o, offset_after_line[o])};
        if (offset_after_kill[o] < minimum_offsets || offset_after_line[o] < minimum_offsets)
          fail($sformatf("no redirect %0d cycles after a kill or after a line that overrides", o));
      end
      $display("redirects by cycles after a kill:%s", after_kill);
      $display("redirects by cycles after a line that overrode before:%s", after_line);
    end
    directed_checks();
  endtask

  task automatic directed_checks();
    case (test_name)
      "predictor": begin
        string trained;
        string checked;
        trained = "";
        checked = "";
        for (int entry = 0; entry < 8; entry++)
          for (int slot = 0; slot < 2; slot++) begin
            trained = {trained, $sformatf(" %0d", bimodal_trained[entry][slot])};
            checked = {checked, $sformatf(" %0d", bimodal_checked[entry][slot])};
            if (bimodal_trained[entry][slot] == 0 || bimodal_checked[entry][slot] == 0)
              fail($sformatf("bimodal entry %0d slot %0d was not both trained and checked", entry, slot));
          end
        $display("bimodal counter steps by entry and slot:%s", trained);
        $display("successors checked that a bimodal counter chose, by entry and slot:%s", checked);

      end
      "override_wait": begin
        $display("line A held on the port for five cycles from its arrival %0d times, %0d with its branch predicted taken",
                 hold_windows, hold_windows_taken);
        if (hold_windows_taken < 8)
          fail($sformatf("line A waited on the port with its branch predicted taken only %0d times, fewer than 8",
                         hold_windows_taken));
      end
      "lines": begin
        $display("lines by exit %0d %0d %0d %0d; %0d shorter lines ending in a taken branch; %0d lines with pointers off",
                 line_exits[0], line_exits[1], line_exits[2], line_exits[3], lines_taken_end, lines_pointers_off);
        $display("from the middle third of the jumps loop on: %0d lines ending in a jump, %0d shorter lines ending in a taken branch",
                 line_exits[3] - jump_exits_from, lines_taken_end - taken_ends_from);
        if (line_exits[3] - jump_exits_from < 20 || lines_taken_end - taken_ends_from < 10 || lines_pointers_off < 50)
          fail("too few lines ending in a jump or a taken branch, or too few with pointers off");
      end
      "training": begin
        $display("pointers kept across a redirect that named their line: %0d after kind 1, %0d after kind 2; %0d visits not judged",
                 keep_checked[1], keep_checked[2], keep_unclear);
        if (keep_checked[1] < 3 || keep_checked[2] < 1)
          fail("too few named lines were seen again with their successor, at least 3 after kind 1 and 1 after kind 2");
        begin
          int named_both;
          named_both = 0;
          for (int entry = 0; entry < DEPTH; entry++)
            if (zero_checked[entry][0] > 0 && zero_checked[entry][1] > 0)
              named_both++;
          $display("checkpoint entries named by a redirect of kind 0 with path hashes 0 and 3 and followed again on the second visit: %0d of %0d; %0d trials not judged",
                   named_both, DEPTH, zero_unclear);
          if (named_both < DEPTH)
            fail("not every checkpoint entry was named by a redirect of kind 0 with path hashes 0 and 3");
        end
      end
      "trap_redirect": begin
        if (guard_read < 5)
          fail("fewer than 5 target updates left out for a displaced read would have changed a row that the model then read with pointers off");
        $display("traps: %0d resumed at once, %0d to a missing handler, %0d exceptions to it with every line retired; %0d returns (%0d of kind 0 or 1); %0d model checks after a restart",
                 trap_variants[0], trap_variants[1], trap_variants[2], trap_returns, trap_returns_named_kind,
                 restart_model_checks);
        if (trap_variants[0] < 3 || trap_variants[1] < 3 || trap_variants[2] < 3 || restarts_unnamed_retire < 2 ||
            trap_returns_named_kind < 2 || restart_model_checks < 5)
          fail("too few traps of each kind, retires beside them, returns of kind 0 or 1, or model checks after a restart");
      end
      "fill_replace": begin
        $display("lines after a plain end not at the next address %0d, overridden %0d (%0d with override_enable at 0); overrides with override_enable at 0 %0d",
                 stale_windows, stale_overrides, stale_overrides - stale_overrides_from, plain_overrides_off);
        if (stale_overrides - stale_overrides_from < 10 || plain_overrides_off < 10)
          fail("fewer than 10 stale pointers after a plain end were overridden with override_enable at 0");
      end
      "walk_redirect": begin
        $display("redirects in the first cycle of a pending walk %0d, later in a walk %0d; redirects in a write window %0d (%0d in the lookup sweep); first lines checked after the walk %0d; lines that a walk may leave %0d",
                 walk_pin_pending, walk_pin_active, stall_redirects, window_lookups, walk_waits_checked, walk_near_lines);
        $display("walks in a fill stream %0d, %0d of them while decode was offering beats; lines looked up after them: %0d found, %0d missed, %0d found that only an alternative start gives; line keys that only an alternative start gives %0d",
                 window_trials, window_streaming, window_found, window_missed, window_alternative_found, alternative_keys);
        $display("lines of sets 16, 17 and 4 found as the pseudo-LRU order gives after a fifth line: %0d of 12", victims_checked);
        if (victims_checked < 12)
          fail("the pseudo-LRU victim was not checked for all four lines of sets 16, 17 and 4");
        $display("lines of sets 4 and 17 found as expected after four writes with no fetch between: %0d of 16",
                 writes_checked);
        if (writes_checked < 16)
          fail("not every line of sets 4 and 17 was found as expected after four writes with no fetch between");
        if (walk_pin_pending < 3 || walk_pin_active < 40 || stall_redirects < 10 || walk_waits_checked < 40)
          fail("too few redirects while a walk was pending or running, in a write window, or checked after a walk");
        if (window_trials < 48 || window_streaming < 24 || window_found < 100 || window_missed < 100 ||
            window_alternative_found < 20)
          fail("too few walks in a fill stream, or too few of their lines found, missed or found from an alternative start");
      end
      default: ;
    endcase
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    wait (cycle > 0);
    while (cycle < max_cycles + 20000 && !finished)
      @(posedge clk);
    if (!finished) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      report();
      finish_run();
    end
  end

  // progress
  int progress_mark = 0;
  int progress_cycle = 0;
  always @(posedge clk) begin
    if (uops_committed != progress_mark || core_in_reset || !traffic || prefilling || halted) begin
      progress_mark <= uops_committed;
      progress_cycle <= cycle;
    end else if (cycle - progress_cycle > 3000 && !finished) begin
      fail($sformatf("no micro-op committed for 3000 cycles, at micro-op %0d", position));
      report();
      finish_run();
    end
  end

endmodule
