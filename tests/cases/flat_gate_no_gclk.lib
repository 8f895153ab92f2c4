/* Crafted library for scripts/flat_timing/cases.sh: one clock gate and
   one register. Only the gate's GCLK conditions may be taken off. */
library (flat_gate_no_gclk) {
  cell (GATEx1) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (Q) {
      clock_gate_out_pin : true;
      direction : output;
      timing () {
        related_pin : "CLK";
        sdf_cond : "(ENA) | (~ENA & SE)";
        timing_type : combinational_fall;
        when : "(ENA) + (!ENA * SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
    }
    pin (CLK) {
      clock_gate_clock_pin : true;
      direction : input;
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        when : "ENA";
      }
    }
  }
  cell (FLOPx1) {
    pin (QN) {
      direction : output;
      timing () {
        related_pin : "CLK";
        when : "SE";
      }
    }
  }
}
