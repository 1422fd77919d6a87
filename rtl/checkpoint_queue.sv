// Circular queue of checkpoints, one per fetched line, freed by retire and cut back by redirects and overrides.
module checkpoint_queue #(
  parameter int CHECKPOINT_DEPTH = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // ALLOCATION, CYCLE I+1
  input  logic        allocate,
  input  logic [63:0] allocate_history,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:2] allocate_address,       // bits 47:35 are not needed by any reader
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  allocate_way,
  input  logic [1:0]  allocate_taken,
  input  logic [1:0]  allocate_mask,
  input  logic [1:0]  allocate_path,
  input  logic [1:0]  allocate_exit,
  output logic [5:0]  allocate_number,

  // VERIFY FIELDS, CYCLE I+3
  input  logic        verify_write,
  input  logic [5:0]  verify_checkpoint,
  input  logic [1:0]  verify_predicted,
  input  logic [2:0]  verify_provider,
  input  logic [31:0] verify_provider_row,
  input  logic [63:0] verify_target_row,
  input  logic [5:0]  verify_read_lost,

  // REDIRECT AND OVERRIDE
  input  logic        redirect_request,
  input  logic [5:0]  redirect_checkpoint,
  input  logic        redirect_unnamed,       // kind 2 or 3
  output logic        redirect_legal,
  output logic        redirect_named,
  input  logic        override_flush,
  input  logic [5:0]  override_checkpoint,
  output logic [61:0] named_history,
  output logic [17:2] named_address,
  output logic [1:0]  named_way,
  output logic [1:0]  named_taken,
  output logic [1:0]  named_mask,
  output logic [1:0]  named_path,
  output logic [1:0]  named_exit,

  // RETIRE PINS
  input  logic        retire_valid,
  input  logic [5:0]  retire_checkpoint,
  input  logic [1:0]  retire_taken,
  input  logic [47:2] retire_target,
  output logic        retire_go,
  output logic [1:0]  retire_go_taken,
  output logic [47:2] retire_go_target,
  output logic [63:0] oldest_history,
  output logic [34:2] oldest_address,
  output logic [1:0]  oldest_mask,
  output logic [1:0]  oldest_taken,
  output logic [1:0]  oldest_exit,
  output logic [1:0]  oldest_predicted,
  output logic [2:0]  oldest_provider,
  output logic [31:0] oldest_provider_row,
  output logic [63:0] oldest_target_row,
  output logic [5:0]  oldest_read_lost,

  // STATUS
  output logic [5:0]  occupancy,
  output logic        checkpoint_error
);

  localparam logic [5:0] DEPTH = 6'(CHECKPOINT_DEPTH);

  // RETIRE PIN REGISTERS
  logic       retire_q_valid;
  logic [5:0] retire_q_checkpoint;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_q_valid <= 1'b0;
    end
    else begin
      retire_q_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_q_checkpoint <= retire_checkpoint;
    retire_go_taken <= retire_taken;
    retire_go_target <= retire_target;
  end

  // POINTERS
  logic [5:0] head;
  logic [5:0] tail;

  function automatic logic [5:0] advance(input logic [5:0] number);
    return (number == DEPTH - 6'd1) ? 6'd0 : number + 6'd1;
  endfunction

  function automatic logic [5:0] age(input logic [5:0] number, input logic [5:0] oldest);
    return (number >= oldest) ? number - oldest : number + DEPTH - oldest;
  endfunction

  // LEGALITY
  logic [5:0] redirect_age;
  logic [5:0] override_age;
  logic       override_allocated;

  assign redirect_age = age(redirect_checkpoint, head);
  assign override_age = age(override_checkpoint, head);
  // Kinds 2 and 3 name no line, and with no entry allocated any redirect is taken that way, so that fetch can start after reset.
  assign redirect_named = redirect_request & ~redirect_unnamed & (redirect_checkpoint < DEPTH) & (redirect_age < occupancy);
  assign redirect_legal = redirect_named | (redirect_request & (redirect_unnamed | (occupancy == 6'd0)));
  assign override_allocated = (override_checkpoint < DEPTH) & (override_age < occupancy);
  assign retire_go = retire_q_valid & (occupancy != 6'd0) & (retire_q_checkpoint == head);
  assign checkpoint_error = (retire_q_valid & ~retire_go) | (redirect_request & ~redirect_legal);

  // An override whose line has already retired frees everything that is left.
  logic       cut;
  logic [5:0] cut_tail;
  logic [5:0] cut_occupancy;
  logic [5:0] base_tail;
  logic [5:0] base_occupancy;
  logic       free_oldest;

  assign cut = redirect_legal | override_flush;

  always_comb begin
    cut_tail = head;
    cut_occupancy = 6'd0;
    if (redirect_named) begin
      cut_tail = advance(redirect_checkpoint);
      cut_occupancy = redirect_age + 6'd1;
    end
    else if (override_allocated & ~redirect_legal) begin
      cut_tail = advance(override_checkpoint);
      cut_occupancy = override_age + 6'd1;
    end
  end

  assign base_tail = cut ? cut_tail : (allocate ? advance(tail) : tail);
  assign base_occupancy = cut ? cut_occupancy : occupancy + {5'd0, allocate};
  assign free_oldest = retire_go & (base_occupancy != 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 6'd0;
      tail <= 6'd0;
      occupancy <= 6'd0;
    end
    else begin
      tail <= base_tail;
      occupancy <= base_occupancy - {5'd0, free_oldest};
      if (free_oldest) begin
        head <= advance(head);
      end
    end
  end

  assign allocate_number = tail;

  // ENTRIES
  // Each entry's two field groups load on their own gated clocks, so the entries need no enable multiplexers.
  logic [63:0] entry_history [CHECKPOINT_DEPTH];
  logic [34:2] entry_address [CHECKPOINT_DEPTH];
  logic [1:0]  entry_way [CHECKPOINT_DEPTH];
  logic [1:0]  entry_taken [CHECKPOINT_DEPTH];
  logic [1:0]  entry_mask [CHECKPOINT_DEPTH];
  logic [1:0]  entry_path [CHECKPOINT_DEPTH];
  logic [1:0]  entry_exit [CHECKPOINT_DEPTH];
  logic [1:0]  entry_predicted [CHECKPOINT_DEPTH];
  logic [2:0]  entry_provider [CHECKPOINT_DEPTH];
  logic [31:0] entry_provider_row [CHECKPOINT_DEPTH];
  logic [63:0] entry_target_row [CHECKPOINT_DEPTH];
  logic [5:0]  entry_read_lost [CHECKPOINT_DEPTH];

  for (genvar index = 0; index < CHECKPOINT_DEPTH; index++) begin : g_entry
    logic        allocate_clock;
    logic        verify_clock;
    logic [63:0] history_q;
    logic [34:2] address_q;
    logic [1:0]  way_q;
    logic [1:0]  taken_q;
    logic [1:0]  mask_q;
    logic [1:0]  path_q;
    logic [1:0]  exit_q;
    logic [1:0]  predicted_q;
    logic [2:0]  provider_q;
    logic [31:0] provider_row_q;
    logic [63:0] target_row_q;
    logic [5:0]  read_lost_q;

    clock_gate u_allocate_gate (
      .clk       (clk),
      .enable    (allocate & (tail == index)),
      .scan_en   (scan_en),
      .gated_clk (allocate_clock)
    );

    clock_gate u_verify_gate (
      .clk       (clk),
      .enable    (verify_write & (verify_checkpoint == index)),
      .scan_en   (scan_en),
      .gated_clk (verify_clock)
    );

    always_ff @(posedge allocate_clock) begin
      history_q <= allocate_history;
      address_q <= allocate_address[34:2];
      way_q <= allocate_way;
      taken_q <= allocate_taken;
      mask_q <= allocate_mask;
      path_q <= allocate_path;
      exit_q <= allocate_exit;
    end

    always_ff @(posedge verify_clock) begin
      predicted_q <= verify_predicted;
      provider_q <= verify_provider;
      provider_row_q <= verify_provider_row;
      target_row_q <= verify_target_row;
      read_lost_q <= verify_read_lost;
    end

    assign entry_history[index] = history_q;
    assign entry_address[index] = address_q;
    assign entry_way[index] = way_q;
    assign entry_taken[index] = taken_q;
    assign entry_mask[index] = mask_q;
    assign entry_path[index] = path_q;
    assign entry_exit[index] = exit_q;
    assign entry_predicted[index] = predicted_q;
    assign entry_provider[index] = provider_q;
    assign entry_provider_row[index] = provider_row_q;
    assign entry_target_row[index] = target_row_q;
    assign entry_read_lost[index] = read_lost_q;
  end

  // READ BY NUMBER
  logic [5:0] named_number;

  assign named_number = redirect_named ? redirect_checkpoint : override_checkpoint;

  always_comb begin
    named_history = 62'd0;
    named_address = 16'd0;
    named_way = 2'd0;
    named_taken = 2'd0;
    named_mask = 2'd0;
    named_path = 2'd0;
    named_exit = 2'd0;
    for (int index = 0; index < CHECKPOINT_DEPTH; index++) begin
      if (named_number == 6'(index)) begin
        named_history = entry_history[index][61:0];
        named_address = entry_address[index][17:2];
        named_way = entry_way[index];
        named_taken = entry_taken[index];
        named_mask = entry_mask[index];
        named_path = entry_path[index];
        named_exit = entry_exit[index];
      end
    end
  end

  // READ OF THE OLDEST
  always_comb begin
    oldest_history = 64'd0;
    oldest_address = 33'd0;
    oldest_mask = 2'd0;
    oldest_taken = 2'd0;
    oldest_exit = 2'd0;
    oldest_predicted = 2'd0;
    oldest_provider = 3'd0;
    oldest_provider_row = 32'd0;
    oldest_target_row = 64'd0;
    oldest_read_lost = 6'd0;
    for (int index = 0; index < CHECKPOINT_DEPTH; index++) begin
      if (head == 6'(index)) begin
        oldest_history = entry_history[index];
        oldest_address = entry_address[index];
        oldest_mask = entry_mask[index];
        oldest_taken = entry_taken[index];
        oldest_exit = entry_exit[index];
        oldest_predicted = entry_predicted[index];
        oldest_provider = entry_provider[index];
        oldest_provider_row = entry_provider_row[index];
        oldest_target_row = entry_target_row[index];
        oldest_read_lost = entry_read_lost[index];
      end
    end
  end

endmodule
