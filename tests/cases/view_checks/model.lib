/* A two-pin timing model in the form that write_timing_model writes, for the self-test of view_checks.py. */
library (block_ss) {
  delay_model                    : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit                      : "1ps";
  voltage_unit                   : "1v";
  current_unit                   : "1mA";
  pulling_resistance_unit        : "1kohm";
  leakage_power_unit             : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process                    : 1.0;
  nom_temperature                : 0.0;
  nom_voltage                    : 0.7;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  4.00000");
  }
  cell ("block") {
    area : 10.0
    is_macro_cell : true;
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 1.0;
    }
    pin("d") {
      direction : input;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
        fall_constraint(scalar) {
          values("21.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-50.00000");
        }
        fall_constraint(scalar) {
          values("-48.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      capacitance : 0.2;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("100.00000,110.00000");
        }
        rise_transition(template_1) {
          values("10.00000,20.00000");
        }
        cell_fall(template_1) {
          values("101.00000,111.00000");
        }
        fall_transition(template_1) {
          values("11.00000,21.00000");
        }
      }
    }
  }
}
