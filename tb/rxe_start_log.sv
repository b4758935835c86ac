// ------------------------------------------------------------------
// rxe_start_log.sv    log of missed frame starts in the rate windows
// ------------------------------------------------------------------

// Bound into the testbench for diagnosis only, and enabled by
// +start_log. It reads the ingress, commit and testbench state by
// hierarchical name, which the sign-off testbench itself never does.
module rxe_start_log;

  localparam int GROUPS = 8;

  bit    enabled;
  int    dispatches;
  int    dispatch_at[int];
  string hold_reason[int];
  string refused[int];
  string missed_cause[int];
  string bubble_source[$];
  int    bubbles_asked[string];
  string paid_source;
  bit    command_asked[2];
  bit    summary_done;

  initial begin
    enabled      = $test$plusargs("start_log");
    dispatches   = 0;
    paid_source  = "";
    summary_done = 1'b0;
  end

  // ================================================================
  // Why the port refused a beat
  // ================================================================

  function automatic string ready_reason();
    if (!rxe_tb.dut.u_ingress.core_open)
      return "core not ready";
    if (!rxe_tb.dut.u_ingress.room_next)
      return "skid buffer full";
    if (rxe_tb.dut.u_ingress.pad_next || |(rxe_tb.dut.u_ingress.entry_valid & rxe_tb.dut.u_ingress.entry_pad))
      return "padding";
    if (!rxe_tb.dut.u_ingress.admit_next)
      return rxe_tb.dut.u_ingress.owed_full ? "write beats owed" : "frames in flight";
    if (!(&rxe_tb.dut.u_ingress.clear_at))
      return {"forecast, bubble for ", owed_source()};
    return "forecast, lane busy";
  endfunction

  // The oldest bubble owed, else one asked for in this cycle
  function automatic string owed_source();
    if (bubble_source.size() > 0)
      return bubble_source[0];
    if (rxe_tb.dut.u_ingress.bubble_request[0] || rxe_tb.dut.u_qsel.bubble_req)
      return "table write";
    if (rxe_tb.dut.u_ingress.bubble_request[1] || rxe_tb.dut.u_commit.bubble_req)
      return (command_asked[1] || command_asked[0]) ? "queue command" : "write buffer";
    if (rxe_tb.dut.u_ingress.bubble_request[2] || rxe_tb.dut.u_refill.bubble_req)
      return "refill";
    if (rxe_tb.dut.u_ingress.key_asking || rxe_tb.dut.u_ingress.key_bubble)
      return "key write";
    return "unknown";
  endfunction

  function automatic void ask(string source);
    bubble_source.push_back(source);
    if (!bubbles_asked.exists(source))
      bubbles_asked[source] = 0;
    bubbles_asked[source]++;
  endfunction

  // A refusal in one of the three cycles before the start names the
  // cause; with none, the window beat came late from the source
  function automatic string lookback(int at);
    for (int back = 1; back <= 3; back++) begin
      if (refused.exists(at - back))
        return {"port held, ", refused[at - back]};
    end
    return "window beat not yet at the port";
  endfunction

  // ================================================================
  // Cycle monitor
  // ================================================================

  // Sampled before each rising edge, so a cycle names the edge at which
  // its handshakes and dispatch take place, as the testbench counts them
  always @(posedge rxe_tb.clk) begin
    int    now;
    bit    waiting;
    bit    window_at_hand;
    string cause;

    if (enabled && !rxe_tb.core_reset_active && rxe_tb.core_judge) begin
      now = rxe_tb.cycle;

      // The port's refusals, by the decision of the cycle before
      if (rxe_tb.dut.u_ingress.rx_tvalid && !rxe_tb.dut.u_ingress.rx_tready)
        refused[now] = hold_reason.exists(now) ? hold_reason[now] : "decision unknown";
      if (!rxe_tb.dut.u_ingress.ready_next)
        hold_reason[now + 1] = ready_reason();

      // Missed starts. A frame waits from its first beat on, at the port
      // or in the skid buffer, and the later beats of a long frame do not.
      waiting        = |(rxe_tb.dut.u_ingress.entry_valid & (rxe_tb.dut.u_ingress.entry_first | rxe_tb.dut.u_ingress.entry_window))
                    || (rxe_tb.dut.u_ingress.head_valid && rxe_tb.dut.u_ingress.first)
                    || (rxe_tb.dut.u_ingress.work && rxe_tb.dut.u_ingress.completes)
                    || (rxe_tb.dut.u_ingress.rx_tvalid && (rxe_tb.dut.u_ingress.port_first || rxe_tb.dut.u_ingress.port_window));
      window_at_hand = rxe_tb.dut.u_ingress.work && rxe_tb.dut.u_ingress.completes;
      if (rxe_tb.dut.u_ingress.dispatch) begin
        dispatch_at[dispatches] = now;
        dispatches++;
      end
      else if (rxe_tb.dut.u_ingress.lane_open && waiting) begin
        if (window_at_hand && !rxe_tb.dut.u_ingress.bubbles_clear)
          cause = {"bubble for ", paid_source};
        else if (window_at_hand && rxe_tb.dut.u_ingress.staged && !rxe_tb.dut.u_ingress.out_free)
          cause = "staging full";
        else if (window_at_hand && rxe_tb.dut.u_ingress.first && !rxe_tb.dut.u_ingress.admit_room)
          cause = "frames in flight";
        else if (window_at_hand)
          cause = "unexplained";
        else
          cause = lookback(now);
        missed_cause[now] = cause;
      end

      // Bubbles: one is paid in every cycle with some owed, in the order
      // asked. Commit's request left it two cycles after its decision.
      if (rxe_tb.dut.u_ingress.bubbles != 4'd0) begin
        paid_source = (bubble_source.size() > 0) ? bubble_source.pop_front() : "unknown";
      end
      if (rxe_tb.dut.u_ingress.bubble_request[0])
        ask("table write");
      if (rxe_tb.dut.u_ingress.bubble_request[1])
        ask(command_asked[1] ? "queue command" : "write buffer");
      if (rxe_tb.dut.u_ingress.bubble_request[2])
        ask("refill");
      if (rxe_tb.dut.u_ingress.key_asking)
        ask("key write");
      command_asked[1] = command_asked[0];
      command_asked[0] = rxe_tb.dut.u_commit.cmd_bubble;
    end

    if (enabled && rxe_tb.rates_done && !summary_done) begin
      summary_done = 1'b1;
      summary();
    end
  end

  // ================================================================
  // Summary over the rate windows
  // ================================================================

  // The window runs from the first frame's window beat to the last
  // one's. Each end lies one or two cycles ahead of its frame's start,
  // so the ends add the difference of the two lags to the span.
  task automatic summary();
    int span;
    int started;
    int lag_first;
    int lag_last;
    int missed;
    int total[string];
    int counts[string];
    string text;
    for (int group = 0; group < GROUPS; group++) begin
      if (rxe_tb.rate_to[group] <= rxe_tb.rate_from[group])
        continue;
      if (!dispatch_at.exists(rxe_tb.rate_first[group]) || !dispatch_at.exists(rxe_tb.rate_last[group])) begin
        $display("start log: window %0d has frames that never started", group);
        continue;
      end
      counts.delete();
      missed    = 0;
      span      = rxe_tb.rate_to[group] - rxe_tb.rate_from[group];
      started   = dispatch_at[rxe_tb.rate_last[group]] - dispatch_at[rxe_tb.rate_first[group]];
      lag_first = dispatch_at[rxe_tb.rate_first[group]] - rxe_tb.rate_from[group];
      lag_last  = dispatch_at[rxe_tb.rate_last[group]] - rxe_tb.rate_to[group];
      foreach (missed_cause[at]) begin
        if (at > dispatch_at[rxe_tb.rate_first[group]] && at < dispatch_at[rxe_tb.rate_last[group]]) begin
          $display("start log: window %0d cycle %0d missed start, %s", group, at, missed_cause[at]);
          counts[missed_cause[at]]++;
          missed++;
        end
      end
      $display("start log: window %0d frames %0d to %0d, %0d cycles from window beat to window beat, %0d from start to start",
               group, rxe_tb.rate_first[group], rxe_tb.rate_last[group], span, started);
      $display("start log: window %0d ends, first window beat %0d cycles and last %0d cycles ahead of its start, %0d cycles to the span",
               group, lag_first, lag_last, lag_first - lag_last);
      text = "";
      foreach (counts[name]) begin
        text = {text, $sformatf(", %s %0d", name, counts[name])};
        if (!total.exists(name))
          total[name] = 0;
        total[name] += counts[name];
      end
      $display("start log: window %0d missed starts %0d%s", group, missed, text);
    end
    text = "";
    foreach (total[name])
      text = {text, $sformatf(", %s %0d", name, total[name])};
    $display("start log: missed starts in all windows by cause%s", (text == "") ? ", none" : text);

    // The run so far, windows or not
    counts.delete();
    foreach (missed_cause[at])
      counts[missed_cause[at]]++;
    text = "";
    foreach (counts[name])
      text = {text, $sformatf(", %s %0d", name, counts[name])};
    $display("start log: missed starts up to the figures by cause%s", (text == "") ? ", none" : text);
    text = "";
    foreach (bubbles_asked[name])
      text = {text, $sformatf(", %s %0d", name, bubbles_asked[name])};
    $display("start log: bubbles asked for up to the figures%s", (text == "") ? ", none" : text);
  endtask

endmodule

bind rxe_tb rxe_start_log u_start_log ();
