// ------------------------------------------------------------------
// lanes_not_applied.sv    configuration that leaves the lane count
// ------------------------------------------------------------------

// Used by the lane-count runs in place of their own configuration. It
// names the testbench without a parameter, so the top keeps its
// default and ID must read another count than the one asked for.
config lanes_not_applied;
  design rxe_tb;
endconfig
