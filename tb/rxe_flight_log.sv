// ------------------------------------------------------------------
// rxe_flight_log.sv    peak of commit's bubbles on the way
// ------------------------------------------------------------------

// Bound into the testbench by the lane-count runs for diagnosis only.
// It reads commit's count by hierarchical name, which the sign-off
// testbench itself never does.
module rxe_flight_log;

  int most;
  int most_cycle;
  int asked;

  initial begin
    most       = 0;
    most_cycle = 0;
    asked      = 0;
  end

  always @(negedge rxe_tb.clk) begin
    if (rxe_tb.dut.u_commit.bubble_req === 1'b1)
      asked++;
    if (rxe_tb.dut.u_commit.in_flight > most) begin
      most       = rxe_tb.dut.u_commit.in_flight;
      most_cycle = rxe_tb.cycle;
    end
  end

  final
    $display("flight log: commit asked for %0d bubbles, at most %0d on the way (cycle %0d)", asked, most, most_cycle);

endmodule

bind rxe_tb rxe_flight_log u_flight_log ();
