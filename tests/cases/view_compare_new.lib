/* test case for scripts/view_compare.py (written by hand) */
library (blk_slow) {
  time_unit : "1ps";
  cell ("blk") {
    area : 200 
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 4.0;
    }
    pin("a[0]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("30.0");
        }
      }
    }
    pin("a[1]") {
      direction : input;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("10.0");
        }
      }
    }
    pin("z") {
      direction : output;
      capacitance : 0.5;
      max_transition : 320;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("50.0, \
                  62.0");
        }
      }
    }
  }
}
