// Core reset synchronizer with asynchronous assertion and synchronous release.
module nmb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic meta_n;
  logic hold_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // Scan mode hands the reset to the tester through the port.
  assign rst_sync_n = scan_mode ? rst_n : hold_n;

endmodule
