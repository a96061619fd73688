/* Views of the block in acs_core.v, with the hold arcs of west_valid 50 ps short of its flat timing */
library (acs_core_slow_1p08V_125C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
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
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100, 0.02000, 0.05000, 0.10000");
  }
  cell ("acs_core") {
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0060;
    }
    pin("link_clk") {
      direction : input;
      clock : true;
      capacitance : 0.0060;
    }
    pin("west_valid") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.20620");
        }
        fall_constraint(scalar) {
          values("0.20620");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.08370");
        }
        fall_constraint(scalar) {
          values("-0.08370");
        }
      }
    }
    pin("east_spec_ready") {
      direction : input;
      capacitance : 0.0050;
      timing() {
        related_pin : "link_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.19490");
        }
        fall_constraint(scalar) {
          values("0.19490");
        }
      }
      timing() {
        related_pin : "link_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.04640");
        }
        fall_constraint(scalar) {
          values("-0.04640");
        }
      }
    }
    pin("east_count_valid") {
      direction : output;
      capacitance : 0.0080;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("0.48850,0.58850,0.68850,0.88850");
        }
        rise_transition(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("-0.09150,-0.01150,0.08850,0.28850");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("0.48850,0.58850,0.68850,0.88850");
        }
        fall_transition(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("-0.09150,-0.03150,0.04850,0.20850");
        }
      }
    }
    pin("east_spec_valid") {
      direction : output;
      capacitance : 0.0080;
      timing() {
        related_pin : "link_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("0.36400,0.46400,0.56400,0.76400");
        }
        rise_transition(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("-0.21600,-0.13600,-0.03600,0.16400");
        }
        cell_fall(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("0.36400,0.46400,0.56400,0.76400");
        }
        fall_transition(template_1) {
          index_1("0.00100, 0.02000, 0.05000, 0.10000");
          values("-0.21600,-0.15600,-0.07600,0.08400");
        }
      }
    }
  }
}
