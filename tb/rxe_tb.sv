// ------------------------------------------------------------------
// rxe_tb.sv    self-checking top-level testbench of the rxe tile
// ------------------------------------------------------------------

module rxe_tb;

  import rxe_pkg::*;
  import rxe_ref_pkg::*;
  import rxe_frame_pkg::*;
  import rxe_traffic_pkg::*;

  // ================================================================
  // Design under test
  // ================================================================

  logic         clk;
  logic         ctl_clk;
  logic         rst_n;
  logic         ctl_rst_n;

  logic         rx_tvalid;
  logic         rx_tready;
  logic [511:0] rx_tdata;
  logic [63:0]  rx_tkeep;
  logic         rx_tlast;
  logic [20:0]  rx_tuser;

  logic         wr0_valid;
  logic         wr0_ready;
  logic [41:0]  wr0_addr;
  logic [511:0] wr0_data;
  logic [63:0]  wr0_strb;

  logic         wr1_valid;
  logic         wr1_ready;
  logic [41:0]  wr1_addr;
  logic [511:0] wr1_data;
  logic [63:0]  wr1_strb;

  logic         rfl_valid;
  logic         rfl_ready;
  logic [127:0] rfl_data;

  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [15:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [15:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  rxe dut (
    .clk         (clk),
    .ctl_clk     (ctl_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .rx_tvalid   (rx_tvalid),
    .rx_tready   (rx_tready),
    .rx_tdata    (rx_tdata),
    .rx_tkeep    (rx_tkeep),
    .rx_tlast    (rx_tlast),
    .rx_tuser    (rx_tuser),
    .wr0_valid   (wr0_valid),
    .wr0_ready   (wr0_ready),
    .wr0_addr    (wr0_addr),
    .wr0_data    (wr0_data),
    .wr0_strb    (wr0_strb),
    .wr1_valid   (wr1_valid),
    .wr1_ready   (wr1_ready),
    .wr1_addr    (wr1_addr),
    .wr1_data    (wr1_data),
    .wr1_strb    (wr1_strb),
    .rfl_valid   (rfl_valid),
    .rfl_ready   (rfl_ready),
    .rfl_data    (rfl_data),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ================================================================
  // Constants
  // ================================================================

  localparam int RESET_ACTS   = 8;
  localparam int READY_LIMIT  = 300;
  localparam int WARM_STARTS  = 16;
  localparam int INIT_QUIET   = 200;
  localparam int CSR_TIMEOUT  = 4000;
  localparam int IDLE_SETTLE  = 400;
  localparam int STALL_LIMIT  = 2000;

  localparam bit [15:0] A_ID        = 16'h0000;
  localparam bit [15:0] A_STATUS    = 16'h0004;
  localparam bit [15:0] A_SCRATCH   = 16'h0008;
  localparam bit [15:0] A_QUEUE_CMD = 16'h000c;

  localparam bit [1:0]  OKAY   = 2'b00;
  localparam bit [1:0]  SLVERR = 2'b10;

  // ================================================================
  // Run state
  // ================================================================

  string     test;
  int        seed;
  int        cycle;
  int        watchdog;
  int        last_activity;
  rxe_model  model;
  int        lanes;
  int        error_stop = 25;

  bit        core_reset_active;
  int        core_reset_cycle;
  int        core_release_cycle;
  int        core_reset_count;
  bit        core_judge;
  bit        ctl_reset_active;
  int        ctl_reset_ticks;
  bit        ctl_judge;
  bit        ctl_abort;

  // ================================================================
  // Clocks
  // ================================================================

  initial begin : clocks
    real half;
    real period_ns;
    bit  phase;
    clk     = 1'b0;
    ctl_clk = 1'b0;
    phase   = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.7407;
    half = period_ns / 2.0;
    forever begin
      #(half);
      clk     = 1'b1;
      phase   = !phase;
      ctl_clk = phase;
      #(half);
      clk = 1'b0;
    end
  end

  // ================================================================
  // Cycle loop: monitors first, then drivers
  // ================================================================

  // Inputs change and outputs are sampled at the falling edge of clk, so a
  // handshake seen here takes place at the next rising edge. Cycle numbers
  // name that edge.
  always @(negedge clk) begin
    cycle++;
    check_idle();
    drive_write_ports();
    drive_completions();
    drive_source();
    check_progress();
    drive_refill();
    if (ctl_clk === 1'b1)
      monitor_csr();
    if (cycle >= watchdog) begin
      rxe_log::fail($sformatf("watchdog expired at cycle %0d in test %s", cycle, test));
      end_run();
    end
    if (rxe_log::errors >= error_stop)
      end_run();
  end

  task automatic check_idle();
    if (!core_judge)
      return;
    if (scan_out !== '0)
      rxe_log::fail($sformatf("scan_out %04h while scan is idle", scan_out));
    if ($isunknown({wr0_valid, wr1_valid, cpl_valid, rx_tready, rfl_ready}))
      rxe_log::fail("a valid or ready output is unknown");
    if (core_reset_active && cycle >= core_reset_cycle + RESET_ACTS) begin
      if (wr0_valid || wr1_valid || cpl_valid || rx_tready || rfl_ready)
        rxe_log::fail($sformatf("%0d cycles into core reset: wr0_valid %0d wr1_valid %0d cpl_valid %0d rx_tready %0d rfl_ready %0d",
                                cycle - core_reset_cycle, wr0_valid, wr1_valid, cpl_valid, rx_tready, rfl_ready));
    end
    if (!core_reset_active && cycle < core_release_cycle + INIT_QUIET) begin
      if (rx_tready || rfl_ready)
        rxe_log::fail($sformatf("rx_tready or rfl_ready high %0d cycles after core reset", cycle - core_release_cycle));
      if (wr0_valid || wr1_valid || cpl_valid)
        rxe_log::fail("a write or completion valid is high while the core initialises");
    end
  endtask

  // A frame waiting at the source must be taken within STALL_LIMIT cycles
  // in which the write ports and the completion port are all ready; a
  // longer wait means the tile has lost count of what it holds
  int stall_cycles;

  task automatic check_progress();
    if (core_reset_active || !core_judge || (src_packet == null && src_queue.size() == 0)
        || (rx_tvalid && rx_tready === 1'b1)) begin
      stall_cycles = 0;
      return;
    end
    if (!(wr0_ready && wr1_ready && cpl_ready))
      return;
    stall_cycles++;
    if (stall_cycles == STALL_LIMIT) begin
      rxe_log::fail($sformatf("no ingress beat taken in %0d cycles with every sink ready", STALL_LIMIT));
      end_run();
    end
  endtask

  // ================================================================
  // Ingress stream source
  // ================================================================

  rxe_packet src_queue[$];
  rxe_packet src_packet;
  int        src_beat;
  bit        src_held;
  int        src_gap_pct;
  int        group_first[int];
  int        group_last[int];
  int        group_beats[int];
  rxe_packet group_packets[int][$];

  function automatic bit [511:0] random_beat();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  task automatic drive_source();
    bit present;
    if (core_reset_active) begin
      rx_tvalid  = 1'b0;
      src_held   = 1'b0;
      src_packet = null;
      return;
    end
    if (!src_held) begin
      if (src_packet == null && src_queue.size() > 0) begin
        src_packet = src_queue.pop_front();
        src_beat   = 0;
      end
      present = (src_packet != null) && (($urandom % 100) >= src_gap_pct);
      if (present) begin
        rx_tvalid = 1'b1;
        rx_tdata  = src_packet.beat_data[src_beat];
        rx_tkeep  = src_packet.beat_keep[src_beat];
        rx_tlast  = (src_beat == src_packet.beat_data.size() - 1);
        rx_tuser  = (src_beat == 0) ? {src_packet.length[15:0], src_packet.device[4:0]} : 21'($urandom);
      end else begin
        rx_tvalid = 1'b0;
        rx_tdata  = random_beat();
        rx_tkeep  = {$urandom, $urandom};
        rx_tlast  = 1'($urandom);
        rx_tuser  = 21'($urandom);
      end
    end
    if (rx_tvalid && rx_tready === 1'b1) begin
      source_accepted(src_packet, src_beat);
      src_beat++;
      if (src_beat == src_packet.beat_data.size())
        src_packet = null;
      src_held = 1'b0;
    end else begin
      src_held = rx_tvalid;
    end
  endtask

  function automatic void source_accepted(rxe_packet packet, int beat);
    last_activity = cycle;
    if (beat == 0)
      model.start_packet(packet, cycle);
    if (beat == packet.window_beat)
      packet.t_window = cycle;
    if (beat == packet.beat_data.size() - 1)
      packet.t_last = cycle;
    if (packet.group >= 0) begin
      if (!group_first.exists(packet.group)) begin
        group_first[packet.group] = cycle;
        group_beats[packet.group] = 0;
      end
      if (beat == 0)
        group_packets[packet.group].push_back(packet);
      group_last[packet.group] = cycle;
      group_beats[packet.group]++;
    end
  endfunction

  // ================================================================
  // Guest memory write ports
  // ================================================================

  // mode 0 always ready, 1 ready for pct percent of cycles, 2 bursts of stalls
  int           wr_mode[2];
  int           wr_pct[2];
  int           wr_stall[2];
  int           wr_stall_max[2];
  bit           wr_prev_valid[2];
  bit           wr_prev_taken[2];
  int           wr_shown[2];
  logic [41:0]  wr_prev_addr[2];
  logic [511:0] wr_prev_data[2];
  logic [63:0]  wr_prev_strb[2];

  // Blocks whose first shown cycle the buffer-walk run reads back
  int           walk_watch[longint];

  function automatic bit sink_ready(int mode, int pct, inout int stall, input int stall_max);
    if (mode == 1)
      return ($urandom % 100) < pct;
    if (mode == 2) begin
      if (stall > 0) begin
        stall--;
        return 1'b0;
      end
      if (($urandom % 100) < pct) begin
        stall = 1 + $urandom % stall_max;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic drive_write_ports();
    bit ready0;
    bit ready1;
    ready0 = sink_ready(wr_mode[0], wr_pct[0], wr_stall[0], wr_stall_max[0]) && !core_reset_active;
    ready1 = sink_ready(wr_mode[1], wr_pct[1], wr_stall[1], wr_stall_max[1]) && !core_reset_active;
    wr0_ready = ready0;
    wr1_ready = ready1;
    write_port(0, wr0_valid, ready0, wr0_addr, wr0_data, wr0_strb);
    write_port(1, wr1_valid, ready1, wr1_addr, wr1_data, wr1_strb);
  endtask

  task automatic write_port(int port, logic valid, bit ready, logic [41:0] address, logic [511:0] data, logic [63:0] strb);
    if (core_reset_active || !core_judge) begin
      wr_prev_valid[port] = 1'b0;
      return;
    end
    if (wr_prev_valid[port] && !wr_prev_taken[port]) begin
      if (valid !== 1'b1)
        rxe_log::fail($sformatf("write port %0d dropped valid before ready", port));
      else if (address !== wr_prev_addr[port] || data !== wr_prev_data[port] || strb !== wr_prev_strb[port])
        rxe_log::fail($sformatf("write port %0d changed its beat while waiting for ready", port));
    end
    if (valid === 1'b1 && !(wr_prev_valid[port] && !wr_prev_taken[port]))
      wr_shown[port] = cycle;
    if (valid === 1'b1 && ready) begin
      last_activity = cycle;
      if ($isunknown({address, strb}))
        rxe_log::fail($sformatf("write port %0d beat has unknown address or strobes", port));
      else begin
        if (walk_watch.exists(address))
          walk_watch[address] = wr_shown[port];
        model.accept_beat(port, address, data, strb, wr_shown[port]);
      end
    end
    wr_prev_valid[port] = (valid === 1'b1);
    wr_prev_taken[port] = (valid === 1'b1) && ready;
    wr_prev_addr[port]  = address;
    wr_prev_data[port]  = data;
    wr_prev_strb[port]  = strb;
  endtask

  // ================================================================
  // Completion sink
  // ================================================================

  int          cpl_mode;
  int          cpl_pct;
  int          cpl_stall;
  int          cpl_stall_max;
  bit          cpl_prev_valid;
  bit          cpl_prev_taken;
  logic [63:0] cpl_prev_data;
  int          completions;

  task automatic drive_completions();
    bit ready;
    ready     = sink_ready(cpl_mode, cpl_pct, cpl_stall, cpl_stall_max) && !core_reset_active;
    cpl_ready = ready;
    if (core_reset_active || !core_judge) begin
      cpl_prev_valid = 1'b0;
      return;
    end
    if (cpl_prev_valid && !cpl_prev_taken) begin
      if (cpl_valid !== 1'b1)
        rxe_log::fail("completion valid dropped before ready");
      else if (cpl_data !== cpl_prev_data)
        rxe_log::fail("completion changed while waiting for ready");
    end
    if (cpl_valid === 1'b1 && ready) begin
      last_activity = cycle;
      completions++;
      if ($isunknown(cpl_data)) begin
        rxe_log::fail("completion word is unknown");
      end else begin
        engine_credit(cpl_data);
        model.accept_completion(cpl_data, cycle);
      end
    end
    cpl_prev_valid = (cpl_valid === 1'b1);
    cpl_prev_taken = (cpl_valid === 1'b1) && ready;
    cpl_prev_data  = cpl_data;
  endtask

  // ================================================================
  // Virtqueue engine: refills under the credit rule
  // ================================================================

  bit        engine_active[QUEUES];
  int        engine_data_target[QUEUES];
  int        engine_header_target[QUEUES];
  int        engine_data_slot[QUEUES];
  bit        engine_data_lap[QUEUES];
  int        engine_data_out[QUEUES];
  int        engine_header_slot[QUEUES];
  bit        engine_header_lap[QUEUES];
  int        engine_header_out[QUEUES];
  int        engine_header_blocks[QUEUES];
  bit        engine_listed[QUEUES];
  int        engine_need[$];
  int        engine_data_min;
  int        engine_data_max;
  int        engine_gap_pct;
  int        engine_b_only_pct;

  bit [127:0] manual_word[$];
  rxe_buffer  manual_a[$];
  rxe_buffer  manual_b[$];
  rxe_packet  manual_after[$];
  int         manual_offset[$];

  bit         rfl_held;
  rxe_buffer  rfl_a;
  rxe_buffer  rfl_b;
  int         refills;

  function automatic void engine_reset_queue(int queue);
    engine_active[queue]        = 1'b0;
    engine_data_target[queue]   = 0;
    engine_header_target[queue] = 0;
    engine_data_slot[queue]     = 0;
    engine_data_lap[queue]      = 1'b1;
    engine_data_out[queue]      = 0;
    engine_header_slot[queue]   = 0;
    engine_header_lap[queue]    = 1'b1;
    engine_header_out[queue]    = 0;
  endfunction

  function automatic void engine_reset_all();
    for (int q = 0; q < QUEUES; q++) begin
      engine_reset_queue(q);
      engine_listed[q]        = 1'b0;
      engine_header_blocks[q] = 3;
    end
    engine_need.delete();
    manual_word.delete();
    manual_a.delete();
    manual_b.delete();
    manual_after.delete();
    manual_offset.delete();
    rfl_held = 1'b0;
  endfunction

  function automatic void engine_wake(int queue);
    if (engine_active[queue] && !engine_listed[queue]) begin
      engine_listed[queue] = 1'b1;
      engine_need.push_back(queue);
    end
  endfunction

  function automatic void engine_activate(int queue, int data_target, int header_target);
    engine_active[queue]        = 1'b1;
    engine_data_target[queue]   = data_target;
    engine_header_target[queue] = header_target;
    engine_wake(queue);
  endfunction

  function automatic void engine_credit(bit [63:0] word);
    int queue;
    queue = word[9:0];
    engine_data_out[queue] -= word[40:38];
    if (word[34])
      engine_header_out[queue]--;
    if (engine_data_out[queue] < 0)
      engine_data_out[queue] = 0;
    if (engine_header_out[queue] < 0)
      engine_header_out[queue] = 0;
    engine_wake(queue);
  endfunction

  // 0 nothing, 1 data, 2 header
  function automatic int engine_pick(int queue, bit data_first);
    bit want_data;
    bit want_header;
    want_data   = engine_data_out[queue] < engine_data_target[queue];
    want_header = engine_header_out[queue] < engine_header_target[queue];
    if (data_first && want_data)
      return 1;
    if (want_header)
      return 2;
    if (want_data)
      return 1;
    return 0;
  endfunction

  // Next slot and lap in the engine's own order, with a new buffer unless
  // one is given
  function automatic rxe_buffer engine_take(int queue, bit header, output int slot, output bit lap,
                                            input rxe_buffer given = null);
    rxe_buffer buffer;
    buffer = given;
    if (header) begin
      slot = engine_header_slot[queue];
      lap  = engine_header_lap[queue];
      if (slot == 1)
        engine_header_lap[queue] = !engine_header_lap[queue];
      engine_header_slot[queue] = 1 - slot;
      engine_header_out[queue]++;
      if (buffer == null)
        buffer = model.new_buffer(engine_header_blocks[queue], 1'b1);
    end else begin
      slot = engine_data_slot[queue];
      lap  = engine_data_lap[queue];
      if (slot == 3)
        engine_data_lap[queue] = !engine_data_lap[queue];
      engine_data_slot[queue] = (slot + 1) % 4;
      engine_data_out[queue]++;
      if (buffer == null)
        buffer = model.new_buffer(engine_data_min + $urandom % (engine_data_max - engine_data_min + 1), 1'b0);
    end
    return buffer;
  endfunction

  function automatic bit [127:0] refill_word(int queue,
                                             bit a_valid, bit a_header, int a_slot, bit a_lap, rxe_buffer a,
                                             bit b_valid, bit b_header, int b_slot, bit b_lap, rxe_buffer b);
    bit [127:0] word;
    word = {$urandom, $urandom, $urandom, $urandom};
    word[9:0] = queue;
    word[10]  = a_valid;
    word[69]  = b_valid;
    if (a_valid) begin
      word[11] = a_header;
      if (a_header)
        word[12] = a_slot[0];
      else
        word[13:12] = a_slot[1:0];
      word[14]    = a_lap;
      word[56:15] = a.address[41:0];
      word[68:57] = a.blocks - 1;
    end
    if (b_valid) begin
      word[70] = b_header;
      if (b_header)
        word[71] = b_slot[0];
      else
        word[72:71] = b_slot[1:0];
      word[73]      = b_lap;
      word[115:74]  = b.address[41:0];
      word[127:116] = b.blocks - 1;
    end
    return word;
  endfunction

  function automatic bit engine_build(output bit [127:0] word, output rxe_buffer a, output rxe_buffer b);
    int        queue;
    int        first;
    int        second;
    int        slot_a;
    int        slot_b;
    bit        lap_a;
    bit        lap_b;
    while (engine_need.size() > 0) begin
      queue = engine_need.pop_front();
      engine_listed[queue] = 1'b0;
      if (!engine_active[queue])
        continue;
      first = engine_pick(queue, 1'b0);
      if (first == 0)
        continue;
      a      = engine_take(queue, first == 2, slot_a, lap_a);
      second = engine_pick(queue, 1'b1);
      b      = null;
      if (second != 0)
        b = engine_take(queue, second == 2, slot_b, lap_b);
      if (b == null && ($urandom % 100) < engine_b_only_pct) begin
        word = refill_word(queue, 1'b0, 1'b0, 0, 1'b0, null, 1'b1, first == 2, slot_a, lap_a, a);
        b    = a;
        a    = null;
      end else begin
        word = refill_word(queue, 1'b1, first == 2, slot_a, lap_a, a, b != null, second == 2, slot_b, lap_b, b);
      end
      engine_wake(queue);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void manual_push(bit [127:0] word, rxe_buffer a, rxe_buffer b, rxe_packet after, int offset);
    manual_word.push_back(word);
    manual_a.push_back(a);
    manual_b.push_back(b);
    manual_after.push_back(after);
    manual_offset.push_back(offset);
  endfunction

  task automatic drive_refill();
    bit [127:0] word;
    bit         ready_manual;
    if (core_reset_active) begin
      rfl_valid = 1'b0;
      rfl_held  = 1'b0;
      return;
    end
    if (!rfl_held) begin
      ready_manual = manual_word.size() > 0
                     && (manual_after[0] == null
                         || (manual_after[0].t_window >= 0 && cycle >= manual_after[0].t_window + manual_offset[0]));
      if (ready_manual) begin
        rfl_valid = 1'b1;
        rfl_data  = manual_word.pop_front();
        rfl_a     = manual_a.pop_front();
        rfl_b     = manual_b.pop_front();
        void'(manual_after.pop_front());
        void'(manual_offset.pop_front());
      end else if (($urandom % 100) >= engine_gap_pct && engine_build(word, rfl_a, rfl_b)) begin
        rfl_valid = 1'b1;
        rfl_data  = word;
      end else begin
        rfl_valid = 1'b0;
        rfl_data  = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    if (rfl_valid && rfl_ready === 1'b1) begin
      refills++;
      if (rfl_data[10])
        model.post_refill(rfl_data[9:0], rfl_data[11], rfl_data[11] ? int'(rfl_data[12]) : int'(rfl_data[13:12]),
                          rfl_data[14], rfl_a, cycle);
      if (rfl_data[69])
        model.post_refill(rfl_data[9:0], rfl_data[70], rfl_data[70] ? int'(rfl_data[71]) : int'(rfl_data[72:71]),
                          rfl_data[73], rfl_b, cycle);
      rfl_held = 1'b0;
    end else begin
      rfl_held = rfl_valid;
    end
  endtask

  // ================================================================
  // AXI4-Lite master on ctl_clk
  // ================================================================

  bit          csr_busy;
  int          csr_last_ar;
  bit          csr_expect_b;
  bit          csr_expect_r;
  int          csr_order_pct;
  int          csr_delay_pct;
  bit          seen_bvalid;
  logic [1:0]  seen_bresp;
  bit          seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;

  // Inputs change at the clk falling edge before each ctl_clk rising edge
  task automatic ctl_tick();
    @(negedge clk);
    while (ctl_clk !== 1'b0)
      @(negedge clk);
  endtask

  function automatic void csr_idle();
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_arvalid = 1'b0;
    csr_bready  = 1'b0;
    csr_rready  = 1'b0;
    csr_awaddr  = 16'($urandom);
    csr_araddr  = 16'($urandom);
    csr_wdata   = $urandom;
    csr_wstrb   = 4'($urandom);
  endfunction

  // Sampled while ctl_clk is high, between the master's changes
  task automatic monitor_csr();
    if (!ctl_judge) begin
      seen_bvalid = 1'b0;
      seen_rvalid = 1'b0;
      return;
    end
    if (ctl_reset_active) begin
      ctl_reset_ticks++;
      if (ctl_reset_ticks >= RESET_ACTS / 2 + 2 && (csr_awready || csr_wready || csr_arready || csr_bvalid || csr_rvalid))
        rxe_log::fail("an AXI4-Lite ready or valid is high in control reset");
      seen_bvalid = 1'b0;
      seen_rvalid = 1'b0;
      return;
    end
    if ($isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}))
      rxe_log::fail("an AXI4-Lite ready or valid is unknown");
    if (seen_bvalid && !csr_bready) begin
      if (csr_bvalid !== 1'b1 || csr_bresp !== seen_bresp)
        rxe_log::fail("write response changed or dropped before bready");
    end
    if (seen_rvalid && !csr_rready) begin
      if (csr_rvalid !== 1'b1 || csr_rresp !== seen_rresp || csr_rdata !== seen_rdata)
        rxe_log::fail("read response changed or dropped before rready");
    end
    if (csr_bvalid === 1'b1 && !csr_expect_b)
      rxe_log::fail("write response with no write outstanding");
    if (csr_rvalid === 1'b1 && !csr_expect_r)
      rxe_log::fail("read response with no read outstanding");
    seen_bvalid = (csr_bvalid === 1'b1);
    seen_bresp  = csr_bresp;
    seen_rvalid = (csr_rvalid === 1'b1);
    seen_rdata  = csr_rdata;
    seen_rresp  = csr_rresp;
  endtask

  task automatic serve_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strb, input bit now,
                             output bit [1:0] resp, output bit [1:0] expected, output int t_accept,
                             output int t_b, output bit done);
    int aw_lag;
    int w_lag;
    bit aw_done;
    bit w_done;
    int ticks;
    done     = 1'b0;
    resp     = 2'b11;
    expected = OKAY;
    t_accept = -1;
    t_b      = -1;
    aw_lag   = 0;
    w_lag    = 0;
    if (($urandom % 100) < csr_order_pct) begin
      if ($urandom % 2)
        aw_lag = 1 + $urandom % 3;
      else
        w_lag = 1 + $urandom % 3;
    end
    if (!now)
      ctl_tick();
    csr_awaddr  = address;
    csr_wdata   = data;
    csr_wstrb   = strb;
    csr_awvalid = (aw_lag == 0);
    csr_wvalid  = (w_lag == 0);
    aw_done     = 1'b0;
    w_done      = 1'b0;
    ticks       = 0;
    while (1) begin
      if (ctl_abort) begin
        csr_idle();
        return;
      end
      if (csr_awvalid && csr_awready === 1'b1)
        aw_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1)
        w_done = 1'b1;
      if (aw_done && w_done)
        break;
      ctl_tick();
      ticks++;
      csr_awvalid = !aw_done && ticks >= aw_lag;
      csr_wvalid  = !w_done && ticks >= w_lag;
      if (ticks > CSR_TIMEOUT) begin
        rxe_log::fail($sformatf("AXI4-Lite write to %04h was never accepted", address));
        csr_idle();
        return;
      end
    end
    t_accept     = cycle;
    csr_expect_b = 1'b1;
    expected     = model.write(address, data, strb, t_accept);
    ctl_tick();
    csr_awvalid = 1'b0;
    csr_wvalid  = 1'b0;
    csr_awaddr  = 16'($urandom);
    csr_wdata   = $urandom;
    ticks       = 0;
    while (1) begin
      csr_bready = (($urandom % 100) >= csr_delay_pct);
      if (ctl_abort) begin
        csr_idle();
        return;
      end
      if (csr_bvalid === 1'b1 && csr_bready)
        break;
      ctl_tick();
      ticks++;
      if (ticks > CSR_TIMEOUT) begin
        rxe_log::fail($sformatf("AXI4-Lite write to %04h got no response", address));
        csr_idle();
        return;
      end
    end
    resp = csr_bresp;
    t_b  = cycle;
    ctl_tick();
    csr_bready   = 1'b0;
    csr_expect_b = 1'b0;
    done         = 1'b1;
  endtask

  task automatic serve_read(input bit [15:0] address, input bit now,
                            output bit [31:0] data, output bit [1:0] resp, output int t_r, output bit done);
    int ticks;
    done = 1'b0;
    data = '0;
    resp = 2'b11;
    t_r  = -1;
    if (!now)
      ctl_tick();
    csr_araddr  = address;
    csr_arvalid = 1'b1;
    ticks       = 0;
    while (1) begin
      if (ctl_abort) begin
        csr_idle();
        return;
      end
      if (csr_arready === 1'b1)
        break;
      ctl_tick();
      ticks++;
      if (ticks > CSR_TIMEOUT) begin
        rxe_log::fail($sformatf("AXI4-Lite read of %04h was never accepted", address));
        csr_idle();
        return;
      end
    end
    csr_expect_r = 1'b1;
    csr_last_ar  = cycle;
    ctl_tick();
    csr_arvalid = 1'b0;
    csr_araddr  = 16'($urandom);
    ticks       = 0;
    while (1) begin
      csr_rready = (($urandom % 100) >= csr_delay_pct);
      if (ctl_abort) begin
        csr_idle();
        return;
      end
      if (csr_rvalid === 1'b1 && csr_rready)
        break;
      ctl_tick();
      ticks++;
      if (ticks > CSR_TIMEOUT) begin
        rxe_log::fail($sformatf("AXI4-Lite read of %04h got no response", address));
        csr_idle();
        return;
      end
    end
    data = csr_rdata;
    resp = csr_rresp;
    t_r  = cycle;
    ctl_tick();
    csr_rready   = 1'b0;
    csr_expect_r = 1'b0;
    done         = 1'b1;
  endtask

  task automatic serve_write_read(input bit [15:0] address, input bit [31:0] value);
    int        ticks;
    bit        aw_done;
    bit        w_done;
    bit        ar_done;
    bit        b_done;
    bit        r_done;
    bit [31:0] data;
    ctl_tick();
    csr_awaddr   = address;
    csr_wdata    = value;
    csr_wstrb    = 4'hf;
    csr_araddr   = address;
    csr_awvalid  = 1'b1;
    csr_wvalid   = 1'b1;
    csr_arvalid  = 1'b1;
    csr_bready   = 1'b1;
    csr_rready   = 1'b1;
    csr_expect_b = 1'b1;
    csr_expect_r = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    ar_done = 1'b0;
    b_done  = 1'b0;
    r_done  = 1'b0;
    data    = '0;
    ticks   = 0;
    while (!(b_done && r_done) && ticks < CSR_TIMEOUT) begin
      if (csr_awvalid && csr_awready === 1'b1)
        aw_done = 1'b1;
      if (csr_wvalid && csr_wready === 1'b1)
        w_done = 1'b1;
      if (csr_arvalid && csr_arready === 1'b1)
        ar_done = 1'b1;
      if (aw_done && w_done && (csr_awvalid || csr_wvalid))
        void'(model.write(address, value, 4'hf, cycle));
      if (csr_bready && csr_bvalid === 1'b1) begin
        b_done = 1'b1;
        if (csr_bresp !== OKAY)
          rxe_log::fail("write offered with a read answered an error");
      end
      if (csr_rready && csr_rvalid === 1'b1) begin
        if (!b_done)
          rxe_log::fail("read offered with a write was answered first");
        r_done = 1'b1;
        data   = csr_rdata;
      end
      ctl_tick();
      csr_awvalid = !aw_done;
      csr_wvalid  = !w_done;
      csr_arvalid = !ar_done;
      csr_bready  = !b_done;
      csr_rready  = !r_done;
      ticks++;
    end
    csr_idle();
    csr_expect_b = 1'b0;
    csr_expect_r = 1'b0;
    if (!(b_done && r_done))
      rxe_log::fail("write and read offered together did not both finish");
    else if (data !== value)
      rxe_log::fail($sformatf("read offered with a write returned %08h, expected %08h", data, value));
  endtask

  // Accesses are queued and served by one process, so the channel code
  // stands once in the compiled bench
  localparam int SLOTS = 16;

  int          request_next;
  int          request_queue[$];
  int          request_kind[SLOTS];
  bit [15:0]   request_address[SLOTS];
  bit [31:0]   request_data[SLOTS];
  bit [3:0]    request_strb[SLOTS];
  bit          request_now[SLOTS];
  bit          request_check[SLOTS];
  int          request_resets[SLOTS];
  bit          request_done[SLOTS];
  bit          request_ok[SLOTS];
  bit [1:0]    request_resp[SLOTS];
  bit [1:0]    request_expected[SLOTS];
  int          request_accept[SLOTS];
  int          request_answer[SLOTS];
  event        request_kick;

  initial begin : csr_master
    int        id;
    bit [31:0] data;
    while (1) begin
      while (request_queue.size() == 0)
        @(request_kick or negedge clk);
      id       = request_queue.pop_front();
      csr_busy = 1'b1;
      case (request_kind[id])
        0: begin
          serve_read(request_address[id], request_now[id], data, request_resp[id], request_answer[id], request_ok[id]);
          request_data[id] = data;
          if (request_ok[id])
            read_check(request_address[id], data, request_resp[id], request_check[id],
                       request_resets[id] != core_reset_count);
        end
        1: begin
          serve_write(request_address[id], request_data[id], request_strb[id], request_now[id], request_resp[id],
                      request_expected[id], request_accept[id], request_answer[id], request_ok[id]);
          if (request_ok[id] && request_check[id])
            write_check(id);
        end
        default: begin
          serve_write_read(request_address[id], request_data[id]);
          request_ok[id] = 1'b1;
        end
      endcase
      csr_busy         = 1'b0;
      request_done[id] = 1'b1;
    end
  end

  // Queues an access and waits for its end; the slot of the result is id
  task automatic csr_request(input int kind, input bit [15:0] address, input bit [31:0] data, input bit [3:0] strb,
                             input bit now, input bit check, output int id);
    id = request_next % SLOTS;
    request_next++;
    request_kind[id]     = kind;
    request_address[id]  = address;
    request_data[id]     = data;
    request_strb[id]     = strb;
    request_now[id]      = now;
    request_check[id]    = check;
    request_resets[id]   = core_reset_count;
    request_done[id]     = 1'b0;
    request_ok[id]       = 1'b0;
    request_resp[id]     = 2'b11;
    request_expected[id] = OKAY;
    request_accept[id]   = -1;
    request_answer[id]   = -1;
    request_queue.push_back(id);
    ->request_kick;
    while (!request_done[id])
      @(negedge clk);
  endtask

  function automatic void write_check(int id);
    if (request_resets[id] != core_reset_count && model_core_domain(request_address[id])) begin
      if (request_resp[id] !== OKAY && request_resp[id] !== SLVERR)
        rxe_log::fail($sformatf("write to %04h across a core reset answered %0d", request_address[id], request_resp[id]));
      return;
    end
    if (request_resp[id] !== request_expected[id])
      rxe_log::fail($sformatf("write to %04h answered %0d, expected %0d", request_address[id], request_resp[id],
                              request_expected[id]));
    model.write_done(request_address[id], request_data[id], request_accept[id], request_answer[id]);
  endfunction

  task automatic csr_write_raw(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strb, input bit now,
                               output bit [1:0] resp, output bit [1:0] expected, output int t_accept,
                               output int t_b, output bit done);
    int id;
    csr_request(1, address, data, strb, now, 1'b0, id);
    resp     = request_resp[id];
    expected = request_expected[id];
    t_accept = request_accept[id];
    t_b      = request_answer[id];
    done     = request_ok[id];
  endtask

  task automatic csr_read_raw(input bit [15:0] address, input bit now,
                              output bit [31:0] data, output bit [1:0] resp, output int t_r, output bit done);
    int id;
    csr_request(0, address, 32'h0, 4'h0, now, 1'b0, id);
    data = request_data[id];
    resp = request_resp[id];
    t_r  = request_answer[id];
    done = request_ok[id];
  endtask

  task automatic csr_write_read(input bit [15:0] address, input bit [31:0] value);
    int id;
    csr_request(2, address, value, 4'hf, 1'b0, 1'b0, id);
  endtask

  // ================================================================
  // Register access with checks
  // ================================================================

  task automatic reg_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strb = 4'hf);
    int id;
    csr_request(1, address, data, strb, 1'b0, 1'b1, id);
  endtask

  function automatic bit model_core_domain(bit [15:0] address);
    return rxe_model::core_domain(address);
  endfunction

  // A read that is not checked still has its response code checked
  task automatic reg_read(input bit [15:0] address, output bit [31:0] data, input bit check = 1'b1);
    int id;
    csr_request(0, address, 32'h0, 4'h0, 1'b0, check, id);
    data = request_data[id];
  endtask

  function automatic void read_check(bit [15:0] address, bit [31:0] data, bit [1:0] resp, bit check, bit across_reset);
    bit [1:0]  expected_resp;
    bit [31:0] expected;
    expected = model.read(address, 1'b1, expected_resp);
    if (across_reset && model_core_domain(address) && resp === SLVERR) begin
      if (data !== '0)
        rxe_log::fail($sformatf("read of %04h ended by core reset returned %08h", address, data));
      return;
    end
    if (resp !== expected_resp)
      rxe_log::fail($sformatf("read of %04h answered %0d, expected %0d", address, resp, expected_resp));
    else if (check && data !== expected)
      rxe_log::fail($sformatf("read of %04h returned %08h, expected %08h", address, data, expected));
  endfunction

  // ================================================================
  // Configuration
  // ================================================================

  rxe_traffic traffic;

  task automatic set_dev_cfg(int device, bit [8:0] types, bit report, bit split, bit enable, int unclassified);
    bit [31:0] value;
    value        = '0;
    value[8:0]   = types;
    value[9]     = report;
    value[10]    = split;
    value[15]    = enable;
    value[25:16] = unclassified;
    reg_write(16'h0100 + 16'(4 * device), value);
    traffic.flow_pool.delete();
  endtask

  task automatic set_key(int device, bit [319:0] value);
    for (int w = 0; w < 10; w++)
      reg_write(16'h1000 + 16'(64 * device + 4 * w), value[319 - 32 * w -: 32]);
    traffic.flow_pool.delete();
  endtask

  task automatic set_table_group(int device, int group, int e0, int e1, int e2, int e3);
    reg_write(16'h2000 + 16'(256 * device + 8 * group), {6'b0, e1[9:0], 6'b0, e0[9:0]});
    reg_write(16'h2000 + 16'(256 * device + 8 * group + 4), {6'b0, e3[9:0], 6'b0, e2[9:0]});
    traffic.flow_pool.delete();
  endtask

  task automatic set_table(int device, int entries[128]);
    for (int g = 0; g < 32; g++)
      set_table_group(device, g, entries[4 * g], entries[4 * g + 1], entries[4 * g + 2], entries[4 * g + 3]);
  endtask

  function automatic bit [319:0] random_key();
    bit [319:0] value;
    for (int i = 0; i < 10; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // A refill of the queue still offered on the port would race the command
  task automatic queue_command(int queue, bit enable, int data_target = 4, int header_target = 2);
    engine_reset_queue(queue);
    while (rfl_held && rfl_data[9:0] == queue)
      @(negedge clk);
    reg_write(A_QUEUE_CMD, {15'b0, enable, 6'b0, queue[9:0]});
    if (enable)
      engine_activate(queue, data_target, header_target);
  endtask

  // Device with its own key, a table spread over its queues, and settings
  task automatic setup_device(int device, int queues[$], bit split, bit [8:0] types = 9'h1ff,
                              bit report = 1'b1, bit [319:0] key_value = '0);
    int entries[128];
    for (int i = 0; i < 128; i++)
      entries[i] = queues[i % queues.size()];
    set_key(device, (key_value == '0) ? random_key() : key_value);
    set_table(device, entries);
    set_dev_cfg(device, types, report, split, 1'b1, queues[0]);
    traffic.dev_queues[device] = queues;
    traffic.dev_turn[device]   = 0;
  endtask

  task automatic open_queues(int queues[$]);
    foreach (queues[i])
      queue_command(queues[i], 1'b1);
  endtask

  function automatic void range_queues(output int queues[$], input int first, input int count, input int step = 1);
    queues.delete();
    for (int i = 0; i < count; i++)
      queues.push_back(first + i * step);
  endfunction

  // ================================================================
  // Traffic
  // ================================================================

  bit stream_stop;

  // A stream told to stop drops the frame it was waiting to queue
  task automatic send(rxe_packet packet);
    while (src_queue.size() >= 8)
      @(negedge clk);
    if (!stream_stop)
      src_queue.push_back(packet);
  endtask

  // Traffic over devices and kinds in turn
  task automatic stream(int count, int devices[$], int kinds[$], int min_length, int max_length,
                        bit minimum, int group = -1);
    int device;
    int kind;
    int length;
    for (int i = 0; i < count && !stream_stop; i++) begin
      device = devices[i % devices.size()];
      kind   = kinds[(i / devices.size()) % kinds.size()];
      length = min_length + $urandom % (max_length - min_length + 1);
      send(traffic.make_packet(device, kind, length, minimum, group));
    end
  endtask

  task automatic wait_source_empty();
    while (src_queue.size() > 0 || src_packet != null)
      @(negedge clk);
  endtask

  task automatic pause(int cycles);
    wait_source_empty();
    repeat (cycles) @(negedge clk);
  endtask

  // Quiet traffic, then resolve what no completion answered
  task automatic settle();
    wr_mode[0] = 0;
    wr_mode[1] = 0;
    cpl_mode   = 0;
    wait_source_empty();
    while (model.unresolved.size() > 0 && cycle - last_activity < IDLE_SETTLE)
      @(negedge clk);
    repeat (64) @(negedge clk);
    model.drain();
    model.prune(cycle);
  endtask

  // Against the model, and RX_PACKETS against the sum of the outcomes
  task automatic check_counters(int devices[$]);
    bit [31:0] data;
    bit [31:0] value[8];
    rxe_log::note($sformatf("counters checked at cycle %0d", cycle));
    foreach (devices[i]) begin
      for (int c = 0; c < 8; c++) begin
        reg_read(16'h0400 + 16'(32 * devices[i] + 4 * c), data);
        value[c] = data;
      end
      if (value[0][15:0] != 16'(value[1] + value[2] + value[3] + value[5]))
        rxe_log::fail($sformatf("device %0d counts %0d frames but %0d outcomes", devices[i],
                                value[0], value[1] + value[2] + value[3] + value[5]));
    end
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic core_reset_pulse(int length);
    rxe_log::note($sformatf("core reset at cycle %0d", cycle));
    rst_n             = 1'b0;
    core_reset_active = 1'b1;
    core_reset_cycle  = cycle;
    core_reset_count++;
    src_queue.delete();
    src_packet = null;
    model.core_reset(cycle);
    engine_reset_all();
    traffic.flow_pool.delete();
    repeat (length) @(negedge clk);
    rst_n              = 1'b1;
    core_reset_active  = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic ctl_reset_begin();
    ctl_tick();
    rxe_log::note($sformatf("control reset at cycle %0d", cycle));
    ctl_abort        = 1'b1;
    ctl_rst_n        = 1'b0;
    ctl_reset_active = 1'b1;
    ctl_reset_ticks  = 0;
    csr_expect_b     = 1'b0;
    csr_expect_r     = 1'b0;
    csr_idle();
    model.control_reset();
  endtask

  // Ends the control reset at a tick; the caller may present an access in it
  task automatic ctl_reset_end(int ticks);
    repeat (ticks) ctl_tick();
    while (csr_busy || request_queue.size() > 0)
      ctl_tick();
    ctl_abort        = 1'b0;
    ctl_rst_n        = 1'b1;
    ctl_reset_active = 1'b0;
  endtask

  // STATUS must read 1 within 300 cycles of the core reset's release
  task automatic wait_core_ready();
    bit [31:0] data;
    data = '0;
    while (!data[0]) begin
      reg_read(A_STATUS, data, 1'b0);
      if (data[31:1] != 0)
        rxe_log::fail($sformatf("STATUS reads %08h", data));
      if (!data[0] && csr_last_ar > core_release_cycle + READY_LIMIT) begin
        rxe_log::fail($sformatf("STATUS still reads 0 %0d cycles after core reset", csr_last_ar - core_release_cycle));
        return;
      end
    end
  endtask

  // ================================================================
  // Tests
  // ================================================================

  int all_kinds[$];
  int min_kinds[$];
  int tcp_kinds[$];
  int used_devices[$];

  function automatic void list_kinds();
    all_kinds.delete();
    min_kinds.delete();
    tcp_kinds.delete();
    for (int k = 0; k < KINDS; k++)
      all_kinds.push_back(k);
    for (int k = 0; k < 8; k++)
      min_kinds.push_back(k);
    tcp_kinds = '{1, 3, 5, 7};
  endfunction

  function automatic void set_sinks(int mode, int pct, int stall_max);
    wr_mode[0]    = mode;
    wr_mode[1]    = mode;
    wr_pct[0]     = pct;
    wr_pct[1]     = pct;
    wr_stall_max[0] = stall_max;
    wr_stall_max[1] = stall_max;
  endfunction

  // ---------------------------------------------------------------
  // workload: throughput figures with refills running
  // ---------------------------------------------------------------

  task automatic test_workload();
    int   split_queues[$];
    int   whole_queues[$];
    int   both[$];
    int   one[$];
    int   two[$];
    real  beat_rate;
    real  rate[3];
    real  start_rate;
    string names[3];
    range_queues(split_queues, 0, 64);
    range_queues(whole_queues, 64, 64);
    engine_data_min = 8;
    engine_data_max = 32;
    setup_device(0, split_queues, 1'b1, 9'h1ff, 1'b1, VERIFY_KEY);
    setup_device(1, whole_queues, 1'b0);
    open_queues(split_queues);
    open_queues(whole_queues);
    used_devices = '{0, 1};
    both         = '{0, 1};
    one          = '{0};
    two          = '{1};
    traffic.targeted     = 1'b1;

    src_gap_pct = 10;
    stream(200, both, all_kinds, 64, 1518, 1'b0);
    pause(64);

    src_gap_pct = 0;
    stream(160, both, all_kinds, 256, 1518, 1'b0, 1);
    pause(64);
    stream(512, one, min_kinds, 0, 0, 1'b1, 2);
    pause(64);
    stream(256, two, min_kinds, 0, 0, 1'b1, 3);
    pause(64);
    stream(256, one, tcp_kinds, 0, 0, 1'b1, 4);
    settle();

    beat_rate = 100.0 * group_beats[1] / (group_last[1] - group_first[1] + 1);
    names     = '{"mixed", "unsplit", "tcp"};
    rate[0]   = window_rate(2, min_kinds.size());
    rate[1]   = window_rate(3, min_kinds.size());
    rate[2]   = window_rate(4, tcp_kinds.size());
    rates_done = 1'b1;
    start_rate = rate[0];
    for (int i = 1; i < 3; i++) begin
      if (rate[i] < start_rate)
        start_rate = rate[i];
    end
    for (int g = 1; g <= 4; g++) begin
      if (model.group_dropped.exists(g))
        rxe_log::fail($sformatf("%0d packets dropped in throughput window %0d", model.group_dropped[g], g));
      if (!model.group_placed.exists(g))
        rxe_log::fail($sformatf("throughput window %0d placed no packet", g));
    end
    $display("FIGURE beat_rate_pct %0.1f", beat_rate);
    $display("FIGURE start_rate_pct %0.1f", start_rate);
    for (int i = 0; i < 3; i++)
      $display("FIGURE start_rate_%s_pct %0.1f", names[i], rate[i]);
  endtask

  // Starts are measured in steady state, from the window beat of frame
  // WARM_STARTS to that of a later frame of the same kind, so the window's
  // own fill and the last frame's write beats stay out of N, W and C.
  // Window beats are used because the lanes pace dispatch. A one-beat
  // window waits a cycle longer for its lane than a two-beat one, so two
  // ends of different kinds would add or take a cycle that no start lost.
  // The ends are kept for the start log.
  int rate_first[8];
  int rate_last[8];
  int rate_from[8];
  int rate_to[8];
  bit rates_done;

  function automatic real window_rate(int group, int period);
    real       by_lanes;
    real       by_ports;
    int        beats;
    int        count;
    int        last_index;
    rxe_packet first;
    rxe_packet last;
    if (!group_packets.exists(group) || group_packets[group].size() <= WARM_STARTS + period)
      return 0.0;
    count      = group_packets[group].size();
    last_index = WARM_STARTS + period * ((count - 1 - WARM_STARTS) / period);
    first      = group_packets[group][WARM_STARTS];
    last       = group_packets[group][last_index];
    beats      = 0;
    for (int i = WARM_STARTS; i < last_index; i++) begin
      if (group_packets[group][i].outcome == null || group_packets[group][i].outcome.fate != FATE_PLACED)
        return 0.0;
      beats += model.write_beats(group_packets[group][i].outcome);
    end
    rate_first[group] = first.seq;
    rate_last[group]  = last.seq;
    rate_from[group]  = first.t_window;
    rate_to[group]    = last.t_window;
    by_lanes = (last_index - WARM_STARTS) * 4.0 / lanes;
    by_ports = beats / 2.0;
    return 100.0 * ((by_lanes > by_ports) ? by_lanes : by_ports) / (last.t_window - first.t_window);
  endfunction

  // ---------------------------------------------------------------
  // burst: minimum frames and unsplit long frames under the limit
  // ---------------------------------------------------------------

  task automatic test_burst();
    int queues[$];
    int whole[$];
    int one[$];
    int two[$];
    int kinds[$];
    range_queues(queues, 0, 64);
    range_queues(whole, 64, 64);
    engine_data_min = 24;
    engine_data_max = 32;
    setup_device(0, queues, 1'b1);
    setup_device(1, whole, 1'b0);
    open_queues(queues);
    open_queues(whole);
    used_devices = '{0, 1};
    one          = '{0};
    two          = '{1};
    traffic.targeted     = 1'b1;
    src_gap_pct  = 0;

    kinds = '{1};
    stream(200, one, kinds, 0, 0, 1'b1);
    pause(64);
    kinds = '{4};
    stream(200, one, kinds, 0, 0, 1'b1);
    pause(64);
    kinds = '{2};
    stream(200, one, kinds, 0, 0, 1'b1);
    pause(64);
    kinds = '{7, 5, 3};
    stream(200, one, kinds, 0, 0, 1'b1);
    pause(64);
    kinds = '{0, 1, 2, 3};
    stream(64, two, kinds, 1518, 1518, 1'b0);
    pause(64);
    stream(64, one, all_kinds, 1518, 1518, 1'b0);
    settle();
  endtask

  // ---------------------------------------------------------------
  // bank: every queue of a device in one bank, no drops
  // ---------------------------------------------------------------

  task automatic test_bank();
    int queues[$];
    int other[$];
    int devices[$];
    bit [7:0] word;
    range_queues(queues, 0, 64, 4);
    range_queues(other, 259, 64, 4);
    engine_data_min = 4;
    engine_data_max = 32;
    setup_device(2, queues, 1'b1);
    setup_device(3, other, 1'b1);
    open_queues(queues);
    open_queues(other);
    used_devices = '{2, 3};
    traffic.targeted     = 1'b1;
    src_gap_pct  = 0;

    devices = '{2};
    stream(1200, devices, min_kinds, 0, 0, 1'b1, 5);
    pause(64);
    devices = '{3};
    stream(300, devices, all_kinds, 64, 1518, 1'b0, 6);
    pause(64);

    // Queues one word bit apart in every bank, so that two queues share a
    // word wherever a cache or state memory loses an address bit. Bank 0
    // and bank 3 keep clear of the words of devices 2 and 3.
    queues.delete();
    for (int bank = 0; bank < 4; bank++) begin
      word = (bank == 0) ? 8'he5 : 8'ha5;
      queues.push_back(4 * word + bank);
      for (int k = 0; k < 8; k++)
        queues.push_back(4 * (word ^ (8'd1 << k)) + bank);
    end
    setup_device(4, queues, 1'b1);
    open_queues(queues);
    used_devices.push_back(4);
    devices = '{4};
    stream(8 * queues.size(), devices, tcp_kinds, 0, 0, 1'b1);
    settle();
    for (int g = 5; g <= 6; g++) begin
      if (model.group_dropped.exists(g))
        rxe_log::fail($sformatf("%0d packets dropped with all queues in one bank", model.group_dropped[g]));
    end
    bank_capacity();
  endtask

  // Write-buffer capacity: stocked queues of bank 0, two rounds of one
  // minimum frame a queue back to back, refills stopped. A queue state
  // lost from the write buffer sends the second frame to slot 0 again.
  // The kinds are those whose split leaves data in a 64-byte frame.
  localparam int CAPACITY_QUEUES = 40;

  bit capacity_second = 1'b1;

  task automatic bank_capacity();
    int         queues[$];
    rxe_buffer  header[CAPACITY_QUEUES][2];
    rxe_buffer  data[CAPACITY_QUEUES][2];
    rxe_packet  sent[2][CAPACITY_QUEUES];
    rxe_frame   frame;
    rxe_outcome outcome;
    int         slot_a;
    int         slot_b;
    bit         lap_a;
    bit         lap_b;
    int         good[2];
    int         kinds[$];
    int         first;
    int         last;
    real        rate;
    kinds = '{0, 1, 2, 4, 5};
    for (int k = 0; k < CAPACITY_QUEUES; k++)
      queues.push_back(4 * k);

    // Two header and two data buffers a queue, posted before the burst
    foreach (queues[k]) begin
      traffic.queue_paused[queues[k]] = 1'b1;
      queue_command(queues[k], 1'b1, 0, 0);
    end
    foreach (queues[k]) begin
      for (int round = 0; round < 2; round++) begin
        if (round == 1 && !capacity_second)
          continue;
        header[k][round] = engine_take(queues[k], 1'b1, slot_a, lap_a);
        data[k][round]   = model.new_buffer(2, 1'b0);
        void'(engine_take(queues[k], 1'b0, slot_b, lap_b, data[k][round]));
        manual_push(refill_word(queues[k], 1'b1, 1'b1, slot_a, lap_a, header[k][round], 1'b1, 1'b0, slot_b, lap_b,
                                data[k][round]),
                    header[k][round], data[k][round], null, 0);
      end
    end
    wait_refills_settled();

    // Both rounds as one burst at the highest start rate
    for (int round = 0; round < 2; round++) begin
      foreach (queues[k]) begin
        frame                = traffic.find_flow(2, kinds[(k + round) % kinds.size()], queues[k]);
        frame.length         = (frame.header_bytes() > 64) ? frame.header_bytes() : 64;
        sent[round][k]       = traffic.packet_from(2, frame);
        sent[round][k].group = 7;
      end
    end
    src_gap_pct = 0;
    for (int round = 0; round < 2; round++) begin
      foreach (queues[k])
        send(sent[round][k]);
    end
    settle();

    // Round r of every queue placed in the buffers of slot r
    good = '{0, 0};
    for (int round = 0; round < 2; round++) begin
      foreach (queues[k]) begin
        outcome = sent[round][k].outcome;
        if (outcome == null || outcome.fate != FATE_PLACED || !outcome.split || outcome.data_slot != round
            || outcome.data_buffers.size() != 1 || outcome.data_buffers[0] != data[k][round]
            || outcome.header_buffer != header[k][round])
          rxe_log::fail($sformatf("capacity: frame %0d of queue %0d was not placed in the buffers of slot %0d (%s)",
                                  round + 1, queues[k], round, (outcome == null) ? "no outcome" : outcome.describe()));
        else
          good[round]++;
      end
    end
    first = sent[0][0].t_window;
    last  = sent[1][CAPACITY_QUEUES - 1].t_window;
    rate  = 100.0 * (2 * CAPACITY_QUEUES - 1) * 4.0 / lanes / (last - first);
    rxe_log::note($sformatf("capacity: %0d of %0d first frames at slot 0, %0d of %0d next frames at slot 1, %0d starts in %0d cycles, %0.1f%% of %0d/4 a cycle",
                            good[0], CAPACITY_QUEUES, good[1], CAPACITY_QUEUES, 2 * CAPACITY_QUEUES - 1, last - first,
                            rate, lanes));
    foreach (queues[k])
      traffic.queue_paused[queues[k]] = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // refill: transfer forms and refills racing a packet's commit
  // ---------------------------------------------------------------

  task automatic test_refill();
    int        queues[$];
    int        devices[$];
    int        kinds[$];
    int        victims[$];
    int        idle[$];
    rxe_buffer first;
    rxe_buffer second;
    int        slot_a;
    int        slot_b;
    bit        lap_a;
    bit        lap_b;
    range_queues(queues, 0, 32);
    engine_data_min   = 1;
    engine_data_max   = 6;
    engine_b_only_pct = 30;

    // Buffers from just below a carry out of block address bit 26 and across it
    model.next_address = 64'h7ff_f000;
    setup_device(0, queues, 1'b1);
    open_queues(queues);
    used_devices = '{0};
    traffic.targeted     = 1'b1;
    devices          = '{0};

    // Both buffers, one buffer in A or B, and empty transfers
    src_gap_pct = 0;
    stream(300, devices, all_kinds, 64, 600, 1'b0);
    for (int i = 0; i < 8; i++)
      manual_push(refill_word(queues[i], 1'b0, 1'b0, 0, 1'b0, null, 1'b0, 1'b0, 0, 1'b0, null), null, null, null, 0);
    stream(300, devices, min_kinds, 0, 0, 1'b1);

    // Twelve transfers of two data buffers for idle queues of bank 0 back
    // to back, more than its refill queue holds, while traffic runs
    range_queues(idle, 100, 12, 4);
    foreach (idle[i])
      queue_command(idle[i], 1'b1, 0, 0);
    foreach (idle[i]) begin
      first  = engine_take(idle[i], 1'b0, slot_a, lap_a);
      second = engine_take(idle[i], 1'b0, slot_b, lap_b);
      manual_push(refill_word(idle[i], 1'b1, 1'b0, slot_a, lap_a, first, 1'b1, 1'b0, slot_b, lap_b, second),
                  first, second, null, 0);
    end
    stream(100, devices, min_kinds, 0, 0, 1'b1);
    pause(64);

    // A header refill in each cycle around a packet's commit, four queues at a time
    victims = '{queues[8], queues[9], queues[10], queues[11]};
    foreach (victims[k])
      traffic.queue_paused[victims[k]] = 1'b1;
    pause(COMMIT_BOUND + 8);
    foreach (victims[k])
      queue_command(victims[k], 1'b1, 4, 0);
    src_gap_pct = 30;
    fork
      begin
        for (int base = 0; base < 24; base += 4)
          refill_race(victims, base, 1, 1'b1);
        stream_stop = 1'b1;
      end
      begin
        kinds = '{0, 1};
        stream(100000, devices, kinds, 0, 0, 1'b1);
      end
    join
    stream_stop = 1'b0;
    pause(64);

    // A data refill racing a packet that has no data buffer
    foreach (victims[k])
      queue_command(victims[k], 1'b1, 0, 2);
    fork
      begin
        for (int base = 0; base < 24; base += 8)
          refill_race(victims, base, 2, 1'b0);
        stream_stop = 1'b1;
      end
      begin
        kinds = '{2, 3};
        stream(100000, devices, kinds, 0, 0, 1'b1);
      end
    join
    stream_stop = 1'b0;
    settle();

    address_carries('{queues[12], queues[13], queues[14], queues[15]});
  endtask

  // Packet A of each queue races a refill offered offset cycles after its
  // header window; packet B then finds the buffer if A did not take it
  task automatic refill_race(int victims[$], int base, int step, bit header);
    rxe_packet first;
    rxe_buffer buffer;
    int        slot;
    bit        lap;
    wait_refills_settled();
    foreach (victims[k]) begin
      first  = traffic.flow_packet(0, header ? 0 : 1, victims[k], 64 + 8 * base + k);
      send(first);
      buffer = engine_take(victims[k], header, slot, lap);
      if (header)
        manual_push(refill_word(victims[k], 1'b1, 1'b1, slot, lap, buffer, 1'b0, 1'b0, 0, 1'b0, null),
                    buffer, null, first, base + step * k);
      else
        manual_push(refill_word(victims[k], 1'b0, 1'b0, 0, 1'b0, null, 1'b1, 1'b0, slot, lap, buffer),
                    null, buffer, first, base + step * k);
    end
    wait_refills_settled();
    foreach (victims[k])
      send(traffic.flow_packet(0, header ? 0 : 1, victims[k], 300 + 8 * base + k));
  endtask

  // Header and data buffers whose later blocks carry out of the low 12
  // bits of the block address, each case into another bit of the 30-bit
  // high part. Headers of two and three beats start at low part 0xfff or
  // 0xffe. A split packet's data buffer at 0xfff comes first or after a
  // one-block buffer, and the last four cases are unsplit packets whose
  // walk crosses right after its load. The model finds buffers by
  // bisection, so they are made in rising address order, and every
  // later buffer lies above them.
  localparam int CARRY_CASES = 16;
  localparam int CARRY_SPLIT = 12;

  task automatic address_carries(int victims[$]);
    int         chains[CARRY_CASES];
    rxe_buffer  header[CARRY_CASES];
    rxe_buffer  data[CARRY_CASES];
    rxe_buffer  first[CARRY_CASES];
    rxe_packet  sent[CARRY_CASES];
    rxe_frame   frame;
    rxe_outcome outcome;
    longint     high;
    int         index;
    int         queue;
    int         kind;
    int         slot_a;
    int         slot_b;
    bit         lap_a;
    bit         lap_b;
    chains = '{29, 1, 5, 6, 10, 11, 15, 16, 20, 21, 25, 26, 4, 9, 14, 24};

    // Buffers, lowest address first
    model.next_address = {30'h0fff_ffff, 12'hfff};
    data[0] = model.new_buffer(4, 1'b0);
    model.next_address = {30'h1fff_ffff, 12'hfff};
    header[0] = model.new_buffer(3, 1'b1);
    for (int i = 1; i < CARRY_SPLIT; i++) begin
      high = 64'h2000_0000 | ((64'd1 << chains[i]) - 1);
      model.next_address = {high[29:0], (i % 3 == 2) ? 12'hffe : 12'hfff};
      header[i] = model.new_buffer(3, 1'b1);
    end
    for (int i = 1; i < CARRY_CASES; i++) begin
      high = ((i < CARRY_SPLIT) ? 64'h3000_0000 : 64'h3800_0000) | ((64'd1 << chains[i]) - 1);
      model.next_address = {high[29:0], 12'hfff};
      data[i] = model.new_buffer(4, 1'b0);
    end
    for (int i = 0; i < CARRY_CASES; i++)
      first[i] = (i < CARRY_SPLIT && i % 2) ? model.new_buffer(1, 1'b0) : data[i];

    foreach (victims[k]) begin
      traffic.queue_paused[victims[k]] = 1'b1;
      queue_command(victims[k], 1'b1, 0, 0);
    end

    // One case a queue in each round
    for (int round = 0; round < CARRY_CASES / victims.size(); round++) begin
      foreach (victims[k]) begin
        index = round * victims.size() + k;
        queue = victims[k];
        if (index < CARRY_SPLIT) begin
          void'(engine_take(queue, 1'b1, slot_a, lap_a, header[index]));
          void'(engine_take(queue, 1'b0, slot_b, lap_b, first[index]));
          manual_push(refill_word(queue, 1'b1, 1'b1, slot_a, lap_a, header[index], 1'b1, 1'b0, slot_b, lap_b, first[index]),
                      header[index], first[index], null, 0);
        end
        if (first[index] != data[index] || index >= CARRY_SPLIT) begin
          void'(engine_take(queue, 1'b0, slot_a, lap_a, data[index]));
          manual_push(refill_word(queue, 1'b1, 1'b0, slot_a, lap_a, data[index], 1'b0, 1'b0, 0, 1'b0, null),
                      data[index], null, null, 0);
        end
      end
      wait_refills_settled();
      foreach (victims[k]) begin
        index        = round * victims.size() + k;
        kind         = (index >= CARRY_SPLIT) ? 12 : (index % 3 == 0) ? 1 : 10;
        frame        = traffic.find_flow(0, kind, victims[k]);
        frame.length = frame.header_bytes() + 150 + ((first[index] != data[index]) ? 64 : 0);
        sent[index]  = traffic.packet_from(0, frame);
        send(sent[index]);
      end
      pause_queue_traffic();
    end
    settle();

    // Every case placed as planned
    for (int i = 0; i < CARRY_CASES; i++) begin
      outcome = sent[i].outcome;
      if (outcome == null || outcome.fate != FATE_PLACED || outcome.split != (i < CARRY_SPLIT)
          || (i < CARRY_SPLIT && outcome.header_buffer != header[i])
          || outcome.data_buffers[outcome.data_buffers.size() - 1] != data[i])
        rxe_log::fail($sformatf("address carry case %0d was not placed in its header and data buffers", i));
    end
    foreach (victims[k])
      traffic.queue_paused[victims[k]] = 1'b0;
  endtask

  // Waits until every manual refill is sent and settled for the model
  task automatic wait_refills_settled();
    while (manual_word.size() > 0)
      @(negedge clk);
    repeat (REFILL_SETTLE + 8) @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // walk: data walks across a one-block buffer into an all-ones buffer
  // ---------------------------------------------------------------

  // Buffers of a walk and the bytes that land in the all-ones buffer
  localparam int WALK_QUEUES = 8;
  localparam int WALK_FORMS  = 4;

  int walk_tail_bytes = 150;
  int walk_crossed;
  int walk_held;

  task automatic test_walk();
    int queues[$];
    range_queues(queues, 0, WALK_QUEUES);
    setup_device(0, queues, 1'b1);
    setup_device(1, queues, 1'b0);
    used_devices     = '{0, 1};
    traffic.targeted = 1'b1;
    src_gap_pct      = 0;
    walk_crossed     = 0;
    walk_held        = 0;
    for (int form = 0; form < WALK_FORMS; form++)
      walk_burst(form, form, queues);
    rxe_log::note($sformatf("walk: %0d of %0d walks crossed from a one-block buffer into an all-ones buffer, %0d of them held",
                            walk_crossed, WALK_FORMS * WALK_QUEUES, walk_held));
  endtask

  // Forms, each a burst of one packet a queue with the data walk
  //   0 split, one-block buffer, all-ones buffer
  //   1 split, one-block, one-block, all-ones
  //   2 split, three-block, one-block, all-ones
  //   3 unsplit, one-block, all-ones
  task automatic walk_burst(int round, int form, int queues[$]);
    rxe_buffer  header[WALK_QUEUES];
    rxe_buffer  lead[WALK_QUEUES];
    rxe_buffer  single[WALK_QUEUES];
    rxe_buffer  ones[WALK_QUEUES];
    rxe_packet  sent[WALK_QUEUES];
    rxe_frame   frame;
    rxe_outcome outcome;
    longint     high;
    longint     lower;
    bit         split;
    int         lead_blocks;
    int         queue;
    int         slot_a;
    int         slot_b;
    bit         lap_a;
    bit         lap_b;
    int         data_bytes;
    int         first_beat;
    int         gap;
    string      why;
    split       = form != 3;
    lead_blocks = (form == 1) ? 1 : (form == 2) ? 3 : 0;

    // Buffers in rising address order. The all-ones buffer takes a high
    // part of its own, one above the others', so that a successor taken
    // from the wrong buffer shows in the written address.
    foreach (queues[k]) begin
      high  = 64'h3c00_0000 | (64'(round * WALK_QUEUES + k) << 8) | 64'hff;
      lower = high - 1;
      header[k] = null;
      lead[k]   = null;
      if (split) begin
        model.next_address = {lower[29:0], 12'h000};
        header[k] = model.new_buffer(2, 1'b1);
      end
      if (lead_blocks > 0) begin
        model.next_address = {lower[29:0], 12'h100};
        lead[k] = model.new_buffer(lead_blocks, 1'b0);
      end
      model.next_address = {lower[29:0], 12'h200};
      single[k] = model.new_buffer(1, 1'b0);
      model.next_address = {high[29:0], 12'hfff};
      ones[k] = model.new_buffer(4, 1'b0);
      walk_watch[single[k].address] = NEVER;
      walk_watch[ones[k].address]   = NEVER;
      if (split)
        walk_watch[header[k].address] = NEVER;
    end

    // Refills in slot order, then the burst
    foreach (queues[k]) begin
      queue = queues[k];
      queue_command(queue, 1'b1, 0, 0);
      if (split) begin
        void'(engine_take(queue, 1'b1, slot_a, lap_a, header[k]));
        if (lead[k] != null) begin
          void'(engine_take(queue, 1'b0, slot_b, lap_b, lead[k]));
          manual_push(refill_word(queue, 1'b1, 1'b1, slot_a, lap_a, header[k], 1'b1, 1'b0, slot_b, lap_b, lead[k]),
                      header[k], lead[k], null, 0);
          void'(engine_take(queue, 1'b0, slot_a, lap_a, single[k]));
          void'(engine_take(queue, 1'b0, slot_b, lap_b, ones[k]));
          manual_push(refill_word(queue, 1'b1, 1'b0, slot_a, lap_a, single[k], 1'b1, 1'b0, slot_b, lap_b, ones[k]),
                      single[k], ones[k], null, 0);
        end else begin
          void'(engine_take(queue, 1'b0, slot_b, lap_b, single[k]));
          manual_push(refill_word(queue, 1'b1, 1'b1, slot_a, lap_a, header[k], 1'b1, 1'b0, slot_b, lap_b, single[k]),
                      header[k], single[k], null, 0);
          void'(engine_take(queue, 1'b0, slot_a, lap_a, ones[k]));
          manual_push(refill_word(queue, 1'b1, 1'b0, slot_a, lap_a, ones[k], 1'b0, 1'b0, 0, 1'b0, null),
                      ones[k], null, null, 0);
        end
      end else begin
        void'(engine_take(queue, 1'b0, slot_a, lap_a, single[k]));
        void'(engine_take(queue, 1'b0, slot_b, lap_b, ones[k]));
        manual_push(refill_word(queue, 1'b1, 1'b0, slot_a, lap_a, single[k], 1'b1, 1'b0, slot_b, lap_b, ones[k]),
                    single[k], ones[k], null, 0);
      end
    end
    wait_refills_settled();
    foreach (queues[k]) begin
      frame        = traffic.find_flow(split ? 0 : 1, k % 4, queues[k]);
      data_bytes   = 64 * (lead_blocks + 1) + walk_tail_bytes;
      frame.length = split ? frame.header_bytes() + data_bytes : data_bytes - VNET_BYTES;
      sent[k]      = traffic.packet_from(split ? 0 : 1, frame);
      send(sent[k]);
    end
    settle();

    // The walk of every packet left the one-block buffer for the all-ones one
    foreach (queues[k]) begin
      outcome = sent[k].outcome;
      why     = "";
      if (outcome == null || outcome.fate != FATE_PLACED)
        why = "not placed";
      else if (outcome.split != split)
        why = split ? "placed unsplit" : "placed split";
      else if (outcome.data_buffers.size() != ((lead_blocks > 0) ? 3 : 2)
               || outcome.data_buffers[outcome.data_buffers.size() - 1] != ones[k]
               || outcome.data_buffers[outcome.data_buffers.size() - 2] != single[k])
        why = "the walk did not end in the one-block and all-ones buffers";
      else if (walk_watch[single[k].address] == NEVER || walk_watch[ones[k].address] == NEVER)
        why = "a watched block was never written";
      gap = walk_watch[ones[k].address] - walk_watch[single[k].address];
      if (why == "" && gap < 1)
        why = $sformatf("the all-ones buffer was written %0d cycles after the one-block buffer", gap);
      if (why != "") begin
        rxe_log::fail($sformatf("buffer walk form %0d queue %0d: %s", form, queues[k], why));
        continue;
      end
      walk_crossed++;
      if (gap > 1)
        walk_held++;
      first_beat = walk_watch[split ? header[k].address : single[k].address];
      rxe_log::note($sformatf("walk: form %0d packet %0d queue %0d, block %011h at cycle %0d, block %011h at cycle %0d, first beat %0d cycles after its window",
                              form, sent[k].seq, queues[k], single[k].address, walk_watch[single[k].address],
                              ones[k].address, walk_watch[ones[k].address], first_beat - sent[k].t_window));
    end
  endtask

  // ---------------------------------------------------------------
  // overrun: refills past the credit rule on one queue
  // ---------------------------------------------------------------

  task automatic test_overrun();
    int        queues[$];
    int        devices[$];
    int        kinds[$];
    int        victim;
    rxe_buffer buffer;
    int        slot;
    bit        lap;
    range_queues(queues, 0, 32);
    engine_data_min = 2;
    engine_data_max = 8;
    setup_device(0, queues, 1'b1);
    open_queues(queues);
    used_devices = '{0};
    traffic.targeted     = 1'b1;
    devices          = '{0};
    kinds        = '{0, 1, 2, 3, 8};
    victim       = queues[5];
    src_gap_pct  = 40;
    fork
      begin
        for (int pattern = 0; pattern < 6; pattern++) begin
          overrun_pattern(victim, pattern);
        end
        stream_stop = 1'b1;
      end
      begin
        stream(100000, devices, kinds, 64, 400, 1'b0);
      end
    join
    stream_stop = 1'b0;
    settle();
  endtask

  // Lap patterns: 0 a fifth data buffer, 1 a third header buffer, 2 a skipped
  // slot, 3 an unseen overwrite with the same lap, 4 an overrun after two
  // packets, 5 A and B of one transfer naming the same slot
  task automatic overrun_pattern(int victim, int pattern);
    rxe_buffer buffer;
    rxe_buffer other;
    int        slot;
    bit        lap;
    traffic.queue_paused[victim] = 1'b1;
    pause_queue_traffic();
    if (pattern == 2)
      queue_command(victim, 1'b1, 1, 2);
    else if (pattern == 5)
      queue_command(victim, 1'b1, 3, 2);
    else if (pattern == 4)
      queue_command(victim, 1'b1, 4, 2);
    else
      queue_command(victim, 1'b1);
    wait_refills_settled();
    if (pattern == 4) begin
      engine_data_target[victim]   = 0;
      engine_header_target[victim] = 0;
      send(traffic.flow_packet(0, 0, victim, 64));
      send(traffic.flow_packet(0, 0, victim, 65));
      wait_refills_settled();
    end
    case (pattern)
      0: begin
        buffer = engine_take(victim, 1'b0, slot, lap);
        manual_push(refill_word(victim, 1'b1, 1'b0, slot, lap, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
      end
      1: begin
        buffer = engine_take(victim, 1'b1, slot, lap);
        manual_push(refill_word(victim, 1'b1, 1'b1, slot, lap, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
      end
      2: begin
        buffer = model.new_buffer(4, 1'b0);
        manual_push(refill_word(victim, 1'b1, 1'b0, 2, 1'b1, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
      end
      3: begin
        buffer = model.new_buffer(4, 1'b0);
        manual_push(refill_word(victim, 1'b1, 1'b0, 0, 1'b1, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
      end
      5: begin
        buffer = engine_take(victim, 1'b0, slot, lap);
        other  = model.new_buffer(3, 1'b0);
        manual_push(refill_word(victim, 1'b1, 1'b0, slot, lap, buffer, 1'b1, 1'b0, slot, lap, other), buffer, other, null, 0);
      end
      default: begin
        buffer = model.new_buffer(4, 1'b0);
        manual_push(refill_word(victim, 1'b1, 1'b0, 2, 1'b0, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
      end
    endcase
    wait_refills_settled();
    for (int i = 0; i < 3; i++)
      send(traffic.flow_packet(0, i % 2, victim, 64 + 40 * i));
    pause_queue_traffic();
    queue_command(victim, 1'b1);
    traffic.queue_paused[victim] = 1'b0;
    repeat (200) @(negedge clk);
  endtask

  // Lets every frame already queued pass its commit
  task automatic pause_queue_traffic();
    rxe_packet newest;
    repeat (12) @(negedge clk);
    newest = (src_queue.size() > 0) ? src_queue[src_queue.size() - 1] : src_packet;
    if (newest != null) begin
      while (newest.t_window < 0 && !core_reset_active)
        @(negedge clk);
    end
    repeat (COMMIT_BOUND + 8) @(negedge clk);
  endtask

  // ---------------------------------------------------------------
  // rewrite: key, table and settings under traffic; queue commands
  // ---------------------------------------------------------------

  task automatic test_rewrite();
    int        queues[$];
    int        others[$];
    int        devices[$];
    int        entries[128];
    int        victim;
    int        group;
    bit [31:0] data;
    range_queues(queues, 256, 128);
    range_queues(others, 512, 32);
    engine_data_min = 2;
    engine_data_max = 24;
    setup_device(1, queues, 1'b1);
    setup_device(2, others, 1'b1);
    open_queues(queues);
    open_queues(others);
    used_devices = '{1, 2};
    src_gap_pct  = 0;
    devices          = '{1};
    traffic.targeted     = 1'b0;

    // Settings rewritten while device 1 runs back to back
    fork
      begin
        for (int round = 0; round < 3; round++) begin
          repeat (60) @(negedge clk);
          set_key(1, random_key());
          for (int i = 0; i < 12; i++) begin
            group = $urandom % 32;
            set_table_group(1, group, queues[$urandom % 128], queues[$urandom % 128],
                            queues[$urandom % 128], queues[$urandom % 128]);
          end
          set_dev_cfg(1, (round == 1) ? 9'h0f9 : 9'h1ff, round != 2, round != 1, 1'b1, queues[round]);
        end
        stream_stop = 1'b1;
      end
      begin
        stream(100000, devices, all_kinds, 64, 300, 1'b0);
      end
    join
    stream_stop = 1'b0;
    pause(64);

    // Flush, disable and re-enable one queue while the others run
    traffic.targeted = 1'b1;
    devices      = '{2};
    victim   = others[17];
    fork
      begin
        repeat (300) @(negedge clk);
        traffic.queue_paused[victim] = 1'b1;
        pause_queue_traffic();
        queue_command(victim, 1'b1);
        traffic.queue_paused[victim] = 1'b0;
        repeat (300) @(negedge clk);
        traffic.queue_paused[victim] = 1'b1;
        pause_queue_traffic();
        queue_command(victim, 1'b0);

        // Drops of the disabled queue between placed packets, with the
        // completion port stalling, so that a drop often retires in the
        // cycle of a completion handshake
        cpl_mode = 1;
        cpl_pct  = 50;
        for (int i = 0; i < 120; i++) begin
          send(traffic.make_packet(2, i % 8, 0, 1'b1, -1));
          send(traffic.flow_packet(2, i % 4, victim, 64 + i));
        end
        pause_queue_traffic();
        cpl_mode = 0;
        queue_command(victim, 1'b1);
        traffic.queue_paused[victim] = 1'b0;
        for (int bank = 0; bank < 4; bank++)
          command_without_buffers(2, others[20 + bank]);
        repeat (300) @(negedge clk);
        stream_stop = 1'b1;
      end
      begin
        stream(100000, devices, min_kinds, 0, 0, 1'b1);
      end
    join
    stream_stop = 1'b0;
    settle();
    reg_read(16'h0100 + 16'(4 * 1), data);
  endtask

  // Slots used on their first lap, then a queue command with no buffers
  // posted after it: the next packets find every slot discarded and are
  // dropped for lack of buffers
  task automatic command_without_buffers(int device, int queue);
    traffic.queue_paused[queue] = 1'b1;
    pause_queue_traffic();
    queue_command(queue, 1'b1);
    wait_refills_settled();
    for (int i = 0; i < 2; i++)
      send(traffic.flow_packet(device, 0, queue, 64 + i));
    pause_queue_traffic();
    queue_command(queue, 1'b1, 0, 0);
    for (int i = 0; i < 2; i++)
      send(traffic.flow_packet(device, 1, queue, 64 + i));
    pause_queue_traffic();
    queue_command(queue, 1'b1);
    traffic.queue_paused[queue] = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // framing: lengths against the frame, holes and padding
  // ---------------------------------------------------------------

  task automatic test_framing();
    int        queues[$];
    rxe_packet packet;
    rxe_frame  frame;
    int        sizes[$];
    range_queues(queues, 0, 32);
    engine_data_min = 64;
    engine_data_max = 64;
    setup_device(0, queues, 1'b1);
    setup_device(1, queues, 1'b0);
    open_queues(queues);
    used_devices = '{0, 1};
    traffic.targeted     = 1'b1;
    src_gap_pct  = 20;

    sizes = '{1, 2, 13, 14, 41, 42, 54, 63, 64, 65, 100, 127, 128, 129, 191, 192, 193};
    foreach (sizes[i])
      send(traffic.framed(i % 2, $urandom % KINDS, sizes[i], 0));
    for (int i = 0; i < 200; i++)
      send(traffic.framed($urandom % 2, $urandom % KINDS, 1 + $urandom % 3000, 1 + $urandom % 9));
    send(traffic.framed(0, 1, 1518, 1));
    send(traffic.framed(0, 1, 2560, 2));
    send(traffic.framed(1, 0, 0, 0));
    send(traffic.framed(1, 0, 0, 8));
    send(traffic.framed(0, 2, 65535, 0));
    send(traffic.framed(0, 3, 9000, 0));
    settle();
  endtask

  // ---------------------------------------------------------------
  // parse: malformed headers, extension headers and hash types
  // ---------------------------------------------------------------

  task automatic test_parse();
    int         queues[$];
    bit [8:0]   types[8];
    bit [319:0] key_value;
    int         device;
    int         walkers[$];
    types = '{9'h1ff, 9'h009, 9'h132, 9'h1c0, 9'h1ff, 9'h1ff, 9'h036, 9'h1ff};
    engine_data_min = 2;
    engine_data_max = 12;
    for (int d = 0; d < 8; d++) begin
      range_queues(queues, 16 * d, 16);
      setup_device(4 + d, queues, d != 5, types[d], d != 4);
      if (d == 7) begin
        foreach (queues[i])
          engine_header_blocks[queues[i]] = 1;
      end
      open_queues(queues);
      used_devices.push_back(4 + d);
    end
    traffic.targeted    = 1'b0;
    src_gap_pct = 50;
    for (int i = 0; i < 900; i++) begin
      device = 4 + $urandom % 8;
      send(traffic.malformed(device));
    end

    // Option walks on the devices that hash with substituted addresses,
    // then a near miss at every walk position, twice for the two lanes
    walkers = '{4, 7, 8, 9, 11};
    for (int i = 0; i < 400; i++)
      send(traffic.option_walk(walkers[$urandom % 5]));
    for (int position = 0; position <= 49; position++) begin
      for (int i = 0; i < 4; i++) begin
        if (i >= 2 || position % 4 == 0)
          send(traffic.option_at(4, position, (i < 2) ? 8'hd9 : 8'h10));
      end
    end
    settle();
  endtask

  // ---------------------------------------------------------------
  // backpressure: long stalls on both write ports and completions
  // ---------------------------------------------------------------

  task automatic test_backpressure();
    int queues[$];
    int whole[$];
    int both[$];
    int victim;
    range_queues(queues, 0, 64);
    range_queues(whole, 64, 64);
    engine_data_min = 2;
    engine_data_max = 32;
    setup_device(0, queues, 1'b1);
    setup_device(1, whole, 1'b0);
    open_queues(queues);
    open_queues(whole);
    used_devices = '{0, 1};
    both         = '{0, 1};
    traffic.targeted     = 1'b1;
    traffic.timed_run    = 1'b0;
    src_gap_pct  = 0;

    set_sinks(1, 30, 1);
    cpl_mode = 1;
    cpl_pct  = 50;
    stream(250, both, all_kinds, 64, 1518, 1'b0);

    set_sinks(2, 2, 300);
    cpl_mode      = 2;
    cpl_pct       = 2;
    cpl_stall_max = 200;
    stream(250, both, all_kinds, 64, 800, 1'b0);

    fork
      begin
        wr_mode[0] = 2;
        wr_pct[0]  = 100;
        wr_stall[0] = 0;
        wr_stall_max[0] = 1500;
        wr_mode[1] = 0;
        cpl_mode   = 0;
        repeat (1600) @(negedge clk);
        wr_mode[0] = 0;
        wr_mode[1] = 2;
        wr_pct[1]  = 100;
        wr_stall[1] = 0;
        wr_stall_max[1] = 1500;
        repeat (1600) @(negedge clk);
        wr_mode[1] = 0;
      end
      begin
        stream(300, both, all_kinds, 64, 600, 1'b0);
      end
    join
    settle();

    // Both ports held while a frame longer than staging arrives
    victim          = whole[5];
    engine_data_min = 48;
    engine_data_max = 48;
    queue_command(victim, 1'b1);
    repeat (REFILL_SETTLE + 8) @(negedge clk);
    send(traffic.flow_packet(1, 0, victim, 9000));
    for (int p = 0; p < 2; p++) begin
      wr_mode[p]  = 2;
      wr_pct[p]   = 0;
      wr_stall[p] = 600;
    end
    pause(64);
  endtask

  // ---------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // ---------------------------------------------------------------

  task automatic configure_core_run(int queues[$]);
    setup_device(0, queues, 1'b1);
    open_queues(queues);
  endtask

  task automatic test_core_reset();
    int        queues[$];
    int        devices[$];
    rxe_buffer buffer;
    bit [31:0] data;
    bit [1:0]  resp;
    bit [1:0]  expected;
    int        t_accept;
    int        t_b;
    int        t_r;
    bit        done;
    range_queues(queues, 0, 16);
    engine_data_min = 2;
    engine_data_max = 24;
    configure_core_run(queues);
    used_devices = '{0};
    traffic.targeted     = 1'b1;
    src_gap_pct  = 0;
    devices      = '{0};
    reg_write(A_SCRATCH, 32'h5a5a_0001);

    // Reset 1: mid-traffic, STATUS read during reset, core register read right after
    fork
      stream(100000, devices, all_kinds, 64, 1518, 1'b0);
      begin
        repeat (600 + $urandom % 200) @(negedge clk);
        stream_stop = 1'b1;
        fork
          begin
            core_reset_pulse(60);
            src_queue.push_back(traffic.make_packet(0, 1, 100, 1'b0, -1));
            buffer = model.new_buffer(2, 1'b0);
            manual_push(refill_word(3, 1'b1, 1'b0, 0, 1'b1, buffer, 1'b0, 1'b0, 0, 1'b0, null), buffer, null, null, 0);
          end
          begin
            repeat (16) @(negedge clk);
            reg_read(A_STATUS, data, 1'b0);
            if (data !== 32'h0)
              rxe_log::fail($sformatf("STATUS reads %08h in core reset", data));
            reg_read(A_SCRATCH, data);
          end
        join
      end
    join
    stream_stop = 1'b0;
    csr_read_raw(16'h0100, 1'b0, data, resp, t_r, done);
    if (!done || resp !== OKAY || data !== 32'h0)
      rxe_log::fail($sformatf("DEV_CFG read right after core reset: resp %0d data %08h", resp, data));
    if (t_r - core_release_cycle < INIT_QUIET)
      rxe_log::fail("a core register answered before the core was ready");
    wait_core_ready();
    settle();
    check_counters(used_devices);

    // Traffic to the reset device is dropped as disabled
    traffic.targeted = 1'b0;
    stream(6, devices, min_kinds, 0, 0, 1'b1);
    settle();
    check_counters(used_devices);

    // Keys and tables read zero: every hash is 0 and lands on entry 0
    set_dev_cfg(0, 9'h1ff, 1'b1, 1'b1, 1'b1, 1);
    queue_command(0, 1'b1);
    queue_command(1, 1'b1);
    src_gap_pct = 80;
    stream(24, devices, all_kinds, 64, 400, 1'b0);
    settle();
    src_gap_pct = 0;

    // Reset 2: during an accepted AXI4-Lite write, key write right after
    traffic.targeted = 1'b1;
    configure_core_run(queues);
    fork
      stream(100000, devices, all_kinds, 64, 1518, 1'b0);
      begin
        repeat (400 + $urandom % 200) @(negedge clk);
        stream_stop = 1'b1;
        fork
          reg_write(16'h0100 + 16'(4 * 3), 32'h0001_81ff);
          begin
            while (!csr_expect_b)
              @(negedge clk);
            core_reset_pulse(16);
          end
        join
      end
    join
    stream_stop = 1'b0;
    csr_write_raw(16'h1000 + 16'(64 * 6), 32'h1234_5678, 4'hf, 1'b0, resp, expected, t_accept, t_b, done);
    if (!done || resp !== OKAY)
      rxe_log::fail($sformatf("key write right after core reset answered %0d", resp));
    if (t_b - core_release_cycle < INIT_QUIET)
      rxe_log::fail("a core register write finished before the core was ready");
    reg_read(16'h0100 + 16'(4 * 3), data);
    settle();
    check_counters(used_devices);

    // Reset 3: during an accepted counter read, long frames in flight
    configure_core_run(queues);
    fork
      stream(100000, devices, all_kinds, 1000, 1518, 1'b0);
      begin
        repeat (500 + $urandom % 100) @(negedge clk);
        stream_stop = 1'b1;
        fork
          reg_read(16'h0400, data, 1'b0);
          begin
            while (!csr_expect_r)
              @(negedge clk);
            core_reset_pulse(40);
          end
        join
      end
    join
    stream_stop = 1'b0;
    wait_core_ready();
    configure_core_run(queues);
    stream(300, devices, all_kinds, 64, 1518, 1'b0);
    settle();
  endtask

  // ---------------------------------------------------------------
  // ctl_reset: control reset alone in mid-traffic
  // ---------------------------------------------------------------

  task automatic test_ctl_reset();
    int        queues[$];
    int        devices[$];
    bit [31:0] data;
    bit [1:0]  resp;
    int        t_r;
    bit        done;
    bit [31:0] value;
    range_queues(queues, 0, 64);
    engine_data_min = 2;
    engine_data_max = 24;
    setup_device(0, queues, 1'b1);
    open_queues(queues);
    used_devices = '{0, 7};
    traffic.targeted     = 1'b1;
    src_gap_pct  = 0;
    devices          = '{0};

    fork
      stream(1500, devices, all_kinds, 64, 800, 1'b0);
      begin
        // Reset 1: idle slave, SCRATCH read in the first cycle after
        reg_write(A_SCRATCH, 32'hcafe_f00d);
        repeat (300) @(negedge clk);
        ctl_reset_begin();
        ctl_reset_end(8);
        csr_read_raw(A_SCRATCH, 1'b1, data, resp, t_r, done);
        if (!done || resp !== OKAY || data !== 32'h0)
          rxe_log::fail($sformatf("SCRATCH after control reset: resp %0d data %08h", resp, data));

        // Reset 2: during an accepted DEV_CFG write of an idle device
        value = 32'h0005_8155;
        fork
          begin
            bit [1:0] r;
            bit [1:0] e;
            int       ta;
            int       tb;
            bit       d;
            csr_write_raw(16'h0100 + 16'(4 * 7), value, 4'hf, 1'b0, r, e, ta, tb, d);
          end
          begin
            while (!csr_expect_b)
              @(negedge clk);
            ctl_reset_begin();
          end
        join
        ctl_reset_end(6);
        csr_read_raw(16'h0100 + 16'(4 * 7), 1'b1, data, resp, t_r, done);
        if (!done || resp !== OKAY || data !== (value & DEV_CFG_MASK))
          rxe_log::fail($sformatf("DEV_CFG written across a control reset reads %08h (resp %0d)", data, resp));
        foreach (model.dev_cfg[7].versions[i]) begin
          if (model.dev_cfg[7].versions[i].t_b == NEVER)
            model.dev_cfg[7].versions[i].t_b = t_r;
        end

        // Reset 3: during an accepted DEV_CFG write of the busy device
        fork
          begin
            bit [1:0] r;
            bit [1:0] e;
            int       ta;
            int       tb;
            bit       d;
            csr_write_raw(16'h0100, 32'h0000_85f9, 4'hf, 1'b0, r, e, ta, tb, d);
          end
          begin
            while (!csr_expect_b)
              @(negedge clk);
            ctl_reset_begin();
          end
        join
        traffic.flow_pool.delete();
        ctl_reset_end(5);
        csr_read_raw(A_ID, 1'b1, data, resp, t_r, done);
        read_check(A_ID, data, resp, 1'b1, 1'b0);
        foreach (model.dev_cfg[0].versions[i]) begin
          if (model.dev_cfg[0].versions[i].t_b == NEVER)
            model.dev_cfg[0].versions[i].t_b = t_r;
        end
        reg_read(16'h0100, data);
        repeat (200) @(negedge clk);
        reg_read(A_SCRATCH, data);
      end
    join
    settle();
  endtask

  // ---------------------------------------------------------------
  // csr: every register kind, strobes, unmapped addresses
  // ---------------------------------------------------------------

  task automatic test_csr();
    int        queues[$];
    int        devices[$];
    bit [31:0] data;
    bit [31:0] value;
    bit [15:0] unmapped[$];
    bit [1:0]  resp;
    bit [1:0]  expected;
    int        t_accept;
    int        t_b;
    int        t_r;
    bit        done;
    int        entries[128];
    int        device;
    csr_order_pct = 50;
    csr_delay_pct = 30;

    // Control registers
    reg_read(A_ID, data);
    reg_read(A_STATUS, data);
    for (int s = 0; s < 16; s++) begin
      reg_write(A_SCRATCH + 16'($urandom % 4), $urandom, 4'(s));
      reg_read(A_SCRATCH + 16'($urandom % 4), data);
    end
    reg_write(A_ID, 32'hffff_ffff);
    reg_read(A_ID, data);
    reg_write(A_STATUS, 32'h0);
    reg_read(A_STATUS, data);
    reg_read(A_QUEUE_CMD, data);

    // Write and read offered together: write first
    value = $urandom;
    csr_write_read(A_SCRATCH, value);

    // Device settings with strobes and reserved bits
    for (int d = 0; d < DEVICES; d += 5) begin
      reg_write(16'h0100 + 16'(4 * d), $urandom);
      reg_read(16'h0100 + 16'(4 * d), data);
      reg_write(16'h0100 + 16'(4 * d + 2), $urandom, 4'($urandom));
      reg_read(16'h0100 + 16'(4 * d), data);
      reg_write(16'h0100 + 16'(4 * d), 32'h0);
    end

    // Write-only and read-only kinds
    reg_read(16'h1000 + 16'(64 * 3 + 4 * 2), data);
    reg_read(16'h1000 + 16'(64 * 3 + 4 * 9), data);
    reg_read(16'h2000 + 16'(256 * 4 + 8 * 7), data);
    reg_read(16'h2000 + 16'(256 * 4 + 8 * 7 + 4), data);
    reg_write(16'h0400 + 16'(32 * 2 + 4), 32'h1234);
    reg_read(16'h0400 + 16'(32 * 2 + 4), data);
    reg_read(16'h0400 + 16'(32 * 2 + 24), data);
    reg_read(16'h0400 + 16'(32 * 2 + 28), data);

    // Unmapped addresses
    unmapped = '{16'h0010, 16'h00fc, 16'h0180, 16'h03fc, 16'h0800, 16'h0ffc, 16'h1028,
                 16'h103c, 16'h17fc, 16'h1800, 16'h1ffc, 16'h4000, 16'h8004, 16'hfffc};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], $urandom);
      reg_read(unmapped[i], data);
    end

    // Staged key and table words with partial strobes, seen through
    // traffic of a device whose number has bit 4 set, on both lanes
    device = 25;
    range_queues(queues, 600, 32);
    setup_device(device, queues, 1'b1);
    open_queues(queues);
    for (int w = 0; w < 10; w++)
      reg_write(16'h1000 + 16'(64 * device + 4 * w), $urandom);
    reg_write(16'h1000 + 16'(64 * device + 4 * 4), $urandom, 4'b0101);
    reg_write(16'h1000 + 16'(64 * device + 4 * 8), $urandom, 4'b1000);
    reg_write(16'h1000 + 16'(64 * device + 4 * 9), $urandom);
    for (int g = 0; g < 32; g++) begin
      reg_write(16'h2000 + 16'(256 * device + 8 * g), {6'b0, 10'(queues[$urandom % 32]), 6'b0, 10'(queues[$urandom % 32])});
      reg_write(16'h2000 + 16'(256 * device + 8 * g), {6'b0, 10'(queues[$urandom % 32]), 6'b0, 10'(queues[$urandom % 32])},
                4'b0011 << (2 * ($urandom % 2)));
      reg_write(16'h2000 + 16'(256 * device + 8 * g + 4), {6'b0, 10'(queues[$urandom % 32]), 6'b0, 10'(queues[$urandom % 32])});
    end
    traffic.flow_pool.delete();
    used_devices = '{device};
    devices      = '{device};
    traffic.targeted     = 1'b0;
    src_gap_pct  = 30;
    fork
      stream(600, devices, all_kinds, 64, 300, 1'b0);
      begin
        for (int i = 0; i < 40; i++) begin
          reg_read(16'h0400 + 16'(32 * device + 4 * ($urandom % 8)), data, 1'b0);
          reg_read(A_SCRATCH, data);
        end
      end
    join
    settle();

    // Framing faults in a count of its own for every device (2, 4, 8 or
    // 16, one more from device 16 on), so that a counter read or an
    // event taking bits of another device shows. Every device but the
    // one above is disabled and drops them.
    traffic.targeted = 1'b0;
    src_gap_pct      = 0;
    for (int round = 0; round < 17; round++) begin
      for (int d = 0; d < DEVICES; d++) begin
        if (round < (2 << (d % 4)) + d / 16)
          send(traffic.framed(d, 0, 40 + $urandom % 20, 4));
      end
    end
    settle();

    // Every counter of every device
    for (int d = 0; d < DEVICES; d++)
      used_devices.push_back(d);
  endtask

  // ================================================================
  // Main
  // ================================================================

  bit ended;

  task automatic end_run();
    string text;
    if (ended)
      return;
    ended = 1'b1;
    $display("bench: test %s seed %0d: %0d packets placed, %0d dropped, %0d split, %0d timed (worst %0d cycles), %0d refills, %0d cycles",
             test, seed, model.placed_total, model.dropped_total, model.split_total, model.timed_total,
             model.worst_latency, refills, cycle);
    text = "";
    foreach (model.seen[name])
      text = {text, $sformatf(" %s=%0d", name, model.seen[name])};
    $display("bench: outcomes%s, %0d packets with several allowed outcomes", text, model.open_total);
    text = "";
    foreach (model.latency_count[n])
      text = {text, $sformatf(" %0d:%0d", n, model.latency_count[n])};
    $display("bench: header latency in cycles:packets%s", text);
    $display("FIGURE cycles %0d", cycle);
    if (rxe_log::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", rxe_log::errors);
    $finish;
  endtask

  initial begin : main
    bit [31:0] data;

    // Quiet ports
    rst_n       = 1'b0;
    ctl_rst_n   = 1'b0;
    rx_tvalid   = 1'b0;
    rx_tdata    = '0;
    rx_tkeep    = '0;
    rx_tlast    = 1'b0;
    rx_tuser    = '0;
    wr0_ready   = 1'b0;
    wr1_ready   = 1'b0;
    rfl_valid   = 1'b0;
    rfl_data    = '0;
    cpl_ready   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    csr_idle();

    // Run settings
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_stop=%d", error_stop));
    void'($urandom(seed));
    cycle              = 0;
    ended              = 1'b0;
    watchdog           = 200000;
    stall_cycles       = 0;
    rates_done         = 1'b0;
    last_activity      = 0;
    lanes              = 4;
    core_reset_active  = 1'b1;
    core_reset_cycle   = 0;
    core_release_cycle = 0;
    core_reset_count   = 0;
    core_judge         = 1'b0;
    ctl_reset_active   = 1'b1;
    ctl_reset_ticks    = 0;
    ctl_judge          = 1'b0;
    ctl_abort          = 1'b0;
    src_gap_pct        = 0;
    src_held           = 1'b0;
    src_packet         = null;
    src_beat           = 0;
    stream_stop        = 1'b0;
    completions        = 0;
    refills            = 0;
    csr_busy           = 1'b0;
    request_next       = 0;
    csr_last_ar        = 0;
    csr_expect_b       = 1'b0;
    csr_expect_r       = 1'b0;
    csr_order_pct      = 20;
    csr_delay_pct      = 10;
    seen_bvalid        = 1'b0;
    seen_rvalid        = 1'b0;
    cpl_mode           = 0;
    cpl_pct            = 0;
    cpl_stall          = 0;
    cpl_stall_max      = 1;
    cpl_prev_valid     = 1'b0;
    engine_data_min    = 2;
    engine_data_max    = 16;
    engine_gap_pct     = 0;
    engine_b_only_pct  = 5;
    for (int p = 0; p < 2; p++) begin
      wr_mode[p]       = 0;
      wr_pct[p]        = 0;
      wr_stall[p]      = 0;
      wr_stall_max[p]  = 1;
      wr_prev_valid[p] = 1'b0;
    end
    list_kinds();
    model   = new();
    traffic = new(model);
    engine_reset_all();

    traffic.check_model();

    // Both resets from power-up
    repeat (RESET_ACTS) @(negedge clk);
    core_judge = 1'b1;
    ctl_judge  = 1'b1;
    repeat (24) @(negedge clk);
    ctl_tick();
    ctl_rst_n        = 1'b1;
    ctl_reset_active = 1'b0;
    core_reset_active  = 1'b0;
    rst_n              = 1'b1;
    core_release_cycle = cycle;
    wait_core_ready();
    reg_read(A_ID, data, 1'b0);
    lanes = data[3:0];
    if (data[31:4] != 28'h5258451 || lanes < 2 || lanes > 4)
      rxe_log::fail($sformatf("ID reads %08h", data));
    model.lanes = lanes;
    rxe_log::note($sformatf("%0d lanes", lanes));
    reg_read(A_ID, data);

    case (test)
      "workload":     test_workload();
      "burst":        test_burst();
      "bank":         test_bank();
      "refill":       test_refill();
      "overrun":      test_overrun();
      "rewrite":      test_rewrite();
      "framing":      test_framing();
      "parse":        test_parse();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ctl_reset":    test_ctl_reset();
      "csr":          test_csr();
      "walk":         test_walk();
      default:        rxe_log::fail($sformatf("unknown test %s", test));
    endcase

    settle();
    check_counters(used_devices);
    if (traffic.timed_run && model.timed_total == 0)
      rxe_log::fail("no packet was checked against the header limit");
    if (model.placed_total == 0 && test != "csr")
      rxe_log::fail("no packet was placed");
    end_run();
  end

endmodule
