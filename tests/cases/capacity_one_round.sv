// ------------------------------------------------------------------
// capacity_one_round.sv    capacity case stocked for one round only
// ------------------------------------------------------------------

// Bound into the testbench for the bank run. Only the buffers of slot 0
// are posted, so every queue's second frame finds no buffer and is
// dropped, which the capacity check must report.
module capacity_one_round;

  initial
    rxe_tb.capacity_second = 1'b0;

endmodule

bind rxe_tb capacity_one_round u_capacity_one_round ();
