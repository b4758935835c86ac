// ------------------------------------------------------------------
// rxe_commit_guard_tb.sv    commit's write-buffer guard at one packet a cycle
// ------------------------------------------------------------------

module rxe_commit_guard_tb;

  import rxe_pkg::*;

  localparam real HALF_PERIOD_NS = 0.7407 / 2.0;

  localparam int BANK         = 2;
  localparam int QUEUE_COUNT  = 64;
  localparam int ROUNDS       = 4;
  localparam int SPLIT_ROUNDS = 2;
  localparam int SPLIT_OFFSET = 42;
  localparam int WB_ENTRIES   = 18;
  localparam int RUN_LIMIT    = 20000;

  // A request seen in cycle m was decided in cycle m - 1, and its free
  // select slot comes 14 cycles after the decision
  localparam int BUBBLE_PATH  = 14;

  // ================================================================
  // Design under test
  // ================================================================

  logic                   clk;
  logic                   rst;
  logic                   in_valid;
  select_t                in;
  dev_cfg_t [DEVICES-1:0] dev_cfg;
  logic  [3:0][1:0]       fill_valid;
  logic  [3:0][1:0][1:0]  fill_slot;
  logic  [3:0][7:0]       fill_word;
  slot_t [3:0][1:0]       fill_data;
  logic  [3:0]            fill_done;
  logic                   refill_slot_free;
  logic  [9:0]            refill_probe;
  logic                   refill_pending;
  logic                   qcmd_valid;
  logic  [9:0]            qcmd_queue;
  logic                   qcmd_enable;
  logic                   qcmd_done;
  logic                   cpl_done;
  logic                   place_valid;
  place_t                 place;
  logic                   admit_return_valid;
  logic  [10:0]           admit_return_beats;
  logic                   ev_disabled_valid;
  logic  [4:0]            ev_disabled_device;
  logic                   ev_no_buffer_valid;
  logic  [4:0]            ev_no_buffer_device;
  logic                   ev_protocol_valid;
  logic  [4:0]            ev_protocol_device;
  logic                   bubble_req;
  logic                   init_done;

  rxe_commit dut (.*);

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  // ================================================================
  // Run state
  // ================================================================

  typedef struct {
    int        queue;
    int        round;
    bit        probe;
    bit [31:0] hash;
  } packet_t;

  int        cycle;
  int        errors;
  bit        burst_on;
  bit        hole_due[int];
  packet_t   to_send[$];
  packet_t   in_pipe[$];
  int        bubbles;
  int        holes;
  int        most_held;
  int        most_held_cycle;
  int        placed;
  int        misplaced;
  int        probes_dropped;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: commit_guard: %s", text);
  endfunction

  function automatic int queue_of(int index);
    return 4 * index + BANK;
  endfunction

  // Buffer addresses name their queue, kind and slot
  function automatic logic [41:0] buffer_address(int queue, bit header, int slot);
    return {22'h0, 10'(queue), 1'b0, header, 6'(slot), 2'b00};
  endfunction

  // ================================================================
  // Cycle loop
  // ================================================================

  // Inputs change and outputs are sampled at the falling edge, so a
  // value set here is taken at the next rising edge
  always @(negedge clk) begin
    packet_t packet;

    cycle++;
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run limit of %0d cycles reached", RUN_LIMIT));
      finish_run();
    end

    // Outputs mean nothing before reset has acted
    if (rst === 1'b0) begin
      // Bubble path
      if (bubble_req === 1'b1) begin
        hole_due[cycle + BUBBLE_PATH - 1] = 1'b1;
        if (burst_on)
          bubbles++;
      end

      // Select stage
      in_valid = 1'b0;
      in       = '0;
      if (hole_due.exists(cycle)) begin
        hole_due.delete(cycle);
        if (burst_on)
          holes++;
      end
      else if (burst_on && to_send.size() > 0) begin
        packet                    = to_send.pop_front();
        in_valid                  = 1'b1;
        in.queue                  = 10'(packet.queue);
        in.parse.device           = 5'd0;
        in.parse.length           = 16'd64;
        in.parse.split_offset     = (packet.round < SPLIT_ROUNDS && !packet.probe) ? 8'(SPLIT_OFFSET) : 8'd0;
        in.parse.report_enable    = 1'b1;
        in.parse.report           = REPORT_UDPV4;
        in.parse.hash             = packet.hash;
        in_pipe.push_back(packet);
      end

      // Entries held
      if ($countones(dut.wb_valid) > most_held) begin
        most_held       = $countones(dut.wb_valid);
        most_held_cycle = cycle;
      end

      if (place_valid === 1'b1)
        check_place();
    end
  end

  // ================================================================
  // Placement check
  // ================================================================

  // Round r of a queue takes data slot r and, while split, header slot
  // r. A queue state lost from the write buffer sends a later round to
  // a slot already used, and a probe after the last round must find
  // the queue empty.
  task automatic check_place();
    packet_t packet;
    bit      split;
    bit      good;
    if (in_pipe.size() == 0) begin
      fail($sformatf("placement of queue %0d with no packet in the pipeline", place.queue));
      return;
    end
    packet = in_pipe.pop_front();
    split  = packet.round < SPLIT_ROUNDS;
    if (packet.probe) begin
      good = place.drop && ev_no_buffer_valid === 1'b1 && place.queue == 10'(packet.queue);
      if (good)
        probes_dropped++;
      else
        fail($sformatf("probe of queue %0d: drop %0d, no-buffer event %0d, data slot %0d", packet.queue,
                       place.drop, ev_no_buffer_valid, place.data_slot));
      return;
    end
    good = !place.drop && place.queue == 10'(packet.queue) && place.hash == packet.hash
        && place.data_slot == 2'(packet.round) && place.data_count == 3'd1
        && place.num_buffers == 3'(1 + int'(split))
        && place.data_address[0] == buffer_address(packet.queue, 1'b0, packet.round)
        && (!split || (place.header_slot == 1'(packet.round)
                       && place.header_address == buffer_address(packet.queue, 1'b1, packet.round)));
    if (good) begin
      placed++;
    end
    else begin
      misplaced++;
      fail($sformatf("round %0d of queue %0d: drop %0d, queue %0d, data slot %0d, header slot %0d, %0d buffers",
                     packet.round, packet.queue, place.drop, place.queue, place.data_slot, place.header_slot,
                     place.num_buffers));
    end
  endtask

  // ================================================================
  // Setup
  // ================================================================

  task automatic queue_command(int queue);
    int waited;
    qcmd_queue  = 10'(queue);
    qcmd_enable = 1'b1;
    qcmd_valid  = 1'b1;
    waited      = 0;
    while (qcmd_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("queue command of queue %0d not done in 200 cycles", queue));
        finish_run();
      end
    end
    qcmd_valid = 1'b0;
    @(negedge clk);
  endtask

  // Data slot s and header slot s in one write, lap 1 as after a command
  task automatic stock(int queue);
    for (int slot = 0; slot < 4; slot++) begin
      fill_valid                   = '0;
      fill_word[BANK]              = 8'(queue >> 2);
      fill_valid[BANK][0]          = 1'b1;
      fill_slot[BANK][0]           = 2'(slot);
      fill_data[BANK][0].lap       = 1'b1;
      fill_data[BANK][0].address   = buffer_address(queue, 1'b0, slot);
      fill_data[BANK][0].blocks_m1 = 12'd1;
      if (slot < 2) begin
        fill_valid[BANK][1]          = 1'b1;
        fill_slot[BANK][1]           = 2'(slot);
        fill_data[BANK][1].lap       = 1'b1;
        fill_data[BANK][1].address   = buffer_address(queue, 1'b1, slot);
        fill_data[BANK][1].blocks_m1 = 12'd0;
      end
      #(HALF_PERIOD_NS / 2.0);
      if (fill_done[BANK] !== 1'b1)
        fail($sformatf("refill of queue %0d slot %0d refused with the select stage empty", queue, slot));
      @(negedge clk);
    end
    fill_valid = '0;
  endtask

  // ================================================================
  // End of run
  // ================================================================

  task automatic finish_run();
    $display("commit_guard: %0d packets of %0d queues of bank %0d, %0d placed, %0d misplaced, %0d probes dropped",
             ROUNDS * QUEUE_COUNT, QUEUE_COUNT, BANK, placed, misplaced, probes_dropped);
    $display("commit_guard: %0d bubbles asked, %0d free select slots, most entries held %0d of %0d (cycle %0d)",
             bubbles, holes, most_held, WB_ENTRIES, most_held_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin : main
    packet_t packet;

    cycle          = 0;
    errors         = 0;
    burst_on       = 1'b0;
    bubbles        = 0;
    holes          = 0;
    most_held      = 0;
    placed         = 0;
    misplaced      = 0;
    probes_dropped = 0;
    in_valid       = 1'b0;
    in             = '0;
    dev_cfg        = '0;
    fill_valid     = '0;
    fill_slot      = '0;
    fill_word      = '0;
    fill_data      = '0;
    refill_pending = 1'b0;
    qcmd_valid     = 1'b0;
    qcmd_queue     = '0;
    qcmd_enable    = 1'b0;
    cpl_done       = 1'b0;

    dev_cfg[0].enable        = 1'b1;
    dev_cfg[0].split_enable  = 1'b1;
    dev_cfg[0].report_enable = 1'b1;
    dev_cfg[0].hash_types    = 9'h1ff;

    // Reset and memory zeroing
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    while (init_done !== 1'b1)
      @(negedge clk);

    // Queues enabled and stocked with four data and two header buffers
    for (int k = 0; k < QUEUE_COUNT; k++)
      queue_command(queue_of(k));
    for (int k = 0; k < QUEUE_COUNT; k++)
      stock(queue_of(k));
    repeat (2 * BUBBLE_PATH) @(negedge clk);

    // Burst, one packet a cycle but for the bubbles asked
    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < QUEUE_COUNT; k++) begin
        packet.queue = queue_of(k);
        packet.round = round;
        packet.probe = 1'b0;
        packet.hash  = {8'(round), 8'(k), 16'h5a5a};
        to_send.push_back(packet);
      end
    end
    burst_on = 1'b1;
    while (to_send.size() > 0)
      @(negedge clk);
    repeat (4 * BUBBLE_PATH) @(negedge clk);
    burst_on = 1'b0;

    // Probes after the buffer drained; every queue must be empty
    for (int k = 0; k < QUEUE_COUNT; k++) begin
      packet.queue = queue_of(k);
      packet.round = ROUNDS;
      packet.probe = 1'b1;
      packet.hash  = 32'hffff_0000 | k;
      to_send.push_back(packet);
    end
    burst_on = 1'b1;
    while (to_send.size() > 0)
      @(negedge clk);
    repeat (4 * BUBBLE_PATH) @(negedge clk);
    burst_on = 1'b0;

    if (in_pipe.size() != 0)
      fail($sformatf("%0d packets never reached placement", in_pipe.size()));
    if (placed + misplaced != ROUNDS * QUEUE_COUNT)
      fail($sformatf("%0d of %0d packets placed or misplaced", placed + misplaced, ROUNDS * QUEUE_COUNT));
    if (bubbles == 0)
      fail("no bubble was asked, so the write-buffer guard was never reached");

    // Bubble bound. Each free slot drains one entry of the bank while it
    // holds one, and a bank asks only while its entries and the two
    // commits on their way exceed three plus the bubbles on the way, so
    // every bubble asked has an entry of its own to drain: the burst asks
    // for fewer bubbles than it writes entries. A count of bubbles on the
    // way that runs low asks for more.
    if (bubbles >= placed)
      fail($sformatf("bubble bound: %0d bubbles asked for %0d entries written, at most %0d", bubbles, placed,
                     placed - 1));
    finish_run();
  end

endmodule
