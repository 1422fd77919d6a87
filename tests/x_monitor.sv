// Fails the run when a control output of the cache is unknown after its domain's first reset.
module x_monitor (
  input logic clk,
  input logic pclk,
  input logic rst_n,
  input logic presetn,
  input logic fill_ready,
  input logic rename_valid,
  input logic rename_kill_valid,
  input logic miss_valid,
  input logic apb_pready,
  input logic apb_pslverr
);

  bit core_reset_seen = 0;
  bit apb_reset_seen = 0;
  bit core_released = 0;
  bit apb_released = 0;
  int core_samples = 0;
  int apb_samples = 0;
  int core_unknown = 0;
  int apb_unknown = 0;

  // Checks start at the first falling edge with the reset released, and go on through later resets.
  always @(negedge clk) begin
    if (rst_n === 1'b0)
      core_reset_seen = 1;
    else if (core_reset_seen && rst_n === 1'b1)
      core_released = 1;
    if (core_released) begin
      core_samples++;
      if ($isunknown({fill_ready, rename_valid, rename_kill_valid, miss_valid})) begin
        core_unknown++;
        if (core_unknown <= 5)
          $error("x_monitor: unknown core output at %0t: fill_ready %b rename_valid %b rename_kill_valid %b miss_valid %b",
                 $time, fill_ready, rename_valid, rename_kill_valid, miss_valid);
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0)
      apb_reset_seen = 1;
    else if (apb_reset_seen && presetn === 1'b1)
      apb_released = 1;
    if (apb_released) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        apb_unknown++;
        if (apb_unknown <= 5)
          $error("x_monitor: unknown APB output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // A run that never reached its resets has checked nothing.
  final begin
    $display("x_monitor: %0d core samples, %0d unknown; %0d APB samples, %0d unknown",
             core_samples, core_unknown, apb_samples, apb_unknown);
    if (core_samples == 0 || apb_samples == 0)
      $error("x_monitor: no sample after a reset");
  end

endmodule

bind uop_cache_tb x_monitor u_x_monitor (.*);
