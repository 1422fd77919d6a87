// Predictor table of 256 entries, on the 256x32 or the 256x64 SRAM by width.
module predictor_ram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // Enables are held off while the chains shift, because the shift data would otherwise write the array.
  logic chip_enable;
  logic macro_write_enable;

  assign chip_enable = enable & ~scan_en;
  assign macro_write_enable = write_enable & ~scan_en;

  // MACRO BY WIDTH
  if (WIDTH == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (macro_write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end
  else begin : g_macro
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (macro_write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end

endmodule
