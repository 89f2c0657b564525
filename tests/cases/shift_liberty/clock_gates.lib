/* Shift Liberty case with two clock gates */
library (shift_case) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  cell (ICGx1_CASE) {
    area : 0.26;
    clock_gating_integrated_cell : latch_posedge_precontrol;
    statetable ("CLK ENA SE", "IQ") { \
       table : "L L L : - : L , \
                L H - : - : H ,\
                H - - : - : N "; }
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
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("11.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_rise;
        cell_rise (scalar) {
          values ("13.0");
        }
      }
      internal_power () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
        rise_power (scalar) {
          values ("0.5");
        }
      }
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
  cell (ICGx2_CASE) {
    area : 0.29;
    clock_gating_integrated_cell : latch_posedge_precontrol;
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
          values ("10.0");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
        cell_fall (scalar) {
          values ("9.0");
        }
      }
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : input;
    }
    pin (ENA) {
      clock_gate_enable_pin : true;
      direction : input;
    }
    pin (SE) {
      clock_gate_test_pin : true;
      direction : input;
    }
  }
  cell (DFFx1_CASE) {
    area : 0.29;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "D";
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_fall (scalar) {
          values ("20.0");
        }
      }
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
  }
}
