// Two-flop level synchronizer.
module nmb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // No reset: the stages only follow the foreign level, and a reset here
  // would add a second reset path into the first stage.
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
