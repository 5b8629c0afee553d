/* ============================================================================ */
/* mixed_TT.lib                                                                 */
/* Corner model TT of a one-output block                                        */
/* ============================================================================ */

library (blk_TT) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_voltage : 0.70;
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
 values("240.0");
        }
        cell_fall(scalar) {
 values("240.0");
        }
      }
    }
  }
}
