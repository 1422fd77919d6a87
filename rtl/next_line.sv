// Next-line loop that chooses the set and way read from the tag arrays in every cycle.
module next_line #(
  parameter int CHECKPOINT_DEPTH = 32
) (
  input  logic         clk,
  input  logic         reset,

  // TAG ARRAYS
  input  logic [255:0] tag_read_data,          // way w in bits 64w+63:64w
  output logic         tag_read_enable,
  output logic [5:0]   tag_read_address,

  // DATA BANK READS
  output logic [5:0]   bank_read_set,
  output logic [3:0]   bank_read_ways,

  // REDIRECT PINS
  input  logic         redirect_valid,
  input  logic [47:2]  redirect_address,
  input  logic [5:0]   redirect_checkpoint,
  input  logic [1:0]   redirect_taken,
  input  logic [1:0]   redirect_kind,

  // REDIRECT AND OVERRIDE
  output logic         redirect_request,       // registered redirect, before its checkpoint check
  output logic [5:0]   redirect_request_checkpoint,
  output logic [1:0]   redirect_request_taken,
  output logic         redirect_request_unnamed,
  input  logic         redirect_legal,
  input  logic         redirect_named,
  output logic         redirect_flush,
  output logic         override_flush,
  output logic [5:0]   override_checkpoint,
  input  logic [7:2]   named_set,
  input  logic [1:0]   named_way,
  input  logic [1:0]   named_path,
  input  logic [1:0]   named_taken,
  input  logic [1:0]   named_mask,
  input  logic [1:0]   named_exit,

  // VERIFY PREDICTOR
  input  logic         restart_valid,
  input  logic         restart_kill,
  input  logic [47:2]  restart_address,
  input  logic [5:0]   restart_checkpoint,
  input  logic [5:0]   restart_trainee_set,
  input  logic [1:0]   restart_trainee_way,
  input  logic [1:0]   restart_trainee_path,
  input  logic [12:0]  restart_trainee_pointer,
  input  logic         restart_agree,
  output logic         loop_waiting,

  // FILL UNIT
  input  logic         fill_block,
  input  logic [1:0]   fill_way,
  input  logic         fill_write,
  input  logic [47:2]  fill_write_address,
  output logic         loop_fetching,

  // CREDITS
  input  logic [2:0]   queue_count,
  input  logic         line_busy,
  input  logic [5:0]   checkpoint_occupancy,

  // FETCHED LINE, CYCLE I+1
  output logic         fetch_valid,
  output logic [47:2]  fetch_address,
  output logic [1:0]   fetch_way,
  output logic [3:0]   fetch_count,
  output logic [1:0]   fetch_taken,
  output logic [1:0]   fetch_mask,
  output logic [1:0]   fetch_exit,
  output logic [1:0]   fetch_path,
  output logic [12:0]  fetch_pointer,

  // POINTER TRAINING
  output logic         train_valid,
  output logic [5:0]   train_set,
  output logic [1:0]   train_way,
  output logic [12:0]  train_pointer,

  // WALK, CONTROL AND STATUS
  input  logic         walk_request,
  input  logic         pointer_enable,
  output logic         walk_active,
  output logic         walk_busy,
  output logic [5:0]   walk_index,
  output logic         miss_valid,
  output logic [47:2]  miss_address,
  output logic         miss_pending,
  output logic         redirect_event
);

  // REDIRECT PIN REGISTERS
  logic        redirect_q_valid;
  logic [47:2] redirect_q_address;
  logic [5:0]  redirect_q_checkpoint;
  logic [1:0]  redirect_q_taken;
  logic [1:0]  redirect_q_kind;

  always_ff @(posedge clk) begin
    if (reset) begin
      redirect_q_valid <= 1'b0;
    end
    else begin
      redirect_q_valid <= redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    redirect_q_address <= redirect_address;
    redirect_q_checkpoint <= redirect_checkpoint;
    redirect_q_taken <= redirect_taken;
    redirect_q_kind <= redirect_kind;
  end

  assign redirect_request = redirect_q_valid;
  assign redirect_request_checkpoint = redirect_q_checkpoint;
  assign redirect_request_taken = redirect_q_taken;
  assign redirect_request_unnamed = redirect_q_kind[1];

  // FLUSH
  logic redirect_accept;
  logic override_pulse;
  logic flush;

  assign redirect_accept = redirect_q_valid & redirect_legal;
  assign redirect_flush = redirect_accept;
  assign override_flush = override_pulse;
  assign flush = redirect_accept | override_pulse;
  assign redirect_event = redirect_accept;

  // A branch redirect trains the named line only when it leaves that line after its last micro-op, since a
  // pointer must name a successor of the whole line. A line that the walk will clear is not trained either.
  logic [1:0] named_end_slot;
  logic [1:0] named_inside;
  logic       redirect_trains;

  assign named_end_slot = (named_exit == 2'd1) ? (named_mask[1] ? 2'b10 : 2'b01) : 2'b00;
  assign named_inside = named_mask & ~named_end_slot;
  assign redirect_trains = redirect_named & (redirect_q_kind == 2'd0) & ~|(named_inside & (redirect_q_taken ^ named_taken)) & ~walk_busy & ~walk_request;

  // INVALIDATE WALK
  // A walk waits for the fill unit's write window to close, because both write the tag arrays.
  logic walk_pending;
  logic walk_start;

  assign walk_start = walk_pending & ~walk_active & ~fill_block;
  assign walk_busy = walk_active | walk_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active <= 1'b1;
      walk_index <= 6'd0;
      walk_pending <= 1'b0;
    end
    else begin
      if (walk_start) begin
        walk_active <= 1'b1;
      end
      else if (walk_index == 6'd63) begin
        walk_active <= 1'b0;
      end
      if (walk_active) begin
        walk_index <= walk_index + 6'd1;
      end
      if (walk_request) begin
        walk_pending <= 1'b1;
      end
      else if (walk_start) begin
        walk_pending <= 1'b0;
      end
    end
  end

  // INDEX STAGE REGISTERS
  logic        stage_fetch;                     // a new line of stage_way
  logic        stage_hold;                      // the line already taken, read again
  logic        stage_lookup;                    // restart lookup of lookup_address
  logic [5:0]  stage_set;
  logic [1:0]  stage_way;
  logic [1:0]  stage_path;
  logic [1:0]  last_fold;
  logic [47:2] lookup_address;

  // TAG COMPARE AND WAY SELECT
  logic [63:0] way_entry [4];
  logic [3:0]  way_hit;
  logic [3:0]  first_hit;
  logic        any_hit;
  logic [1:0]  hit_way;
  logic [3:0]  way_select;
  logic [63:0] entry;
  logic [1:0]  selected_way;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign way_entry[way] = tag_read_data[64*way +: 64];
    assign way_hit[way] = way_entry[way][63] & (way_entry[way][62:23] == lookup_address[47:8]);
    assign way_select[way] = stage_lookup ? first_hit[way] : (stage_way == way);
  end

  assign first_hit[0] = way_hit[0];
  assign first_hit[1] = way_hit[1] & ~way_hit[0];
  assign first_hit[2] = way_hit[2] & ~way_hit[1] & ~way_hit[0];
  assign first_hit[3] = way_hit[3] & ~way_hit[2] & ~way_hit[1] & ~way_hit[0];
  assign any_hit = |way_hit;
  assign hit_way[0] = first_hit[1] | first_hit[3];
  assign hit_way[1] = first_hit[2] | first_hit[3];
  assign selected_way = stage_lookup ? hit_way : stage_way;

  always_comb begin
    entry = '0;
    for (int way = 0; way < 4; way++) begin
      entry = entry | (way_entry[way] & {64{way_select[way]}});
    end
  end

  // POINTER CHECK
  logic        pointer_valid;
  logic [5:0]  pointer_set;
  logic [1:0]  pointer_way;
  logic [1:0]  pointer_tag;
  logic        pointer_ok;

  assign pointer_valid = entry[18];
  assign pointer_set = entry[17:12];
  assign pointer_way = entry[11:10];
  assign pointer_tag = entry[7:6];
  assign pointer_ok = entry[63] & pointer_valid & entry[9] & (pointer_tag == stage_path) & pointer_enable & ~(fill_block & (pointer_way == fill_way));

  // STALL
  logic [2:0] lines_in_flight;
  logic [6:0] checkpoints_due;
  logic       credit_stall;
  logic       checkpoint_stall;
  logic       fetch_stall;
  logic       lookup_stall;
  logic       fetch_valid_q;

  assign lines_in_flight = {2'b0, stage_fetch | stage_lookup} + {2'b0, fetch_valid_q} + {2'b0, line_busy};
  assign credit_stall = ({1'b0, queue_count} + {1'b0, lines_in_flight}) >= 4'd4;
  assign checkpoints_due = {1'b0, checkpoint_occupancy} + {6'b0, stage_fetch | stage_lookup} + {6'b0, fetch_valid_q};
  assign checkpoint_stall = checkpoints_due >= 7'(CHECKPOINT_DEPTH);
  assign fetch_stall = credit_stall | checkpoint_stall;
  // A restart waits while a walk is requested or pending too, so that a redirect held over the walk starts the path after it.
  assign lookup_stall = fetch_stall | fill_block | walk_busy | walk_request;

  // NEXT-ADDRESS PRIORITY
  // The pointer is the last choice, so the tag read data passes only the final select on its way back to the address pins.
  logic        pending_valid;
  logic [47:2] pending_address;
  logic        restart_busy;
  logic        stage_line;
  logic        follow;
  logic        redirect_go;
  logic        pending_go;
  logic        lookup_go;
  logic        pointer_go;
  logic        hold_go;
  logic        wait_go;
  logic        miss_go;
  logic        line_new;
  logic [5:0]  alternate_set;
  logic [5:0]  next_set;
  logic [1:0]  new_fold;

  assign restart_busy = redirect_accept | pending_valid | walk_active;
  assign stage_line = stage_fetch | stage_hold | (stage_lookup & any_hit);
  assign follow = ~restart_busy & stage_line & pointer_ok;
  assign redirect_go = redirect_accept & ~lookup_stall;
  assign pending_go = pending_valid & ~redirect_accept & ~lookup_stall;
  assign lookup_go = redirect_go | pending_go;
  assign pointer_go = follow & ~fetch_stall;
  assign hold_go = follow & fetch_stall;
  assign wait_go = ~restart_busy & stage_line & ~pointer_ok;
  assign miss_go = ~restart_busy & stage_lookup & ~any_hit;
  assign line_new = ((stage_fetch & entry[63]) | (stage_lookup & any_hit)) & ~flush;

  assign alternate_set = redirect_go ? redirect_q_address[7:2] : (pending_go ? pending_address[7:2] : stage_set);
  assign next_set = pointer_go ? pointer_set : alternate_set;
  assign tag_read_address = next_set;
  assign tag_read_enable = pointer_go | hold_go | lookup_go;
  assign new_fold = line_new ? (stage_set[1:0] ^ stage_set[3:2] ^ stage_set[5:4]) : last_fold;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_fetch <= 1'b0;
      stage_hold <= 1'b0;
      stage_lookup <= 1'b0;
      last_fold <= 2'd0;
      stage_path <= 2'd0;
    end
    else begin
      stage_fetch <= pointer_go;
      stage_hold <= hold_go;
      stage_lookup <= lookup_go;
      last_fold <= new_fold;
      if (~hold_go) begin
        stage_path <= new_fold;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= next_set;
    stage_way <= pointer_go ? pointer_way : selected_way;
    if (lookup_go) begin
      lookup_address <= redirect_go ? redirect_q_address : pending_address;
    end
  end

  // DATA BANK READ
  // A lookup reads all four ways, since its way is known only from the compare in the same cycle.
  assign bank_read_set = stage_set;
  assign bank_read_ways = stage_lookup ? 4'b1111 : ({3'b0, stage_fetch} << stage_way);
  assign loop_fetching = stage_fetch | stage_lookup;

  // FETCHED LINE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_q <= 1'b0;
    end
    else begin
      fetch_valid_q <= line_new;
    end
  end

  always_ff @(posedge clk) begin
    fetch_address <= {entry[62:23], stage_set};
    fetch_way <= selected_way;
    fetch_count <= entry[5:2];
    fetch_taken <= entry[22:21];
    fetch_mask <= entry[20:19];
    fetch_exit <= entry[1:0];
    fetch_path <= stage_path;
    fetch_pointer <= entry[18:6];
  end

  assign fetch_valid = fetch_valid_q & ~flush;

  // WAIT AND MISS STATE
  logic miss_state;
  logic fill_restart;

  assign fill_restart = fill_write & miss_state & (fill_write_address == miss_address) & ~flush & ~walk_active;
  assign miss_pending = miss_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_waiting <= 1'b0;
      miss_state <= 1'b0;
      miss_valid <= 1'b0;
    end
    else begin
      if (flush | walk_start | lookup_go) begin
        loop_waiting <= 1'b0;
      end
      else if (wait_go) begin
        loop_waiting <= 1'b1;
      end
      if (flush | walk_start | lookup_go | fill_restart) begin
        miss_state <= 1'b0;
      end
      else if (miss_go) begin
        miss_state <= 1'b1;
      end
      miss_valid <= miss_go;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) begin
      miss_address <= lookup_address;
    end
  end

  // PENDING RESTART
  // A restart that the stall holds back waits here, and a newer request replaces it.
  logic        pending_trainee_valid;
  logic [5:0]  pending_trainee_set;
  logic [1:0]  pending_trainee_way;
  logic [1:0]  pending_trainee_path;
  logic [12:0] pending_trainee_pointer;
  logic        pending_agree;
  logic        verify_restart;
  logic        miss_trainee_valid;
  logic [5:0]  miss_trainee_set;
  logic [1:0]  miss_trainee_way;
  logic [1:0]  miss_trainee_path;

  logic        verify_decision;

  // Lines indexed before a walk still leave, so an override still clears and kills during the walk. The walk
  // drops only the restart itself, because fetch stays idle after a walk until a redirect.
  assign verify_decision = restart_valid & ~flush;
  assign verify_restart = verify_decision & ~walk_active;

  // A walk drops a pending override or fill restart but keeps a pending redirect.
  logic pending_redirect;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_redirect <= 1'b0;
      override_pulse <= 1'b0;
    end
    else begin
      if (redirect_accept) begin
        pending_valid <= ~redirect_go;
        pending_redirect <= ~redirect_go;
      end
      else if (walk_start) begin
        pending_valid <= pending_redirect;
      end
      else if (verify_restart | fill_restart) begin
        pending_valid <= 1'b1;
        pending_redirect <= 1'b0;
      end
      else if (pending_go) begin
        pending_valid <= 1'b0;
        pending_redirect <= 1'b0;
      end
      override_pulse <= verify_decision & restart_kill;
    end
  end

  always_ff @(posedge clk) begin
    if (redirect_accept) begin
      pending_address <= redirect_q_address;
      pending_trainee_valid <= redirect_trains;
      pending_trainee_set <= named_set;
      pending_trainee_way <= named_way;
      pending_trainee_path <= named_path;
      pending_agree <= 1'b0;
    end
    else if (walk_start) begin
      pending_trainee_valid <= 1'b0;
    end
    else if (verify_restart) begin
      pending_address <= restart_address;
      pending_trainee_valid <= 1'b1;
      pending_trainee_set <= restart_trainee_set;
      pending_trainee_way <= restart_trainee_way;
      pending_trainee_path <= restart_trainee_path;
      pending_trainee_pointer <= restart_trainee_pointer;
      pending_agree <= restart_agree;
    end
    else if (fill_restart) begin
      pending_address <= miss_address;
      pending_trainee_valid <= miss_trainee_valid;
      pending_trainee_set <= miss_trainee_set;
      pending_trainee_way <= miss_trainee_way;
      pending_trainee_path <= miss_trainee_path;
      pending_agree <= 1'b0;
    end
  end

  // The kill's checkpoint is loaded with every decision, so that it always belongs to the pulse that uses it,
  // also when a walk starts in the cycle of the decision.
  always_ff @(posedge clk) begin
    if (verify_decision) begin
      override_checkpoint <= restart_checkpoint;
    end
  end

  // LOOKUP TRAINEE
  // The line before a restart gets the pointer to the line that the restart finds, even after a miss.
  logic        lookup_trainee_valid;
  logic [5:0]  lookup_trainee_set;
  logic [1:0]  lookup_trainee_way;
  logic [1:0]  lookup_trainee_path;
  logic [12:0] lookup_trainee_pointer;
  logic        lookup_agree;

  always_ff @(posedge clk) begin
    if (redirect_go) begin
      lookup_trainee_valid <= redirect_trains;
      lookup_trainee_set <= named_set;
      lookup_trainee_way <= named_way;
      lookup_trainee_path <= named_path;
      lookup_agree <= 1'b0;
    end
    else if (pending_go) begin
      lookup_trainee_valid <= pending_trainee_valid;
      lookup_trainee_set <= pending_trainee_set;
      lookup_trainee_way <= pending_trainee_way;
      lookup_trainee_path <= pending_trainee_path;
      lookup_trainee_pointer <= pending_trainee_pointer;
      lookup_agree <= pending_agree;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_go) begin
      miss_trainee_valid <= lookup_trainee_valid;
      miss_trainee_set <= lookup_trainee_set;
      miss_trainee_way <= lookup_trainee_way;
      miss_trainee_path <= lookup_trainee_path;
    end
  end

  // POINTER TRAINING
  // A wait restart that lands where the old pointer pointed raises its confidence instead of resetting it.
  logic       train_now;
  logic       train_agree;
  logic [1:0] trained_confidence;

  assign train_agree = lookup_agree & lookup_trainee_pointer[12] & (lookup_trainee_pointer[11:6] == stage_set) & (lookup_trainee_pointer[5:4] == hit_way) & (lookup_trainee_pointer[1:0] == lookup_trainee_path);
  assign trained_confidence = train_agree ? (lookup_trainee_pointer[3:2] + {1'b0, lookup_trainee_pointer[3:2] != 2'd3}) : 2'd1;
  assign train_now = stage_lookup & any_hit & ~flush & lookup_trainee_valid & ~(train_agree & (lookup_trainee_pointer[3:2] == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      train_valid <= 1'b0;
    end
    else begin
      train_valid <= train_now;
    end
  end

  always_ff @(posedge clk) begin
    train_set <= lookup_trainee_set;
    train_way <= lookup_trainee_way;
    train_pointer <= {1'b1, stage_set, hit_way, trained_confidence, lookup_trainee_path};
  end

endmodule
