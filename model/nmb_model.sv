package nmb_model_pkg;

  localparam int LANES = 4;
  localparam int LEVELS = 8;
  localparam int MAX_VOXELS = 2048;
  localparam int OFFSETS = 27;
  localparam int SELF_OFFSET = 13;
  localparam int LATENCY = 22;
  localparam int FIRST_ISSUE = 8;    // T0 after the in_last acceptance
  localparam int FIRST_MACRO_LEVEL = 3;

  typedef enum int {KEPT, ORDER_DROP, OVERFLOW_DROP} fate_t;

  typedef struct {
    int        voxel;
    int        offset;
    bit [23:0] code;
    bit        in_range;
    bit        hit;
    int        miss_level;     // LEVELS on a hit
    int        in_index;
    int        lane;
    int        group;
    int        shared_depth;
  } lookup_t;

  typedef struct {
    bit [3:0]  valid;
    bit [19:0] offset;
    bit [43:0] in_index;
    bit [43:0] out_index;
  } slots_t;

  // CODE HELPERS
  function automatic bit [2:0] octant(bit [23:0] code, int level);
    return code[23 - 3 * level -: 3];
  endfunction

  // Axis 0 is x, 1 is y, 2 is z.
  function automatic int coordinate(bit [23:0] code, int axis);
    int value = 0;
    for (int level = 0; level < LEVELS; level++)
      value = (value << 1) | int'(code[21 - 3 * level + axis]);
    return value;
  endfunction

  function automatic bit [23:0] encode(int x, int y, int z);
    bit [23:0] code = '0;
    for (int level = 0; level < LEVELS; level++) begin
      code[21 - 3 * level] = x[7 - level];
      code[22 - 3 * level] = y[7 - level];
      code[23 - 3 * level] = z[7 - level];
    end
    return code;
  endfunction

  function automatic int shared_octants(bit [23:0] a, bit [23:0] b);
    int depth = 0;
    while (depth < LEVELS && octant(a, depth) == octant(b, depth))
      depth++;
    return depth;
  endfunction

  function automatic int offset_step(int offset, int axis);
    case (axis)
      0: return offset % 3 - 1;
      1: return (offset / 3) % 3 - 1;
      default: return offset / 9 - 1;
    endcase
  endfunction

  // TILE
  class nmb_tile;

    // Stream, in acceptance order
    bit [23:0] codes[$];
    bit        lasts[$];
    fate_t     fates[$];
    bit [23:0] kept[$];
    bit        order_error;
    bit        overflow_error;

    // Octree
    int        nodes[LEVELS];
    bit [7:0]  masks[LEVELS][MAX_VOXELS];
    int        counts[LEVELS][MAX_VOXELS / 2];

    // Macro words as written by the build unit and the flush
    bit [31:0]  level3_words[256];
    bit [127:0] level_words[4][256];   // levels 4 to 7
    bit [127:0] voxel_words[2][256];
    int         words_written[LEVELS];
    int         voxel_words_written;

    // Lookups and reads
    lookup_t lookups[$];
    int      groups;
    longint  reads[LEVELS];
    int      hits;

    // Issue schedule, in clk edges
    longint first_edge;
    longint last_edge;
    longint start_edge;
    longint issue_edges[$];
    longint held_edges;
    longint credit_edge;

    function new();
      credit_edge = -1;
    endfunction

    function void add(bit [23:0] code, bit last);
      codes.push_back(code);
      lasts.push_back(last);
    endfunction

    function int size();
      return kept.size();
    endfunction

    // BUILD
    function void build();
      bit [23:0] previous = '0;
      bit previous_valid = 1'b0;

      foreach (codes[i]) begin
        if (kept.size() == MAX_VOXELS) begin
          fates.push_back(OVERFLOW_DROP);
          overflow_error = 1'b1;
        end else if (previous_valid && codes[i] <= previous) begin
          fates.push_back(ORDER_DROP);
          order_error = 1'b1;
        end else begin
          fates.push_back(KEPT);
          keep(codes[i], previous, previous_valid);
          previous = codes[i];
          previous_valid = 1'b1;
        end
      end

      flush();
      walk();
    endfunction

    protected function void keep(bit [23:0] code, bit [23:0] previous, bit previous_valid);
      int first_level = 0;

      if (previous_valid)
        first_level = shared_octants(code, previous);
      else begin
        masks[0][0] = '0;
        counts[0][0] = 0;
        nodes[0] = 1;
      end

      masks[first_level][nodes[first_level] - 1][octant(code, first_level)] = 1'b1;

      for (int level = first_level + 1; level < LEVELS; level++) begin
        int node = nodes[level];
        if (node % 2 == 0)
          counts[level][node / 2] = (level == LEVELS - 1) ? kept.size() : nodes[level + 1];
        masks[level][node] = 8'd1 << octant(code, level);
        nodes[level] = node + 1;
      end

      kept.push_back(code);
    endfunction

    // Words of levels 3 to 7 and of the voxel list, unused slots zero
    protected function void flush();
      words_written[3] = (nodes[3] + 1) / 2;
      for (int w = 0; w < words_written[3]; w++)
        level3_words[w] = {4'd0, counts[3][w][11:0], masks[3][2 * w + 1], masks[3][2 * w]};

      for (int level = 4; level < LEVELS; level++) begin
        words_written[level] = (nodes[level] + 7) / 8;
        for (int w = 0; w < words_written[level]; w++) begin
          bit [127:0] word = '0;
          for (int i = 0; i < 8; i++)
            word[8 * i +: 8] = masks[level][8 * w + i];
          for (int i = 0; i < 4; i++)
            word[64 + 16 * i +: 16] = {4'd0, counts[level][4 * w + i][11:0]};
          level_words[level - 4][w] = word;
        end
      end

      voxel_words_written = (kept.size() + 3) / 4;
      foreach (kept[v])
        voxel_words[v / 1024][(v / 4) % 256][32 * (v % 4) +: 32] = {8'd0, kept[v]};
    endfunction

    // Mask, left neighbor mask and pair count of a node, read the way a lane reads them
    function void node_fields(int level, int node, output bit [7:0] mask, output bit [7:0] left,
                              output int count);
      if (level < FIRST_MACRO_LEVEL) begin
        mask = masks[level][node];
        left = (node % 2) != 0 ? masks[level][node - 1] : 8'd0;
        count = counts[level][node / 2];
      end else if (level == FIRST_MACRO_LEVEL) begin
        bit [31:0] word = level3_words[node / 2];
        mask = (node % 2) != 0 ? word[15:8] : word[7:0];
        left = (node % 2) != 0 ? word[7:0] : 8'd0;
        count = int'(word[27:16]);
      end else begin
        bit [127:0] word = level_words[level - 4][node / 8];
        int slot = node % 8;
        mask = word[8 * slot +: 8];
        left = (node % 2) != 0 ? word[8 * (slot - 1) +: 8] : 8'd0;
        count = int'(word[64 + 16 * ((node / 2) % 4) +: 12]);
      end
    endfunction

    function void descend(bit [23:0] code, output bit hit, output int miss_level, output int index);
      int node = 0;

      for (int level = 0; level < LEVELS; level++) begin
        bit [2:0] branch = octant(code, level);
        bit [7:0] mask;
        bit [7:0] left;
        int count;
        node_fields(level, node, mask, left, count);
        if (!mask[branch]) begin
          hit = 1'b0;
          miss_level = level;
          index = 0;
          return;
        end
        node = count + $countones(left) + $countones(mask & ((8'd1 << branch) - 8'd1));
      end

      hit = 1'b1;
      miss_level = LEVELS;
      index = node;
    endfunction

    // LOOKUPS
    protected function void walk();
      bit [23:0] reference_code[LANES];
      bit        reference_valid[LANES];

      groups = (OFFSETS * kept.size() + LANES - 1) / LANES;

      foreach (kept[v]) begin
        for (int k = 0; k < OFFSETS; k++) begin
          lookup_t item;
          int x = coordinate(kept[v], 0) + offset_step(k, 0);
          int y = coordinate(kept[v], 1) + offset_step(k, 1);
          int z = coordinate(kept[v], 2) + offset_step(k, 2);
          int j = OFFSETS * v + k;

          item.voxel = v;
          item.offset = k;
          item.lane = j % LANES;
          item.group = j / LANES;
          item.in_range = x >= 0 && x < 256 && y >= 0 && y < 256 && z >= 0 && z < 256;
          item.code = encode(x & 255, y & 255, z & 255);
          item.miss_level = 0;
          item.in_index = 0;
          item.hit = 1'b0;
          item.shared_depth = 0;

          if (item.group == 0)
            reference_valid[item.lane] = 1'b0;

          if (item.in_range) begin
            descend(item.code, item.hit, item.miss_level, item.in_index);
            item.shared_depth = reference_valid[item.lane] ?
                                shared_octants(reference_code[item.lane], item.code) : 0;
            reference_code[item.lane] = item.code;
            reference_valid[item.lane] = 1'b1;
            for (int level = FIRST_MACRO_LEVEL; level < LEVELS; level++)
              if (item.shared_depth < level && item.miss_level >= level)
                reads[level]++;
            if (item.hit)
              hits++;
          end

          lookups.push_back(item);
        end
      end
    endfunction

    // Rank of a code among the kept ones, -1 when absent
    function int direct_index(bit [23:0] code);
      int low = 0;
      int high = kept.size() - 1;
      while (low <= high) begin
        int middle = (low + high) / 2;
        if (kept[middle] == code)
          return middle;
        if (kept[middle] < code)
          low = middle + 1;
        else
          high = middle - 1;
      end
      return -1;
    endfunction

    function slots_t group_slots(int group);
      slots_t slots = '{default: '0};
      for (int s = 0; s < LANES; s++) begin
        int j = LANES * group + s;
        if (j < lookups.size() && lookups[j].hit) begin
          slots.valid[s] = 1'b1;
          slots.offset[5 * s +: 5] = 5'(lookups[j].offset);
          slots.in_index[11 * s +: 11] = 11'(lookups[j].in_index);
          slots.out_index[11 * s +: 11] = 11'(lookups[j].voxel);
        end
      end
      return slots;
    endfunction

    // ISSUE SCHEDULE
    function void start_issue(longint last_accept_edge);
      last_edge = last_accept_edge;
      start_edge = last_accept_edge + longint'(FIRST_ISSUE);
      issue_edges.delete();
      held_edges = 0;
      credit_edge = -1;
    endfunction

    function bit issue_done();
      return issue_edges.size() == groups;
    endfunction

    // Called for every edge from T0 on; held is the hold rule's verdict at that edge
    function bit issue_step(longint clock_edge, bit held);
      if (clock_edge < start_edge || issue_done())
        return 1'b0;
      if (held) begin
        held_edges++;
        return 1'b0;
      end
      issue_edges.push_back(clock_edge);
      if (issue_done())
        credit_edge = clock_edge + longint'(LATENCY);
      return 1'b1;
    endfunction

    // Whole schedule from the sensor's alarm after every edge
    function void schedule(longint last_accept_edge, bit hold_enable, bit alarm_after[longint]);
      longint clock_edge;
      start_issue(last_accept_edge);
      clock_edge = start_edge;
      while (!issue_done()) begin
        bit alarm = alarm_after.exists(clock_edge - 2) ? alarm_after[clock_edge - 2] : 1'b0;
        void'(issue_step(clock_edge, hold_enable && alarm));
        clock_edge++;
      end
    endfunction

    function longint tile_cycles();
      return credit_edge - first_edge;
    endfunction

  endclass

  // SELF-TEST
  function automatic int check(bit condition, string what);
    if (!condition)
      $display("MODEL SELF-TEST FAILED: %s", what);
    return condition ? 0 : 1;
  endfunction

  function automatic nmb_tile tile_of(bit [23:0] values[$]);
    nmb_tile tile = new();
    foreach (values[i])
      tile.add(values[i], i == values.size() - 1);
    tile.build();
    return tile;
  endfunction

  function automatic int check_reads(nmb_tile tile, longint expected[5], string name);
    int failures = 0;
    for (int level = FIRST_MACRO_LEVEL; level < LEVELS; level++)
      failures += check(tile.reads[level] == expected[level - 3],
                        $sformatf("%s: reads of level %0d are %0d, expected %0d", name, level,
                                  tile.reads[level], expected[level - 3]));
    return failures;
  endfunction

  // The tree from the stream must agree with the prefix definition and with a plain search
  function automatic int check_consistent(nmb_tile tile, string name);
    int failures = 0;
    for (int level = 0; level < LEVELS; level++) begin
      int node = -1;
      bit [7:0] mask = '0;
      bit [23:0] prefix = '0;
      for (int v = 0; v < tile.size(); v++) begin
        bit [23:0] own = level == 0 ? 24'd0 : tile.kept[v] >> (24 - 3 * level);
        if (node < 0 || own != prefix) begin
          if (node >= 0)
            failures += check(tile.masks[level][node] == mask,
                              $sformatf("%s: level %0d node %0d mask", name, level, node));
          node++;
          mask = '0;
          prefix = own;
        end
        mask[octant(tile.kept[v], level)] = 1'b1;
      end
      failures += check(tile.masks[level][node] == mask,
                        $sformatf("%s: level %0d last mask", name, level));
      failures += check(tile.nodes[level] == node + 1,
                        $sformatf("%s: level %0d has %0d nodes, expected %0d", name, level,
                                  tile.nodes[level], node + 1));
    end
    foreach (tile.lookups[j]) begin
      lookup_t item = tile.lookups[j];
      int index = item.in_range ? tile.direct_index(item.code) : -1;
      failures += check(item.hit == (index >= 0) && (!item.hit || item.in_index == index),
                        $sformatf("%s: lookup %0d hit %0d index %0d, search gives %0d", name, j,
                                  item.hit, item.in_index, index));
      if (failures > 10)
        return failures;
    end
    return failures;
  endfunction

  function automatic int self_test();
    int failures = 0;
    nmb_tile tile;
    bit [23:0] values[$];
    bit alarm_after[longint];
    longint expected_reads[5];

    // One voxel at the origin
    tile = tile_of('{24'h000000});
    failures += check(tile.size() == 1 && tile.groups == 7 && tile.hits == 1, "one voxel: size");
    for (int level = 0; level < LEVELS; level++)
      failures += check(tile.masks[level][0] == 8'h01 && tile.nodes[level] == 1,
                        $sformatf("one voxel: level %0d mask", level));
    failures += check(tile.lookups[13].hit && tile.lookups[13].in_index == 0 &&
                      tile.lookups[13].lane == 1 && tile.lookups[13].group == 3,
                      "one voxel: self lookup");
    failures += check(tile.lookups[14].in_range && !tile.lookups[14].hit &&
                      tile.lookups[14].miss_level == 7 && tile.lookups[14].code == 24'h000001,
                      "one voxel: +x neighbor misses on level 7");
    failures += check(!tile.lookups[12].in_range && !tile.lookups[0].in_range,
                      "one voxel: -x and corner neighbors out of range");
    failures += check(tile.lookups[17].shared_depth == 7 && tile.lookups[25].shared_depth == 7,
                      "one voxel: lane 1 reuses level 7");
    expected_reads = '{4, 4, 4, 4, 4};
    failures += check_reads(tile, expected_reads, "one voxel");
    failures += check(tile.level3_words[0] == 32'h0000_0001 &&
                      tile.level_words[3][0] == 128'h1 && tile.voxel_words[0][0] == 128'h0,
                      "one voxel: words");
    tile.first_edge = 100;
    alarm_after.delete();
    tile.schedule(100, 1'b1, alarm_after);
    failures += check(tile.issue_edges[0] == 108 && tile.issue_edges[6] == 114 &&
                      tile.credit_edge == 136 && tile.tile_cycles() == 36,
                      "one voxel: schedule without alarm");

    // Alarm sampled at A+6 holds group 0 at T0; three samples mid-issue hold three edges
    alarm_after[106] = 1'b1;
    alarm_after[109] = 1'b1;
    alarm_after[110] = 1'b1;
    alarm_after[111] = 1'b1;
    tile.schedule(100, 1'b1, alarm_after);
    failures += check(tile.issue_edges[0] == 109 && tile.issue_edges[1] == 110 &&
                      tile.issue_edges[2] == 114 && tile.issue_edges[6] == 118 &&
                      tile.held_edges == 4 && tile.credit_edge == 140,
                      "one voxel: schedule with alarm");
    tile.schedule(100, 1'b0, alarm_after);
    failures += check(tile.issue_edges[0] == 108 && tile.held_edges == 0,
                      "one voxel: alarm without hold enable");

    // The last voxel of the cube
    tile = tile_of('{24'hFFFFFF});
    failures += check(tile.hits == 1 && tile.lookups[13].hit && !tile.lookups[14].in_range &&
                      tile.lookups[0].in_range && !tile.lookups[0].hit &&
                      tile.lookups[0].miss_level == 7,
                      "far corner voxel");
    failures += check(coordinate(24'hFFFFFF, 0) == 255 && coordinate(24'h000004, 2) == 1 &&
                      coordinate(24'h000002, 1) == 1 && encode(0, 16, 0) == 24'h002000,
                      "coordinates");

    // The eight children of one node
    values.delete();
    for (int i = 0; i < 8; i++)
      values.push_back(24'(i));
    tile = tile_of(values);
    failures += check(tile.masks[7][0] == 8'hFF && tile.masks[6][0] == 8'h01 &&
                      tile.hits == 64 && tile.level_words[3][0] == 128'hFF,
                      "eight children: masks");
    failures += check(tile.lookups[27 * 7].hit && tile.lookups[27 * 7].in_index == 0 &&
                      tile.lookups[26].hit && tile.lookups[26].in_index == 7,
                      "eight children: corner pairs");
    failures += check(tile.voxel_words[0][1] == {8'd0, 24'd7, 8'd0, 24'd6, 8'd0, 24'd5, 8'd0, 24'd4},
                      "eight children: voxel word");
    failures += check(tile.lookups[27 * 1 + 14].in_range && tile.lookups[27 * 1 + 14].miss_level == 6,
                      "eight children: x = 2 misses on level 6");
    failures += check_consistent(tile, "eight children");

    // Dense 8 x 8 x 8 block: 22^3 hits and 23^3 lookups in range
    values.delete();
    for (int i = 0; i < 512; i++)
      values.push_back(24'(i));
    tile = tile_of(values);
    begin
      int in_range = 0;
      foreach (tile.lookups[j])
        in_range += tile.lookups[j].in_range;
      failures += check(tile.hits == 10648 && in_range == 12167, "dense block: hits");
    end
    failures += check_consistent(tile, "dense block");

    // Last code opens node 8 on levels 3 to 7 and voxel word 2
    values.delete();
    for (int i = 0; i < 8; i++)
      values.push_back(24'(i) << 15);
    values.push_back(24'h040000);
    tile = tile_of(values);
    failures += check(tile.nodes[1] == 1 && tile.nodes[2] == 2 && tile.nodes[3] == 9 &&
                      tile.nodes[7] == 9 && tile.masks[1][0] == 8'h03 &&
                      tile.masks[2][0] == 8'hFF && tile.masks[2][1] == 8'h01,
                      "node 8k: nodes");
    failures += check(tile.level3_words[4] == {4'd0, 12'd8, 8'h00, 8'h01} &&
                      tile.level_words[3][1] == {64'd8, 64'h01} &&
                      tile.words_written[3] == 5 && tile.words_written[7] == 2 &&
                      tile.voxel_words_written == 3,
                      "node 8k: words");
    failures += check_consistent(tile, "node 8k");

    // Dropped codes: order, duplicate, and a dropped code that carries in_last
    tile = tile_of('{24'h5, 24'h3, 24'h5, 24'h7, 24'h6});
    failures += check(tile.size() == 2 && tile.order_error && !tile.overflow_error &&
                      tile.fates[1] == ORDER_DROP && tile.fates[2] == ORDER_DROP &&
                      tile.fates[3] == KEPT && tile.fates[4] == ORDER_DROP,
                      "order drops");

    // R8: {0x000000} then {0x000001}, and the second tile holds mask 0x02 alone
    tile = tile_of('{24'h000001});
    failures += check(tile.masks[7][0] == 8'h02 && tile.lookups[13].hit &&
                      tile.lookups[13].in_index == 0 && tile.lookups[12].in_range &&
                      !tile.lookups[12].hit && tile.hits == 1,
                      "R8: no pair (12, 0, 0)");

    // R1: tile A is codes 0 to 2047 (with a 2,049th code dropped), tile B the voxel (0, 16, 0)
    values.delete();
    for (int i = 0; i <= 2048; i++)
      values.push_back(24'(i));
    tile = tile_of(values);
    failures += check(tile.size() == 2048 && tile.overflow_error && !tile.order_error &&
                      tile.fates[2048] == OVERFLOW_DROP && tile.groups == 13824,
                      "R1 tile A: overflow");
    failures += check(tile.lookups[55293].lane == 1 && tile.lookups[55293].in_range &&
                      tile.lookups[55293].miss_level == 3 &&
                      tile.lookups[55293].code == encode(14, 16, 8),
                      "R1 tile A: lane 1 ends on a level-3 miss at (14, 16, 8)");
    failures += check(shared_octants(encode(14, 16, 8), encode(0, 16, 0)) == 4,
                      "R1: four shared octants across the tiles");
    failures += check_consistent(tile, "R1 tile A");
    tile = tile_of('{24'h002000});
    failures += check(tile.lookups[13].hit && tile.lookups[13].lane == 1 &&
                      tile.lookups[13].shared_depth == 0 && tile.hits == 1,
                      "R1 tile B: self pair after a cleared reference");

    // Random clustered tile against the plain search
    values.delete();
    for (int i = 0; i < 300; i++)
      values.push_back(24'((i * 7919) % 4096) | (24'(i % 3) << 21));
    values.sort();
    tile = tile_of(values);
    failures += check_consistent(tile, "mixed tile");

    return failures;
  endfunction

endpackage
