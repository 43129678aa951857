// East-edge pair register and tile credit.
module nmb_output #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   port_enable,       // asynchronously asserted reset copy
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0]       result_hit,
  input  logic [LANES-1:0][4:0]  result_offset,
  input  logic [LANES-1:0][10:0] result_in_index,
  input  logic [LANES-1:0][10:0] result_out_index,
  input  logic                   result_last,       // lane 0, which has a lookup in every group
  output logic [3:0]             out_valid,
  output logic [19:0]            out_offset,
  output logic [43:0]            out_in_index,
  output logic [43:0]            out_out_index,
  output logic                   out_tile_credit
);

  // PAIR SLOTS
  logic [3:0] pair_valid;
  logic       credit;

  // Gated by the asynchronously asserted core reset, so they fall with rst_n.
  assign out_valid = pair_valid & {4{port_enable}};
  assign out_tile_credit = credit & port_enable;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    if (s < LANES) begin : g_lane
      logic [4:0]  offset;
      logic [10:0] in_index;
      logic [10:0] out_index;

      always_ff @(posedge clk) begin
        if (!rst_core_n)
          pair_valid[s] <= 1'b0;
        else
          pair_valid[s] <= result_valid[s] & result_hit[s];
      end

      always_ff @(posedge clk) begin
        offset <= result_offset[s];
        in_index <= result_in_index[s];
        out_index <= result_out_index[s];
      end

      // The fields follow out_valid, so they are zero in reset as well.
      assign out_offset[5*s +: 5] = offset & {5{out_valid[s]}};
      assign out_in_index[11*s +: 11] = in_index & {11{out_valid[s]}};
      assign out_out_index[11*s +: 11] = out_index & {11{out_valid[s]}};
    end else begin : g_empty
      assign pair_valid[s] = 1'b0;
      assign out_offset[5*s +: 5] = 5'd0;
      assign out_in_index[11*s +: 11] = 11'd0;
      assign out_out_index[11*s +: 11] = 11'd0;
    end
  end

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      credit <= 1'b0;
    else
      credit <= result_last;
  end

endmodule
