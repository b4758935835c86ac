/* lib_no_period.lib    timing model whose clock pin has no period */
library (rxe_case) {
  time_unit : "1ps";
  cell (rxe) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("300.0");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("350.0");
        }
      }
    }
    pin("rx_tdata[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-120.0");
        }
      }
    }
  }
}
