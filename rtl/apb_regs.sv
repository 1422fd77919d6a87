// APB4 completer with the identity and scratch registers, forwarding core register accesses across a handshake.
module apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_write_data,
  output logic [3:0]  core_write_strobe,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error
);

  localparam logic [31:0] IDENTITY = 32'h554F_4301;
  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  SCRATCH_WORD = 10'h001;

  // RESETS AND SYNCHRONIZERS
  logic apb_reset;
  logic acknowledge_sync;

  reset_sync u_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .scan_mode  (scan_mode),
    .reset_out  (apb_reset)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .reset    (1'b0),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  // ADDRESS DECODE
  logic        ready;
  logic        access_start;
  logic        id_selected;
  logic        scratch_selected;
  logic        local_selected;
  logic        local_error;
  logic [31:0] scratch;
  logic [31:0] local_read_data;

  // An access starts in its setup phase, or in its access phase when the setup phase fell in the last cycle of reset.
  // Without the second case an access that begins while the synchronized reset is still releasing would never end.
  assign access_start = apb_psel & (~apb_penable | ~ready);
  assign id_selected = apb_paddr[11:2] == ID_WORD;
  assign scratch_selected = apb_paddr[11:2] == SCRATCH_WORD;
  assign local_selected = id_selected | scratch_selected;
  assign local_error = id_selected & apb_pwrite;
  assign local_read_data = id_selected ? IDENTITY : scratch;

  // SCRATCH REGISTER
  logic scratch_write;

  assign scratch_write = access_start & scratch_selected & apb_pwrite;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      scratch <= '0;
    end
    else if (scratch_write) begin
      for (int i = 0; i < 4; i++) begin
        if (apb_pstrb[i]) begin
          scratch[8*i +: 8] <= apb_pwdata[8*i +: 8];
        end
      end
    end
  end

  // HANDSHAKE CONTROL
  // A core access waits in launch_pending until the acknowledge of the previous handshake has fallen.
  logic        launch_pending;
  logic        idle;
  logic        request_next;
  logic        pending_next;
  logic        respond;
  logic        response_error;
  logic [31:0] response_data;

  assign idle = ~core_request & ~launch_pending;

  always_comb begin
    request_next = core_request;
    pending_next = launch_pending;
    respond = 1'b0;
    response_error = 1'b0;
    response_data = '0;

    if (core_request) begin
      if (acknowledge_sync) begin
        request_next = 1'b0;
        respond = 1'b1;
        response_error = core_error;
        response_data = core_read_data;
      end
    end
    else if (launch_pending) begin
      if (~acknowledge_sync) begin
        pending_next = 1'b0;
        request_next = 1'b1;
      end
    end
    else if (access_start) begin
      if (local_selected) begin
        respond = 1'b1;
        response_error = local_error;
        response_data = local_read_data;
      end
      else if (acknowledge_sync) begin
        pending_next = 1'b1;
      end
      else begin
        request_next = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      core_request <= 1'b0;
      launch_pending <= 1'b0;
    end
    else begin
      core_request <= request_next;
      launch_pending <= pending_next;
    end
  end

  // REQUEST FIELDS
  // The fields follow the bus while idle and are frozen while a request is pending or raised.
  always_ff @(posedge pclk) begin
    if (idle) begin
      core_write <= apb_pwrite;
      core_address <= apb_paddr;
      core_write_data <= apb_pwdata;
      core_write_strobe <= apb_pstrb;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end
    else begin
      ready <= respond;
      if (respond) begin
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end
    end
  end

  // The reset synchronizer output asserts with presetn, so apb_pready falls without waiting for a pclk edge.
  assign apb_pready = ready & ~apb_reset;

endmodule
