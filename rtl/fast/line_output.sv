// Way select of the data banks, the output queue and the rename port, for the 1 GHz grade.
module line_output (
  input  logic          clk,
  input  logic          reset,

  // DATA BANKS, HALF 0 AND HALF 1 OF EACH WAY
  input  logic [1023:0] half0_read_data,       // way w in bits 256w+255:256w
  input  logic [1023:0] half1_read_data,

  // FETCHED LINE, CYCLE I+1
  input  logic          fetch_valid,
  input  logic [47:2]   fetch_address,
  input  logic [1:0]    fetch_way,
  input  logic [3:0]    fetch_count,
  input  logic [1:0]    fetch_taken,
  input  logic [1:0]    fetch_mask,
  input  logic [1:0]    fetch_exit,
  input  logic [5:0]    fetch_checkpoint,

  // FLUSH
  input  logic          redirect_flush,
  input  logic          override_flush,
  input  logic [5:0]    override_checkpoint,

  // CREDITS
  output logic [2:0]    queue_count,
  output logic          line_busy,

  // RENAME PORT
  input  logic          rename_ready,
  output logic          rename_valid,
  output logic [447:0]  rename_uop,
  output logic [63:0]   rename_immediate,
  output logic [47:2]   rename_address,
  output logic [3:0]    rename_count,
  output logic [1:0]    rename_taken,
  output logic [1:0]    rename_branch_mask,
  output logic [1:0]    rename_exit,
  output logic [5:0]    rename_checkpoint,
  output logic          rename_kill_valid,
  output logic [5:0]    rename_kill_checkpoint,
  output logic [3:0]    rename_kill_slot,
  output logic          line_taken
);

  localparam int LINE_BITS = 512 + 46 + 4 + 2 + 2 + 2 + 6;

  // LINE REGISTER, CYCLE I+2
  logic                 line_valid;
  logic [LINE_BITS-1:0] line;
  logic [255:0]         half0_selected;
  logic [255:0]         half1_selected;

  assign half0_selected = half0_read_data[256*fetch_way +: 256];
  assign half1_selected = half1_read_data[256*fetch_way +: 256];

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end
    else begin
      line_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    line <= {fetch_checkpoint, fetch_exit, fetch_mask, fetch_taken, fetch_count, fetch_address, half1_selected[255:224], half0_selected[255:224], half1_selected[223:0], half0_selected[223:0]};
  end

  assign line_busy = line_valid;

  // OUTPUT QUEUE
  // Entry 0 is the oldest. Four entries behind the port take the three lines in flight when rename stops.
  logic                 port_valid;
  logic [LINE_BITS-1:0] port;
  logic [3:0]           entry_valid;
  logic [LINE_BITS-1:0] entry [4];
  logic [5:0]           port_checkpoint;
  logic                 flush;
  logic                 port_is_named;
  logic [3:0]           entry_is_named;
  logic [3:0]           entry_keep;
  logic                 port_keep;
  logic [3:0]           kept_valid;
  logic                 kept_port;
  logic                 take;
  logic                 from_queue;
  logic                 line_in;
  logic [2:0]           kept_count;
  logic                 kill_pending;
  logic [5:0]           kill_number;
  logic                 kill_match;

  assign port_checkpoint = port[LINE_BITS-1 -: 6];
  assign flush = redirect_flush | override_flush;
  assign port_is_named = port_valid & (port_checkpoint == override_checkpoint);

  for (genvar index = 0; index < 4; index++) begin : g_named
    assign entry_is_named[index] = entry_valid[index] & (entry[index][LINE_BITS-1 -: 6] == override_checkpoint);
  end

  // An override keeps its own line and every older one, and clears the rest.
  assign entry_keep[3] = ~port_is_named & entry_is_named[3];
  assign entry_keep[2] = entry_keep[3] | (~port_is_named & entry_is_named[2]);
  assign entry_keep[1] = entry_keep[2] | (~port_is_named & entry_is_named[1]);
  assign entry_keep[0] = entry_keep[1] | (~port_is_named & entry_is_named[0]);
  assign port_keep = port_is_named | (|entry_is_named);

  always_comb begin
    kept_valid = entry_valid;
    kept_port = port_valid;
    if (redirect_flush) begin
      kept_valid = 4'd0;
      kept_port = 1'b0;
    end
    else if (override_flush) begin
      kept_valid = entry_valid & entry_keep;
      kept_port = port_valid & port_keep;
    end
  end

  // READY LAST
  // rename_ready arrives 590 ps into the grade's 1000 ps cycle and reaches some 2,800 queue and port
  // registers. Each register's next value is built for both values of rename_ready (index 0 low, 1 high),
  // and rename_ready selects between them last. The registers and their cycles are those of revision A.
  logic [1:0]           take_case;
  logic [1:0]           kill_release_case;
  logic [1:0]           port_load_case;
  logic [1:0]           shift_in_case;
  logic [1:0]           port_valid_case;
  logic [3:0]           entry_valid_case [2];
  logic [2:0]           queue_count_case [2];
  logic [LINE_BITS-1:0] port_case [2];
  logic [LINE_BITS-1:0] load_value;

  assign kill_match = kill_pending & ~flush & (port_checkpoint == kill_number);
  assign line_in = line_valid & ~flush;
  assign from_queue = kept_valid[0];
  assign kept_count = {2'd0, kept_valid[0]} + {2'd0, kept_valid[1]} + {2'd0, kept_valid[2]} + {2'd0, kept_valid[3]};
  assign load_value = from_queue ? entry[0] : line;

  // A waiting kill goes out in the cycle after rename takes its line, so the port offers nothing in that cycle.
  for (genvar ready = 0; ready < 2; ready++) begin : g_case
    logic [3:0] shifted;
    logic [2:0] count_after_shift;

    assign take_case[ready] = port_valid & (ready == 1);
    assign kill_release_case[ready] = take_case[ready] & kill_match;
    assign port_load_case[ready] = ~kept_port | (take_case[ready] & ~kill_match);
    assign shift_in_case[ready] = port_load_case[ready] & from_queue;
    assign shifted = shift_in_case[ready] ? {1'b0, kept_valid[3:1]} : kept_valid;
    assign count_after_shift = kept_count - {2'd0, shift_in_case[ready]};

    always_comb begin
      if (kill_release_case[ready]) begin
        port_valid_case[ready] = 1'b0;
      end
      else if (port_load_case[ready]) begin
        port_valid_case[ready] = from_queue | line_in;
      end
      else begin
        port_valid_case[ready] = kept_port;
      end
      if (line_in & ~(port_load_case[ready] & ~from_queue)) begin
        entry_valid_case[ready] = shifted | (4'd1 << count_after_shift);
        queue_count_case[ready] = count_after_shift + 3'd1;
      end
      else begin
        entry_valid_case[ready] = shifted;
        queue_count_case[ready] = count_after_shift;
      end
    end

    assign port_case[ready] = port_load_case[ready] ? load_value : port;
  end

  assign take = port_valid & rename_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      entry_valid <= 4'd0;
      queue_count <= 3'd0;
    end
    else begin
      port_valid <= rename_ready ? port_valid_case[1] : port_valid_case[0];
      entry_valid <= rename_ready ? entry_valid_case[1] : entry_valid_case[0];
      queue_count <= rename_ready ? queue_count_case[1] : queue_count_case[0];
    end
  end

  always_ff @(posedge clk) begin
    port <= rename_ready ? port_case[1] : port_case[0];
  end

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic [LINE_BITS-1:0] entry_case [2];

    for (genvar ready = 0; ready < 2; ready++) begin : g_case
      logic load_line;

      assign load_line = line_in & ~(port_load_case[ready] & ~from_queue)
                         & ((kept_count - {2'd0, shift_in_case[ready]}) == index);
      if (index < 3) begin : g_shift
        assign entry_case[ready] = load_line ? line : (shift_in_case[ready] ? entry[index + 1] : entry[index]);
      end
      else begin : g_last
        assign entry_case[ready] = load_line ? line : entry[index];
      end
    end

    always_ff @(posedge clk) begin
      entry[index] <= rename_ready ? entry_case[1] : entry_case[0];
    end
  end

  assign rename_valid = port_valid & ~reset;
  assign rename_checkpoint = port_checkpoint;
  assign {rename_exit, rename_branch_mask, rename_taken, rename_count, rename_address} = port[LINE_BITS-7 -: 56];
  assign rename_immediate = port[511:448];
  assign rename_uop = port[447:0];
  assign line_taken = take & ~reset;

  // KILL
  // A kill waits until rename has taken the overriding line, so that it never names a line that rename has not seen.
  logic       kill_now;
  logic       named_gone;
  logic       kill_q;

  assign named_gone = ~port_is_named & ~(|entry_is_named);
  assign kill_now = rename_ready ? ((override_flush & ~redirect_flush & (named_gone | port_is_named)) | kill_release_case[1])
                                  : (override_flush & ~redirect_flush & named_gone);

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_pending <= 1'b0;
      kill_q <= 1'b0;
    end
    else begin
      if (redirect_flush | kill_now) begin
        kill_pending <= 1'b0;
      end
      else if (override_flush) begin
        kill_pending <= 1'b1;
      end
      kill_q <= kill_now;
    end
  end

  always_ff @(posedge clk) begin
    if (override_flush) begin
      kill_number <= override_checkpoint;
    end
    if (kill_now) begin
      rename_kill_checkpoint <= override_flush ? override_checkpoint : kill_number;
    end
  end

  assign rename_kill_valid = kill_q & ~reset;
  assign rename_kill_slot = 4'd8;

endmodule
