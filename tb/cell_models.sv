// Behavioural models of the kit cells that the RTL instantiates, because
// the simulator of the sign-off bench cannot run the kit's sequential UDP tables.

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  always_ff @(posedge CLK)
    QN <= ~D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  // SETN wins when both are low, as in the kit's table
  always_ff @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
