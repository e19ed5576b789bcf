// Single-port 256x64 SRAM on the kit's fakeram_256x64 macro.
module sram_256x64 (
  input  logic clk,
  input  logic scan_mode,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Scan shift keeps the macro idle so shifting never writes it.
  logic chip_enable;

  assign chip_enable = enable & ~scan_mode;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
