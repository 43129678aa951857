// Simulation model of the droop and thermal sensor, read out on every clock edge.
module droop_thermal_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic [5:0] threshold,
  input  logic       test_en,
  output logic [5:0] droop_code,
  output logic       alarm,
  output logic [7:0] temp_code,
  inout  wire        atb          // analog test bus, left undriven
);

  import droop_thermal_sensor_pkg::*;

  logic next_alarm;

  assign next_alarm = enable && (droop_level > threshold);

  // Readout
  always_ff @(posedge clk) begin
    droop_code <= droop_level;
    temp_code  <= temperature;
    alarm      <= next_alarm;
  end

  // Pin observation
  always_ff @(posedge clk) begin
    seen_enable    <= enable;
    seen_threshold <= threshold;
    seen_alarm     <= next_alarm;
  end

endmodule
