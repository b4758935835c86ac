// ------------------------------------------------------------------
// start_rate_stalls.sv    write-port stalls in a rate window
// ------------------------------------------------------------------

// Bound into the testbench beside the start log. Inside the TCP window
// both write ports stall in bursts for 60 cycles, so admission holds
// frame starts and the figure falls below 100. Headers of that stretch
// also miss the 18-cycle limit, which holds only with the ports ready.
module start_rate_stalls;

  initial begin
    wait (rxe_tb.src_packet != null && rxe_tb.src_packet.group == 4);
    repeat (200) @(negedge rxe_tb.clk);
    rxe_tb.set_sinks(2, 30, 12);
    repeat (60) @(negedge rxe_tb.clk);
    rxe_tb.set_sinks(0, 0, 1);
  end

endmodule

bind rxe_tb start_rate_stalls u_start_rate_stalls ();
