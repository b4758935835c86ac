// ------------------------------------------------------------------
// rxe_lanes.sv    testbench configurations at three and four lanes
// ------------------------------------------------------------------

// Outside the sign-off testbench, which runs the top at its default.
// The testbench reads the lane count from ID, so it needs no change.
config rxe_lanes3;
  design rxe_tb;
  instance rxe_tb.dut use #(.LANES(3));
endconfig

config rxe_lanes4;
  design rxe_tb;
  instance rxe_tb.dut use #(.LANES(4));
endconfig
