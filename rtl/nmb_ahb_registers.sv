// AHB-Lite register file on hclk with its crossings to the core clock.
module nmb_ahb_registers #(
  parameter int LANES = 4
) (
  // FABRIC SIDE
  input  logic         hclk,
  input  logic         ahb_hresetn,        // synchronous to hclk, used directly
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
  // CORE SIDE, ON CLK
  input  logic         clk,
  input  logic         rst_core_n,          // synchronous core reset, active low
  output logic         config_valid,        // the core holds a configuration
  output logic         config_enable,
  output logic         config_alarm_hold,
  output logic [5:0]   config_threshold,
  output logic         config_sensor_enable,
  output logic [1:0]   error_clear,         // one-cycle pulse: [0] order, [1] overflow
  input  logic [1:0]   errors,              // sticky levels held in the core
  input  logic         status_busy,
  input  logic         status_alarm,
  input  logic [5:0]   status_droop_code,
  input  logic [7:0]   status_temp_code,
  input  logic [31:0]  tile_count,
  input  logic [31:0]  alarm_hold_cycles,
  input  logic [159:0] read_counts,         // level 3+i at [32i+31:32i]
  input  logic [11:0]  tile_voxels
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID                = 10'd0;
  localparam logic [9:0] WORD_CONTROL           = 10'd1;
  localparam logic [9:0] WORD_STATUS            = 10'd2;
  localparam logic [9:0] WORD_SENSOR_CONFIG     = 10'd3;
  localparam logic [9:0] WORD_SENSOR_READOUT    = 10'd4;
  localparam logic [9:0] WORD_ERRORS            = 10'd5;
  localparam logic [9:0] WORD_TILE_COUNT        = 10'd6;
  localparam logic [9:0] WORD_ALARM_HOLD_CYCLES = 10'd7;
  localparam logic [9:0] WORD_READS_LEVEL3      = 10'd8;
  localparam logic [9:0] WORD_READS_LEVEL4      = 10'd9;
  localparam logic [9:0] WORD_READS_LEVEL5      = 10'd10;
  localparam logic [9:0] WORD_READS_LEVEL6      = 10'd11;
  localparam logic [9:0] WORD_READS_LEVEL7      = 10'd12;
  localparam logic [9:0] WORD_TILE_VOXELS       = 10'd13;
  localparam logic [9:0] WORD_PARKED            = 10'h3FF;

  localparam logic [31:0] ID_VALUE = {24'h4E4D42, 4'd1, 4'(LANES)};

  typedef struct packed {
    logic         busy;
    logic         alarm;
    logic [5:0]   droop_code;
    logic [7:0]   temp_code;
    logic [31:0]  tile_count;
    logic [31:0]  alarm_hold_cycles;
    logic [159:0] read_counts;
    logic [11:0]  tile_voxels;
  } status_t;

  // AHB SLAVE
  logic       access;
  logic       write_phase;                 // data phase of a word write
  logic [9:0] word_address;                // data phase address
  logic       write_control;
  logic       write_sensor_config;
  logic       write_errors;

  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // Reset parks the read mux on an unlisted word, so reads in reset return 0.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_phase  <= 1'b0;
      word_address <= WORD_PARKED;
    end else begin
      write_phase <= access & ahb_hwrite & (ahb_hsize == 3'd2);
      if (access)
        word_address <= ahb_haddr[11:2];
    end
  end

  assign write_control       = write_phase & (word_address == WORD_CONTROL);
  assign write_sensor_config = write_phase & (word_address == WORD_SENSOR_CONFIG);
  assign write_errors        = write_phase & (word_address == WORD_ERRORS);

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // HELD CONFIGURATION
  logic       control_enable;
  logic       control_alarm_hold;
  logic [5:0] sensor_threshold;
  logic       sensor_enable;

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      control_enable     <= 1'b0;
      control_alarm_hold <= 1'b1;
    end else if (write_control) begin
      control_enable     <= ahb_hwdata[0];
      control_alarm_hold <= ahb_hwdata[1];
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      sensor_threshold <= 6'd63;
      sensor_enable    <= 1'b0;
    end else if (write_sensor_config) begin
      sensor_threshold <= ahb_hwdata[5:0];
      sensor_enable    <= ahb_hwdata[8];
    end
  end

  // CONFIGURATION CROSSING
  logic       config_due;
  logic       config_request;
  logic       config_load;
  logic [8:0] config_transfer;
  logic       config_request_sync;
  logic       config_acknowledge;
  logic       config_acknowledge_sync;
  logic       config_valid_sync;
  logic       config_applied;

  assign config_load = (config_due | ~config_valid_sync) & ~config_request & ~config_acknowledge_sync;

  // send and request
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      config_due     <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (write_control || write_sensor_config)
        config_due <= 1'b1;
      else if (config_load)
        config_due <= 1'b0;

      if (config_load)
        config_request <= 1'b1;
      else if (config_acknowledge_sync)
        config_request <= 1'b0;
    end
  end

  // No reset: ahb_hresetn may drop the request while the core still captures
  // this word, so it changes only at the next load.
  always_ff @(posedge hclk) begin
    if (config_load)
      config_transfer <= {sensor_enable, sensor_threshold, control_alarm_hold, control_enable};
  end

  nmb_sync u_sync_config_request (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  // The acknowledge resets high, so a request seen before a core reset is
  // closed without a capture and then sent again because config_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      config_acknowledge   <= 1'b1;
      config_valid         <= 1'b0;
      config_enable        <= 1'b0;
      config_alarm_hold    <= 1'b1;
      config_threshold     <= 6'd63;
      config_sensor_enable <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
      if (config_request_sync && !config_acknowledge) begin
        config_valid <= 1'b1;
        {config_sensor_enable, config_threshold, config_alarm_hold, config_enable} <= config_transfer;
      end
    end
  end

  nmb_sync u_sync_config_acknowledge (
    .clk (hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  nmb_sync u_sync_config_valid (
    .clk (hclk),
    .d   (config_valid),
    .q   (config_valid_sync)
  );

  assign config_applied = ~config_due & ~config_request & ~config_acknowledge_sync & config_valid_sync;

  // ERROR CLEAR CROSSING
  logic [1:0] clear_written;
  logic [1:0] clear_pending;
  logic       clear_request;
  logic       clear_load;
  logic [1:0] clear_transfer;
  logic       clear_request_sync;
  logic       clear_acknowledge;
  logic       clear_acknowledge_sync;

  assign clear_written = {2{write_errors}} & ahb_hwdata[1:0];
  assign clear_load    = (|clear_pending) & ~clear_request & ~clear_acknowledge_sync;

  // Bits leave the pending set as they are loaded, so a clear written while
  // the same bit is in flight goes again in the next transfer.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      clear_pending <= 2'b00;
      clear_request <= 1'b0;
    end else begin
      if (clear_load)
        clear_pending <= clear_written;
      else
        clear_pending <= clear_pending | clear_written;

      if (clear_load)
        clear_request <= 1'b1;
      else if (clear_acknowledge_sync)
        clear_request <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (clear_load)
      clear_transfer <= clear_pending;
  end

  nmb_sync u_sync_clear_request (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  // pulse in the core
  always_ff @(posedge clk) begin
    if (!rst_core_n)
      clear_acknowledge <= 1'b1;
    else
      clear_acknowledge <= clear_request_sync;
  end

  always_ff @(posedge clk) begin
    error_clear <= {2{clear_request_sync & ~clear_acknowledge}} & clear_transfer;
  end

  nmb_sync u_sync_clear_acknowledge (
    .clk (hclk),
    .d   (clear_acknowledge),
    .q   (clear_acknowledge_sync)
  );

  // ERROR LEVELS
  logic [1:0] errors_sync;

  nmb_sync u_sync_order_error (
    .clk (hclk),
    .d   (errors[0]),
    .q   (errors_sync[0])
  );

  nmb_sync u_sync_overflow_error (
    .clk (hclk),
    .d   (errors[1]),
    .q   (errors_sync[1])
  );

  // CORE READY
  logic core_ready;
  logic core_ready_sync;

  always_ff @(posedge clk) begin
    if (!rst_core_n)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  nmb_sync u_sync_core_ready (
    .clk (hclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // STATUS SNAPSHOT CROSSING
  logic       status_request;
  logic [1:0] status_hold;                 // hclk cycles left before requests resume
  logic       status_request_sync;
  logic       status_acknowledge;
  logic       status_acknowledge_sync;
  status_t    status_snapshot;
  status_t    status_copy;

  // After ahb_hresetn the request waits three cycles, so that an acknowledge
  // of the dropped request has left the synchronizer before a new request runs.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      status_request <= 1'b0;
      status_hold    <= 2'd3;
    end else begin
      status_request <= ~status_acknowledge_sync & (status_hold == 2'd0);
      if (status_hold != 2'd0)
        status_hold <= status_hold - 2'd1;
    end
  end

  nmb_sync u_sync_status_request (
    .clk (clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // No core reset: a forced acknowledge would leave a second request and
  // acknowledge pair circling, and the copy could then meet a reload.
  always_ff @(posedge clk) begin
    status_acknowledge <= status_request_sync;
    if (status_request_sync && !status_acknowledge) begin
      status_snapshot.busy              <= status_busy;
      status_snapshot.alarm             <= status_alarm;
      status_snapshot.droop_code        <= status_droop_code;
      status_snapshot.temp_code         <= status_temp_code;
      status_snapshot.tile_count        <= tile_count;
      status_snapshot.alarm_hold_cycles <= alarm_hold_cycles;
      status_snapshot.read_counts       <= read_counts;
      status_snapshot.tile_voxels       <= tile_voxels;
    end
  end

  nmb_sync u_sync_status_acknowledge (
    .clk (hclk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  // Zero until the core holds a configuration, which covers the core reset.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn || !config_valid_sync)
      status_copy <= '0;
    else if (status_acknowledge_sync)
      status_copy <= status_snapshot;
  end

  // READ DATA
  always_comb begin
    case (word_address)
      WORD_ID:                ahb_hrdata = ID_VALUE;
      WORD_CONTROL:           ahb_hrdata = {30'd0, control_alarm_hold, control_enable};
      WORD_STATUS:            ahb_hrdata = {28'd0, status_copy.alarm, status_copy.busy, core_ready_sync, config_applied};
      WORD_SENSOR_CONFIG:     ahb_hrdata = {23'd0, sensor_enable, 2'd0, sensor_threshold};
      WORD_SENSOR_READOUT:    ahb_hrdata = {15'd0, status_copy.alarm, status_copy.temp_code, 2'd0, status_copy.droop_code};
      WORD_ERRORS:            ahb_hrdata = {30'd0, errors_sync};
      WORD_TILE_COUNT:        ahb_hrdata = status_copy.tile_count;
      WORD_ALARM_HOLD_CYCLES: ahb_hrdata = status_copy.alarm_hold_cycles;
      WORD_READS_LEVEL3:      ahb_hrdata = status_copy.read_counts[31:0];
      WORD_READS_LEVEL4:      ahb_hrdata = status_copy.read_counts[63:32];
      WORD_READS_LEVEL5:      ahb_hrdata = status_copy.read_counts[95:64];
      WORD_READS_LEVEL6:      ahb_hrdata = status_copy.read_counts[127:96];
      WORD_READS_LEVEL7:      ahb_hrdata = status_copy.read_counts[159:128];
      WORD_TILE_VOXELS:       ahb_hrdata = {20'd0, status_copy.tile_voxels};
      default:                ahb_hrdata = 32'd0;
    endcase
  end

endmodule
