// Core reset synchronizer with asynchronous assertion and synchronous release.
module nmb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,    // synchronous reset of the core flops
  output logic port_enable    // gates in_ready, out_valid and the credit
);

  logic meta_n;
  logic hold_n;
  logic port_hold_n;

  // The port gates get their own release flop. The core reset fans out to
  // hundreds of flops, and its buffer tree would otherwise sit in the 356 ps
  // output budget of the east edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n      <= 1'b0;
      hold_n      <= 1'b0;
      port_hold_n <= 1'b0;
    end else begin
      meta_n      <= 1'b1;
      hold_n      <= meta_n;
      port_hold_n <= meta_n;
    end
  end

  // Scan mode hands the reset to the tester through the port.
  assign rst_sync_n = scan_mode ? rst_n : hold_n;
  assign port_enable = scan_mode ? rst_n : port_hold_n;

endmodule
