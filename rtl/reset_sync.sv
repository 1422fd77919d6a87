// Reset synchronizer that asserts with its pin and releases two clock edges after it.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_out
);

  logic stage0_qn;
  logic released;

  // While the pin is low, stage 0 QN is 1 and stage 1 QN is 0, so stage 1 QN rises on the second edge after the pin rises.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_n_in),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (released)
  );

  // In test mode the pin drives the reset directly, so that the tester controls it without the unscanned stages.
  assign reset_out = scan_mode ? ~reset_n_in : ~released;

endmodule
