// Fails the run when revision C's active mask is unknown once both resets have acted.
module active_mask_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       presetn,
  input logic [3:0] active_mask
);

  bit core_reset_seen = 0;
  bit apb_reset_seen = 0;
  bit released = 0;
  int samples = 0;
  int unknown = 0;

  // The mask is loaded from way_disable during a core reset, and only the APB reset clears way_disable, so
  // checks start at the first falling edge with the core reset released after both resets were asserted.
  always @(negedge clk) begin
    if (presetn === 1'b0)
      apb_reset_seen = 1;
    if (rst_n === 1'b0)
      core_reset_seen = 1;
    else if (core_reset_seen && apb_reset_seen && rst_n === 1'b1)
      released = 1;
    if (released) begin
      samples++;
      if ($isunknown(active_mask)) begin
        unknown++;
        if (unknown <= 5)
          $error("x_monitor: unknown active mask at %0t: %b", $time, active_mask);
      end
    end
  end

  final begin
    $display("active mask: %0d samples, %0d unknown", samples, unknown);
    if (samples == 0)
      $error("x_monitor: no sample of the active mask after the resets");
  end

endmodule

bind uop_cache active_mask_monitor u_active_mask_monitor (
  .clk         (clk),
  .rst_n       (rst_n),
  .presetn     (presetn),
  .active_mask (active_mask)
);
