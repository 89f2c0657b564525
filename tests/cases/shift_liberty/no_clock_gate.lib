/* Shift Liberty case without a clock gate */
library (shift_case) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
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
