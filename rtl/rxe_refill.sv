// ------------------------------------------------------------------
// rxe_refill.sv    per-bank refill queues feeding the cache writes
// ------------------------------------------------------------------

module rxe_refill
  import rxe_pkg::*;
#(
  parameter int DEPTH = 4,     // transfers queued a bank
  parameter int WAIT  = 2      // cycles a write waits before it asks for a bubble
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_ready,

  // Refill transfers from the virtqueue engine
  input  logic                  rfl_valid,
  output logic                  rfl_ready,
  input  logic [127:0]          rfl_data,

  // Cache writes, a data and a header port a bank
  output logic  [3:0][1:0]      fill_valid,
  output logic  [3:0][1:0][1:0] fill_slot,
  output logic  [3:0][7:0]      fill_word,
  output slot_t [3:0][1:0]      fill_data,
  input  logic  [3:0]           fill_done,
  input  logic                  slot_free,

  // Queue command probe
  input  logic  [9:0]           probe_queue,
  output logic                  probe_pending,

  output logic                  bubble_req
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic       valid;
    logic       header;
    logic [1:0] slot;
    slot_t      data;
  } buffer_t;

  typedef struct packed {
    logic [7:0] word;
    buffer_t    a;
    buffer_t    b;
  } transfer_t;

  // ==================================================================
  // Input register
  // ==================================================================

  logic      in_valid;
  logic [1:0] in_bank;
  transfer_t in_transfer;
  transfer_t port_transfer;

  assign port_transfer.word        = rfl_data[9:2];
  assign port_transfer.a.valid     = rfl_data[10];
  assign port_transfer.a.header    = rfl_data[11];
  assign port_transfer.a.slot      = rfl_data[13:12];
  assign port_transfer.a.data      = {rfl_data[14], rfl_data[56:15], rfl_data[68:57]};
  assign port_transfer.b.valid     = rfl_data[69];
  assign port_transfer.b.header    = rfl_data[70];
  assign port_transfer.b.slot      = rfl_data[72:71];
  assign port_transfer.b.data      = {rfl_data[73], rfl_data[115:74], rfl_data[127:116]};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= rfl_valid && rfl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rfl_valid && rfl_ready) begin
      in_bank     <= rfl_data[1:0];
      in_transfer <= port_transfer;
    end
  end

  // ==================================================================
  // Bank queues
  // ==================================================================

  // Entry 0 of each queue is its head, so the cache writes come
  // straight from registers. A transfer whose two buffers are of one
  // kind takes two writes, A first.
  transfer_t [3:0][DEPTH-1:0] entry;
  logic      [3:0][COUNT_BITS-1:0] count;
  logic      [3:0]           a_written;
  logic      [3:0]           b_written;

  logic [3:0] push;
  logic [3:0] pop;
  logic [3:0] use_a_data;
  logic [3:0] use_b_data;
  logic [3:0] use_a_header;
  logic [3:0] use_b_header;
  logic [3:0][COUNT_BITS-1:0] count_next;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      transfer_t head;
      logic      a_left;
      logic      b_left;

      head   = entry[bank][0];
      a_left = count[bank] != '0 && head.a.valid && !a_written[bank];
      b_left = count[bank] != '0 && head.b.valid && !b_written[bank];

      use_a_data[bank]   = a_left && !head.a.header;
      use_a_header[bank] = a_left && head.a.header;
      use_b_data[bank]   = b_left && !head.b.header && !use_a_data[bank];
      use_b_header[bank] = b_left && head.b.header && !use_a_header[bank];

      fill_valid[bank][0] = use_a_data[bank] || use_b_data[bank];
      fill_valid[bank][1] = use_a_header[bank] || use_b_header[bank];
      fill_word[bank]     = head.word;
      fill_slot[bank][0]  = use_a_data[bank] ? head.a.slot : head.b.slot;
      fill_slot[bank][1]  = {1'b0, use_a_header[bank] ? head.a.slot[0] : head.b.slot[0]};
      fill_data[bank][0]  = use_a_data[bank] ? head.a.data : head.b.data;
      fill_data[bank][1]  = use_a_header[bank] ? head.a.data : head.b.data;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic a_after;
      logic b_after;

      a_after   = !entry[bank][0].a.valid || a_written[bank] || use_a_data[bank] || use_a_header[bank];
      b_after   = !entry[bank][0].b.valid || b_written[bank] || use_b_data[bank] || use_b_header[bank];
      pop[bank] = fill_done[bank] && a_after && b_after;

      push[bank] = in_valid && in_bank == 2'(bank) && (in_transfer.a.valid || in_transfer.b.valid);

      count_next[bank] = count[bank] - COUNT_BITS'(pop[bank]) + COUNT_BITS'(push[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count     <= '0;
      a_written <= '0;
      b_written <= '0;
    end
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        count[bank] <= count_next[bank];

        if (pop[bank]) begin
          a_written[bank] <= 1'b0;
          b_written[bank] <= 1'b0;
        end
        else if (fill_done[bank]) begin
          a_written[bank] <= a_written[bank] || use_a_data[bank] || use_a_header[bank];
          b_written[bank] <= b_written[bank] || use_b_data[bank] || use_b_header[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic [COUNT_BITS-1:0] target;

        target = count[bank] - COUNT_BITS'(pop[bank]);
        if (push[bank] && target == COUNT_BITS'(i)) begin
          entry[bank][i] <= in_transfer;
        end
        else if (pop[bank] && i < DEPTH - 1) begin
          entry[bank][i] <= entry[bank][i+1];
        end
      end
    end
  end

  // The ready rule keeps room for every transfer taken
  logic [3:0] overfull;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      overfull[bank] = push[bank] && !pop[bank] && count[bank] == COUNT_BITS'(DEPTH);
    end
  end

  a_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) overfull == '0);

  // ==================================================================
  // Ready
  // ==================================================================

  // A transfer taken now is queued next cycle, so the ready for next
  // cycle keeps room for it as well as for one more.
  logic ready_next;

  always_comb begin
    ready_next = core_ready;
    for (int bank = 0; bank < 4; bank++) begin
      if (32'(count_next[bank]) + 32'(rfl_ready) + 1 > DEPTH) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rfl_ready <= 1'b0;
    end
    else begin
      rfl_ready <= ready_next;
    end
  end

  // ==================================================================
  // Bubbles
  // ==================================================================

  // Bubbles on the way are counted down by every free state-read slot,
  // which may come early or be taken by a queue command. Both only make
  // the count low, so the queue asks again rather than waits.
  localparam int WAIT_BITS = $clog2(WAIT + 1);

  logic [3:0][WAIT_BITS-1:0] wait_cycles;
  logic [3:0][WAIT_BITS-1:0] wait_next;
  logic [4:0]                in_flight;
  logic [4:0]                flight_after;
  logic                      want;

  always_comb begin
    flight_after = in_flight - 5'(slot_free && in_flight != '0);
    want         = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (fill_done[bank] || count_next[bank] == '0) begin
        wait_next[bank] = '0;
      end
      else if (wait_cycles[bank] == WAIT_BITS'(WAIT)) begin
        wait_next[bank] = wait_cycles[bank];
      end
      else begin
        wait_next[bank] = wait_cycles[bank] + WAIT_BITS'(1);
      end

      if (wait_next[bank] == WAIT_BITS'(WAIT) && 5'(count_next[bank]) > flight_after) begin
        want = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_cycles <= '0;
      in_flight   <= '0;
      bubble_req  <= 1'b0;
    end
    else begin
      wait_cycles <= wait_next;
      in_flight   <= flight_after + 5'(want);
      bubble_req  <= want;
    end
  end

  // ==================================================================
  // Queue command probe
  // ==================================================================

  logic pending_next;

  always_comb begin
    logic [1:0] bank;

    bank         = probe_queue[1:0];
    pending_next = in_valid && in_bank == bank && in_transfer.word == probe_queue[9:2];
    for (int i = 0; i < DEPTH; i++) begin
      if (COUNT_BITS'(i) < count[bank] && entry[bank][i].word == probe_queue[9:2]) begin
        pending_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_pending <= 1'b0;
    end
    else begin
      probe_pending <= pending_next;
    end
  end

endmodule
