// 256-word by 32-bit single-port SRAM with a gated clock.
module nmb_sram_256x32 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic macro_clk;

  // The macro sees an edge only when it reads or writes.
  nmb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
