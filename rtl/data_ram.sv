// Data bank holding one half of the lines of one way, a 64x256 single-port SRAM.
module data_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // Enables are held off while the chains shift, because the shift data would otherwise write the array.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable & ~scan_en),
    .we_in   (write_enable & ~scan_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
