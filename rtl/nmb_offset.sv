// Kernel walk over the kept voxels, issuing one group of lookups a cycle.
module nmb_offset #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_core_n,
  input  logic                   list_start,        // fetch the first voxel word
  input  logic                   voxel_load,        // take voxels 0 and 1 from the first word
  input  logic                   issue_enable,
  input  logic [10:0]            voxel_last,
  input  logic [127:0]           list_read_data,
  output logic                   list_read_enable,
  output logic [8:0]             list_read_word,
  output logic                   last_group,        // the group that issues next ends the tile
  output logic [LANES-1:0]       lookup_valid,
  output logic [LANES-1:0]       lookup_in_range,
  output logic [LANES-1:0][23:0] lookup_code,
  output logic [LANES-1:0][4:0]  lookup_offset,
  output logic [LANES-1:0][10:0] lookup_voxel,
  output logic                   lookup_first,
  output logic                   lookup_last
);

  // The kernel offset is kept as its three base-3 digits {z, y, x}, each a
  // step plus one, so a slot's step needs no division on the issue path.
  function automatic logic [6:0] kernel_add(input logic [5:0] digits, input logic [5:0] step);
    logic [2:0] sum;
    logic       carry;

    carry = 1'b0;
    for (int i = 0; i < 3; i++) begin
      sum = 3'(digits[2*i +: 2]) + 3'(step[2*i +: 2]) + 3'(carry);
      carry = sum > 3'd2;
      kernel_add[2*i +: 2] = 2'(carry ? sum - 3'd3 : sum);
    end
    kernel_add[6] = carry;
  endfunction

  function automatic logic steps_off(input logic [7:0] coordinate, input logic [1:0] digit);
    steps_off = ((digit == 2'd0) & (coordinate == 8'd0)) | ((digit == 2'd2) & (coordinate == 8'd255));
  endfunction

  localparam logic [5:0] GROUP_STEP = {2'(LANES / 9), 2'((LANES / 3) % 3), 2'(LANES % 3)};

  // WALK POSITION
  // The group's wrap and each slot's kernel digits and spill into the next
  // voxel are registers, worked out one group ahead from the kernel, so the
  // issue path starts at flops and holds no kernel arithmetic.
  logic [10:0]           voxel;         // voxel of slot 0
  logic [10:0]           voxel_after;
  logic                  final_voxel;   // voxel is the tile's last
  logic [5:0]            kernel;        // kernel digits of slot 0
  logic [5:0]            kernel_next;
  logic                  wrap;
  logic [LANES-1:0][5:0] slot_digits;
  logic [LANES-1:0]      slot_spill;    // the slot belongs to the next voxel
  logic [5:0]            kernel_start;
  logic                  wrap_start;
  logic [LANES-1:0][5:0] digits_start;
  logic [LANES-1:0]      spill_start;
  logic                  wrap_after;
  logic                  carry_unused;
  logic [5:0]            kernel_unused;

  assign {carry_unused, kernel_next} = kernel_add(kernel, GROUP_STEP);
  assign kernel_start = list_start ? 6'd0 : kernel_next;
  assign {wrap_start, kernel_unused} = kernel_add(kernel_start, GROUP_STEP);
  assign last_group = wrap & final_voxel;

  for (genvar s = 0; s < LANES; s++) begin : g_start
    assign {spill_start[s], digits_start[s]} = kernel_add(kernel_start, {2'd0, 2'(s / 3), 2'(s % 3)});
  end

  always_ff @(posedge clk) begin
    if (list_start | issue_enable) begin
      kernel <= kernel_start;
      wrap <= wrap_start;
      slot_digits <= digits_start;
      slot_spill <= spill_start;
    end
  end

  // The next voxel's index is a register of its own, so the issue register
  // selects between two flops and no incrementer sits on its path.
  assign wrap_after = voxel_after == voxel_last;

  always_ff @(posedge clk) begin
    if (list_start) begin
      voxel <= '0;
      voxel_after <= 11'd1;
      final_voxel <= voxel_last == 11'd0;
    end else if (issue_enable & wrap) begin
      voxel <= voxel_after;
      voxel_after <= voxel_after + 1'b1;
      final_voxel <= wrap_after;
    end
  end

  // VOXEL CODES
  // A group can reach into the next voxel, so its code is kept ready beside
  // the current one.
  logic [23:0] current_code;
  logic [23:0] next_code;
  logic [1:0]  list_slot;
  logic        advance;
  logic        word_used;

  assign advance = issue_enable & wrap;
  assign word_used = advance & (list_slot == 2'd3);

  always_ff @(posedge clk) begin
    if (voxel_load) begin
      current_code <= list_read_data[23:0];
      next_code <= list_read_data[55:32];
    end else if (advance) begin
      current_code <= next_code;
      next_code <= list_read_data[32*list_slot +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_load)
      list_slot <= 2'd2;
    else if (advance)
      list_slot <= list_slot + 1'b1;
  end

  // Voxel list reads
  // The next word is fetched as soon as the last code of the current one is
  // taken, which is at least six groups before it is needed.
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      list_read_enable <= 1'b0;
    else
      list_read_enable <= list_start | word_used;
  end

  always_ff @(posedge clk) begin
    if (list_start)
      list_read_word <= 9'd0;
    else if (word_used)
      list_read_word <= list_read_word + 1'b1;
  end

  // NEIGHBOR CODES
  for (genvar s = 0; s < LANES; s++) begin : g_slot
    logic [5:0]  digits;
    logic        spill;                 // the slot belongs to the next voxel
    logic [23:0] code;
    logic [7:0]  x;
    logic [7:0]  y;
    logic [7:0]  z;
    logic [7:0]  x_moved;
    logic [7:0]  y_moved;
    logic [7:0]  z_moved;
    logic        outside;
    logic [23:0] moved_code;

    assign digits = slot_digits[s];
    assign spill = slot_spill[s];
    assign code = spill ? next_code : current_code;

    // De-interleave and re-interleave
    for (genvar l = 0; l < 8; l++) begin : g_level
      assign x[7-l] = code[21-3*l];
      assign y[7-l] = code[22-3*l];
      assign z[7-l] = code[23-3*l];
      assign moved_code[23-3*l -: 3] = {z_moved[7-l], y_moved[7-l], x_moved[7-l]};
    end

    assign x_moved = x + 8'(digits[1:0]) - 8'd1;
    assign y_moved = y + 8'(digits[3:2]) - 8'd1;
    assign z_moved = z + 8'(digits[5:4]) - 8'd1;

    // Found by compares rather than by the carries, which are later.
    assign outside = steps_off(x, digits[1:0]) | steps_off(y, digits[3:2]) | steps_off(z, digits[5:4]);

    // Issue register
    always_ff @(posedge clk) begin
      if (!rst_core_n)
        lookup_valid[s] <= 1'b0;
      else
        lookup_valid[s] <= issue_enable & !(spill & final_voxel);
    end

    always_ff @(posedge clk) begin
      lookup_in_range[s] <= !outside;
      lookup_code[s] <= moved_code;
      lookup_offset[s] <= 5'd9 * 5'(digits[5:4]) + 5'd3 * 5'(digits[3:2]) + 5'(digits[1:0]);
      lookup_voxel[s] <= spill ? voxel_after : voxel;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      lookup_first <= 1'b0;
      lookup_last <= 1'b0;
    end else begin
      lookup_first <= issue_enable & (voxel == 11'd0) & (kernel == 6'd0);
      lookup_last <= issue_enable & last_group;
    end
  end

endmodule
