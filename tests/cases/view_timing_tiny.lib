library (view_timing_tiny) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,pF);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell (acs_core) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (link_clk) {
      direction : input;
      clock : true;
      capacitance : 0.01;
    }
    pin (scan_en) {
      direction : input;
      capacitance : 0.005;
    }
    pin (test_mode) {
      direction : input;
      capacitance : 0.005;
    }
    pin (west_valid) {
      direction : input;
      capacitance : 0.008;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-2.0"); }
        fall_constraint (scalar) { values ("-2.0"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("2.5"); }
        fall_constraint (scalar) { values ("2.5"); }
      }
    }
    pin (east_spec_ready) {
      direction : input;
      capacitance : 0.008;
      timing () {
        related_pin : "link_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1.5"); }
        fall_constraint (scalar) { values ("1.5"); }
      }
    }
    pin (east_count_valid) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("3.8"); }
        rise_transition (scalar) { values ("0.1"); }
        cell_fall (scalar) { values ("3.8"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
  }
}
