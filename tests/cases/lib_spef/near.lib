/* Hand-written timing model for the Liberty-against-SPEF check's cases (a_in 0.45% off, passes at the 0.5% tolerance) */
library (case_block) {
  capacitive_load_unit (1,fF);
  cell (case_block) {
    pin("a_in") {
      direction : input;
      capacitance : 11.0500;
    }
    bus("b_in") {
      direction : input;
      capacitance : 0.0000;
    pin("b_in[0]") {
      direction : input;
      capacitance : 7.5000;
    }
    }
    pin("clk") {
      direction : input;
      capacitance : 1.5000;
    }
    pin("VDD") {
      direction : input;
      capacitance : 0.0000;
    }
    pin("y_out") {
      direction : output;
      capacitance : 0.0000;
    }
  }
}
