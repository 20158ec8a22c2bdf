/* Hand-written timing model for the Liberty-against-SPEF check's cases (b_in missing, fails) */
library (case_block) {
  capacitive_load_unit (1,fF);
  cell (case_block) {
    pin("a_in") {
      direction : input;
      capacitance : 11.0000;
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
