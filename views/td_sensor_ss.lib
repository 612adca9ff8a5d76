library (td_sensor_SS) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDS, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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

    /* No pin has a timing arc. Every output is asynchronous to the core clock and
       is bounded from its pin by set_max_delay, while an arc from sample_clk would
       make it a clock pin that the block's constraints must then clock. */

    /* STROBE */
    pin (sample_clk) {
      direction : output;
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
    pin (droop_alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDS;
      related_ground_pin : VSS;
    }
  }
}
