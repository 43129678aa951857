// Stimulus and pin observation shared by the sensor model and the testbench.
package droop_thermal_sensor_pkg;

  // DRIVEN BY THE TESTBENCH
  logic [5:0] droop_level = 6'd0;
  logic [7:0] temperature = 8'd60;

  // WRITTEN BY THE MODEL
  logic       seen_enable;
  logic [5:0] seen_threshold;
  logic       seen_alarm;

endpackage
