/* A partition model in the form that write_timing_model gives, with the timing() groups of cal_rst_n,
   of a bus bit and of an output written in an order other than the fixed one. */
library (order_case) {
  delay_model : table_lookup;
  cell ("order_case") {
    pin("cal_rst_n") {
      direction : input;
      timing() {
        related_pin : "rx_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-127.27924");
        }
      }
      timing() {
        related_pin : "cal_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-1.56648");
        }
      }
    }
    bus("sum_data") {
      bus_type : sum_data;
      direction : output;
      pin("sum_data[0]") {
        direction : output;
        timing() {
          related_pin : "rx_hclk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            values("448.9,452.6");
          }
        }
        timing() {
          related_pin : "rx_clk";
          timing_type : rising_edge;
          cell_rise(template_1) {
            values("427.4,430.8");
          }
        }
      }
    }
    pin("coef_valid") {
      direction : input;
      timing() {
        related_pin : "cal_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("20.0");
        }
      }
      timing() {
        related_pin : "cal_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-34.4");
        }
      }
    }
  }
}
