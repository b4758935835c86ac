// ------------------------------------------------------------------
// rxe_refill_wait_tb.sv    refill wait and bubble requests of B1
// ------------------------------------------------------------------

module rxe_refill_wait_tb #(
  parameter int WAIT = 3
);

  import rxe_pkg::*;

  localparam real HALF_PERIOD_NS = 0.7407 / 2.0;

  localparam int DEPTH        = 4;
  localparam int RUN_LIMIT    = 40000;
  localparam int SETTLE_LIMIT = 3000;
  localparam int ANY          = -1;

  // A request seen in cycle m was decided in cycle m - 1, and its free
  // select slot comes 14 cycles after the decision
  localparam int BUBBLE_PATH = 14;

  // A wait runs from a write's first cycle at the head to the cycle of
  // the write. Two-lane traffic holds a bank for at most two select cycles
  // and a queue command for a third. A bank held longer asks in its
  // WAIT-th held cycle and has the slot 14 cycles later. A queue command
  // that takes that slot may have asked its own bubble in the cycle
  // before, which then lands 13 cycles after it, 28 cycles from the
  // head at a WAIT of 2.
  localparam int TWO_LANE_BOUND = 4;
  localparam int HELD_BOUND     = WAIT + 26;

  localparam bit DATA   = 1'b0;
  localparam bit HEADER = 1'b1;

  // ================================================================
  // Design under test
  // ================================================================

  logic                  clk;
  logic                  rst;
  logic                  core_ready;
  logic                  rfl_valid;
  logic                  rfl_ready;
  logic [127:0]          rfl_data;
  logic  [3:0][1:0]      fill_valid;
  logic  [3:0][1:0][1:0] fill_slot;
  logic  [3:0][7:0]      fill_word;
  slot_t [3:0][1:0]      fill_data;
  logic  [3:0]           fill_done;
  logic                  slot_free;
  logic  [9:0]           probe_queue;
  logic                  probe_pending;
  logic                  bubble_req;

  rxe_refill #(.WAIT(WAIT)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD_NS) clk = ~clk;
  end

  // ================================================================
  // Run state
  // ================================================================

  typedef struct {
    bit       valid;
    bit       header;
    bit [1:0] slot;
    slot_t    data;
  } buffer_t;

  typedef struct {
    int      queue;
    int      not_before;
    buffer_t a;
    buffer_t b;
  } transfer_t;

  // Buffers of the head write
  typedef struct {
    bit use_a;
    bit use_b;
  } write_t;

  typedef enum int {CMD_IDLE, CMD_PROBE, CMD_SLOT} command_phase_t;

  int             cycle;
  int             errors;
  int             serial;
  bit             reset_on;
  bit             core_on;

  // Select stage and bubbles
  int             script[$];
  bit             hole_due[int];

  // Queue command
  command_phase_t cmd_phase;
  int             cmd_queue;
  int             cmd_from;
  int             cmd_slot_from;

  // Engine side
  transfer_t      to_send[$];

  // Reference model of the refill queues
  transfer_t      bank_queue[4][$];
  bit             a_written[4];
  bit             b_written[4];
  int             head_cycle[4];
  int             transfer_head[4];
  int             held_count[4];
  bit             staged_valid;
  transfer_t      staged;
  int             flight;
  bit             want_expected;
  bit             ready_allowed;

  // Totals
  int             bubbles;
  int             writes;
  int             transfers;
  int             commands;
  int             longest_wait;
  string          longest_case;
  int             longest_transfer;
  int             limit_held;
  int             ready_low_room;

  // Current case
  string          case_name;
  int             case_bound;
  int             case_bubbles;
  int             case_writes;
  int             case_longest;
  int             case_longest_transfer;
  int             case_limit_held;
  int             case_ready_low;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL: refill_wait: %s: cycle %0d: %s", case_name, cycle, text);
  endfunction

  function automatic int queue_of(int word, int bank);
    return 4 * word + bank;
  endfunction

  function automatic buffer_t buffer(bit header, int slot);
    buffer_t result;
    serial++;
    result.valid          = 1'b1;
    result.header         = header;
    result.slot           = 2'(slot);
    result.data.lap       = serial[0];
    result.data.address   = {10'(serial), 32'h5a00_0000 | 32'(serial * 97)};
    result.data.blocks_m1 = 12'(serial * 3);
    return result;
  endfunction

  function automatic buffer_t absent();
    buffer_t result;
    result = '{default: '0};
    return result;
  endfunction

  function automatic transfer_t transfer(int queue, buffer_t a, buffer_t b, int not_before = 0);
    transfer_t result;
    result.queue      = queue;
    result.not_before = not_before;
    result.a          = a;
    result.b          = b;
    return result;
  endfunction

  function automatic buffer_t random_buffer();
    buffer_t result;
    if ($urandom_range(9) < 3)
      return absent();
    result = buffer($urandom_range(1), $urandom_range(3));
    return result;
  endfunction

  function automatic transfer_t random_transfer(int bank, int not_before);
    transfer_t result;
    result = transfer(queue_of($urandom_range(255), bank), random_buffer(), random_buffer(), not_before);
    if (!result.a.valid && !result.b.valid)
      result.a = buffer(DATA, $urandom_range(3));
    return result;
  endfunction

  // Refill transfer fields
  function automatic logic [127:0] pack(transfer_t t);
    logic [127:0] data;
    data[9:0]     = 10'(t.queue);
    data[10]      = t.a.valid;
    data[11]      = t.a.header;
    data[13:12]   = t.a.slot;
    data[14]      = t.a.data.lap;
    data[56:15]   = t.a.data.address;
    data[68:57]   = t.a.data.blocks_m1;
    data[69]      = t.b.valid;
    data[70]      = t.b.header;
    data[72:71]   = t.b.slot;
    data[73]      = t.b.data.lap;
    data[115:74]  = t.b.data.address;
    data[127:116] = t.b.data.blocks_m1;
    return data;
  endfunction

  // ================================================================
  // Stimulus
  // ================================================================

  function automatic void send(transfer_t t);
    to_send.push_back(t);
  endfunction

  function automatic void packets(int bank, int count);
    repeat (count) script.push_back(bank);
  endfunction

  function automatic void gap(int count);
    repeat (count) script.push_back(-1);
  endfunction

  // At most two packets in any four select cycles
  function automatic void two_lane_traffic(int length, int bank);
    int recent[$];
    for (int i = 0; i < length; i++) begin
      int taken;
      taken = 0;
      foreach (recent[k])
        taken += recent[k];
      if (taken < 2 && $urandom_range(9) < 6) begin
        script.push_back($urandom_range(9) < 6 ? bank : $urandom_range(3));
        recent.push_back(1);
      end
      else begin
        script.push_back(-1);
        recent.push_back(0);
      end
      if (recent.size() > 3)
        void'(recent.pop_front());
    end
  endfunction

  // One packet a cycle, as at three and four lanes
  function automatic void full_traffic(int length, int bank);
    for (int i = 0; i < length; i++)
      script.push_back($urandom_range(9) < 7 ? bank : $urandom_range(3));
  endfunction

  function automatic void command(int queue, int from);
    if (cmd_phase != CMD_IDLE)
      fail($sformatf("queue command of queue %0d while another is outstanding", queue));
    cmd_phase = CMD_PROBE;
    cmd_queue = queue;
    cmd_from  = from;
  endfunction

  // Owed bubbles are paid one a cycle
  function automatic void owe_hole(int due);
    while (hole_due.exists(due))
      due++;
    hole_due[due] = 1'b1;
  endfunction

  function automatic bit refill_queued(int queue);
    if (staged_valid && staged.queue == queue)
      return 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < bank_queue[bank].size(); i++)
        if (bank_queue[bank][i].queue == queue)
          return 1'b1;
    return 1'b0;
  endfunction

  // ================================================================
  // Reference model
  // ================================================================

  // A data and a header buffer are written in one cycle, and A goes
  // before B when both are of one kind
  function automatic write_t head_write(int bank);
    write_t    plan;
    transfer_t head;
    bit        a_left;
    bit        b_left;
    plan = '{default: 1'b0};
    if (bank_queue[bank].size() == 0)
      return plan;
    head       = bank_queue[bank][0];
    a_left     = head.a.valid && !a_written[bank];
    b_left     = head.b.valid && !b_written[bank];
    plan.use_a = a_left;
    plan.use_b = b_left && !(a_left && head.a.header == head.b.header);
    return plan;
  endfunction

  function automatic void check_port(int bank, bit header, bit used, buffer_t expected, int word);
    logic [1:0] slot;
    slot = header ? {1'b0, expected.slot[0]} : expected.slot;
    if (fill_valid[bank][header] !== used) begin
      fail($sformatf("bank %0d %s port valid %b, expected %b", bank, header ? "header" : "data",
                     fill_valid[bank][header], used));
    end
    else if (used && (fill_slot[bank][header] !== slot || fill_data[bank][header] !== expected.data
                      || fill_word[bank] !== 8'(word))) begin
      fail($sformatf("bank %0d %s write: word %0d slot %0d address %h, expected word %0d slot %0d address %h",
                     bank, header ? "header" : "data", fill_word[bank], fill_slot[bank][header],
                     fill_data[bank][header].address, word, slot, expected.data.address));
    end
  endfunction

  function automatic void check_ports(int bank, write_t plan);
    transfer_t head;
    buffer_t   port_buffer[2];
    bit        port_used[2];
    port_used = '{1'b0, 1'b0};
    if (bank_queue[bank].size() > 0) begin
      head = bank_queue[bank][0];
      if (plan.use_a) begin
        port_used[head.a.header]   = 1'b1;
        port_buffer[head.a.header] = head.a;
      end
      if (plan.use_b) begin
        port_used[head.b.header]   = 1'b1;
        port_buffer[head.b.header] = head.b;
      end
    end
    for (int port = 0; port < 2; port++)
      check_port(bank, 1'(port), port_used[port], port_buffer[port], head.queue >> 2);
  endfunction

  // The wait counts held cycles from the cycle after the push into an
  // empty queue or after the write ahead, so the push cycle is never
  // counted. Two buffers of one kind take two writes, and B waits
  // afresh from the cycle after A because a request counts transfers.
  function automatic void model_cycle(bit [3:0] busy, bit free_slot, bit taken, transfer_t taken_transfer);
    bit [3:0] held;
    int       flight_after;
    bit       want;
    bit       room;

    for (int bank = 0; bank < 4; bank++) begin
      write_t plan;
      plan       = head_write(bank);
      held[bank] = 1'b0;
      check_ports(bank, plan);
      if (bank_queue[bank].size() == 0)
        continue;
      if (!busy[bank]) begin
        int wait_cycles;
        wait_cycles = cycle - head_cycle[bank];
        writes++;
        case_writes++;
        if (wait_cycles > case_longest)
          case_longest = wait_cycles;
        if (wait_cycles > longest_wait) begin
          longest_wait = wait_cycles;
          longest_case = case_name;
        end
        if (wait_cycles > case_bound)
          fail($sformatf("bank %0d queue %0d written %0d cycles after reaching the head, bound %0d", bank,
                         bank_queue[bank][0].queue, wait_cycles, case_bound));
        a_written[bank] |= plan.use_a;
        b_written[bank] |= plan.use_b;
        head_cycle[bank] = cycle + 1;
        held_count[bank] = 0;
        if ((a_written[bank] || !bank_queue[bank][0].a.valid) && (b_written[bank] || !bank_queue[bank][0].b.valid)) begin
          if (cycle - transfer_head[bank] > case_longest_transfer)
            case_longest_transfer = cycle - transfer_head[bank];
          if (cycle - transfer_head[bank] > longest_transfer)
            longest_transfer = cycle - transfer_head[bank];
          void'(bank_queue[bank].pop_front());
          a_written[bank]     = 1'b0;
          b_written[bank]     = 1'b0;
          transfer_head[bank] = cycle + 1;
        end
      end
      else begin
        held_count[bank]++;
        held[bank] = 1'b1;
      end
    end

    // Push of last cycle's transfer unless it carries no buffer
    if (staged_valid && (staged.a.valid || staged.b.valid)) begin
      int bank;
      bank = staged.queue % 4;
      if (bank_queue[bank].size() == 0) begin
        head_cycle[bank]    = cycle + 1;
        transfer_head[bank] = cycle + 1;
        held_count[bank]    = 0;
      end
      bank_queue[bank].push_back(staged);
      transfers++;
      if (bank_queue[bank].size() > DEPTH)
        fail($sformatf("bank %0d holds %0d transfers", bank, bank_queue[bank].size()));
    end
    staged_valid = taken;
    staged       = taken_transfer;

    // Bubbles on the way are counted down by every free select slot
    flight_after = flight - ((free_slot && flight > 0) ? 1 : 0);
    want         = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      if (held[bank] && held_count[bank] >= WAIT && bank_queue[bank].size() > flight_after)
        want = 1'b1;
    flight        = flight_after + int'(want);
    want_expected = want;

    // Room for the transfer taken and one more in every bank
    room = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (bank_queue[bank].size() + int'(rfl_ready === 1'b1) + 1 > DEPTH)
        room = 1'b0;
    ready_allowed = core_on && room;
  endfunction

  function automatic void model_reset();
    for (int bank = 0; bank < 4; bank++) begin
      bank_queue[bank].delete();
      a_written[bank]  = 1'b0;
      b_written[bank]  = 1'b0;
      held_count[bank] = 0;
    end
    staged_valid  = 1'b0;
    flight        = 0;
    want_expected = 1'b0;
    ready_allowed = 1'b0;
    hole_due.delete();
  endfunction

  // ================================================================
  // Cycle loop
  // ================================================================

  // Outputs are sampled and inputs driven at the falling edge, so the
  // values set here are taken at the next rising edge
  task automatic tick();
    int        packet_bank;
    bit        free_slot;
    bit        command_here;
    bit [3:0]  busy;
    bit        taken;
    transfer_t taken_transfer;

    cycle++;
    if (cycle > RUN_LIMIT) begin
      fail($sformatf("run limit of %0d cycles reached", RUN_LIMIT));
      finish_run();
    end
    rst        = reset_on;
    core_ready = core_on;
    rfl_valid  = 1'b0;
    rfl_data   = '0;
    fill_done  = '0;
    slot_free  = 1'b1;
    if (reset_on) begin
      model_reset();
      return;
    end

    // Registered outputs
    if (bubble_req !== want_expected)
      fail($sformatf("bubble request %b, expected %b", bubble_req, want_expected));
    if (bubble_req === 1'b1) begin
      bubbles++;
      case_bubbles++;
      owe_hole(cycle - 1 + BUBBLE_PATH);
    end
    if (rfl_ready !== 1'b0 && rfl_ready !== 1'b1)
      fail("rfl_ready unknown");
    else if (rfl_ready && !ready_allowed)
      fail("rfl_ready high without room for the transfer taken and one more");
    else if (!rfl_ready && ready_allowed)
      ready_low_room++;
    if (!rfl_ready && core_on)
      case_ready_low++;

    // Select stage. An owed bubble is paid by an empty slot or holds
    // the next packet for a cycle.
    packet_bank = -1;
    if (hole_due.exists(cycle)) begin
      hole_due.delete(cycle);
      if (script.size() > 0 && script[0] < 0)
        void'(script.pop_front());
    end
    else if (script.size() > 0) begin
      packet_bank = script.pop_front();
    end
    free_slot    = packet_bank < 0;
    command_here = cmd_phase == CMD_SLOT && free_slot && cycle >= cmd_slot_from;

    // Commit's side of the cache writes
    busy = '0;
    if (packet_bank >= 0)
      busy[packet_bank] = 1'b1;
    if (command_here) begin
      busy[cmd_queue % 4] = 1'b1;
      cmd_phase           = CMD_IDLE;
      commands++;
    end
    slot_free = free_slot;
    for (int bank = 0; bank < 4; bank++)
      fill_done[bank] = (fill_valid[bank] != 2'b00) && !busy[bank];

    // Wait held at its limit
    for (int bank = 0; bank < 4; bank++) begin
      if (dut.count[bank] != '0 && !fill_done[bank] && dut.wait_cycles[bank] == WAIT) begin
        limit_held++;
        case_limit_held++;
      end
    end

    // Queue command bubble once no refill of its queue is queued
    if (cmd_phase == CMD_PROBE && cycle >= cmd_from && !refill_queued(cmd_queue)) begin
      cmd_phase     = CMD_SLOT;
      cmd_slot_from = cycle + 1;
      owe_hole(cycle + BUBBLE_PATH);
    end

    // Engine refills, none for the queue of an outstanding command
    taken = 1'b0;
    if (to_send.size() > 0 && cycle >= to_send[0].not_before
        && !(cmd_phase != CMD_IDLE && to_send[0].queue == cmd_queue)) begin
      rfl_valid = 1'b1;
      rfl_data  = pack(to_send[0]);
      if (rfl_ready === 1'b1) begin
        taken          = 1'b1;
        taken_transfer = to_send.pop_front();
      end
    end
    probe_queue = 10'(cmd_queue);

    model_cycle(busy, free_slot, taken, taken_transfer);
  endtask

  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      tick();
    end
  endtask

  function automatic bit work_left();
    if (script.size() > 0 || to_send.size() > 0 || staged_valid || hole_due.num() > 0)
      return 1'b1;
    if (cmd_phase != CMD_IDLE || flight != 0)
      return 1'b1;
    for (int bank = 0; bank < 4; bank++)
      if (bank_queue[bank].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // ================================================================
  // Cases
  // ================================================================

  task automatic begin_case(string name, int bound);
    case_name             = name;
    case_bound            = bound;
    case_bubbles          = 0;
    case_writes           = 0;
    case_longest          = 0;
    case_longest_transfer = 0;
    case_limit_held       = 0;
    case_ready_low        = 0;
  endtask

  // Case drain and summary
  task automatic end_case(int expect_bubbles, int expect_longest = ANY);
    int    waited;
    string padded;
    waited = 0;
    while (work_left()) begin
      step();
      waited++;
      if (waited > SETTLE_LIMIT) begin
        fail($sformatf("work left after %0d cycles", SETTLE_LIMIT));
        finish_run();
      end
    end
    step(2);
    padded = case_name;
    while (padded.len() < 20)
      padded = {padded, " "};
    $display("refill_wait: %s %3d bubbles, %4d writes, longest wait %2d (bound %2d), transfer %2d, held at limit %3d",
             padded, case_bubbles, case_writes, case_longest, case_bound, case_longest_transfer,
             case_limit_held);
    if (expect_bubbles != ANY && case_bubbles != expect_bubbles)
      fail($sformatf("%0d bubbles asked, expected %0d", case_bubbles, expect_bubbles));
    if (expect_longest != ANY && case_longest != expect_longest)
      fail($sformatf("longest wait %0d cycles, expected %0d", case_longest, expect_longest));
  endtask

  function automatic int next_cycle();
    return cycle + 1;
  endfunction

  // ================================================================
  // End of run
  // ================================================================

  task automatic finish_run();
    $display("refill_wait: WAIT %0d, %0d transfers, %0d writes, %0d bubbles asked, %0d queue commands", WAIT,
             transfers, writes, bubbles, commands);
    $display("refill_wait: longest wait %0d cycles from head to write (%s), longest transfer %0d cycles",
             longest_wait, longest_case, longest_transfer);
    $display("refill_wait: wait held at its limit in %0d bank-cycles, rfl_ready low with room in %0d cycles",
             limit_held, ready_low_room);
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
    int base;
    int head;

    cycle            = 0;
    errors           = 0;
    serial           = 0;
    bubbles          = 0;
    writes           = 0;
    transfers        = 0;
    commands         = 0;
    longest_wait     = 0;
    longest_case     = "none";
    longest_transfer = 0;
    limit_held       = 0;
    ready_low_room   = 0;
    cmd_phase        = CMD_IDLE;
    cmd_queue        = 0;
    probe_queue      = '0;
    rfl_valid        = 1'b0;
    rfl_data         = '0;
    fill_done        = '0;
    slot_free        = 1'b1;
    case_name        = "reset";
    reset_on         = 1'b1;
    core_on          = 1'b0;
    rst              = 1'b1;
    core_ready       = 1'b0;
    model_reset();

    // Reset, then the core initialising
    step(6);
    reset_on = 1'b0;
    step(4);
    core_on = 1'b1;
    step(2);

    // Empty queue and idle bank
    begin_case("a_idle", 0);
    base = next_cycle();
    send(transfer(queue_of(5, 0), buffer(DATA, 0), buffer(HEADER, 1), base));
    send(transfer(queue_of(6, 1), buffer(HEADER, 3), absent(), base + 4));
    send(transfer(queue_of(7, 2), absent(), buffer(DATA, 2), base + 8));
    send(transfer(queue_of(8, 3), buffer(DATA, 1), buffer(DATA, 3), base + 12));
    send(transfer(queue_of(9, 3), buffer(HEADER, 0), buffer(HEADER, 1), base + 18));
    end_case(0, 0);

    // Packets of other banks only
    begin_case("a_other_banks", 0);
    send(transfer(queue_of(10, 3), buffer(DATA, 2), buffer(HEADER, 0)));
    packets(1, 3);
    packets(2, 3);
    packets(0, 3);
    end_case(0, 0);

    // Bank busy in two select cycles in a row
    begin_case("b_two_busy", TWO_LANE_BOUND);
    send(transfer(queue_of(11, 1), buffer(DATA, 0), buffer(HEADER, 0)));
    gap(2);
    packets(1, 2);
    end_case(WAIT <= 2 ? 1 : 0, 2);

    begin_case("b_two_lane", TWO_LANE_BOUND);
    base = next_cycle();
    two_lane_traffic(800, 2);
    for (int i = 0; i < 160; i++)
      send(random_transfer($urandom_range(9) < 6 ? 2 : $urandom_range(3), base + 5 * i));
    end_case(WAIT <= 2 ? ANY : 0);

    // Queue command in the slot after two busy cycles
    begin_case("c_command_third", TWO_LANE_BOUND);
    base = next_cycle();
    head = base + 2;
    send(transfer(queue_of(12, 1), buffer(DATA, 1), absent()));
    gap(2);
    packets(1, 2);
    command(queue_of(13, 1), head + 1);
    end_case(WAIT <= 2 ? 2 : 1, 3);

    // Bank held until its own bubble
    begin_case("c_held", HELD_BOUND);
    send(transfer(queue_of(14, 1), buffer(DATA, 2), buffer(HEADER, 1)));
    gap(2);
    packets(1, 40);
    end_case(1, WAIT + 13);

    // A queue command that asks its bubble in the cycle before the
    // refill's slot takes that slot, and its own bubble frees the bank.
    begin_case("c_command_slot", HELD_BOUND);
    base = next_cycle();
    head = base + 2;
    send(transfer(queue_of(15, 1), buffer(DATA, 3), absent()));
    gap(2);
    packets(1, 60);
    command(queue_of(16, 1), head + WAIT + 12);
    end_case(2, WAIT + 26);

    // Three transfers behind a held head
    begin_case("c_three_queued", HELD_BOUND);
    send(transfer(queue_of(17, 1), buffer(DATA, 0), absent()));
    send(transfer(queue_of(18, 1), buffer(HEADER, 1), absent()));
    send(transfer(queue_of(19, 1), buffer(DATA, 1), buffer(HEADER, 0)));
    gap(2);
    packets(1, 40);
    end_case(3, WAIT + 13);

    // Push while the head is held at its limit
    begin_case("c_push_at_limit", HELD_BOUND);
    base = next_cycle();
    send(transfer(queue_of(20, 1), buffer(DATA, 2), absent()));
    send(transfer(queue_of(21, 1), buffer(DATA, 3), absent(), base + WAIT + 6));
    gap(2);
    packets(1, 40);
    end_case(2, WAIT + 13);

    // Two data buffers in one transfer
    begin_case("c_two_writes", HELD_BOUND);
    send(transfer(queue_of(22, 1), buffer(DATA, 0), buffer(DATA, 1)));
    gap(2);
    packets(1, 60);
    end_case(2, WAIT + 13);

    // Two-lane traffic with queue commands
    begin_case("c_two_lane_commands", TWO_LANE_BOUND);
    base = next_cycle();
    two_lane_traffic(800, 0);
    for (int i = 0; i < 160; i++)
      send(random_transfer($urandom_range(9) < 7 ? 0 : $urandom_range(3), base + 5 * i));
    for (int i = 0; i < 40; i++) begin
      while (cmd_phase != CMD_IDLE)
        step();
      step($urandom_range(16, 24));
      command(queue_of($urandom_range(255), $urandom_range(9) < 7 ? 0 : $urandom_range(3)), next_cycle());
    end
    end_case(ANY);

    // Six transfers for one bank
    begin_case("d_one_bank", TWO_LANE_BOUND);
    for (int i = 0; i < 6; i++)
      send(transfer(queue_of(30 + i, 2), buffer(i % 2, i % 4), buffer(DATA, (i + 1) % 4)));
    repeat (8) begin
      packets(2, 2);
      gap(2);
    end
    end_case(ANY);
    if (case_ready_low == 0)
      fail("rfl_ready never went low with six transfers for one bank");

    // Transfers for all four banks
    begin_case("d_four_banks", HELD_BOUND);
    for (int bank = 0; bank < 4; bank++)
      send(transfer(queue_of(40 + bank, bank), buffer(DATA, bank), buffer(HEADER, bank % 2)));
    for (int bank = 0; bank < 4; bank++)
      send(transfer(queue_of(44 + bank, bank), buffer(DATA, 3 - bank), absent()));
    gap(2);
    packets(0, 20);
    packets(3, 20);
    packets(1, 20);
    end_case(ANY);

    // Core not ready
    begin_case("d_core_not_ready", TWO_LANE_BOUND);
    base = next_cycle();
    for (int i = 0; i < 6; i++)
      send(transfer(queue_of(50 + i, i % 4), buffer(DATA, i % 4), absent(), base + i));
    step(2);
    core_on = 1'b0;
    step(6);
    if (to_send.size() == 0)
      fail("refills taken while the core was not ready");
    core_on = 1'b1;
    end_case(0, 0);

    // Transfer without buffers
    begin_case("d_empty_transfer", 0);
    send(transfer(queue_of(60, 2), absent(), absent()));
    send(transfer(queue_of(61, 2), buffer(HEADER, 0), absent()));
    end_case(0, 0);

    // Full-rate traffic with queue commands
    begin_case("d_full_rate", HELD_BOUND);
    base = next_cycle();
    full_traffic(1500, 3);
    for (int i = 0; i < 300; i++)
      send(random_transfer($urandom_range(9) < 5 ? 3 : $urandom_range(3), base + 5 * i));
    for (int i = 0; i < 40; i++) begin
      while (cmd_phase != CMD_IDLE)
        step();
      step($urandom_range(10, 40));
      command(queue_of($urandom_range(255), $urandom_range(9) < 7 ? 3 : $urandom_range(3)), next_cycle());
    end
    end_case(ANY);

    case_name = "end";
    if (limit_held == 0)
      fail("the wait was never held at its limit");
    finish_run();
  end

endmodule

// The same cases at the wait limit of three and four lanes
module rxe_refill_wait2_tb;
  rxe_refill_wait_tb #(.WAIT(2)) bench ();
endmodule
