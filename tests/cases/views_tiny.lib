/* Timing model of a two-flop block for scripts/check_views.py */
library (views_tiny_slow) {
  delay_model                    : table_lookup;
  time_unit                      : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage                    : 1.08;
  voltage_map (VDD, 1.08);
  voltage_map (VSS, 0.0);

  type ("din") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("views_tiny") {
    area : 1218.000 
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0061;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0042;
    }
    pin("dout") {
      direction : output;
      capacitance : 0.0000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("0.41200");
        }
      }
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    bus("din") {
      bus_type : din;
      direction : input;
      capacitance : 0.0000;
    pin("din[1]") {
      direction : input;
      capacitance : 0.0031;
    }
    pin("din[0]") {
      direction : input;
      capacitance : 0.0031;
    }
    }
  }

}
