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
  logic in_meta_n;
  logic in_hold_n;
  logic out_meta_n;
  logic out_hold_n;
  logic functional;

  // Each port edge gets a two-flop chain of its own. The core reset fans out
  // to hundreds of flops, and its buffer tree would otherwise sit in the port
  // budgets, and one flop cannot sit near both the west and the east edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n     <= 1'b0;
      hold_n     <= 1'b0;
      in_meta_n  <= 1'b0;
      in_hold_n  <= 1'b0;
      out_meta_n <= 1'b0;
      out_hold_n <= 1'b0;
    end else begin
      meta_n     <= 1'b1;
      hold_n     <= meta_n;
      in_meta_n  <= 1'b1;
      in_hold_n  <= in_meta_n;
      out_meta_n <= 1'b1;
      out_hold_n <= out_meta_n;
    end
  end

  // SCAN BYPASS
  // Scan mode hands the reset to the tester through the port. The selects
  // are kit cells, kept through synthesis, so that case analysis on
  // scan_mode cuts rst_n from the core in functional mode. Merged into the
  // logic behind them, they left rst_n timed into every core flop.
  INVx1_ASAP7_75t_R u_mode (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_core_select (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (hold_n),
    .Y  (rst_sync_n)
  );

  AO22x1_ASAP7_75t_R u_in_select (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (in_hold_n),
    .Y  (in_enable)
  );

  AO22x1_ASAP7_75t_R u_out_select (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (out_hold_n),
    .Y  (out_enable)
  );

endmodule
