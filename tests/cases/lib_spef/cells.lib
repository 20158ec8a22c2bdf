/* Hand-written cell Liberty for the Liberty-against-SPEF check's cases: two cells, pF units */
library (cases_cells) {
  capacitive_load_unit (1,pf);
  cell (BUF_CASE) {
    pin (A) {
      direction : input;
      capacitance : 0.0005;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (RAM_CASE) {
    bus (addr) {
      direction : input;
      capacitance : 0.005;
    }
  }
}
