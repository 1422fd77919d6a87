// Two-stage synchronizer of one level signal, with a synchronous clear.
module sync_2ff (
  input  logic clk,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage0_d;
  logic stage0_qn;
  logic stage1_d;

  // Kit flops are instantiated so that synthesis keeps both stages as they are.
  // Stage 1 takes stage 0 QN with no gate between them, so the two inversions cancel at data_out.
  assign stage0_d = data_in & ~reset;

  DFFHQNx1_ASAP7_75t_R u_stage0 (
    .CLK (clk),
    .D   (stage0_d),
    .QN  (stage0_qn)
  );

  assign stage1_d = stage0_qn | reset;

  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (stage1_d),
    .QN  (data_out)
  );

endmodule
