// Tag and pointer array of one way, a 64x64 register file with a bit write mask.
module tag_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // Enables are held off while the chains shift, because the shift data would otherwise write the array.
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable & ~scan_en),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable & ~scan_en),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
