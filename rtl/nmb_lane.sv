// Lookup lane: walks one neighbor code a cycle down the octree to its voxel index.
module nmb_lane (
  input  logic           clk,
  input  logic           rst_core_n,        // synchronous core reset, active low
  input  logic           scan_en,           // test enable of the macros' clock gates
  // LEVELS 0 TO 2 (build unit flops, stable while lookups run)
  input  logic [7:0]     level0_mask,
  input  logic [63:0]    level1_mask,       // node n at [8n+7:8n]
  input  logic [47:0]    level1_count,      // pair p at [12p+11:12p]
  input  logic [511:0]   level2_mask,       // node n at [8n+7:8n]
  input  logic [383:0]   level2_count,      // pair p at [12p+11:12p]
  // BROADCAST WRITES (build unit registers; the macro takes them at the next edge)
  input  logic [4:0]     write_enable,      // bit i: level 3+i
  input  logic [39:0]    write_address,     // level 3+i at [8i+7:8i]
  input  logic [31:0]    write_data_level3,
  input  logic [511:0]   write_data,        // level 4+i at [128i+127:128i]
  // LOOKUP (offset unit issue register, loaded at the issue edge I)
  input  logic           lookup_valid,      // the slot carries a lookup
  input  logic           lookup_in_range,
  input  logic [23:0]    lookup_code,       // neighbor code
  input  logic [4:0]     lookup_offset,     // kernel offset k
  input  logic [10:0]    lookup_voxel,      // own voxel index v
  input  logic           lookup_first,      // group 0 of a tile: reference not valid
  input  logic           lookup_last,       // the tile's last group
  // RESULT (registered at edge I+21)
  output logic           result_valid,      // the slot carried a lookup
  output logic           result_hit,
  output logic [4:0]     result_offset,
  output logic [10:0]    result_in_index,
  output logic [10:0]    result_out_index,
  output logic           result_last,
  output logic [4:0]     read_strobe        // bit i: level 3+i macro read this cycle
);

  // Child position inside its pair: the bits of the preceding node of the
  // pair (zero for an even node) and the node's own bits below the octant.
  function automatic logic [3:0] pair_rank (
    input logic [7:0] node_mask,
    input logic [7:0] sibling_mask,
    input logic [2:0] octant
  );
    logic [7:0] below;

    below = node_mask & ((8'd1 << octant) - 8'd1);
    pair_rank = '0;
    for (int i = 0; i < 8; i++) begin
      pair_rank = pair_rank + 4'(below[i]);
      pair_rank = pair_rank + 4'(sibling_mask[i]);
    end
  endfunction

  // REFERENCE CODE

  logic [23:0] reference_code;
  logic        reference_valid;
  logic        reference_usable;
  logic [7:3]  shared_node;         // node on level l is the reference's

  assign reference_usable = reference_valid && !lookup_first;

  always_comb begin
    for (int l = 3; l < 8; l++)
      shared_node[l] = reference_usable && (((lookup_code ^ reference_code) >> (24 - 3 * l)) == 24'd0);
  end

  // Group 0 clears the valid bit even for an out-of-range slot. A tile can
  // open with all four lanes out of range, and the first in-range lookup
  // after that must not match a code of the previous tile.
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      reference_valid <= 1'b0;
    else if (lookup_valid && lookup_in_range)
      reference_valid <= 1'b1;
    else if (lookup_first)
      reference_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_in_range)
      reference_code <= lookup_code;
  end

  // SLOT FIELDS

  logic [20:1]       valid_pipe;
  logic [20:1]       last_pipe;
  logic [20:1][15:0] tag_pipe;      // {offset, voxel}

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      valid_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[19:1], lookup_valid};
      last_pipe  <= {last_pipe[19:1], lookup_last};
    end
  end

  always_ff @(posedge clk)
    tag_pipe <= {tag_pipe[19:1], {lookup_offset, lookup_voxel}};

  // Each octant rides to the edge before its level's select stage.
  logic [7:1][2:0] octant;

  for (genvar l = 1; l < 8; l++) begin : g_octant
    localparam int DEPTH = (l == 1) ? 1 : (l == 2) ? 4 : 3 * l - 2;

    logic [DEPTH:1][2:0] pipe;

    if (DEPTH == 1) begin : g_single
      always_ff @(posedge clk)
        pipe <= lookup_code[23 - 3 * l -: 3];
    end else begin : g_chain
      always_ff @(posedge clk)
        pipe <= {pipe[DEPTH-1:1], lookup_code[23 - 3 * l -: 3]};
    end

    assign octant[l] = pipe[DEPTH];
  end

  // Each shared-node bit rides to the edge before the read decision of its level.
  logic [7:3] keep_node;

  for (genvar l = 3; l < 8; l++) begin : g_keep
    localparam int DEPTH = 3 * l - 5;

    logic [DEPTH:1] pipe;

    always_ff @(posedge clk)
      pipe <= {pipe[DEPTH-1:1], shared_node[l]};

    assign keep_node[l] = pipe[DEPTH];
  end

  // LEVEL 0
  // The root is node 0 with a pair count of 0, so select, popcount and add
  // fit one cycle. Level 2 takes the cycle saved here.
  logic [2:0] level1_node_q;
  logic       level1_live_q;

  always_ff @(posedge clk)
    level1_node_q <= 3'(pair_rank(level0_mask, 8'h00, lookup_code[23:21]));

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      level1_live_q <= 1'b0;
    else
      level1_live_q <= lookup_valid && lookup_in_range && level0_mask[lookup_code[23:21]];
  end

  // LEVEL 1
  logic [7:0] level1_node_mask;
  logic [7:0] level1_sibling_mask;
  logic [5:0] level1_count_q;
  logic [3:0] level1_rank_q;
  logic       level1_found_q;

  assign level1_node_mask    = level1_mask[8 * level1_node_q +: 8];
  assign level1_sibling_mask = level1_node_q[0] ? level1_mask[16 * level1_node_q[2:1] +: 8] : 8'h00;

  always_ff @(posedge clk) begin
    level1_count_q <= level1_count[12 * level1_node_q[2:1] +: 6];
    level1_rank_q  <= pair_rank(level1_node_mask, level1_sibling_mask, octant[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      level1_found_q <= 1'b0;
    else
      level1_found_q <= level1_live_q && level1_node_mask[octant[1]];
  end

  // LEVEL 2
  // The 64-way select from the build unit's flops takes a cycle of its own,
  // and the popcount the next.
  logic [5:0]  level2_node_q;
  logic        level2_live_q;
  logic [7:0]  level2_node_mask_q;
  logic [7:0]  level2_sibling_mask_q;
  logic [8:0]  level2_pair_count_q;
  logic        level2_select_live_q;
  logic [10:0] count_q     [2:7];     // select stage of level l
  logic [3:0]  rank_q      [2:7];
  logic        found_q     [2:7];
  logic        found       [2:7];     // input of found_q

  always_ff @(posedge clk)
    level2_node_q <= level1_count_q + 6'(level1_rank_q);

  always_ff @(posedge clk) begin
    level2_node_mask_q    <= level2_mask[8 * level2_node_q +: 8];
    level2_sibling_mask_q <= level2_node_q[0] ? level2_mask[16 * level2_node_q[5:1] +: 8] : 8'h00;
    level2_pair_count_q   <= level2_count[12 * level2_node_q[5:1] +: 9];
  end

  assign found[2] = level2_select_live_q && level2_node_mask_q[octant[2]];

  always_ff @(posedge clk) begin
    count_q[2] <= 11'(level2_pair_count_q);
    rank_q[2]  <= pair_rank(level2_node_mask_q, level2_sibling_mask_q, octant[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      level2_live_q        <= 1'b0;
      level2_select_live_q <= 1'b0;
      found_q[2]           <= 1'b0;
    end else begin
      level2_live_q        <= level1_found_q;
      level2_select_live_q <= level2_live_q;
      found_q[2]           <= found[2];
    end
  end

  // LEVELS 3 TO 7

  logic [10:0]  child       [3:8];     // node on level l, voxel index on 8
  logic         read_q      [3:7];
  logic [7:0]   address     [3:7];
  logic         chip_enable [3:7];
  logic [31:0]  level3_read_data;
  logic [127:0] read_data   [4:7];

  for (genvar l = 3; l < 9; l++) begin : g_child
    assign child[l] = count_q[l - 1] + 11'(rank_q[l - 1]);
  end

  for (genvar l = 3; l < 8; l++) begin : g_level
    localparam int SLOT_BITS = (l == 3) ? 1 : 3;

    logic [SLOT_BITS-1:0] enter_slot_q;
    logic                 enter_live_q;
    logic                 enter_read_q;
    logic [7:0]           read_mask;
    logic [7:0]           read_sibling_mask;
    logic [10:0]          read_count;
    logic [7:0]           node_mask_q;
    logic [7:0]           sibling_mask_q;
    logic [10:0]          pair_count_q;
    logic                 node_live_q;

    // read request, in the cycle the macro takes its address
    always_ff @(posedge clk) begin
      if (!rst_core_n)
        read_q[l] <= 1'b0;
      else
        read_q[l] <= found[l - 1] && !keep_node[l];
    end

    assign read_strobe[l - 3] = read_q[l];
    assign chip_enable[l]     = read_q[l] || write_enable[l - 3];

    // address stage
    always_ff @(posedge clk)
      enter_slot_q <= child[l][SLOT_BITS-1:0];

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        enter_live_q <= 1'b0;
        enter_read_q <= 1'b0;
      end else begin
        enter_live_q <= found_q[l - 1];
        enter_read_q <= read_q[l];
      end
    end

    // word fields of the node
    if (l == 3) begin : g_pair_word
      assign address[l]        = write_enable[0] ? write_address[7:0] : child[l][8:1];
      assign read_mask         = enter_slot_q[0] ? level3_read_data[15:8] : level3_read_data[7:0];
      assign read_sibling_mask = enter_slot_q[0] ? level3_read_data[7:0] : 8'h00;
      assign read_count        = level3_read_data[26:16];
    end else begin : g_octet_word
      assign address[l]        = write_enable[l - 3] ? write_address[8 * (l - 3) +: 8] : child[l][10:3];
      assign read_mask         = read_data[l][8 * enter_slot_q +: 8];
      assign read_sibling_mask = enter_slot_q[0] ? read_data[l][16 * enter_slot_q[2:1] +: 8] : 8'h00;
      assign read_count        = read_data[l][64 + 16 * enter_slot_q[2:1] +: 11];
    end

    // node stage: a lookup that shares this node with the reference skips
    // the read and keeps the fields that the reference left here
    always_ff @(posedge clk) begin
      if (enter_read_q) begin
        node_mask_q    <= read_mask;
        sibling_mask_q <= read_sibling_mask;
        pair_count_q   <= read_count;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n)
        node_live_q <= 1'b0;
      else
        node_live_q <= enter_live_q;
    end

    // select stage
    assign found[l] = node_live_q && node_mask_q[octant[l]];

    always_ff @(posedge clk) begin
      count_q[l] <= pair_count_q;
      rank_q[l]  <= pair_rank(node_mask_q, sibling_mask_q, octant[l]);
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n)
        found_q[l] <= 1'b0;
      else
        found_q[l] <= found[l];
    end
  end

  // MACROS

  nmb_sram_256x32 u_level3 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[0]),
    .address      (address[3]),
    .write_data   (write_data_level3),
    .read_data    (level3_read_data)
  );

  nmb_sram_256x128 u_level4 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[4]),
    .write_enable (write_enable[1]),
    .address      (address[4]),
    .write_data   (write_data[127:0]),
    .read_data    (read_data[4])
  );

  nmb_sram_256x128 u_level5 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[5]),
    .write_enable (write_enable[2]),
    .address      (address[5]),
    .write_data   (write_data[255:128]),
    .read_data    (read_data[5])
  );

  nmb_sram_256x128 u_level6 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[6]),
    .write_enable (write_enable[3]),
    .address      (address[6]),
    .write_data   (write_data[383:256]),
    .read_data    (read_data[6])
  );

  nmb_sram_256x128 u_level7 (
    .clk          (clk),
    .test_enable  (scan_en),
    .chip_enable  (chip_enable[7]),
    .write_enable (write_enable[4]),
    .address      (address[7]),
    .write_data   (write_data[511:384]),
    .read_data    (read_data[7])
  );

  // RESULT

  always_ff @(posedge clk) begin
    result_offset    <= tag_pipe[20][15:11];
    result_out_index <= tag_pipe[20][10:0];
    result_in_index  <= child[8];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
      result_last  <= 1'b0;
    end else begin
      result_valid <= valid_pipe[20];
      result_hit   <= found_q[7];
      result_last  <= last_pipe[20];
    end
  end

endmodule
