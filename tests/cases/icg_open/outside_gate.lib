library (icg_open_case) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (ICGx2_ASAP7_75t_SL) {
    area : 0.2916;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                L L H : - : H , \
                L H L : - : H , \
                L H H : - : H , \
                H - - : - : N "; }
    pin (IQ) {
      direction : internal;
      internal_node : "IQ";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : output;
      state_function : "CLK & IQ";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("14.0");
        }
        rise_transition (scalar) {
          values ("9.0");
        }
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
        rise_power (scalar) {
          values ("0.5");
        }
        fall_power (scalar) {
          values ("0.4");
        }
      }
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        when : "(ENA) + (!ENA * SE)";
        rise_constraint (scalar) {
          values ("30.0");
        }
      }
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
      capacitance : 0.5;
    }
  }
  cell (CKGATEx1_ASAP7_75t_SL) {
    area : 0.2187;
    pin (GCLK) {
      direction : output;
      state_function : "CLK & (ENA | SE)";
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        cell_rise (scalar) {
          values ("14.0");
        }
        rise_transition (scalar) {
          values ("9.0");
        }
        cell_fall (scalar) {
          values ("12.0");
        }
        fall_transition (scalar) {
          values ("8.0");
        }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
        rise_power (scalar) {
          values ("0.5");
        }
        fall_power (scalar) {
          values ("0.4");
        }
      }
    }
    pin (CLK) {
      clock : true;
      direction : input;
      capacitance : 0.6;
    }
    pin (ENA) {
      direction : input;
      capacitance : 0.5;
    }
    pin (SE) {
      direction : input;
      capacitance : 0.5;
    }
  }
}
