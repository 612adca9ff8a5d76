library (td_sensor_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.77);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  lu_table_template (alarm_delay_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 5.76, 23.04, 46.08");
  }
  lu_table_template (alarm_transition_template) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1.44, 5.76, 23.04, 46.08");
  }

  type (temp_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (droop_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (td_sensor) {
    area : 192;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDDS) {
      pg_type : primary_power;
      voltage_name : VDDS;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }

    /* STROBE */
    pin (sample_clk) {
      direction : output;
      clock : true;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }

    /* CODES */
    bus (temp_code) {
      bus_type : temp_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }
    bus (droop_code) {
      bus_type : droop_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }

    /* ALARM */
    /* The arc from the strobe carries only the drive of the alarm output. Its delay is zero
       so that a path timed from the strobe measures the pin-to-port delay alone. */
    pin (droop_alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "sample_clk";
        timing_type : rising_edge;
        cell_rise (alarm_delay_template) {
          values ("0, 0, 0, 0");
        }
        cell_fall (alarm_delay_template) {
          values ("0, 0, 0, 0");
        }
        rise_transition (alarm_transition_template) {
          values ("12, 21, 54, 102");
        }
        fall_transition (alarm_transition_template) {
          values ("11, 18, 48, 90");
        }
      }
    }
  }
}
