// ------------------------------------------------------------------
// walk_short_tail.sv    buffer walks that stop short of the all-ones buffer
// ------------------------------------------------------------------

// Bound into the testbench for the buffer-walk run. With no tail bytes
// every packet fits in the buffers ahead of the all-ones buffer, so no
// walk crosses into it and the run must report the case as not hit.
module walk_short_tail;

  initial
    rxe_tb.walk_tail_bytes = 0;

endmodule

bind rxe_tb walk_short_tail u_walk_short_tail ();
