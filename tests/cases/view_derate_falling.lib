library (block_slow) {
  time_unit                      : "1ps";
  cell ("block") {
    pin("valid") {
      direction : input;
      capacitance : 1.2000;
      timing() {
        related_pin : "clk";
        timing_type : setup_falling;
        rise_constraint(scalar) {
          values("150.00000");
        }
      }
    }
  }

}
