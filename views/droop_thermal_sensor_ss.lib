library (droop_thermal_sensor_ss) {
  /* The sensor's figures have no corner spread, so every corner carries the same delays and checks. */
  technology (cmos);
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  /* TEMPLATES */
  lu_table_template (load_template_7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (code_6) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (code_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (droop_thermal_sensor) {
    area : 96;
    interface_timing : true;
    /* The figures give each output only its latest valid time after the clock pin. Each output
       arc therefore comes twice, in the modes latest (150 ps) and earliest (0 ps), and both modes
       hold at once: a timer that selects cell modes must keep both. */
    mode_definition (output_window) {
      mode_value (latest) {
      }
      mode_value (earliest) {
      }
    }
    pg_pin (VDD_SNS) {
      pg_type : primary_power;
      voltage_name : "VDD_SNS";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    leakage_power () {
      value : 2000;
      related_pg_pin : VDD_SNS;
    }

    /* CLOCK */
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      internal_power () {
        related_pg_pin : VDD_SNS;
        rise_power (scalar) {
          values ("0.5");
        }
        fall_power (scalar) {
          values ("0.5");
        }
      }
    }

    /* CONFIGURATION */
    pin (enable) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("80");
        }
        fall_constraint (scalar) {
          values ("80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }
    bus (threshold) {
      bus_type : code_6;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("80");
        }
        fall_constraint (scalar) {
          values ("80");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
    }

    /* READOUT */
    bus (droop_code) {
      bus_type : code_6;
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "latest");
        cell_rise (scalar) {
          values ("150");
        }
        cell_fall (scalar) {
          values ("150");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "earliest");
        cell_rise (scalar) {
          values ("0");
        }
        cell_fall (scalar) {
          values ("0");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "latest");
        cell_rise (scalar) {
          values ("150");
        }
        cell_fall (scalar) {
          values ("150");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "earliest");
        cell_rise (scalar) {
          values ("0");
        }
        cell_fall (scalar) {
          values ("0");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
    }
    bus (temp_code) {
      bus_type : code_8;
      direction : output;
      max_capacitance : 20;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "latest");
        cell_rise (scalar) {
          values ("150");
        }
        cell_fall (scalar) {
          values ("150");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        mode (output_window, "earliest");
        cell_rise (scalar) {
          values ("0");
        }
        cell_fall (scalar) {
          values ("0");
        }
        rise_transition (load_template_7) {
          values ("14, 16, 21, 29, 47, 81, 150");
        }
        fall_transition (load_template_7) {
          values ("12, 14, 18, 25, 40, 70, 130");
        }
      }
    }

    /* TEST */
    pin (test_en) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    pin (atb) {
      direction : inout;
      is_analog : true;
      capacitance : 0;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
  }
}
