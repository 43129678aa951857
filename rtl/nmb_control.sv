// Tile sequencer, alarm hold, sticky errors and the core's counters.
module nmb_control #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_core_n,
  input  logic                  port_enable,       // asynchronously asserted reset copy
  input  logic                  accept,
  input  logic                  in_last,
  output logic                  in_ready,
  output logic                  flush,
  output logic                  list_start,
  output logic                  voxel_load,
  output logic                  issue_enable,
  input  logic                  last_group,
  input  logic                  tile_credit,
  input  logic                  config_valid,
  input  logic                  config_enable,
  input  logic                  config_alarm_hold,
  input  logic                  sensor_alarm,
  input  logic [5:0]            sensor_droop_code,
  input  logic [7:0]            sensor_temp_code,
  input  logic                  order_drop,
  input  logic                  overflow_drop,
  input  logic [1:0]            error_clear,
  input  logic [10:0]           voxel_last,
  input  logic [LANES-1:0][4:0] read_strobe,
  output logic [1:0]            errors,
  output logic                  status_busy,
  output logic                  status_alarm,
  output logic [5:0]            status_droop_code,
  output logic [7:0]            status_temp_code,
  output logic [31:0]           tile_count,
  output logic [31:0]           alarm_hold_cycles,
  output logic [159:0]          read_counts,
  output logic [11:0]           tile_voxels
);

  // TILE PHASES
  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    FLUSH,
    ISSUE,
    DRAIN
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [2:0] step;                     // edges since the last code was taken
  logic       hold;

  assign hold = config_alarm_hold & status_alarm;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE, BUILD: if (accept) phase_next = in_last ? FLUSH : BUILD;
      FLUSH:       if (step == 3'd6) phase_next = ISSUE;
      ISSUE:       if (issue_enable & last_group) phase_next = DRAIN;
      DRAIN:       if (tile_credit) phase_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      phase <= IDLE;
    else
      phase <= phase_next;
  end

  always_ff @(posedge clk) begin
    step <= (phase == FLUSH) ? step + 1'b1 : 3'd0;
  end

  // Flush steps
  // The build unit decides on the last code one edge after it is taken,
  // updates the tree the edge after, and writes its last finished word one
  // edge later, so the flush goes out after that and the voxel list is read
  // only once the flush has landed.
  assign flush = (phase == FLUSH) & (step == 3'd2);
  assign list_start = (phase == FLUSH) & (step == 3'd3);
  assign voxel_load = (phase == FLUSH) & (step == 3'd6);
  assign issue_enable = (phase == ISSUE) & !hold;

  assign status_busy = phase != IDLE;

  // INGEST READY
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      ready <= 1'b0;
    else
      ready <= (phase_next == BUILD) | ((phase_next == IDLE) & config_valid & config_enable);
  end

  // Gated by the asynchronously asserted core reset, so it falls with rst_n.
  assign in_ready = ready & port_enable;

  // SENSOR READOUT
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      status_alarm <= 1'b0;
    else
      status_alarm <= sensor_alarm;
  end

  always_ff @(posedge clk) begin
    status_droop_code <= sensor_droop_code;
    status_temp_code <= sensor_temp_code;
  end

  // STICKY ERRORS
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      errors <= 2'b00;
    else
      errors <= (errors & ~error_clear) | {overflow_drop, order_drop};
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tile_count <= '0;
      tile_voxels <= '0;
    end else if (tile_credit) begin
      tile_count <= tile_count + 1'b1;
      tile_voxels <= 12'(voxel_last) + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      alarm_hold_cycles <= '0;
    else if ((phase == ISSUE) & hold)
      alarm_hold_cycles <= alarm_hold_cycles + 1'b1;
  end

  // Macro reads per level
  // The strobes come from the lanes' channels across the die, so they are
  // registered here, and their sum once more, before the 32-bit add.
  for (genvar i = 0; i < 5; i++) begin : g_reads
    logic [LANES-1:0] strobe_q;
    logic [2:0]       reads;
    logic [2:0]       reads_q;

    always_ff @(posedge clk) begin
      if (!rst_core_n)
        strobe_q <= '0;
      else
        for (int s = 0; s < LANES; s++)
          strobe_q[s] <= read_strobe[s][i];
    end

    always_comb begin
      reads = 3'd0;
      for (int s = 0; s < LANES; s++)
        reads = reads + 3'(strobe_q[s]);
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n)
        reads_q <= '0;
      else
        reads_q <= reads;
    end

    always_ff @(posedge clk) begin
      if (!rst_core_n)
        read_counts[32*i +: 32] <= '0;
      else
        read_counts[32*i +: 32] <= read_counts[32*i +: 32] + 32'(reads_q);
    end
  end

endmodule
