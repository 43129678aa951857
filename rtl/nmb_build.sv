// Octree build from the ingest stream, with broadcast writes of the finished words.
module nmb_build (
  input  logic           clk,
  input  logic           rst_core_n,
  input  logic           in_valid,
  input  logic           in_ready,
  input  logic [23:0]    in_code,
  input  logic           in_last,
  input  logic           flush,             // write every partial word
  output logic           accept,
  output logic           order_drop,
  output logic           overflow_drop,
  output logic [10:0]    voxel_last,        // index of the last kept code
  output logic [7:0]     level0_mask,
  output logic [63:0]    level1_mask,
  output logic [47:0]    level1_count,
  output logic [511:0]   level2_mask,
  output logic [383:0]   level2_count,
  output logic [4:0]     level_write_enable,
  output logic [39:0]    level_write_address,
  output logic [31:0]    level_write_data_level3,
  output logic [511:0]   level_write_data,
  output logic           list_write_enable,
  output logic [8:0]     list_write_word,
  output logic [127:0]   list_write_data
);

  localparam int INDEX_BITS [1:8] = '{3, 6, 9, 11, 11, 11, 11, 11};

  // INGEST
  logic        ingest_valid;
  logic        ingest_last;
  logic [23:0] ingest_code;

  assign accept = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      ingest_valid <= 1'b0;
    else
      ingest_valid <= accept;
  end

  always_ff @(posedge clk) begin
    ingest_last <= in_last;
    ingest_code <= in_code;
  end

  // ORDER AND OVERFLOW
  logic        previous_valid;
  logic [23:0] previous_code;
  logic        first;
  logic        full;
  logic        rising;
  logic        kept;

  assign first = !previous_valid;
  assign full = previous_valid & (&voxel_last);
  assign rising = first | (ingest_code > previous_code);

  assign overflow_drop = ingest_valid & full;
  assign order_drop = ingest_valid & !full & !rising;
  assign kept = ingest_valid & !full & rising;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      previous_valid <= 1'b0;
    else if (ingest_valid)
      previous_valid <= !ingest_last;
  end

  always_ff @(posedge clk) begin
    if (kept)
      previous_code <= ingest_code;
  end

  // FIRST DIFFERING LEVEL
  logic [7:0][2:0] octant;
  logic [7:0][7:0] octant_bit;
  logic [7:0]      differs;
  logic [8:0]      opens;               // a node opens on level l, [8] the voxel
  logic [7:0]      gains;               // the current node of level l gains a bit

  for (genvar l = 0; l < 8; l++) begin : g_octant
    assign octant[l] = ingest_code[23-3*l -: 3];
    assign octant_bit[l] = 8'd1 << octant[l];
    assign differs[l] = octant[l] != previous_code[23-3*l -: 3];
  end

  // The first code of a tile opens a node on every level, the root included.
  always_comb begin
    logic split;
    split = first;
    for (int l = 0; l < 8; l++) begin
      opens[l] = split;
      gains[l] = !split & differs[l];
      split = split | differs[l];
    end
    opens[8] = split;
  end

  // NODE INDICES
  logic [8:1][10:0] current_index;      // last node of level l
  logic [8:1][10:0] fresh_index;        // node that opens on level l
  logic [8:1][10:0] node_index;         // node that the code touches on level l

  for (genvar l = 1; l <= 8; l++) begin : g_index
    localparam int BITS = INDEX_BITS[l];

    logic [BITS-1:0] current;
    logic [BITS-1:0] following;         // current + 1, kept beside it
    logic [BITS-1:0] fresh;

    // The increment is a register of its own, so the order check only
    // selects between flops on its way to the counters.
    assign fresh = first ? '0 : following;

    always_ff @(posedge clk) begin
      if (kept & opens[l]) begin
        current <= fresh;
        following <= first ? BITS'(1) : following + 1'b1;
      end
    end

    assign current_index[l] = 11'(current);
    assign fresh_index[l] = 11'(fresh);
    assign node_index[l] = opens[l] ? 11'(fresh) : 11'(current);
  end

  assign voxel_last = current_index[8];

  // DECISION REGISTER
  // The tree flops and the word assembly sit near the macros that they
  // feed, far from the order check, so the decision for a code is
  // registered here and applied one edge later.
  logic             apply;
  logic             apply_first;
  logic [8:0]       apply_opens;
  logic [7:0]       apply_gains;
  logic [7:0][7:0]  apply_bit;
  logic [8:1][10:0] apply_node;
  logic [8:1][10:0] apply_fresh;
  logic [8:1][10:0] apply_closed;       // last node before this code, whose word may close
  logic [23:0]      apply_code;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      apply <= 1'b0;
    else
      apply <= kept;
  end

  always_ff @(posedge clk) begin
    apply_first  <= first;
    apply_opens  <= opens;
    apply_gains  <= gains;
    apply_bit    <= octant_bit;
    apply_node   <= node_index;
    apply_fresh  <= fresh_index;
    apply_closed <= current_index;
    apply_code   <= ingest_code;
  end

  // LEVEL 0
  always_ff @(posedge clk) begin
    if (apply & (apply_opens[0] | apply_gains[0]))
      level0_mask <= (apply_opens[0] ? 8'd0 : level0_mask) | apply_bit[0];
  end

  // LEVEL 1
  logic [3:0][5:0] level1_pair;

  for (genvar n = 0; n < 8; n++) begin : g_level1_node
    always_ff @(posedge clk) begin
      if (apply & (apply_opens[1] | apply_gains[1]) & (apply_node[1] == n))
        level1_mask[8*n +: 8] <= (apply_opens[1] ? 8'd0 : level1_mask[8*n +: 8]) | apply_bit[1];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_level1_pair
    always_ff @(posedge clk) begin
      if (apply & apply_opens[1] & (apply_node[1] == 2*p))
        level1_pair[p] <= apply_fresh[2][5:0];
    end

    assign level1_count[12*p +: 12] = 12'(level1_pair[p]);
  end

  // LEVEL 2
  logic [31:0][8:0] level2_pair;

  for (genvar n = 0; n < 64; n++) begin : g_level2_node
    always_ff @(posedge clk) begin
      if (apply & (apply_opens[2] | apply_gains[2]) & (apply_node[2] == n))
        level2_mask[8*n +: 8] <= (apply_opens[2] ? 8'd0 : level2_mask[8*n +: 8]) | apply_bit[2];
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_level2_pair
    always_ff @(posedge clk) begin
      if (apply & apply_opens[2] & (apply_node[2] == 2*p))
        level2_pair[p] <= apply_fresh[3][8:0];
    end

    assign level2_count[12*p +: 12] = 12'(level2_pair[p]);
  end

  // LEVELS 3 TO 7
  // A word is assembled here and written when the first node of the next word
  // opens. A new word starts from zero, so a flushed word has its unused slots
  // clear.
  for (genvar l = 3; l <= 7; l++) begin : g_word
    localparam int SLOTS = (l == 3) ? 2 : 8;
    localparam int SLOT_BITS = (l == 3) ? 1 : 3;

    logic [SLOTS-1:0][7:0]    masks;
    logic [SLOTS/2-1:0][10:0] counts;
    logic [SLOT_BITS-1:0]     slot;
    logic                     word_start;

    assign slot = apply_node[l][SLOT_BITS-1:0];
    assign word_start = apply & apply_opens[l] & (slot == 0);

    for (genvar i = 0; i < SLOTS; i++) begin : g_node
      always_ff @(posedge clk) begin
        if (apply & (apply_opens[l] | apply_gains[l]) & ((slot == i) | word_start))
          masks[i] <= (apply_opens[l] ? 8'd0 : masks[i]) | (apply_bit[l] & {8{slot == i}});
      end
    end

    for (genvar p = 0; p < SLOTS/2; p++) begin : g_pair
      always_ff @(posedge clk) begin
        if (apply & apply_opens[l] & ((slot == SLOT_BITS'(2*p)) | word_start))
          counts[p] <= apply_fresh[l+1] & {11{slot == SLOT_BITS'(2*p)}};
      end
    end

    // Write register
    always_ff @(posedge clk) begin
      if (!rst_core_n)
        level_write_enable[l-3] <= 1'b0;
      else
        level_write_enable[l-3] <= flush | (word_start & !apply_first);
    end

    always_ff @(posedge clk) begin
      level_write_address[8*(l-3) +: 8] <= flush ? current_index[l][SLOT_BITS +: 8] : apply_closed[l][SLOT_BITS +: 8];
    end

    if (l == 3) begin : g_narrow
      logic [10:0] written_count;
      logic [15:0] written_masks;

      always_ff @(posedge clk) begin
        written_count <= counts[0];
        written_masks <= masks;
      end

      assign level_write_data_level3 = {5'd0, written_count, written_masks};
    end else begin : g_wide
      logic [3:0][10:0] written_counts;
      logic [63:0]      written_masks;

      always_ff @(posedge clk) begin
        written_counts <= counts;
        written_masks <= masks;
      end

      for (genvar p = 0; p < 4; p++) begin : g_field
        assign level_write_data[128*(l-4) + 64 + 16*p +: 16] = {5'd0, written_counts[p]};
      end

      assign level_write_data[128*(l-4) +: 64] = written_masks;
    end
  end

  // VOXEL LIST
  logic [3:0][23:0] list_codes;
  logic [3:0][23:0] written_codes;
  logic [1:0]       list_slot;
  logic             list_word_start;

  assign list_slot = apply_fresh[8][1:0];
  assign list_word_start = apply & (list_slot == 0);

  for (genvar i = 0; i < 4; i++) begin : g_list_slot
    always_ff @(posedge clk) begin
      if (apply & ((list_slot == i) | list_word_start))
        list_codes[i] <= apply_code & {24{list_slot == i}};
    end

    assign list_write_data[32*i +: 32] = {8'd0, written_codes[i]};
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      list_write_enable <= 1'b0;
    else
      list_write_enable <= flush | (list_word_start & !apply_first);
  end

  always_ff @(posedge clk) begin
    list_write_word <= flush ? voxel_last[10:2] : apply_closed[8][10:2];
    written_codes <= list_codes;
  end

endmodule
