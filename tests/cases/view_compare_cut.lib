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
        rise_constra