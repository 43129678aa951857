// Core reset synchronizer with asynchronous assertion and synchronous release.
module nmb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,    // synchronous reset of the core flops
  output logic in_enable,     // gates in_ready on the west edge
  output logic out_enable     // gates out_valid, the credit and the fields on the east edge
);

  logic meta_n;
  logic hold_n;
  logic in_hold_n;
  logic out_hold_n;

  // Each port edge gets its own release flop. The core reset fans out to
  // hundreds of flops, and its buffer tree would otherwise sit in the port
  // budgets, and one flop cannot sit near both the west and the east edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n     <= 1'b0;
      hold_n     <= 1'b0;
      in_hold_n  <= 1'b0;
      out_hold_n <= 1'b0;
    end else begin
      meta_n     <= 1'b1;
      hold_n     <= meta_n;
      in_hold_n  <= meta_n;
      out_hold_n <= meta_n;
    end
  end

  // Scan mode hands the reset to the tester through the port.
  assign rst_sync_n = scan_mode ? rst_n : hold_n;
  assign in_enable = scan_mode ? rst_n : in_hold_n;
  assign out_enable = scan_mode ? rst_n : out_hold_n;

endmodule
