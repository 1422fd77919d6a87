// Verify predictor that checks every fetched line against the path-history tables and trains them at retire.
module verify_predictor (
  input  logic         clk,
  input  logic         reset,

  // FETCHED LINE, CYCLE I+1
  input  logic         fetch_valid,
  input  logic [47:2]  fetch_address,
  input  logic [1:0]   fetch_way,
  input  logic [3:0]   fetch_count,
  input  logic [1:0]   fetch_taken,
  input  logic [1:0]   fetch_mask,
  input  logic [1:0]   fetch_exit,
  input  logic [1:0]   fetch_path,
  input  logic [12:0]  fetch_pointer,
  input  logic [5:0]   fetch_checkpoint,
  output logic [63:0]  history,

  // LOOP STATE AND CONTROL
  input  logic         loop_waiting,
  input  logic         walk_active,
  input  logic         override_enable,

  // FLUSH AND HISTORY RESTORE
  input  logic         redirect_flush,
  input  logic         override_flush,
  input  logic         redirect_named,
  input  logic [1:0]   redirect_taken,
  input  logic [61:0]  named_history,
  input  logic [17:2]  named_address,
  input  logic [1:0]   named_taken,
  input  logic [1:0]   named_mask,

  // RETIRE UPDATE
  input  logic         retire_go,
  input  logic [1:0]   retire_taken,
  input  logic [47:2]  retire_target,
  input  logic [63:0]  oldest_history,
  input  logic [34:2]  oldest_address,
  input  logic [1:0]   oldest_mask,
  input  logic [1:0]   oldest_taken,
  input  logic [1:0]   oldest_exit,
  input  logic [1:0]   oldest_predicted,
  input  logic [2:0]   oldest_provider,
  input  logic [31:0]  oldest_provider_row,
  input  logic [63:0]  oldest_target_row,
  input  logic [5:0]   oldest_read_lost,

  // TABLES: BIMODAL, T1 TO T4, TARGET BANKS 0 AND 1
  output logic [6:0]   table_enable,
  output logic [6:0]   table_write_enable,
  output logic [55:0]  table_address,          // table t in bits 8t+7:8t
  output logic [159:0] table_write_data,       // bimodal and T1 to T4, 32 bits each
  output logic [63:0]  target_write_data,
  input  logic [159:0] table_read_data,
  input  logic [127:0] target_read_data,

  // CHECKPOINT WRITE, CYCLE I+3
  output logic         verify_write,
  output logic [5:0]   verify_checkpoint,
  output logic [1:0]   verify_predicted,
  output logic [2:0]   verify_provider,
  output logic [31:0]  verify_provider_row,
  output logic [63:0]  verify_target_row,
  output logic [5:0]   verify_read_lost,

  // DECISION, CYCLE I+4
  output logic         restart_valid,
  output logic         restart_kill,
  output logic [47:2]  restart_address,
  output logic [5:0]   restart_checkpoint,
  output logic [5:0]   restart_trainee_set,
  output logic [1:0]   restart_trainee_way,
  output logic [1:0]   restart_trainee_path,
  output logic [12:0]  restart_trainee_pointer,
  output logic         restart_agree,
  output logic         raise_valid,
  output logic [5:0]   raise_set,
  output logic [1:0]   raise_way,
  output logic [12:0]  raise_pointer
);

  // HASHES
  function automatic logic [7:0] fold_row(input logic [63:0] value, input int length);
    logic [7:0] result;
    result = 8'd0;
    for (int slice = 0; slice < length / 8; slice++) begin
      result = result ^ value[8*slice +: 8];
    end
    return result;
  endfunction

  function automatic logic [24:0] fold_tag(input logic [63:0] value, input int length);
    logic [24:0] result;
    result = 25'd0;
    for (int position = 0; position < length; position++) begin
      result[position % 25] = result[position % 25] ^ value[position];
    end
    return result;
  endfunction

  function automatic logic [1:0] fold_address(input logic [17:2] address);
    logic [1:0] result;
    result = 2'd0;
    for (int slice = 0; slice < 8; slice++) begin
      result = result ^ address[2 + 2*slice +: 2];
    end
    return result;
  endfunction

  // The target tag mixes in the row's address bits, so two lines of one 1 KiB block never share a row's entry.
  function automatic logic [14:0] target_tag(input logic [24:2] address);
    return {address[24:18], address[17:10] ^ address[9:2]};
  endfunction

  function automatic logic [2:0] step_three(input logic [2:0] counter, input logic taken);
    logic [2:0] result;
    result = counter;
    if (taken & (counter != 3'd7)) begin
      result = counter + 3'd1;
    end
    if (~taken & (counter != 3'd0)) begin
      result = counter - 3'd1;
    end
    return result;
  endfunction

  function automatic logic [1:0] step_two(input logic [1:0] counter, input logic taken);
    logic [1:0] result;
    result = counter;
    if (taken & (counter != 2'd3)) begin
      result = counter + 2'd1;
    end
    if (~taken & (counter != 2'd0)) begin
      result = counter - 2'd1;
    end
    return result;
  endfunction

  logic flush;
  logic live;

  assign flush = redirect_flush | override_flush;
  assign live = ~flush;

  // GLOBAL HISTORY
  logic [1:0]  named_bits;
  logic [63:0] retired_history;
  logic [63:0] retired_next;

  assign named_bits = fold_address(named_address) ^ ((redirect_flush ? redirect_taken : named_taken) & named_mask);

  // A redirect that names no line takes the retired history, with a line retiring in the same cycle already in it.
  assign retired_next = retire_go ? {oldest_history[61:0], fold_address(oldest_address[17:2]) ^ (retire_taken & oldest_mask)} : retired_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      retired_history <= 64'd0;
    end
    else begin
      retired_history <= retired_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= 64'd0;
    end
    else if (redirect_named | (override_flush & ~redirect_flush)) begin
      history <= {named_history[61:0], named_bits};
    end
    else if (redirect_flush) begin
      history <= retired_next;
    end
    else if (fetch_valid) begin
      history <= {history[61:0], fold_address(fetch_address[17:2]) ^ (fetch_taken & fetch_mask)};
    end
  end

  // UPDATE STAGE REGISTERS
  logic        update_valid;
  logic [63:0] update_history;
  logic [34:2] update_address;
  logic [1:0]  update_mask;
  logic [1:0]  update_built;
  logic [1:0]  update_exit;
  logic [1:0]  update_predicted;
  logic [2:0]  update_provider;
  logic [31:0] update_provider_row;
  logic [63:0] update_target_row;
  logic [5:0]  update_read_lost;
  logic [1:0]  update_taken;
  logic [47:2] update_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end
    else begin
      update_valid <= retire_go;
    end
  end

  always_ff @(posedge clk) begin
    update_history <= oldest_history;
    update_address <= oldest_address;
    update_mask <= oldest_mask;
    update_built <= oldest_taken;
    update_exit <= oldest_exit;
    update_predicted <= oldest_predicted;
    update_provider <= oldest_provider;
    update_provider_row <= oldest_provider_row;
    update_target_row <= oldest_target_row;
    update_read_lost <= oldest_read_lost;
    update_taken <= retire_taken;
    update_target <= retire_target;
  end

  // UPDATE ROWS
  logic [7:0]  update_row [5];                  // bimodal, T1 to T4
  logic [24:0] update_tag [5];
  logic [7:0]  update_target_index;
  logic [2:0]  bimodal_entry;
  logic [1:0]  bimodal_counter [2];
  logic [1:0]  bimodal_step [2];
  logic [31:0] bimodal_new_row;
  logic [2:0]  tagged_counter [2];
  logic [2:0]  tagged_step [2];
  logic [31:0] provider_new_row;
  logic        mispredict;
  logic [2:0]  allocate_table;
  logic [31:0] allocate_row;
  logic [4:0]  table_write;

  assign update_row[0] = update_address[9:2];
  assign update_tag[0] = 25'd0;
  for (genvar table_index = 1; table_index < 5; table_index++) begin : g_update_hash
    assign update_row[table_index] = update_address[9:2] ^ fold_row(update_history, 4 << table_index);
    assign update_tag[table_index] = fold_tag(update_history, 4 << table_index) ^ update_address[34:10];
  end
  assign update_target_index = update_row[2];

  assign bimodal_entry = update_address[12:10];
  assign bimodal_counter[0] = update_provider_row[4*bimodal_entry +: 2];
  assign bimodal_counter[1] = update_provider_row[4*bimodal_entry + 2 +: 2];
  assign tagged_counter[0] = update_provider_row[27:25];
  assign tagged_counter[1] = update_provider_row[30:28];

  for (genvar slot = 0; slot < 2; slot++) begin : g_update_slot
    assign bimodal_step[slot] = update_mask[slot] ? step_two(bimodal_counter[slot], update_taken[slot]) : bimodal_counter[slot];
    assign tagged_step[slot] = update_mask[slot] ? step_three(tagged_counter[slot], update_taken[slot]) : tagged_counter[slot];
  end

  // One constant-offset write per entry, because an indexed part-select write reaches the mutant
  // netlist as a negative-offset select that simulates as zero.
  always_comb begin
    bimodal_new_row = update_provider_row;
    for (int entry = 0; entry < 8; entry++)
      if (bimodal_entry == 3'(entry))
        bimodal_new_row[4*entry +: 4] = {bimodal_step[1], bimodal_step[0]};
  end

  assign provider_new_row = {update_provider_row[31], tagged_step[1], tagged_step[0], update_provider_row[24:0]};

  // A wrong direction allocates a row in the next longer table with weak counters.
  assign mispredict = |(update_mask & (update_predicted ^ update_taken));
  assign allocate_table = update_provider + 3'd1;
  assign allocate_row[31] = 1'b1;
  assign allocate_row[30:28] = (update_mask[1] & update_taken[1]) ? 3'd4 : 3'd3;
  assign allocate_row[27:25] = (update_mask[0] & update_taken[0]) ? 3'd4 : 3'd3;
  assign allocate_row[24:0] = update_tag[allocate_table];

  assign table_write[0] = update_valid & (update_provider == 3'd0) & (bimodal_new_row != update_provider_row) & ~update_read_lost[0];
  for (genvar table_index = 1; table_index < 5; table_index++) begin : g_table_write
    assign table_write[table_index] = update_valid & ~update_read_lost[table_index] & (((update_provider == table_index) & (provider_new_row != update_provider_row)) | (mispredict & (allocate_table == table_index)));
  end

  // TARGET UPDATE
  // Only a line that ends with a conditional branch has two successors, and one that ends with a plain micro-op
  // needs no bank at all. A line left at a branch inside it has the branch's target as retire_target, which is
  // no successor of the whole line, so it trains no bank.
  logic [1:0] end_slot;
  logic [1:0] inside_mask;
  logic       followed_whole;
  logic       actual_direction;
  logic       predicted_direction;
  logic       same_bank;
  logic       target_match;
  logic       same_successor;
  logic [1:0] hysteresis;
  logic [63:0] target_new_row;
  logic       target_changed;
  logic [1:0] target_write;

  assign end_slot = (update_exit == 2'd1) ? (update_mask[1] ? 2'b10 : 2'b01) : 2'b00;
  assign inside_mask = update_mask & ~end_slot;
  assign followed_whole = ~|(inside_mask & (update_taken ^ update_built)) & (update_exit != 2'd0);
  assign actual_direction = |(end_slot & update_taken);
  assign predicted_direction = |(end_slot & update_predicted);
  assign same_bank = actual_direction == predicted_direction;
  assign target_match = same_bank & update_target_row[63] & (update_target_row[60:46] == target_tag(update_address[24:2]));
  assign same_successor = update_target_row[45:0] == update_target;
  assign hysteresis = update_target_row[62:61];

  always_comb begin
    target_new_row = {1'b1, 2'd1, target_tag(update_address[24:2]), update_target};
    target_changed = 1'b1;
    if (target_match & same_successor) begin
      target_new_row = {update_target_row[63], hysteresis + {1'b0, hysteresis != 2'd3}, update_target_row[60:0]};
      target_changed = hysteresis != 2'd3;
    end
    else if (target_match & (hysteresis != 2'd0)) begin
      target_new_row = {update_target_row[63], hysteresis - 2'd1, update_target_row[60:0]};
    end
  end

  assign target_write[0] = update_valid & followed_whole & target_changed & ~actual_direction & ~(same_bank & update_read_lost[5]);
  assign target_write[1] = update_valid & followed_whole & target_changed & actual_direction & ~(same_bank & update_read_lost[5]);

  // TABLE CLEAR
  // After every core reset each row of the seven tables is written to zero, because the macros power up unknown.
  // The clear owns every port while it runs, so each prediction read in that time is lost and no update is written.
  logic       clear_active;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b1;
      clear_row <= 8'd0;
    end
    else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // TABLE PORTS
  // An update takes the port of every table that it writes, and the line read in that cycle loses that table.
  logic [7:0] read_row [5];
  logic [7:0] read_target_row;
  logic [6:0] update_write;
  logic [6:0] port_write;

  assign read_row[0] = fetch_address[9:2];
  for (genvar table_index = 1; table_index < 5; table_index++) begin : g_read_hash
    assign read_row[table_index] = fetch_address[9:2] ^ fold_row(history, 4 << table_index);
  end
  assign read_target_row = read_row[2];
  assign update_write = {target_write, table_write} & {7{~clear_active}};
  assign port_write = update_write | {7{clear_active}};

  for (genvar table_index = 0; table_index < 5; table_index++) begin : g_table_port
    logic [7:0]  port_row;
    logic [31:0] port_data;

    assign port_row = update_write[table_index] ? update_row[table_index] : read_row[table_index];
    assign port_data = (table_index == 0) ? bimodal_new_row : ((update_provider == table_index) ? provider_new_row : allocate_row);
    assign table_address[8*table_index +: 8] = clear_active ? clear_row : port_row;
    assign table_write_data[32*table_index +: 32] = port_data & {32{~clear_active}};
  end
  for (genvar bank = 0; bank < 2; bank++) begin : g_target_port
    logic [7:0] port_row;

    assign port_row = update_write[5 + bank] ? update_target_index : read_target_row;
    assign table_address[8*(5 + bank) +: 8] = clear_active ? clear_row : port_row;
  end
  assign table_enable = port_write | {7{fetch_valid}};
  assign table_write_enable = port_write;
  assign target_write_data = target_new_row & {64{~clear_active}};

  // STAGE I+2 REGISTERS
  logic        second_valid;
  logic [47:2] second_address;
  logic [1:0]  second_way;
  logic [3:0]  second_count;
  logic [1:0]  second_taken;
  logic [1:0]  second_end_slot;
  logic        second_plain_end;
  logic [1:0]  second_path;
  logic [12:0] second_pointer;
  logic [5:0]  second_checkpoint;
  logic [6:0]  second_lost;
  logic [24:0] second_tag [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end
    else begin
      second_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_address <= fetch_address;
    second_way <= fetch_way;
    second_count <= fetch_count;
    second_taken <= fetch_taken;
    second_end_slot <= (fetch_exit == 2'd1) ? (fetch_mask[1] ? 2'b10 : 2'b01) : 2'b00;
    second_plain_end <= fetch_exit == 2'd0;
    second_path <= fetch_path;
    second_pointer <= fetch_pointer;
    second_checkpoint <= fetch_checkpoint;
    second_lost <= port_write;
    for (int table_index = 0; table_index < 4; table_index++) begin
      second_tag[table_index] <= fold_tag(history, 8 << table_index) ^ fetch_address[34:10];
    end
  end

  // TAG COMPARE, CYCLE I+2
  logic [31:0] tagged_row [4];
  logic [63:0] target_row [2];
  logic [3:0]  tagged_hit;
  logic [1:0]  target_hit;

  for (genvar table_index = 0; table_index < 4; table_index++) begin : g_tagged_hit
    assign tagged_row[table_index] = table_read_data[32*(table_index + 1) +: 32];
    assign tagged_hit[table_index] = tagged_row[table_index][31] & (tagged_row[table_index][24:0] == second_tag[table_index]) & ~second_lost[table_index + 1];
  end
  for (genvar bank = 0; bank < 2; bank++) begin : g_target_hit
    assign target_row[bank] = target_read_data[64*bank +: 64];
    assign target_hit[bank] = target_row[bank][63] & (target_row[bank][60:46] == target_tag(second_address[24:2])) & ~second_lost[5 + bank];
  end

  // STAGE I+3 REGISTERS
  logic        third_valid;
  logic [47:2] third_address;
  logic [1:0]  third_way;
  logic [3:0]  third_count;
  logic [1:0]  third_taken;
  logic [1:0]  third_end_slot;
  logic        third_plain_end;
  logic [1:0]  third_path;
  logic [12:0] third_pointer;
  logic [5:0]  third_checkpoint;
  logic [6:0]  third_lost;
  logic [31:0] third_bimodal_row;
  logic [31:0] third_tagged_row [4];
  logic [3:0]  third_tagged_hit;
  logic [63:0] third_target_row [2];
  logic [1:0]  third_target_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      third_valid <= 1'b0;
    end
    else begin
      third_valid <= second_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    third_address <= second_address;
    third_way <= second_way;
    third_count <= second_count;
    third_taken <= second_taken;
    third_end_slot <= second_end_slot;
    third_plain_end <= second_plain_end;
    third_path <= second_path;
    third_pointer <= second_pointer;
    third_checkpoint <= second_checkpoint;
    third_lost <= second_lost;
    third_bimodal_row <= table_read_data[31:0];
    third_tagged_row <= tagged_row;
    third_tagged_hit <= tagged_hit;
    third_target_row <= target_row;
    third_target_hit <= target_hit;
  end

  // PROVIDER AND DIRECTIONS, CYCLE I+3
  logic [2:0]  provider;
  logic [31:0] provider_row;
  logic [2:0]  entry_index;
  logic [1:0]  directions;
  logic        last_direction;
  logic [63:0] chosen_target_row;
  logic        target_valid;
  logic [47:2] successor;

  always_comb begin
    provider = 3'd0;
    for (int table_index = 0; table_index < 4; table_index++) begin
      if (third_tagged_hit[table_index]) begin
        provider = 3'(table_index + 1);
      end
    end
  end

  assign entry_index = third_address[12:10];

  // With the bimodal read lost and no tagged hit, the line's own directions stand in.
  always_comb begin
    provider_row = third_bimodal_row;
    directions = third_lost[0] ? third_taken : {third_bimodal_row[4*entry_index + 3], third_bimodal_row[4*entry_index + 1]};
    if (provider != 3'd0) begin
      provider_row = third_tagged_row[2'(provider - 3'd1)];
      directions = {provider_row[30], provider_row[27]};
    end
  end

  // Branches inside a line were built not taken and choose nothing, because a line is never cut short.
  assign last_direction = |(third_end_slot & directions);
  assign chosen_target_row = third_target_row[last_direction];
  // A line that ends with a plain micro-op has one successor, the next address, so it takes no bank.
  assign target_valid = third_target_hit[last_direction] & ~third_plain_end;
  assign successor = target_valid ? chosen_target_row[45:0] : (third_address + 46'(third_count));

  assign verify_write = third_valid & ~flush;
  assign verify_checkpoint = third_checkpoint;
  assign verify_predicted = directions;
  assign verify_provider = provider;
  assign verify_provider_row = provider_row;
  assign verify_target_row = chosen_target_row;
  assign verify_read_lost = {third_lost[5 + 32'(last_direction)], third_lost[4:0]};

  // STAGE I+4 REGISTERS AND THE WAITING LINE
  // A line whose successor has not been fetched yet waits in the held register until it has.
  logic        fourth_valid;
  logic [47:2] fourth_address;
  logic [1:0]  fourth_way;
  logic [1:0]  fourth_path;
  logic [12:0] fourth_pointer;
  logic [5:0]  fourth_checkpoint;
  logic        fourth_target;
  logic        fourth_plain_end;
  logic [47:2] fourth_successor;
  logic        held_valid;
  logic [47:2] held_address;
  logic [1:0]  held_way;
  logic [1:0]  held_path;
  logic [12:0] held_pointer;
  logic [5:0]  held_checkpoint;
  logic        held_target;
  logic        held_plain_end;
  logic [47:2] held_successor;

  always_ff @(posedge clk) begin
    if (reset) begin
      fourth_valid <= 1'b0;
    end
    else begin
      fourth_valid <= third_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    fourth_address <= third_address;
    fourth_way <= third_way;
    fourth_path <= third_path;
    fourth_pointer <= third_pointer;
    fourth_checkpoint <= third_checkpoint;
    fourth_target <= target_valid | third_plain_end;
    fourth_plain_end <= third_plain_end;
    fourth_successor <= successor;
  end

  // DECISION, CYCLE I+4
  logic        candidate_valid;
  logic [47:2] candidate_address;
  logic [1:0]  candidate_way;
  logic [1:0]  candidate_path;
  logic [12:0] candidate_pointer;
  logic [5:0]  candidate_checkpoint;
  logic        candidate_target;
  logic        candidate_plain_end;
  logic [47:2] candidate_successor;
  logic        next_known;
  logic [47:2] next_address;
  logic [1:0]  next_way;
  logic        compare;
  logic        mismatch;
  logic        override;
  logic        agree;
  logic        wait_restart;
  logic        hold;

  assign candidate_valid = fourth_valid | held_valid;
  assign candidate_address = fourth_valid ? fourth_address : held_address;
  assign candidate_way = fourth_valid ? fourth_way : held_way;
  assign candidate_path = fourth_valid ? fourth_path : held_path;
  assign candidate_pointer = fourth_valid ? fourth_pointer : held_pointer;
  assign candidate_checkpoint = fourth_valid ? fourth_checkpoint : held_checkpoint;
  assign candidate_target = fourth_valid ? fourth_target : held_target;
  assign candidate_plain_end = fourth_valid ? fourth_plain_end : held_plain_end;
  assign candidate_successor = fourth_valid ? fourth_successor : held_successor;

  assign next_known = third_valid | second_valid | fetch_valid;
  assign next_address = third_valid ? third_address : (second_valid ? second_address : fetch_address);
  assign next_way = third_valid ? third_way : (second_valid ? second_way : fetch_way);

  assign compare = candidate_valid & next_known & live;
  assign mismatch = candidate_successor != next_address;
  // The branch unit cannot see a wrong line after a plain micro-op, so that override never waits for override_enable.
  assign override = compare & candidate_target & mismatch & (override_enable | candidate_plain_end);
  // A walk clears the pointer that a raise would write, so no raise is made during one.
  assign agree = compare & ~walk_active & candidate_target & ~mismatch & candidate_pointer[12] & (candidate_pointer[3:2] != 2'd3) & (candidate_pointer[11:6] == next_address[7:2]) & (candidate_pointer[5:4] == next_way);
  assign wait_restart = candidate_valid & ~next_known & loop_waiting & live;
  assign hold = candidate_valid & ~next_known & ~loop_waiting & live;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end
    else begin
      held_valid <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held_address <= candidate_address;
      held_way <= candidate_way;
      held_path <= candidate_path;
      held_pointer <= candidate_pointer;
      held_checkpoint <= candidate_checkpoint;
      held_target <= candidate_target;
      held_plain_end <= candidate_plain_end;
      held_successor <= candidate_successor;
    end
  end

  assign restart_valid = override | wait_restart;
  assign restart_kill = override;
  assign restart_address = candidate_successor;
  assign restart_checkpoint = candidate_checkpoint;
  assign restart_trainee_set = candidate_address[7:2];
  assign restart_trainee_way = candidate_way;
  assign restart_trainee_path = candidate_path;
  assign restart_trainee_pointer = candidate_pointer;
  assign restart_agree = wait_restart;

  assign raise_valid = agree;
  assign raise_set = candidate_address[7:2];
  assign raise_way = candidate_way;
  assign raise_pointer = {candidate_pointer[12:4], candidate_pointer[3:2] + 2'd1, candidate_pointer[1:0]};

endmodule
