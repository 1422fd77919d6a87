// Core clock half of the register block, with the control, command, status and counter registers.
module core_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        core_request,
  input  logic        core_write,
  // Address bits 1:0 are ignored and only byte 0 of a core register is writable.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] core_address,
  input  logic [31:0] core_write_data,
  input  logic [3:0]  core_write_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,
  output logic        core_error,
  input  logic        line_taken,
  input  logic        kill_sent,
  input  logic        miss_sent,
  input  logic        redirect_taken,
  input  logic        walk_busy,
  input  logic        miss_pending,
  input  logic        checkpoint_error_event,
  input  logic [5:0]  checkpoint_occupancy,
  output logic        pointer_enable,
  output logic        override_enable,
  output logic        walk_request
);

  localparam logic [9:0] CONTROL_WORD = 10'h004;
  localparam logic [9:0] COMMAND_WORD = 10'h005;
  localparam logic [9:0] STATUS_WORD = 10'h006;
  localparam logic [9:0] LINES_WORD = 10'h008;
  localparam logic [9:0] OVERRIDES_WORD = 10'h009;
  localparam logic [9:0] MISSES_WORD = 10'h00A;
  localparam logic [9:0] REDIRECTS_WORD = 10'h00B;

  // RESETS AND SYNCHRONIZERS
  logic apb_reset;
  logic request_sync;

  reset_sync u_apb_reset_sync (
    .clk        (clk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset_out  (apb_reset)
  );

  // The request synchronizer has no clear, so that a request left over from before an APB reset is still seen after it.
  sync_2ff u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (core_request),
    .data_out (request_sync)
  );

  // Both resets assert asynchronously, and the handshake decides the write enables and the response of
  // registers that they keep. It therefore sees each reset through two more flops, so that a write is
  // performed whole or not at all when a reset asserts at the clock edge of its answer.
  logic apb_reset_seen;
  logic core_reset_seen;

  sync_2ff u_apb_reset_hold (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (apb_reset),
    .data_out (apb_reset_seen)
  );

  sync_2ff u_core_reset_hold (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reset),
    .data_out (core_reset_seen)
  );

  // HANDSHAKE
  // The handshake keeps running through a core reset and answers every request in it with an error and no effect,
  // so the APB side needs no copy of the core reset.
  // After an APB reset, a request is answered the same way until the request line has been seen low,
  // because it may have been raised before the reset and dropped by the APB side since.
  logic awaiting_idle;
  logic answer;
  logic perform;

  assign answer = request_sync & ~core_acknowledge & ~apb_reset_seen;
  assign perform = answer & ~awaiting_idle & ~core_reset_seen;

  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      core_acknowledge <= 1'b0;
      awaiting_idle <= 1'b1;
    end
    else begin
      if (answer) begin
        core_acknowledge <= 1'b1;
      end
      else if (~request_sync) begin
        core_acknowledge <= 1'b0;
      end
      if (~request_sync) begin
        awaiting_idle <= 1'b0;
      end
    end
  end

  // EVENT INPUTS
  logic line_taken_q;
  logic kill_sent_q;
  logic miss_sent_q;
  logic redirect_taken_q;
  logic checkpoint_error_event_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_taken_q <= 1'b0;
      kill_sent_q <= 1'b0;
      miss_sent_q <= 1'b0;
      redirect_taken_q <= 1'b0;
      checkpoint_error_event_q <= 1'b0;
    end
    else begin
      line_taken_q <= line_taken;
      kill_sent_q <= kill_sent;
      miss_sent_q <= miss_sent;
      redirect_taken_q <= redirect_taken;
      checkpoint_error_event_q <= checkpoint_error_event;
    end
  end

  // COUNTERS
  logic [31:0] lines_count;
  logic [31:0] overrides_count;
  logic [31:0] misses_count;
  logic [31:0] redirects_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      lines_count <= '0;
    end
    else if (line_taken_q) begin
      lines_count <= lines_count + 32'd1;
    end
  end

  // Overrides are counted at their kills, so one that a redirect or a newer override cleared is left out.
  always_ff @(posedge clk) begin
    if (reset) begin
      overrides_count <= '0;
    end
    else if (kill_sent_q) begin
      overrides_count <= overrides_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      misses_count <= '0;
    end
    else if (miss_sent_q) begin
      misses_count <= misses_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      redirects_count <= '0;
    end
    else if (redirect_taken_q) begin
      redirects_count <= redirects_count + 32'd1;
    end
  end

  // REGISTER DECODE
  logic [9:0]  word;
  logic        control_selected;
  logic        command_selected;
  logic        checkpoint_error;
  logic [31:0] status;
  logic [31:0] selected_data;
  logic        decode_error;

  assign word = core_address[11:2];
  assign control_selected = word == CONTROL_WORD;
  assign command_selected = word == COMMAND_WORD;
  assign status = {18'b0, checkpoint_occupancy, 5'b0, miss_pending, checkpoint_error, walk_busy};

  always_comb begin
    selected_data = '0;
    decode_error = core_write;
    case (word)
      CONTROL_WORD: begin
        selected_data = {30'b0, override_enable, pointer_enable};
        decode_error = 1'b0;
      end
      COMMAND_WORD: begin
        decode_error = 1'b0;
      end
      STATUS_WORD: begin
        selected_data = status;
      end
      LINES_WORD: begin
        selected_data = lines_count;
      end
      OVERRIDES_WORD: begin
        selected_data = overrides_count;
      end
      MISSES_WORD: begin
        selected_data = misses_count;
      end
      REDIRECTS_WORD: begin
        selected_data = redirects_count;
      end
      default: begin
        decode_error = 1'b1;
      end
    endcase
  end

  // RESPONSE
  // The response registers have no reset, so a response stays stable across either reset until the request falls.
  always_ff @(posedge clk) begin
    if (answer) begin
      core_read_data <= perform ? selected_data : '0;
      core_error <= ~perform | decode_error;
    end
  end

  // CONTROL AND COMMAND
  logic control_write;
  logic command_write;
  logic error_clear;

  assign control_write = perform & core_write & control_selected & core_write_strobe[0];
  assign command_write = perform & core_write & command_selected & core_write_strobe[0];
  assign error_clear = command_write & core_write_data[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_enable <= 1'b1;
      override_enable <= 1'b1;
    end
    else if (control_write) begin
      pointer_enable <= core_write_data[0];
      override_enable <= core_write_data[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_request <= 1'b0;
    end
    else begin
      walk_request <= command_write & core_write_data[0];
    end
  end

  // A new event wins over a clear in the same cycle, so no error is lost.
  always_ff @(posedge clk) begin
    if (reset) begin
      checkpoint_error <= 1'b0;
    end
    else if (checkpoint_error_event_q) begin
      checkpoint_error <= 1'b1;
    end
    else if (error_clear) begin
      checkpoint_error <= 1'b0;
    end
  end

endmodule
