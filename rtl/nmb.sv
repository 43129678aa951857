// Heathercock-NMB, the octree neighbor-map builder.
module nmb #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [23:0]  in_code,
  input  logic         in_last,
  output logic [3:0]   out_valid,
  output logic [19:0]  out_offset,
  output logic [43:0]  out_in_index,
  output logic [43:0]  out_out_index,
  output logic         out_tile_credit,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         sns_test_en,
  inout  wire          sns_atb
);

  // Chains are stitched in layout.
  assign scan_out = 16'd0;

  // RESET
  logic rst_core_n;
  logic in_enable;
  logic out_enable;

  nmb_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_core_n),
    .in_enable   (in_enable),
    .out_enable  (out_enable)
  );

  // REGISTER FILE
  logic           config_valid;
  logic           config_enable;
  logic           config_alarm_hold;
  logic [5:0]     config_threshold;
  logic           config_sensor_enable;
  logic [1:0]     error_clear;
  logic [1:0]     errors;
  logic           status_busy;
  logic           status_alarm;
  logic [5:0]     status_droop_code;
  logic [7:0]     status_temp_code;
  logic [31:0]    tile_count;
  logic [31:0]    alarm_hold_cycles;
  logic [159:0]   read_counts;
  logic [11:0]    tile_voxels;

  nmb_ahb_registers #(
    .LANES (LANES)
  ) u_regs (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .clk                  (clk),
    .rst_core_n           (rst_core_n),
    .config_valid         (config_valid),
    .config_enable        (config_enable),
    .config_alarm_hold    (config_alarm_hold),
    .config_threshold     (config_threshold),
    .config_sensor_enable (config_sensor_enable),
    .error_clear          (error_clear),
    .errors               (errors),
    .status_busy          (status_busy),
    .status_alarm         (status_alarm),
    .status_droop_code    (status_droop_code),
    .status_temp_code     (status_temp_code),
    .tile_count           (tile_count),
    .alarm_hold_cycles    (alarm_hold_cycles),
    .read_counts          (read_counts),
    .tile_voxels          (tile_voxels)
  );

  // SENSOR
  logic       sensor_alarm;
  logic [5:0] sensor_droop_code;
  logic [7:0] sensor_temp_code;

  droop_thermal_sensor u_sensor (
    .clk        (clk),
    .enable     (config_sensor_enable),
    .threshold  (config_threshold),
    .test_en    (sns_test_en),
    .droop_code (sensor_droop_code),
    .alarm      (sensor_alarm),
    .temp_code  (sensor_temp_code),
    .atb        (sns_atb)
  );

  // SEQUENCER
  logic                   accept;
  logic                   flush;
  logic                   list_start;
  logic                   voxel_load;
  logic                   issue_enable;
  logic                   last_group;
  logic                   order_drop;
  logic                   overflow_drop;
  logic [10:0]            voxel_last;
  logic [LANES-1:0][4:0]  read_strobe;

  nmb_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .port_enable       (in_enable),
    .accept            (accept),
    .in_last           (in_last),
    .in_ready          (in_ready),
    .flush             (flush),
    .list_start        (list_start),
    .voxel_load        (voxel_load),
    .issue_enable      (issue_enable),
    .last_group        (last_group),
    .tile_credit       (out_tile_credit),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_alarm_hold (config_alarm_hold),
    .sensor_alarm      (sensor_alarm),
    .sensor_droop_code (sensor_droop_code),
    .sensor_temp_code  (sensor_temp_code),
    .order_drop        (order_drop),
    .overflow_drop     (overflow_drop),
    .error_clear       (error_clear),
    .voxel_last        (voxel_last),
    .read_strobe       (read_strobe),
    .errors            (errors),
    .status_busy       (status_busy),
    .status_alarm      (status_alarm),
    .status_droop_code (status_droop_code),
    .status_temp_code  (status_temp_code),
    .tile_count        (tile_count),
    .alarm_hold_cycles (alarm_hold_cycles),
    .read_counts       (read_counts),
    .tile_voxels       (tile_voxels)
  );

  // BUILD UNIT
  logic [7:0]     level0_mask;
  logic [63:0]    level1_mask;
  logic [47:0]    level1_count;
  logic [511:0]   level2_mask;
  logic [383:0]   level2_count;
  logic [4:0]     level_write_enable;
  logic [39:0]    level_write_address;
  logic [31:0]    level_write_data_level3;
  logic [511:0]   level_write_data;
  logic           list_write_enable;
  logic [8:0]     list_write_word;
  logic [127:0]   list_write_data;

  nmb_build u_build (
    .clk                     (clk),
    .rst_core_n              (rst_core_n),
    .in_valid                (in_valid),
    .in_ready                (in_ready),
    .in_code                 (in_code),
    .in_last                 (in_last),
    .flush                   (flush),
    .accept                  (accept),
    .order_drop              (order_drop),
    .overflow_drop           (overflow_drop),
    .voxel_last              (voxel_last),
    .level0_mask             (level0_mask),
    .level1_mask             (level1_mask),
    .level1_count            (level1_count),
    .level2_mask             (level2_mask),
    .level2_count            (level2_count),
    .level_write_enable      (level_write_enable),
    .level_write_address     (level_write_address),
    .level_write_data_level3 (level_write_data_level3),
    .level_write_data        (level_write_data),
    .list_write_enable       (list_write_enable),
    .list_write_word         (list_write_word),
    .list_write_data         (list_write_data)
  );

  // VOXEL LIST
  logic           list_read_enable;
  logic [8:0]     list_read_word;
  logic [127:0]   list_read_data;

  nmb_voxel_list u_voxel_list (
    .clk          (clk),
    .test_enable  (scan_en),
    .write_enable (list_write_enable),
    .write_word   (list_write_word),
    .write_data   (list_write_data),
    .read_enable  (list_read_enable),
    .read_word    (list_read_word),
    .read_data    (list_read_data)
  );

  // OFFSET UNIT
  logic [LANES-1:0]       lookup_valid;
  logic [LANES-1:0]       lookup_in_range;
  logic [LANES-1:0][23:0] lookup_code;
  logic [LANES-1:0][4:0]  lookup_offset;
  logic [LANES-1:0][10:0] lookup_voxel;
  logic                   lookup_first;
  logic                   lookup_last;

  nmb_offset #(
    .LANES (LANES)
  ) u_offset (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .list_start       (list_start),
    .voxel_load       (voxel_load),
    .issue_enable     (issue_enable),
    .voxel_last       (voxel_last),
    .list_read_data   (list_read_data),
    .list_read_enable (list_read_enable),
    .list_read_word   (list_read_word),
    .last_group       (last_group),
    .lookup_valid     (lookup_valid),
    .lookup_in_range  (lookup_in_range),
    .lookup_code      (lookup_code),
    .lookup_offset    (lookup_offset),
    .lookup_voxel     (lookup_voxel),
    .lookup_first     (lookup_first),
    .lookup_last      (lookup_last)
  );

  // LANES
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0]       result_hit;
  logic [LANES-1:0][4:0]  result_offset;
  logic [LANES-1:0][10:0] result_in_index;
  logic [LANES-1:0][10:0] result_out_index;
  logic [LANES-1:0]       result_last;

  for (genvar L = 0; L < LANES; L++) begin : g_lane
    nmb_lane u_lane (
      .clk               (clk),
      .rst_core_n        (rst_core_n),
      .scan_en           (scan_en),
      .level0_mask       (level0_mask),
      .level1_mask       (level1_mask),
      .level1_count      (level1_count),
      .level2_mask       (level2_mask),
      .level2_count      (level2_count),
      .write_enable      (level_write_enable),
      .write_address     (level_write_address),
      .write_data_level3 (level_write_data_level3),
      .write_data        (level_write_data),
      .lookup_valid      (lookup_valid[L]),
      .lookup_in_range   (lookup_in_range[L]),
      .lookup_code       (lookup_code[L]),
      .lookup_offset     (lookup_offset[L]),
      .lookup_voxel      (lookup_voxel[L]),
      .lookup_first      (lookup_first),
      .lookup_last       (lookup_last),
      .result_valid      (result_valid[L]),
      .result_hit        (result_hit[L]),
      .result_offset     (result_offset[L]),
      .result_in_index   (result_in_index[L]),
      .result_out_index  (result_out_index[L]),
      .result_last       (result_last[L]),
      .read_strobe       (read_strobe[L])
    );
  end

  // OUTPUT
  nmb_output #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .port_enable      (out_enable),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_offset    (result_offset),
    .result_in_index  (result_in_index),
    .result_out_index (result_out_index),
    .result_last      (result_last[0]),
    .out_valid        (out_valid),
    .out_offset       (out_offset),
    .out_in_index     (out_in_index),
    .out_out_index    (out_out_index),
    .out_tile_credit  (out_tile_credit)
  );

endmodule
