/* ============================================================================ */
/* mixed_FF.lib                                                                 */
/* Bad corner model FF holding the SS clock-to-output arc                       */
/* ============================================================================ */

library (blk_FF) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.77;
  cell ("blk") {
    pin("clk_core") {
      direction : input;
      clock : true;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(scalar) {
 values("322.0");
        }
        cell_fall(scalar) {
 values("322.0");
        }
      }
    }
  }
}
