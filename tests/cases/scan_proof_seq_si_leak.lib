/* ---------------------------------------------------------------------
   scan_proof_seq_si_leak.lib   scan flop that reads SI with SE low
   --------------------------------------------------------------------- */

library (scan_proof_seq_si_leak) {
  cell (SDFHx1_ASAP7_75t_R) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE * !SI) + (SE * !SI)";
    }
  }
  cell (SDFHx2_ASAP7_75t_L) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (D) {
      direction : input;
    }
    pin (SE) {
      direction : input;
    }
    pin (SI) {
      direction : input;
    }
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
    }
  }
}
