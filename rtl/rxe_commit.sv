// ------------------------------------------------------------------
// rxe_commit.sv    queue state, buffer caches and one-cycle commit
// ------------------------------------------------------------------

module rxe_commit
  import rxe_pkg::*;
#(
  parameter int WB_ENTRIES = 18,    // queue-state write buffer
  parameter int WB_FREE    = 2      // entries a bank holds before it asks for bubbles
) (
  input  logic                   clk,
  input  logic                   rst,

  // Queue select, t0+9
  input  logic                   in_valid,
  input  select_t                in,
  input  dev_cfg_t [DEVICES-1:0] dev_cfg,

  // Refill writes
  input  logic  [3:0][1:0]       fill_valid,
  input  logic  [3:0][1:0][1:0]  fill_slot,
  input  logic  [3:0][7:0]       fill_word,
  input  slot_t [3:0][1:0]       fill_data,
  output logic  [3:0]            fill_done,
  output logic                   refill_slot_free,
  output logic  [9:0]            refill_probe,
  input  logic                   refill_pending,

  // Queue command
  input  logic                   qcmd_valid,
  input  logic  [9:0]            qcmd_queue,
  input  logic                   qcmd_enable,
  output logic                   qcmd_done,
  input  logic                   cpl_done,

  // Placement, t0+12
  output logic                   place_valid,
  output place_t                 place,
  output logic                   admit_return_valid,
  output logic  [10:0]           admit_return_beats,

  // Counter events
  output logic                   ev_disabled_valid,
  output logic  [4:0]            ev_disabled_device,
  output logic                   ev_no_buffer_valid,
  output logic  [4:0]            ev_no_buffer_device,
  output logic                   ev_protocol_valid,
  output logic  [4:0]            ev_protocol_device,

  output logic                   bubble_req,
  output logic                   init_done
);

  typedef struct packed {
    logic       enable;
    logic       header_lap;
    logic       header_head;
    logic       data_lap;
    logic [1:0] data_head;
  } qstate_t;

  localparam int SLOT_BITS  = $bits(slot_t);
  localparam int STATE_BITS = $bits(qstate_t);
  localparam int WB_BITS    = $clog2(WB_ENTRIES);

  // Carry-save pair of a fit comparison; bit 15 of their sum is set
  // when the buffers hold the payload
  typedef struct packed {
    logic [15:0] carry;
    logic [15:0] sum;
  } csa_t;

  function automatic csa_t compress(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    csa_t result;
    result.sum   = x ^ y ^ z;
    result.carry = {(x[14:0] & y[14:0]) | (x[14:0] & z[14:0]) | (y[14:0] & z[14:0]), 1'b0};
    return result;
  endfunction

  function automatic logic covers(input csa_t pair);
    return pair.sum[15] ^ pair.carry[15] ^ ((16'(pair.sum[14:0]) + 16'(pair.carry[14:0])) > 16'h7FFF);
  endfunction

  // ==================================================================
  // Memory zeroing after reset
  // ==================================================================

  logic       init_active;
  logic [7:0] init_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_word   <= '0;
      init_done   <= 1'b0;
    end
    else if (init_active) begin
      init_word <= init_word + 8'd1;
      if (init_word == 8'hFF) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ==================================================================
  // Pipeline registers
  // ==================================================================

  // t10: packet or queue command between read and precompute
  logic       s10_valid;
  logic       s10_command;
  logic [9:0] s10_queue;
  logic       s10_fwd1;
  logic       s10_fwd2;
  logic       s10_hit;
  qstate_t    s10_hit_state;
  parse_t     s10_parse;
  logic       s10_cmd_enable;
  logic [10:0]      s10_split_blocks;
  logic [10:0]      s10_whole_blocks;
  logic [2:0]       s10_header_blocks;

  // t11: commit
  logic       s11_valid;
  logic       s11_command;
  logic [9:0] s11_queue;
  logic       s11_fwd1;
  qstate_t    s11_state;
  parse_t     s11_parse;
  logic       s11_cmd_enable;
  slot_t [3:0] c11_data;
  slot_t [1:0] c11_header;
  logic [1:0][3:0]       s11_single;
  csa_t [1:0][3:0]       s11_pair;
  csa_t [1:0][3:0]       s11_triple;
  csa_t [1:0]            s11_quad;
  logic                  s11_split_zero;
  logic [3:0][1:0][4:0]  s11_occupancy;
  logic [3:0][1:0]       s11_data_fault;
  logic [1:0][1:0]       s11_header_ready;
  logic [1:0][1:0]       s11_header_fault;
  logic [1:0]            s11_header_fits;
  logic                  s11_split_wanted;
  logic                  s11_device_enable;
  logic [10:0]           s11_return_drop;
  logic [10:0]           s11_return_split;

  // t12: last commit, also the newest write-buffer entry
  logic       cq_valid;
  logic       cq_changed;
  logic [9:0] cq_queue;
  qstate_t    cq_state;
  slot_t [3:0] c12_data;
  slot_t [1:0] c12_header;

  // ==================================================================
  // Queue-state write buffer
  // ==================================================================

  logic    [WB_ENTRIES-1:0]      wb_valid;
  logic    [WB_ENTRIES-1:0][9:0] wb_queue;
  qstate_t [WB_ENTRIES-1:0]      wb_state;
  logic    [3:0][4:0]            wb_count;
  logic    [3:0]                 wb_added;
  logic    [3:0]                 wb_removed;

  // ==================================================================
  // Queue command
  // ==================================================================

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_PROBE,
    CMD_SLOT,
    CMD_PIPE,
    CMD_DRAIN
  } cmd_phase_t;

  cmd_phase_t cmd_phase;
  logic [9:0] cmd_queue;
  logic       cmd_enable;
  logic       cmd_armed;
  logic       cmd_probe_wait;
  logic       cmd_inject;
  logic       cmd_bubble;
  logic [5:0] placed_outstanding;
  logic [5:0] cmd_remaining;

  assign refill_probe = cmd_queue;
  assign cmd_inject   = cmd_phase == CMD_SLOT && !in_valid && !init_active;
  assign cmd_bubble   = cmd_phase == CMD_PROBE && !cmd_probe_wait && !refill_pending;

  // ==================================================================
  // t9: forwarding, write-buffer lookup and memory access
  // ==================================================================

  logic [1:0] in_bank;
  logic [7:0] in_word;
  logic       a_fwd1;
  logic       a_fwd2;
  logic       a_hit;
  qstate_t    a_hit_state;
  logic       read_slots;
  logic       read_state;
  logic [3:0] slot_busy;
  logic [3:0] state_busy;

  assign in_bank = in.queue[1:0];
  assign in_word = in.queue[9:2];

  // A packet whose queue is one or two stages ahead takes that copy and
  // leaves the memories unread. The write buffer and the last commit
  // answer a state read without the memory.
  always_comb begin
    a_fwd1 = (s10_valid || s10_command) && s10_queue == in.queue;
    a_fwd2 = !a_fwd1 && (s11_valid || s11_command) && s11_queue == in.queue;

    a_hit       = 1'b0;
    a_hit_state = '0;
    for (int e = 0; e < WB_ENTRIES; e++) begin
      if (wb_valid[e] && wb_queue[e] == in.queue) begin
        a_hit       = 1'b1;
        a_hit_state = wb_state[e];
      end
    end
    if (cq_valid && cq_queue == in.queue) begin
      a_hit       = 1'b1;
      a_hit_state = cq_state;
    end

    read_slots = in_valid && !a_fwd1 && !a_fwd2;
    read_state = read_slots && !a_hit;

    // A refill takes a bank only when no packet of that bank is at the
    // read, forwarded or not. Waiting for the forwarding compare would
    // put it in front of the copy merge and the fit sums of t10.
    for (int bank = 0; bank < 4; bank++) begin
      slot_busy[bank]  = init_active || (in_valid && in_bank == 2'(bank)) || (cmd_inject && cmd_queue[1:0] == 2'(bank));
      state_busy[bank] = init_active || (read_state && in_bank == 2'(bank));
      fill_done[bank]  = (fill_valid[bank][0] || fill_valid[bank][1]) && !slot_busy[bank];
    end
  end

  assign refill_slot_free = !in_valid;

  // Write-buffer drain, lowest entry of each bank whose state memory
  // is not read this cycle
  logic [3:0]                 drain;
  logic [3:0][WB_ENTRIES-1:0] drain_pick;
  logic [3:0][7:0]            drain_word;
  logic [3:0][STATE_BITS-1:0] drain_state;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic found;

      found             = 1'b0;
      drain_word[bank]  = '0;
      drain_state[bank] = '0;
      for (int e = 0; e < WB_ENTRIES; e++) begin
        drain_pick[bank][e] = wb_valid[e] && wb_queue[e][1:0] == 2'(bank) && !found;
        if (drain_pick[bank][e]) begin
          found = 1'b1;
        end
        drain_word[bank]  = drain_word[bank] | ({8{drain_pick[bank][e]}} & wb_queue[e][9:2]);
        drain_state[bank] = drain_state[bank] | ({STATE_BITS{drain_pick[bank][e]}} & wb_state[e]);
      end
      drain[bank] = found && !state_busy[bank];
    end
  end

  // ==================================================================
  // Memories
  // ==================================================================

  logic [3:0][3:0]       data_enable;
  logic [3:0][3:0]       data_write;
  logic [3:0][3:0][7:0]  data_address;
  logic [3:0][3:0][63:0] data_wdata;
  logic [3:0][1:0]       header_enable;
  logic [3:0][1:0]       header_write;
  logic [3:0][1:0][7:0]  header_address;
  logic [3:0][1:0][63:0] header_wdata;
  logic [3:0]            state_enable;
  logic [3:0]            state_write;
  logic [3:0][7:0]       state_address;
  logic [3:0][31:0]      state_wdata;

  // Only the slot fields and the state bits of a word are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0][63:0] data_rdata;
  logic [3:0][1:0][63:0] header_rdata;
  logic [3:0][31:0]      state_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic       read_hit;
      logic       state_hit;
      logic       cmd_hit;
      logic [7:0] write_word;

      read_hit   = read_slots && in_bank == 2'(bank);
      state_hit  = read_state && in_bank == 2'(bank);
      cmd_hit    = cmd_inject && cmd_queue[1:0] == 2'(bank);
      write_word = cmd_hit ? cmd_queue[9:2] : fill_word[bank];

      for (int slot = 0; slot < 4; slot++) begin
        logic fill_hit;

        fill_hit = fill_done[bank] && fill_valid[bank][0] && fill_slot[bank][0] == 2'(slot);
        data_enable[bank][slot]  = init_active || read_hit || cmd_hit || fill_hit;
        data_write[bank][slot]   = init_active || cmd_hit || fill_hit;
        data_address[bank][slot] = init_active ? init_word : (read_hit ? in_word : write_word);
        data_wdata[bank][slot]   = (init_active || cmd_hit) ? '0 : 64'(fill_data[bank][0]);
      end

      for (int slot = 0; slot < 2; slot++) begin
        logic fill_hit;

        fill_hit = fill_done[bank] && fill_valid[bank][1] && fill_slot[bank][1] == 2'(slot);
        header_enable[bank][slot]  = init_active || read_hit || cmd_hit || fill_hit;
        header_write[bank][slot]   = init_active || cmd_hit || fill_hit;
        header_address[bank][slot] = init_active ? init_word : (read_hit ? in_word : write_word);
        header_wdata[bank][slot]   = (init_active || cmd_hit) ? '0 : 64'(fill_data[bank][1]);
      end

      state_enable[bank]  = init_active || state_hit || drain[bank];
      state_write[bank]   = init_active || drain[bank];
      state_address[bank] = init_active ? init_word : (state_hit ? in_word : drain_word[bank]);
      state_wdata[bank]   = init_active ? '0 : 32'(drain_state[bank]);
    end
  end

  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_0_0 (.clk(clk), .enable(data_enable[0][0]), .write(data_write[0][0]), .address(data_address[0][0]), .write_data(data_wdata[0][0]), .read_data(data_rdata[0][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_0_1 (.clk(clk), .enable(data_enable[0][1]), .write(data_write[0][1]), .address(data_address[0][1]), .write_data(data_wdata[0][1]), .read_data(data_rdata[0][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_0_2 (.clk(clk), .enable(data_enable[0][2]), .write(data_write[0][2]), .address(data_address[0][2]), .write_data(data_wdata[0][2]), .read_data(data_rdata[0][2]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_0_3 (.clk(clk), .enable(data_enable[0][3]), .write(data_write[0][3]), .address(data_address[0][3]), .write_data(data_wdata[0][3]), .read_data(data_rdata[0][3]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_1_0 (.clk(clk), .enable(data_enable[1][0]), .write(data_write[1][0]), .address(data_address[1][0]), .write_data(data_wdata[1][0]), .read_data(data_rdata[1][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_1_1 (.clk(clk), .enable(data_enable[1][1]), .write(data_write[1][1]), .address(data_address[1][1]), .write_data(data_wdata[1][1]), .read_data(data_rdata[1][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_1_2 (.clk(clk), .enable(data_enable[1][2]), .write(data_write[1][2]), .address(data_address[1][2]), .write_data(data_wdata[1][2]), .read_data(data_rdata[1][2]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_1_3 (.clk(clk), .enable(data_enable[1][3]), .write(data_write[1][3]), .address(data_address[1][3]), .write_data(data_wdata[1][3]), .read_data(data_rdata[1][3]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_2_0 (.clk(clk), .enable(data_enable[2][0]), .write(data_write[2][0]), .address(data_address[2][0]), .write_data(data_wdata[2][0]), .read_data(data_rdata[2][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_2_1 (.clk(clk), .enable(data_enable[2][1]), .write(data_write[2][1]), .address(data_address[2][1]), .write_data(data_wdata[2][1]), .read_data(data_rdata[2][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_2_2 (.clk(clk), .enable(data_enable[2][2]), .write(data_write[2][2]), .address(data_address[2][2]), .write_data(data_wdata[2][2]), .read_data(data_rdata[2][2]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_2_3 (.clk(clk), .enable(data_enable[2][3]), .write(data_write[2][3]), .address(data_address[2][3]), .write_data(data_wdata[2][3]), .read_data(data_rdata[2][3]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_3_0 (.clk(clk), .enable(data_enable[3][0]), .write(data_write[3][0]), .address(data_address[3][0]), .write_data(data_wdata[3][0]), .read_data(data_rdata[3][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_3_1 (.clk(clk), .enable(data_enable[3][1]), .write(data_write[3][1]), .address(data_address[3][1]), .write_data(data_wdata[3][1]), .read_data(data_rdata[3][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_3_2 (.clk(clk), .enable(data_enable[3][2]), .write(data_write[3][2]), .address(data_address[3][2]), .write_data(data_wdata[3][2]), .read_data(data_rdata[3][2]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_data_ram_3_3 (.clk(clk), .enable(data_enable[3][3]), .write(data_write[3][3]), .address(data_address[3][3]), .write_data(data_wdata[3][3]), .read_data(data_rdata[3][3]));

  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_0_0 (.clk(clk), .enable(header_enable[0][0]), .write(header_write[0][0]), .address(header_address[0][0]), .write_data(header_wdata[0][0]), .read_data(header_rdata[0][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_0_1 (.clk(clk), .enable(header_enable[0][1]), .write(header_write[0][1]), .address(header_address[0][1]), .write_data(header_wdata[0][1]), .read_data(header_rdata[0][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_1_0 (.clk(clk), .enable(header_enable[1][0]), .write(header_write[1][0]), .address(header_address[1][0]), .write_data(header_wdata[1][0]), .read_data(header_rdata[1][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_1_1 (.clk(clk), .enable(header_enable[1][1]), .write(header_write[1][1]), .address(header_address[1][1]), .write_data(header_wdata[1][1]), .read_data(header_rdata[1][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_2_0 (.clk(clk), .enable(header_enable[2][0]), .write(header_write[2][0]), .address(header_address[2][0]), .write_data(header_wdata[2][0]), .read_data(header_rdata[2][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_2_1 (.clk(clk), .enable(header_enable[2][1]), .write(header_write[2][1]), .address(header_address[2][1]), .write_data(header_wdata[2][1]), .read_data(header_rdata[2][1]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_3_0 (.clk(clk), .enable(header_enable[3][0]), .write(header_write[3][0]), .address(header_address[3][0]), .write_data(header_wdata[3][0]), .read_data(header_rdata[3][0]));
  rxe_sram_sp #(.WORDS(256), .BITS(64)) u_header_ram_3_1 (.clk(clk), .enable(header_enable[3][1]), .write(header_write[3][1]), .address(header_address[3][1]), .write_data(header_wdata[3][1]), .read_data(header_rdata[3][1]));

  rxe_sram_sp #(.WORDS(256), .BITS(32)) u_state_ram_0 (.clk(clk), .enable(state_enable[0]), .write(state_write[0]), .address(state_address[0]), .write_data(state_wdata[0]), .read_data(state_rdata[0]));
  rxe_sram_sp #(.WORDS(256), .BITS(32)) u_state_ram_1 (.clk(clk), .enable(state_enable[1]), .write(state_write[1]), .address(state_address[1]), .write_data(state_wdata[1]), .read_data(state_rdata[1]));
  rxe_sram_sp #(.WORDS(256), .BITS(32)) u_state_ram_2 (.clk(clk), .enable(state_enable[2]), .write(state_write[2]), .address(state_address[2]), .write_data(state_wdata[2]), .read_data(state_rdata[2]));
  rxe_sram_sp #(.WORDS(256), .BITS(32)) u_state_ram_3 (.clk(clk), .enable(state_enable[3]), .write(state_write[3]), .address(state_address[3]), .write_data(state_wdata[3]), .read_data(state_rdata[3]));

  // ==================================================================
  // t9: packet constants
  // ==================================================================

  // Blocks needed for the payload when split, ceil((L - S) / 64), and
  // when whole, ceil((20 + L) / 64); header blocks ceil((20 + S) / 64)
  logic [10:0] a_split_blocks;
  logic [10:0] a_whole_blocks;
  logic [2:0]  a_header_blocks;

  always_comb begin
    a_split_blocks  = {1'b0, in.parse.length[15:6]} - {9'b0, in.parse.split_offset[7:6]}
                    + 11'(in.parse.length[5:0] > in.parse.split_offset[5:0]);
    a_whole_blocks  = 11'((17'(in.parse.length) + 17'd83) >> 6);
    a_header_blocks = 3'((9'(in.parse.split_offset) + 9'd83) >> 6);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s10_valid   <= 1'b0;
      s10_command <= 1'b0;
    end
    else begin
      s10_valid   <= in_valid;
      s10_command <= cmd_inject;
    end
  end

  always_ff @(posedge clk) begin
    s10_queue         <= cmd_inject ? cmd_queue : in.queue;
    s10_fwd1          <= a_fwd1;
    s10_fwd2          <= a_fwd2;
    s10_hit           <= a_hit;
    s10_hit_state     <= a_hit_state;
    s10_parse         <= in.parse;
    s10_cmd_enable    <= cmd_enable;
    s10_split_blocks  <= a_split_blocks;
    s10_whole_blocks  <= a_whole_blocks;
    s10_header_blocks <= a_header_blocks;
  end

  // ==================================================================
  // t10: slot copy and fit precompute
  // ==================================================================

  // The copy comes from the memory, or from the packet ahead on the same
  // queue, with any refill written to this queue in this cycle merged
  // in. A queue command's copy is all zero.
  logic [1:0]  s10_bank;
  slot_t [3:0] v10_data;
  slot_t [1:0] v10_header;
  qstate_t     v10_state;

  assign s10_bank = s10_queue[1:0];

  always_comb begin
    logic fill_here;

    fill_here = fill_done[s10_bank] && fill_word[s10_bank] == s10_queue[9:2];

    for (int slot = 0; slot < 4; slot++) begin
      if (s10_command) begin
        v10_data[slot] = '0;
      end
      else if (fill_here && fill_valid[s10_bank][0] && fill_slot[s10_bank][0] == 2'(slot)) begin
        v10_data[slot] = fill_data[s10_bank][0];
      end
      else if (s10_fwd1) begin
        v10_data[slot] = c11_data[slot];
      end
      else if (s10_fwd2) begin
        v10_data[slot] = c12_data[slot];
      end
      else begin
        v10_data[slot] = data_rdata[s10_bank][slot][SLOT_BITS-1:0];
      end
    end

    for (int slot = 0; slot < 2; slot++) begin
      if (s10_command) begin
        v10_header[slot] = '0;
      end
      else if (fill_here && fill_valid[s10_bank][1] && fill_slot[s10_bank][1] == 2'(slot)) begin
        v10_header[slot] = fill_data[s10_bank][1];
      end
      else if (s10_fwd1) begin
        v10_header[slot] = c11_header[slot];
      end
      else if (s10_fwd2) begin
        v10_header[slot] = c12_header[slot];
      end
      else begin
        v10_header[slot] = header_rdata[s10_bank][slot][SLOT_BITS-1:0];
      end
    end

    if (s10_fwd2) begin
      v10_state = cq_state;
    end
    else if (s10_hit) begin
      v10_state = s10_hit_state;
    end
    else begin
      v10_state = state_rdata[s10_bank][STATE_BITS-1:0];
    end
  end

  // Carry-save sums of the lengths of 2, 3 and 4 buffers from each data
  // head, for the whole and the split payload. A test for k buffers adds
  // 2^15 + k - blocks to the k lengths less one, so bit 15 of the sum is
  // the answer. That limit enters last because it takes an adder of its
  // own; the carries are resolved in the commit cycle, ahead of the
  // selection by the queue state.
  logic [1:0][3:0][15:0] v10_limit;
  logic [3:0][15:0]      v10_length;
  csa_t [3:0]            v10_three;
  csa_t                  v10_four;
  csa_t [1:0][3:0]       v10_pair;
  csa_t [1:0][3:0]       v10_triple;
  csa_t [1:0]            v10_quad;

  always_comb begin
    csa_t first;

    for (int k = 0; k < 4; k++) begin
      v10_limit[0][k] = 16'(32768 + k + 1) - 16'(s10_whole_blocks);
      v10_limit[1][k] = 16'(32768 + k + 1) - 16'(s10_split_blocks);
    end

    for (int slot = 0; slot < 4; slot++) begin
      v10_length[slot] = 16'(v10_data[slot].blocks_m1);
    end

    for (int head = 0; head < 4; head++) begin
      v10_three[head] = compress(v10_length[head], v10_length[(head + 1) % 4], v10_length[(head + 2) % 4]);
    end
    first    = compress(v10_length[0], v10_length[1], v10_length[2]);
    v10_four = compress(first.sum, first.carry, v10_length[3]);

    for (int mode = 0; mode < 2; mode++) begin
      for (int head = 0; head < 4; head++) begin
        v10_pair[mode][head]   = compress(v10_length[head], v10_length[(head + 1) % 4], v10_limit[mode][1]);
        v10_triple[mode][head] = compress(v10_three[head].sum, v10_three[head].carry, v10_limit[mode][2]);
      end
      v10_quad[mode] = compress(v10_four.sum, v10_four.carry, v10_limit[mode][3]);
    end
  end

  // Occupancy as a one-hot count of available positions, and lap
  // faults, for every data head and lap; header position 0 and faults
  // for every header head and lap
  logic [3:0][1:0][4:0] v10_occupancy;
  logic [3:0][1:0]      v10_data_fault;
  logic [1:0][1:0]      v10_header_ready;
  logic [1:0][1:0]      v10_header_fault;
  logic [1:0]           v10_header_fits;

  always_comb begin
    for (int head = 0; head < 4; head++) begin
      for (int lap = 0; lap < 2; lap++) begin
        logic [3:0] available;
        logic       gap;

        for (int k = 0; k < 4; k++) begin
          if (head + k < 4) begin
            available[k] = v10_data[head + k].lap == lap[0];
          end
          else begin
            available[k] = v10_data[head + k - 4].lap != lap[0];
          end
        end

        v10_occupancy[head][lap] = '0;
        if (!available[0]) begin
          v10_occupancy[head][lap][0] = 1'b1;
        end
        else if (!available[1]) begin
          v10_occupancy[head][lap][1] = 1'b1;
        end
        else if (!available[2]) begin
          v10_occupancy[head][lap][2] = 1'b1;
        end
        else if (!available[3]) begin
          v10_occupancy[head][lap][3] = 1'b1;
        end
        else begin
          v10_occupancy[head][lap][4] = 1'b1;
        end

        gap = 1'b0;
        v10_data_fault[head][lap] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (gap && available[k]) begin
            v10_data_fault[head][lap] = 1'b1;
          end
          if (!available[k]) begin
            gap = 1'b1;
          end
        end
      end
    end

    for (int lap = 0; lap < 2; lap++) begin
      v10_header_ready[0][lap] = v10_header[0].lap == lap[0];
      v10_header_fault[0][lap] = v10_header[0].lap != lap[0] && v10_header[1].lap == lap[0];
      v10_header_ready[1][lap] = v10_header[1].lap == lap[0];
      v10_header_fault[1][lap] = v10_header[1].lap != lap[0] && v10_header[0].lap != lap[0];
    end

    for (int slot = 0; slot < 2; slot++) begin
      v10_header_fits[slot] = v10_header[slot].blocks_m1 >= 12'(s10_header_blocks) - 12'd1;
    end
  end

  // Device settings and admission returns. W(L) is the whole payload's
  // blocks plus one.
  logic        v10_device_enable;
  logic [10:0] v10_return_drop;
  logic [10:0] v10_return_split;

  assign v10_device_enable = dev_cfg[s10_parse.device].enable;
  assign v10_return_drop  = s10_whole_blocks + 11'd1;
  assign v10_return_split = v10_return_drop - 11'(s10_header_blocks) - s10_split_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      s11_valid   <= 1'b0;
      s11_command <= 1'b0;
    end
    else begin
      s11_valid   <= s10_valid;
      s11_command <= s10_command;
    end
  end

  always_ff @(posedge clk) begin
    s11_queue         <= s10_queue;
    s11_fwd1          <= s10_fwd1;
    s11_state         <= v10_state;
    s11_parse         <= s10_parse;
    s11_cmd_enable    <= s10_cmd_enable;
    c11_data          <= v10_data;
    c11_header        <= v10_header;
    for (int mode = 0; mode < 2; mode++) begin
      for (int head = 0; head < 4; head++) begin
        s11_single[mode][head] <= covers(compress(v10_length[head], v10_limit[mode][0], '0));
      end
    end
    s11_pair          <= v10_pair;
    s11_triple        <= v10_triple;
    s11_quad          <= v10_quad;
    s11_split_zero    <= s10_split_blocks == '0;
    s11_occupancy     <= v10_occupancy;
    s11_data_fault    <= v10_data_fault;
    s11_header_ready  <= v10_header_ready;
    s11_header_fault  <= v10_header_fault;
    s11_header_fits   <= v10_header_fits;
    s11_split_wanted  <= s10_parse.split_offset != '0;
    s11_device_enable <= v10_device_enable;
    s11_return_drop   <= v10_return_drop;
    s11_return_split  <= v10_return_split;
  end

  // ==================================================================
  // t11: commit
  // ==================================================================

  // Fit, buffer count and the next data head for every head, lap and
  // mode depend on the packet and its slots only. The state, forwarded
  // from the last commit or read, then only selects among them.
  logic [1:0][3:0][4:0] t11_covers;
  logic [1:0][3:0][2:0] t11_count;
  logic [1:0][3:0][2:0] t11_buffers;
  logic [1:0][3:0][1:0] t11_next_head;
  logic [1:0][3:0]      t11_wrap;
  logic [1:0][3:0][1:0] t11_ready;

  always_comb begin
    for (int mode = 0; mode < 2; mode++) begin
      for (int head = 0; head < 4; head++) begin
        logic [2:0] head_sum;

        t11_covers[mode][head][0] = mode == 1 && s11_split_zero;
        t11_covers[mode][head][1] = s11_single[mode][head];
        t11_covers[mode][head][2] = covers(s11_pair[mode][head]);
        t11_covers[mode][head][3] = covers(s11_triple[mode][head]);
        t11_covers[mode][head][4] = covers(s11_quad[mode]);

        if (t11_covers[mode][head][0]) begin
          t11_count[mode][head] = 3'd0;
        end
        else if (t11_covers[mode][head][1]) begin
          t11_count[mode][head] = 3'd1;
        end
        else if (t11_covers[mode][head][2]) begin
          t11_count[mode][head] = 3'd2;
        end
        else if (t11_covers[mode][head][3]) begin
          t11_count[mode][head] = 3'd3;
        end
        else begin
          t11_count[mode][head] = 3'd4;
        end

        t11_buffers[mode][head]   = t11_count[mode][head] + 3'(mode);
        head_sum                  = 3'(head) + t11_count[mode][head];
        t11_next_head[mode][head] = head_sum[1:0];
        t11_wrap[mode][head]      = head_sum[2];

        for (int lap = 0; lap < 2; lap++) begin
          t11_ready[mode][head][lap] = |(t11_covers[mode][head] & s11_occupancy[head][lap]) && !s11_data_fault[head][lap];
        end
      end
    end
  end

  qstate_t    state_in;
  qstate_t    state_next;
  logic       split;
  logic       ready;
  logic [2:0] count;
  logic       fault;
  logic       drop_disabled;
  logic       drop_protocol;
  logic       drop_no_buffer;
  logic       placed;
  logic       changed;

  always_comb begin
    state_in = s11_fwd1 ? cq_state : s11_state;

    split = s11_split_wanted
         && s11_header_ready[state_in.header_head][state_in.header_lap]
         && s11_header_fits[state_in.header_head];
    ready = t11_ready[split][state_in.data_head][state_in.data_lap];
    count = t11_count[split][state_in.data_head];
    fault = s11_data_fault[state_in.data_head][state_in.data_lap]
         || s11_header_fault[state_in.header_head][state_in.header_lap];

    drop_disabled  = !s11_device_enable || !state_in.enable;
    drop_protocol  = !drop_disabled && fault;
    drop_no_buffer = !drop_disabled && !fault && !ready;
    placed         = !drop_disabled && !fault && ready;

    state_next = state_in;
    if (s11_command) begin
      state_next.enable      = s11_cmd_enable;
      state_next.header_lap  = 1'b1;
      state_next.header_head = 1'b0;
      state_next.data_lap    = 1'b1;
      state_next.data_head   = 2'd0;
    end
    else if (placed) begin
      state_next.data_head   = t11_next_head[split][state_in.data_head];
      state_next.data_lap    = state_in.data_lap ^ t11_wrap[split][state_in.data_head];
      state_next.header_head = state_in.header_head ^ split;
      state_next.header_lap  = state_in.header_lap ^ (split && state_in.header_head);
    end
    else if (drop_protocol) begin
      state_next.enable = 1'b0;
    end

    changed = s11_command || (s11_valid && (placed || drop_protocol));
  end

  // ==================================================================
  // t12: placement, events and the last commit
  // ==================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid        <= 1'b0;
      admit_return_valid <= 1'b0;
      ev_disabled_valid  <= 1'b0;
      ev_no_buffer_valid <= 1'b0;
      ev_protocol_valid  <= 1'b0;
      cq_valid           <= 1'b0;
      cq_changed         <= 1'b0;
    end
    else begin
      place_valid        <= s11_valid;
      admit_return_valid <= s11_valid;
      ev_disabled_valid  <= s11_valid && drop_disabled;
      ev_no_buffer_valid <= s11_valid && drop_no_buffer;
      ev_protocol_valid  <= s11_valid && drop_protocol;
      cq_valid           <= s11_valid || s11_command;
      cq_changed         <= changed;
    end
  end

  always_ff @(posedge clk) begin
    place.drop           <= !placed;
    place.device         <= s11_parse.device;
    place.queue          <= s11_queue;
    place.length         <= s11_parse.length;
    place.split_offset   <= split ? s11_parse.split_offset : '0;
    place.report         <= s11_parse.report_enable ? s11_parse.report : '0;
    place.hash           <= s11_parse.report_enable ? s11_parse.hash : '0;
    place.num_buffers    <= t11_buffers[split][state_in.data_head];
    place.header_slot    <= split && state_in.header_head;
    place.header_address <= c11_header[state_in.header_head].address;
    place.data_slot      <= state_in.data_head;
    place.data_count     <= count;
    for (int k = 0; k < 4; k++) begin
      place.data_address[k]   <= c11_data[2'(state_in.data_head + 2'(k))].address;
      place.data_blocks_m1[k] <= c11_data[2'(state_in.data_head + 2'(k))].blocks_m1;
    end

    admit_return_beats <= !placed ? s11_return_drop : (split ? s11_return_split : 11'd1);

    ev_disabled_device  <= s11_parse.device;
    ev_no_buffer_device <= s11_parse.device;
    ev_protocol_device  <= s11_parse.device;

    cq_queue <= s11_queue;
    cq_state <= state_next;
  end

  // The copy of the last commit, with any refill of this cycle merged in,
  // for a packet of the same queue two stages behind
  always_ff @(posedge clk) begin
    logic [1:0] bank;
    logic       fill_here;

    bank      = s11_queue[1:0];
    fill_here = fill_done[bank] && fill_word[bank] == s11_queue[9:2];

    for (int slot = 0; slot < 4; slot++) begin
      if (fill_here && fill_valid[bank][0] && fill_slot[bank][0] == 2'(slot)) begin
        c12_data[slot] <= fill_data[bank][0];
      end
      else begin
        c12_data[slot] <= c11_data[slot];
      end
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (fill_here && fill_valid[bank][1] && fill_slot[bank][1] == 2'(slot)) begin
        c12_header[slot] <= fill_data[bank][1];
      end
      else begin
        c12_header[slot] <= c11_header[slot];
      end
    end
  end

  // ==================================================================
  // Write-buffer insert and drain
  // ==================================================================

  logic                  wb_insert;
  logic [WB_ENTRIES-1:0] wb_match;
  logic [WB_ENTRIES-1:0] wb_update;
  logic                  wb_match_any;
  logic                  wb_free_found;

  always_comb begin
    logic [WB_BITS-1:0] free_index;

    wb_insert     = cq_valid && cq_changed;
    wb_match_any  = 1'b0;
    wb_free_found = 1'b0;
    free_index    = '0;
    for (int e = WB_ENTRIES - 1; e >= 0; e--) begin
      wb_match[e] = wb_valid[e] && wb_queue[e] == cq_queue;
      if (wb_match[e]) begin
        wb_match_any = 1'b1;
      end
      if (!wb_valid[e]) begin
        wb_free_found = 1'b1;
        free_index    = WB_BITS'(e);
      end
    end

    for (int e = 0; e < WB_ENTRIES; e++) begin
      wb_update[e] = wb_insert && (wb_match_any ? wb_match[e] : (wb_free_found && free_index == WB_BITS'(e)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid   <= '0;
      wb_count   <= '0;
      wb_added   <= '0;
      wb_removed <= '0;
    end
    else begin
      for (int e = 0; e < WB_ENTRIES; e++) begin
        logic drained;

        drained = drain[wb_queue[e][1:0]] && drain_pick[wb_queue[e][1:0]][e];
        if (wb_update[e]) begin
          wb_valid[e] <= 1'b1;
        end
        else if (drained) begin
          wb_valid[e] <= 1'b0;
        end
      end

      // Entries are counted a cycle late; the bubble request adds the
      // entries taken last cycle, so the count it sees is never low
      for (int bank = 0; bank < 4; bank++) begin
        wb_added[bank]   <= wb_insert && !wb_match_any && cq_queue[1:0] == 2'(bank);
        wb_removed[bank] <= drain[bank] && !(wb_insert && |(drain_pick[bank] & wb_match));
        wb_count[bank]   <= wb_count[bank] + 5'(wb_added[bank]) - 5'(wb_removed[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WB_ENTRIES; e++) begin
      if (wb_update[e]) begin
        wb_queue[e] <= cq_queue;
        wb_state[e] <= cq_state;
      end
    end
  end

  // The buffer is sized for the bubble travel; a bank that cannot drain
  // asks for bubbles well before the last entry
  a_wb_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wb_insert && !wb_match_any && !wb_free_found));

  // ==================================================================
  // Bubble requests
  // ==================================================================

  // The need of a bank includes the last commit and the commit in
  // progress, whether or not they coalesce, so it never runs low.
  // Bubbles on the way are counted down by every free state-read slot.
  logic [5:0] in_flight;
  logic [5:0] flight_after;
  logic       want_bubble;

  always_comb begin
    flight_after = in_flight - 6'(!in_valid && in_flight != '0);
    want_bubble  = cmd_bubble;
    for (int bank = 0; bank < 4; bank++) begin
      logic [5:0] need;

      need = 6'(wb_count[bank])
           + 6'(wb_added[bank])
           + 6'(cq_valid && cq_changed && cq_queue[1:0] == 2'(bank))
           + 6'((s11_valid || s11_command) && s11_queue[1:0] == 2'(bank));
      if (need > 6'(WB_FREE) + flight_after) begin
        want_bubble = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight  <= '0;
      bubble_req <= 1'b0;
    end
    else begin
      in_flight  <= flight_after + 6'(want_bubble);
      bubble_req <= want_bubble;
    end
  end

  // ==================================================================
  // Queue command
  // ==================================================================

  // The command waits until no refill of its queue is queued, takes the
  // first free state-read slot, clears the six slots there and sets the
  // state at its commit. Its response waits for the completions of all
  // packets placed before it, so that every buffer it discards is known
  // to be unwritten.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_phase          <= CMD_IDLE;
      cmd_queue          <= '0;
      cmd_enable         <= 1'b0;
      cmd_armed          <= 1'b0;
      cmd_probe_wait     <= 1'b0;
      cmd_remaining      <= '0;
      qcmd_done          <= 1'b0;
      placed_outstanding <= '0;
    end
    else begin
      qcmd_done <= 1'b0;
      if (!qcmd_valid) begin
        cmd_armed <= 1'b1;
      end

      placed_outstanding <= placed_outstanding + 6'(place_valid && !place.drop) - 6'(cpl_done);

      case (cmd_phase)
        CMD_IDLE: begin
          if (qcmd_valid && cmd_armed && init_done) begin
            cmd_queue      <= qcmd_queue;
            cmd_enable     <= qcmd_enable;
            cmd_armed      <= 1'b0;
            cmd_probe_wait <= 1'b1;
            cmd_phase      <= CMD_PROBE;
          end
        end
        CMD_PROBE: begin
          cmd_probe_wait <= 1'b0;
          if (cmd_bubble) begin
            cmd_phase <= CMD_SLOT;
          end
        end
        CMD_SLOT: begin
          if (cmd_inject) begin
            cmd_phase <= CMD_PIPE;
          end
        end
        CMD_PIPE: begin
          if (s11_command) begin
            cmd_remaining <= placed_outstanding + 6'(place_valid && !place.drop) - 6'(cpl_done);
            cmd_phase     <= CMD_DRAIN;
          end
        end
        CMD_DRAIN: begin
          if (cmd_remaining == '0) begin
            qcmd_done <= 1'b1;
            cmd_phase <= CMD_IDLE;
          end
          else begin
            cmd_remaining <= cmd_remaining - 6'(cpl_done);
          end
        end
        default: begin
          cmd_phase <= CMD_IDLE;
        end
      endcase
    end
  end

endmodule
