/* ============================================================================ */
/* mixed_SS.lib                                                                 */
/* Corner model SS of a one-output block                                        */
/* ============================================================================ */

library (blk_SS) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.63;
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
