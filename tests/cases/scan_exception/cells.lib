library (scan_case) {
  cell (SDFHx1_ASAP7_75t_R) {
    ff (IQN,IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!D * !SI)";
    }
  }
}
