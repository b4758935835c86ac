// ------------------------------------------------------------------
// rxe_ingress.sv    stream intake, header window and lane dispatch
// ------------------------------------------------------------------

module rxe_ingress
  import rxe_pkg::*;
#(
  parameter int LANES       = 2,
  parameter int PACKETS_MAX = 12,
  // Write beats owed ahead of a first beat, at most. The owed count
  // lags a taken first beat by three cycles and a port acceptance by
  // four, which lets a few short frames past the limit.
  parameter int ADMIT_BEATS = 32
) (
  input  logic                   clk,
  input  logic                   rst,

  // Ingress stream
  input  logic                   rx_tvalid,
  output logic                   rx_tready,
  input  logic [511:0]           rx_tdata,
  input  logic [63:0]            rx_tkeep,
  input  logic                   rx_tlast,
  input  logic [20:0]            rx_tuser,

  input  dev_cfg_t [DEVICES-1:0] dev_cfg,
  input  logic                   core_ready,

  // Parse lanes
  output logic [LANES-1:0]       lane_load,
  output logic [1023:176]        lane_window,
  output logic [4:0]             lane_device,
  output logic [15:0]            lane_length,
  output logic [8:0]             lane_hash_types,
  output logic                   lane_split_enable,
  output logic                   lane_report_enable,
  output logic [319:0]           lane_key,

  // First classification of the window, from frame bytes 12 to 63
  output logic [2:0]             lane_network,
  output logic                   lane_ipv4,
  output logic                   lane_ipv4_tcp,
  output logic                   lane_ipv4_udp,
  output logic [5:0]             lane_ipv4_slot,
  output logic                   lane_ipv6,
  output logic [4:0]             lane_next0,
  output logic [3:0]             lane_next1,
  output logic [23:7]            lane_extension2,
  output logic [13:0]            lane_option_start,
  output logic [1:0]             lane_option_header,

  // Staging
  output logic                   stage_valid,
  output logic [511:0]           stage_data,
  input  logic                   stage_ready,

  // Key writes
  input  logic                   key_wr_valid,
  input  logic [4:0]             key_wr_device,
  input  logic [319:0]           key_wr_data,
  output logic                   key_wr_done,

  // Bubbles and admission
  input  logic [2:0]             bubble_req,
  input  logic                   admit_return_valid,
  input  logic [10:0]            admit_return_beats,
  input  logic [1:0]             admit_accepted_beats,
  input  logic [1:0]             admit_packets_done,

  // Counter events
  output logic                   ev_rx_valid,
  output logic [4:0]             ev_rx_device,
  output logic                   ev_framing_valid,
  output logic [4:0]             ev_framing_device,

  output logic                   init_done
);

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [20:0]  user;
  } beat_t;

  localparam logic [7:0] NEXT_HOP     = 8'd0;
  localparam logic [7:0] NEXT_TCP     = 8'd6;
  localparam logic [7:0] NEXT_UDP     = 8'd17;
  localparam logic [7:0] NEXT_ROUTING = 8'd43;
  localparam logic [7:0] NEXT_OPTIONS = 8'd60;

  function automatic logic [511:0] byte_expand(input logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  // Bytes 0 to count-1 of a beat, all 64 for a count of 0
  function automatic logic [63:0] tail_mask(input logic [5:0] count);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = count == 6'd0 || 6'(i) < count;
    end
    return mask;
  endfunction

  // Bytes 0 to count-1 of a beat, none for a count of 0
  function automatic logic [63:0] run_mask(input logic [5:0] count);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = 6'(i) < count;
    end
    return mask;
  endfunction

  // a + b + carry in two halves of 6 bits, the upper half formed for
  // both carries, so no sum is a 12-bit chain
  function automatic logic [11:0] sum_split(input logic [11:0] a, input logic [11:0] b, input logic carry);
    logic [6:0] low;
    logic [5:0] high_carry;
    logic [5:0] high_clear;
    low        = {1'b0, a[5:0]} + {1'b0, b[5:0]} + 7'(carry);
    high_carry = a[11:6] + b[11:6] + 6'd1;
    high_clear = a[11:6] + b[11:6];
    return {low[6] ? high_carry : high_clear, low[5:0]};
  endfunction

  // ==================================================================
  // Local reset and registered inputs
  // ==================================================================

  logic         local_reset;
  logic [2:0]   bubble_request;
  logic         return_valid;
  logic [10:0]  return_beats;
  logic [1:0]   accepted_beats;
  logic [1:0]   packets_done;
  logic         core_open;
  logic         key_request;

  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      bubble_request <= '0;
      return_valid   <= 1'b0;
      accepted_beats <= '0;
      packets_done   <= '0;
      core_open      <= 1'b0;
      key_request    <= 1'b0;
    end
    else begin
      bubble_request <= bubble_req;
      return_valid   <= admit_return_valid;
      accepted_beats <= admit_accepted_beats;
      packets_done   <= admit_packets_done;
      core_open      <= core_ready;
      key_request    <= key_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_beats <= admit_return_beats;
  end

  // ==================================================================
  // Input skid buffer
  // ==================================================================

  // Two entries used in turn. rx_tready is decided a cycle ahead from
  // the entry count, so an entry takes the port's beat whenever it is
  // empty and the valid bits alone follow the handshake.
  beat_t [1:0] entry;
  logic  [1:0] entry_valid;
  logic  [1:0] entry_first;
  logic  [1:0] entry_window;
  logic  [1:0] entry_pad;
  logic        write_slot;
  logic        read_slot;
  logic        read_slot_control;
  logic        take;
  logic        port_first;
  logic        port_window;
  logic        port_early;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!entry_valid[i]) begin
        entry[i].data   <= rx_tdata & byte_expand(rx_tkeep);
        entry[i].keep   <= rx_tkeep;
        entry[i].last   <= rx_tlast;
        entry[i].user   <= rx_tuser;
        entry_first[i]  <= port_first;
        entry_window[i] <= port_window;
        entry_pad[i]    <= port_early;
      end
    end
  end

  // Reset and every term but rx_tvalid are formed from registers, so
  // the port meets them in one gate
  logic [1:0] entry_arm;
  logic [1:0] entry_hold;
  logic       write_slot_move;
  logic       write_slot_hold;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      entry_arm[i]  = rx_tready && write_slot == 1'(i) && !local_reset;
      entry_hold[i] = entry_valid[i] && !(take && read_slot_control == 1'(i)) && !local_reset;
    end
    write_slot_move = !write_slot && rx_tready && !local_reset;
    write_slot_hold = write_slot && !rx_tready && !local_reset;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      entry_valid[i] <= (rx_tvalid && entry_arm[i]) || entry_hold[i];
    end
    write_slot <= rx_tvalid ? (write_slot_move || write_slot_hold) : (write_slot && !local_reset);
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_slot         <= 1'b0;
      read_slot_control <= 1'b0;
    end
    else begin
      read_slot         <= read_slot ^ take;
      read_slot_control <= read_slot_control ^ take;
    end
  end

  // The data select drives some 600 multiplexers, so the frame fields
  // that the decision reads have a select of their own
  beat_t head;
  logic  head_valid;

  assign head.data  = read_slot ? entry[1].data : entry[0].data;
  assign head.keep  = read_slot ? entry[1].keep : entry[0].keep;
  assign head.last  = read_slot_control ? entry[1].last : entry[0].last;
  assign head.user  = read_slot_control ? entry[1].user : entry[0].user;
  assign head_valid = entry_valid[read_slot_control];

  // ==================================================================
  // Frame position at the port
  // ==================================================================

  // Only used to forecast what the next beat is: a frame start, the
  // beat that completes a window, or one that ends its frame early. The
  // handshake is registered as it arrives and folded into the frame
  // position a cycle later, with the flags for both outcomes of the
  // last cycle formed ahead, so no port reaches the arithmetic.
  logic         seen_accept;
  logic         seen_last;
  logic [15:0]  seen_length;
  logic         seen_long;
  logic         before_first;
  logic         before_second;
  logic         port_second;
  logic         port_long;
  logic [11:0]  before_left;
  logic         before_at_last;
  logic         before_next_last;
  logic [11:0]  port_left_next;
  logic         two_beats;
  logic         expected_last;

  always_ff @(posedge clk) begin
    seen_accept <= rx_tvalid && rx_tready && !local_reset;
  end

  always_ff @(posedge clk) begin
    seen_last   <= rx_tlast;
    seen_length <= rx_tuser[20:5];
    seen_long   <= port_long;
  end

  // Beats left after the next one, counted from the one just seen
  always_comb begin
    port_left_next = before_left;
    if (seen_accept && before_first) begin
      port_left_next = sum_split(12'(seen_length[15:6]), 12'hFFE, |seen_length[5:0]);
    end
    else if (seen_accept && !before_left[11]) begin
      port_left_next = sum_split(before_left, 12'hFFF, 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      before_first  <= 1'b1;
      before_second <= 1'b0;
    end
    else begin
      before_second <= port_second;
      if (seen_accept) begin
        before_first <= seen_last;
      end
    end
  end

  // The flags step with the count: one beat on, the next beat is last
  // when the one after was, and the one after when two were left
  logic at_last_next;
  logic next_last_next;

  always_comb begin
    at_last_next   = before_at_last;
    next_last_next = before_next_last;
    if (seen_accept && before_first) begin
      at_last_next   = seen_length <= 16'd128;
      next_last_next = seen_length <= 16'd192;
    end
    else if (seen_accept) begin
      at_last_next   = before_next_last;
      next_last_next = before_left[11] || before_left <= 12'd2;
    end
  end

  always_ff @(posedge clk) begin
    before_left      <= port_left_next;
    before_at_last   <= at_last_next;
    before_next_last <= next_last_next;
  end

  // The beat at the port now starts a frame, is beat 1 of a frame
  // longer than 64 bytes, or is the last that L gives (or one past it)
  assign two_beats   = seen_length <= 16'd128;
  assign port_first  = seen_accept ? seen_last : before_first;
  assign port_second = seen_accept ? before_first && !seen_last && seen_long : before_second;
  assign port_long   = |rx_tuser[20:12] || (rx_tuser[11] && |rx_tuser[10:5]);

  always_comb begin
    if (!seen_accept) begin
      expected_last = before_at_last;
    end
    else if (before_first) begin
      expected_last = two_beats;
    end
    else begin
      expected_last = before_next_last;
    end
  end

  // A beat completes its window when it is a first beat of 64 bytes or
  // fewer or beat 1 of a longer frame. A tlast before the last beat
  // that L gives makes the ingress pad the frame.
  assign port_window = port_first ? !port_long : port_second;
  assign port_early  = rx_tlast && (port_first ? port_long : !expected_last);

  // ==================================================================
  // Beat at hand
  // ==================================================================

  // Frame state of the beat at hand: staged beats left (this one
  // included), 64-byte blocks of L left, and flags of both formed when
  // they are written.
  logic        frame_active;
  logic        pad_active;
  logic [4:0]  frame_device;
  logic [15:0] frame_length;
  logic [10:0] frame_left;
  logic        frame_staged;
  logic        frame_staged_last;
  logic [11:0] frame_high;
  logic        frame_high_zero;
  logic        frame_high_one;
  logic        frame_second;

  logic         first;
  logic         first_at_hand;
  logic [15:0]  head_length;
  logic [15:0]  length;
  logic [4:0]   device;
  logic         staged;
  logic         staged_last;
  logic         staging_end;
  logic         completes;
  logic [63:0]  byte_mask;
  logic [511:0] beat_data;

  assign head_length   = head.user[20:5];
  assign first         = !frame_active && !pad_active;
  assign first_at_hand = first && head_valid;
  assign length        = first ? head_length : frame_length;
  assign device        = first ? head.user[4:0] : frame_device;

  // Byte masks of a first beat in either entry and of a later beat are
  // formed from registers, and the entry select comes after them, so
  // that it does not pass through the length compares.
  logic [1:0][63:0] first_mask;
  logic [1:0][63:0] first_run;
  logic [63:0]      frame_mask;

  for (genvar i = 0; i < 2; i++) begin : g_entry_mask
    logic [15:0] entry_length;

    assign entry_length  = entry[i].user[20:5];
    assign first_mask[i] = (entry_length == 16'd0) ? '0 :
                           (entry_length <= 16'd64) ? tail_mask(entry_length[5:0]) : '1;
    assign first_run[i]  = run_mask(entry_length[5:0]);
  end

  assign frame_mask = !frame_staged     ? '0 :
                      frame_staged_last ? tail_mask(frame_length[5:0]) : '1;

  always_comb begin
    if (first) begin
      staged      = head_length != 16'd0;
      staged_last = head_length != 16'd0 && head_length <= 16'd64;
      completes   = head_length <= 16'd64;
    end
    else begin
      staged      = frame_staged;
      staged_last = frame_staged_last;
      completes   = frame_second && frame_staged;
    end
    staging_end = !staged || staged_last;
    byte_mask   = first ? first_mask[read_slot_control] : frame_mask;
    if (pad_active) begin
      beat_data = '0;
    end
    else begin
      beat_data = head.data & byte_expand(byte_mask);
    end
  end

  // ==================================================================
  // Take and dispatch decision
  // ==================================================================

  logic [4:0] in_flight;
  logic       admit_room;
  logic       dispatch_open;
  logic       work;
  logic       out_free;
  logic       go;
  logic       dispatch;

  // The staging handshake holds the output register. It also ends the
  // decision below, through two gate levels.
  assign out_free   = !stage_valid || stage_ready;
  assign admit_room = in_flight < 5'(PACKETS_MAX);
  assign work       = pad_active || head_valid;
  assign go         = work && (!staged || out_free) && (!completes || dispatch_open) && (!first || admit_room);
  assign take       = go && !pad_active;
  assign dispatch   = go && completes;

  // Next frame state, both ways
  logic [10:0] left_next;
  logic        staged_next;
  logic        staged_last_next;
  logic [11:0] high;
  logic [11:0] high_next;
  logic        pad_after;
  logic        pad_next;

  always_comb begin
    if (first) begin
      left_next        = (head_length == 16'd0) ? 11'd0 : 11'(sum_split(12'(head_length[15:6]), 12'hFFF, |head_length[5:0]));
      staged_next      = head_length > 16'd64;
      staged_last_next = head_length > 16'd64 && head_length <= 16'd128;
      high             = {2'b00, head_length[15:6]};
    end
    else begin
      left_next        = frame_staged ? 11'(sum_split(12'(frame_left), 12'hFFF, 1'b0)) : 11'd0;
      staged_next      = frame_staged && !frame_staged_last;
      staged_last_next = frame_left == 11'd2;
      high             = frame_high;
    end
    high_next = high[11] ? high : sum_split(high, 12'hFFF, 1'b0);
    if (pad_active) begin
      pad_after = !staging_end;
    end
    else begin
      pad_after = head.last && !staging_end;
    end
    pad_next = go ? pad_after : pad_active;
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      frame_active <= 1'b0;
      pad_active   <= 1'b0;
    end
    else begin
      pad_active <= pad_next;
      if (go && !pad_active) begin
        frame_active <= !head.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      frame_left        <= left_next;
      frame_staged      <= staged_next;
      frame_staged_last <= staged_last_next;
      frame_high        <= high_next;
      frame_high_zero   <= high == 12'd1;
      frame_high_one    <= high == 12'd2;
      frame_second      <= first;
    end
    if (first_at_hand) begin
      frame_device <= head.user[4:0];
      frame_length <= head_length;
    end
  end

  // ==================================================================
  // Ready
  // ==================================================================

  // Room for one more beat in the next cycle, counting one beat that
  // may still arrive in this one.
  logic [1:0] entry_count;
  logic       room_take;
  logic       room_hold;
  logic       room_next;

  assign entry_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign room_take   = entry_count <= 2'd1 || !rx_tready;
  assign room_hold   = entry_count == 2'd0 || (entry_count == 2'd1 && !rx_tready);
  assign room_next   = take ? room_take : room_hold;

  // A beat that may start a frame is let in only while admission is
  // open, counting first beats still in the skid buffer and one that
  // may arrive in this cycle.
  logic [11:0] owed;
  logic [1:0]  skid_firsts;
  logic [2:0]  pending_firsts;
  logic        frames_full;
  logic        owed_full;
  logic        maybe_first;
  logic        admit_next;

  assign skid_firsts    = 2'(entry_valid[0] && entry_first[0]) + 2'(entry_valid[1] && entry_first[1]);
  assign pending_firsts = 3'(skid_firsts) + 3'(port_first && rx_tready);
  assign frames_full    = 6'(in_flight) + 6'(pending_firsts) >= 6'(PACKETS_MAX);
  assign owed_full      = owed > 12'(ADMIT_BEATS);
  assign maybe_first    = port_first || (rx_tready && expected_last);
  assign admit_next     = !(maybe_first && (frames_full || owed_full));

  // A beat that ends its frame early closes the port until its padding
  // is under way, so that no window waits behind the pad beats. The
  // terms that read the port are added where the flag is registered.
  logic ready_state;

  assign ready_state = core_open && room_next && !pad_next && !(|(entry_valid & entry_pad)) && admit_next;

  // ==================================================================
  // Admission
  // ==================================================================

  // W(L) = ((L + 83) >> 6) + 1 = L[15:6] + 2 + (L[5:0] >= 45). The
  // increment and the returns are registered, then their difference,
  // so each sum is two operands.
  logic        take_first;
  logic [11:0] owed_add;
  logic [11:0] owed_less;
  logic [11:0] owed_delta;
  logic [4:0]  in_flight_more;
  logic [4:0]  in_flight_same;

  assign take_first     = take && first;
  assign in_flight_more = in_flight + 5'd1 - 5'(packets_done);
  assign in_flight_same = in_flight - 5'(packets_done);

  // W(L) of the head, its first beat taken or not
  logic [11:0] head_owed;

  assign head_owed = sum_split(12'(head_length[15:6]), 12'd2, head_length[5:0] >= 6'd45);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      owed       <= '0;
      owed_add   <= '0;
      owed_less  <= '0;
      owed_delta <= '0;
      in_flight  <= '0;
    end
    else begin
      owed_add   <= take_first ? head_owed : 12'd0;
      owed_less  <= sum_split(12'(accepted_beats), return_valid ? {1'b0, return_beats} : 12'd0, 1'b0);
      owed_delta <= sum_split(owed_add, ~owed_less, 1'b1);
      owed       <= sum_split(owed, owed_delta, 1'b0);
      in_flight  <= take_first ? in_flight_more : in_flight_same;
    end
  end

  // ==================================================================
  // Framing errors
  // ==================================================================

  // The last beat is good when its tkeep is the run that makes the
  // byte count equal L, or a full beat that ends L exactly. Every
  // earlier beat must be full. The compare is registered and judged
  // in the next cycle.
  logic       keep_full;
  logic       keep_run;
  logic       high_zero;
  logic       high_one;
  logic       check_taken;
  logic       check_first;
  logic       check_last;
  logic       check_full;
  logic       check_run;
  logic       check_round;
  logic       check_high_zero;
  logic       check_high_one;
  logic [4:0] check_device;
  logic       frame_error;
  logic       beat_error;
  logic       error_so_far;

  assign keep_full = &head.keep;
  assign keep_run  = head.keep == (first ? first_run[read_slot_control] : run_mask(frame_length[5:0]));
  assign high_zero = first ? head_length[15:6] == 10'd0 : frame_high_zero;
  assign high_one  = first ? head_length[15:6] == 10'd1 : frame_high_one;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      check_taken <= 1'b0;
    end
    else begin
      check_taken <= take;
    end
  end

  always_ff @(posedge clk) begin
    check_first     <= first;
    check_last      <= head.last;
    check_full      <= keep_full;
    check_run       <= keep_run;
    check_round     <= length[5:0] == 6'd0;
    check_high_zero <= high_zero;
    check_high_one  <= high_one;
    check_device    <= device;
  end

  always_comb begin
    if (check_last) begin
      beat_error = !((check_run && check_high_zero) || (check_full && check_round && check_high_one));
    end
    else begin
      beat_error = !check_full;
    end
    error_so_far = (!check_first && frame_error) || beat_error;
  end

  always_ff @(posedge clk) begin
    if (check_taken) begin
      frame_error <= error_so_far;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      ev_rx_valid      <= 1'b0;
      ev_framing_valid <= 1'b0;
    end
    else begin
      ev_rx_valid      <= take_first;
      ev_framing_valid <= check_taken && check_last && error_so_far;
    end
  end

  always_ff @(posedge clk) begin
    ev_rx_device      <= device;
    ev_framing_device <= check_device;
  end

  // ==================================================================
  // Staging write
  // ==================================================================

  always_ff @(posedge clk) begin
    if (local_reset) begin
      stage_valid <= 1'b0;
    end
    else if (go && staged) begin
      stage_valid <= 1'b1;
    end
    else if (stage_ready) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      stage_data <= beat_data;
    end
  end

  // ==================================================================
  // First classification
  // ==================================================================

  // From the first beat at hand, tkeep applied. Bytes past L are not
  // masked here, the lane bounds every read by L.
  function automatic logic [7:0] first_byte(input logic [511:0] data, input int position);
    return data[8*position +: 8];
  endfunction

  logic [2:0]       tag_seen;
  logic [2:0]       type_ipv4;
  logic [2:0]       type_ipv6;
  logic [2:0]       network;
  logic [2:0]       ipv4_good;
  logic [2:0]       ipv4_tcp;
  logic [2:0]       ipv4_udp;
  logic [2:0][5:0]  ipv4_slot;
  logic [2:0]       ipv6_good;
  logic [2:0][4:0]  next0;
  logic [2:0][3:0]  next1;
  logic [2:0][8:0]  length1;

  for (genvar c = 0; c < 3; c++) begin : g_candidate
    localparam int NETWORK = 14 + 4*c;
    localparam int MOST    = (c == 0) ? 8 : 7;    // extension 2 starts inside the window
    logic [15:0] ether_type;
    logic [7:0]  version;
    logic [5:0]  flags;
    logic [7:0]  offset;
    logic [7:0]  protocol;
    logic        fragment;
    logic [7:0]  value0;
    logic [7:0]  value1;
    logic [7:0]  extension_length;

    assign ether_type       = {first_byte(head.data, NETWORK - 2), first_byte(head.data, NETWORK - 1)};
    assign version          = first_byte(head.data, NETWORK);
    assign flags            = head.data[8*(NETWORK+6) +: 6];
    assign offset           = first_byte(head.data, NETWORK + 7);
    assign protocol         = first_byte(head.data, NETWORK + 9);
    assign value0           = first_byte(head.data, NETWORK + 6);
    assign value1           = first_byte(head.data, NETWORK + 40);
    assign extension_length = first_byte(head.data, NETWORK + 41);

    assign tag_seen[c]  = ether_type == 16'h8100 || ether_type == 16'h88A8;
    assign type_ipv4[c] = ether_type == 16'h0800;
    assign type_ipv6[c] = ether_type == 16'h86DD;
    assign fragment     = flags[5] || (|flags[4:0]) || (|offset);
    assign ipv4_good[c] = type_ipv4[c] && version[7:4] == 4'd4 && version[3:0] >= 4'd5;
    assign ipv4_tcp[c]  = protocol == NEXT_TCP && !fragment;
    assign ipv4_udp[c]  = protocol == NEXT_UDP && !fragment;
    assign ipv4_slot[c] = 6'(c) + {2'b00, version[3:0]} - 6'd5;
    assign ipv6_good[c] = type_ipv6[c] && version[7:4] == 4'd6;

    // {udp, tcp, options, routing, hop} and {udp, tcp, options, routing}
    assign next0[c] = {value0 == NEXT_UDP, value0 == NEXT_TCP, value0 == NEXT_OPTIONS,
                       value0 == NEXT_ROUTING, value0 == NEXT_HOP};
    assign next1[c] = {value1 == NEXT_UDP, value1 == NEXT_TCP, value1 == NEXT_OPTIONS, value1 == NEXT_ROUTING};

    for (genvar k = 0; k < 9; k++) begin : g_length
      assign length1[c][k] = (k <= MOST) && extension_length == 8'(k);
    end
  end

  // Network header at 14, 18 or 22, none after a third tag
  assign network[0] = !tag_seen[0];
  assign network[1] = tag_seen[0] && !tag_seen[1];
  assign network[2] = tag_seen[0] && tag_seen[1] && !tag_seen[2];

  logic         class_ipv4;
  logic         class_ipv4_tcp;
  logic         class_ipv4_udp;
  logic [5:0]   class_ipv4_slot;
  logic         class_ipv6;
  logic [4:0]   class_next0;
  logic [3:0]   class_next1;
  logic [23:7]  class_extension2;
  logic [13:0]  class_option_start;
  logic [1:0]   class_option_header;

  // Second extension header at slot c + 7 + 2 * length; the option walk
  // starts 2 bytes into the first destination options header
  always_comb begin
    class_ipv4          = 1'b0;
    class_ipv4_tcp      = 1'b0;
    class_ipv4_udp      = 1'b0;
    class_ipv4_slot     = '0;
    class_ipv6          = 1'b0;
    class_next0         = '0;
    class_next1         = '0;
    class_extension2    = '0;
    class_option_start  = '0;
    class_option_header = '0;
    for (int c = 0; c < 3; c++) begin
      if (network[c]) begin
        class_ipv4      = class_ipv4 | ipv4_good[c];
        class_ipv4_tcp  = class_ipv4_tcp | ipv4_tcp[c];
        class_ipv4_udp  = class_ipv4_udp | ipv4_udp[c];
        class_ipv4_slot = class_ipv4_slot | ipv4_slot[c];
        class_ipv6      = class_ipv6 | ipv6_good[c];
        class_next0     = class_next0 | next0[c];
        class_next1     = class_next1 | next1[c];
        for (int k = 0; k < 9; k++) begin
          if (c + 7 + 2*k < 24 && length1[c][k]) begin
            class_extension2[c+7+2*k] = 1'b1;
          end
        end
        if (next0[c][2]) begin
          class_option_start[c]  = 1'b1;
          class_option_header[0] = 1'b1;
        end
        if ((next0[c][0] || next0[c][1]) && next1[c][1]) begin
          class_option_header[1] = 1'b1;
          for (int k = 0; k < 9; k++) begin
            if (c + 2 + 2*k < 14 && length1[c][k]) begin
              class_option_start[c+2+2*k] = 1'b1;
            end
          end
        end
      end
    end
  end

  // ==================================================================
  // Dispatch registers
  // ==================================================================

  // The settings are written every cycle from the beat at hand, the
  // first-beat half of the window and its classification whenever a
  // first beat is at hand. The other half is the staging register,
  // which holds beat 1 in the cycle after its dispatch. A window of one
  // beat leaves stale bytes there, all past L, which the lane never
  // uses; a frame whose tlast comes in beat 0 dispatches with its first
  // pad beat, so bytes 64 to 127 read zero. The lane that is loaded
  // takes all of it in the next cycle. Frame bytes 0 to 21 are never
  // read there.
  logic [LANES-1:0] lane_turn;
  logic [511:176]   window_low;

  assign lane_window = {stage_data, window_low};

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lane_load <= '0;
    end
    else begin
      lane_load <= dispatch ? lane_turn : '0;
    end
  end

  always_ff @(posedge clk) begin
    lane_device        <= device;
    lane_length        <= length;
    lane_hash_types    <= dev_cfg[device].hash_types;
    lane_split_enable  <= dev_cfg[device].split_enable;
    lane_report_enable <= dev_cfg[device].report_enable;
  end

  always_ff @(posedge clk) begin
    if (first_at_hand) begin
      window_low           <= head.data[511:176];
      lane_network         <= network;
      lane_ipv4            <= class_ipv4;
      lane_ipv4_tcp        <= class_ipv4_tcp;
      lane_ipv4_udp        <= class_ipv4_udp;
      lane_ipv4_slot       <= class_ipv4_slot;
      lane_ipv6            <= class_ipv6;
      lane_next0           <= class_next0;
      lane_next1           <= class_next1;
      lane_extension2      <= class_extension2;
      lane_option_start    <= class_option_start;
      lane_option_header   <= class_option_header;
    end
  end

  // ==================================================================
  // Lane turn and bubbles
  // ==================================================================

  // Round robin over lanes, each taking one window every four cycles.
  // A cycle with bubbles owed never dispatches, so it always pays one.
  // The count runs a cycle ahead of the dispatch it holds, so that the
  // ready decision knows every bubble owed up to two cycles after the
  // beat it lets in.
  logic [LANES-1:0][1:0] lane_busy;
  logic                  lane_open;
  logic [3:0]            bubbles;
  logic                  bubbles_clear;
  logic [2:0]            bubble_count;
  logic [4:0]            bubble_total;
  logic                  key_pending;
  logic                  key_bubble;
  logic                  key_asking;

  always_comb begin
    lane_open = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_turn[i] && lane_busy[i] == 2'd0) begin
        lane_open = 1'b1;
      end
    end
  end

  assign dispatch_open = lane_open && bubbles_clear;
  assign bubble_count  = 3'(bubble_request[0]) + 3'(bubble_request[1]) + 3'(bubble_request[2]) + 3'(key_asking);
  assign bubble_total  = {1'b0, bubbles} + 5'(bubble_count) - 5'(bubbles != 4'd0);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lane_turn     <= LANES'(1);
      lane_busy     <= '0;
      bubbles       <= '0;
      bubbles_clear <= 1'b1;
    end
    else begin
      if (dispatch) begin
        lane_turn <= {lane_turn[LANES-2:0], lane_turn[LANES-1]};
      end
      for (int i = 0; i < LANES; i++) begin
        if (dispatch && lane_turn[i]) begin
          lane_busy[i] <= 2'd3;
        end
        else if (lane_busy[i] != 2'd0) begin
          lane_busy[i] <= lane_busy[i] - 2'd1;
        end
      end
      bubbles       <= (bubble_total > 5'd15) ? 4'd15 : bubble_total[3:0];
      bubbles_clear <= bubbles == 4'd0;
    end
  end

  // ==================================================================
  // Window forecast
  // ==================================================================

  // Counted from the cycle in which the next beat may be accepted (cycle
  // 0). At most one beat waits ahead of it then. When that beat
  // completes a window, it dispatches in cycle 0 so that the new window
  // reaches the head in cycle 1, or it dispatches in cycle 1 and the new
  // window in cycle 2. Lanes are seen as they stand in cycle 0: the lane
  // in turn, then the one after it. A lane not dispatched now is free in
  // cycle k when its busy count is at most k + 1 now, so every such lane
  // is free by cycle 2. Take and dispatch come late in the cycle, so the
  // decision is formed for each outcome and they only select it.
  function automatic logic lane_within(input logic [LANES-1:0] lane, input logic [LANES-1:0][1:0] busy,
                                       input logic [1:0] most);
    logic found;
    found = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      found = found | (lane[i] && busy[i] <= most);
    end
    return found;
  endfunction

  // Lanes are given as {second free by cycle 2, second free in cycle 1,
  // first free in cycle 1, first free in cycle 0}, and clear marks the
  // cycles 0 to 2 with no bubble owed
  function automatic logic window_fits(input logic ahead, input logic [3:0] lanes, input logic [2:0] clear,
                                       input logic soon, input logic padded);
    logic leaves;
    logic in_time;
    logic after_take;
    leaves = lanes[0] && clear[0];
    if (ahead) begin
      in_time    = leaves ? (lanes[2] && clear[1]) || (lanes[3] && clear[2])
                          : lanes[1] && clear[1] && lanes[3] && clear[2];
      after_take = leaves && lanes[3] && clear[2];
    end
    else begin
      in_time    = (lanes[1] && clear[1]) || clear[2];
      after_take = clear[2];
    end
    return (!soon || in_time) && (!padded || after_take);
  endfunction

  logic [LANES-1:0] turn_after;
  logic [LANES-1:0] turn_later;
  logic [3:0]       lanes_still;
  logic [3:0]       lanes_moved;
  logic [2:0]       clear_at;

  assign turn_after = {lane_turn[LANES-2:0], lane_turn[LANES-1]};
  assign turn_later = {turn_after[LANES-2:0], turn_after[LANES-1]};

  // With two lanes the lane after the next is the one dispatched now
  assign lanes_still = {1'b1, lane_within(turn_after, lane_busy, 2'd2), lane_within(lane_turn, lane_busy, 2'd2),
                        lane_within(lane_turn, lane_busy, 2'd1)};
  assign lanes_moved = {LANES > 2, LANES > 2 && lane_within(turn_later, lane_busy, 2'd2),
                        lane_within(turn_after, lane_busy, 2'd2), lane_within(turn_after, lane_busy, 2'd1)};

  // Bubble totals of 0 and at most 1, from the count and the requests
  // directly, so that no adder lies ahead of the ready flag
  logic requests_none;
  logic requests_one;

  assign requests_none = bubble_request == 3'd0 && !key_asking;
  assign requests_one  = !((bubble_request[0] && bubble_request[1]) || (bubble_request[0] && bubble_request[2])
                        || (bubble_request[1] && bubble_request[2])
                        || (key_asking && (bubble_request[0] || bubble_request[1] || bubble_request[2])));

  assign clear_at[0] = bubbles == 4'd0;
  assign clear_at[1] = bubbles <= 4'd1 && requests_none;
  assign clear_at[2] = ((bubbles <= 4'd1 && requests_one) || (bubbles == 4'd2 && requests_none))
                    && bubble_req == 3'd0 && !key_bubble;

  // Windows left in the skid buffer, before the port's beat
  logic window_kept;
  logic window_taken;

  assign window_kept  = entry_valid[read_slot_control] && entry_window[read_slot_control];
  assign window_taken = entry_valid[!read_slot_control] && entry_window[!read_slot_control];

  // ==================================================================
  // Port ready
  // ==================================================================

  // A beat that completes a window is let in only if it will dispatch
  // by the second cycle after its acceptance. The next beat is known by
  // its frame position, and by its length when it is held at the port.
  // A first beat not yet seen may end early, and its window then goes
  // with the first pad beat, a cycle after the beat is taken, so such a
  // beat is held to that stricter test. Other beats are not held.
  //
  // The port's rx_tvalid, rx_tlast and length arrive late, so the ready
  // flag is formed for each of their values from registers and they
  // only select it at the flop. Case bits are {valid, last, long}.
  logic [7:0] ready_case;

  for (genvar c = 0; c < 8; c++) begin : g_ready_case
    localparam bit VALID = (c / 4) % 2 == 1;
    localparam bit LAST  = (c / 2) % 2 == 1;
    localparam bit LONG  = c % 2 == 1;

    logic accept;
    logic held;
    logic window;
    logic early;
    logic next_first;
    logic next_window;
    logic need_soon;
    logic need_pad;
    logic ahead_kept;
    logic ahead_taken;
    logic window_ready;

    assign accept      = VALID && rx_tready;
    assign held        = VALID && !rx_tready;
    assign window      = port_first ? !LONG : port_second;
    assign early       = LAST && (port_first ? LONG : !expected_last);
    assign next_first  = accept ? LAST : port_first;
    assign next_window = accept ? port_first && !LAST && LONG : port_second;
    assign need_soon   = next_window || (held && port_first && !LONG);
    assign need_pad    = (next_first && !held) || (held && port_first && LONG && LAST);
    assign ahead_kept  = window_kept || (accept && window);
    assign ahead_taken = window_taken || (accept && window);

    assign window_ready = dispatch ? window_fits(ahead_taken, lanes_moved, clear_at, need_soon, need_pad)
                        : take     ? window_fits(ahead_taken, lanes_still, clear_at, need_soon, need_pad)
                        :            window_fits(ahead_kept, lanes_still, clear_at, need_soon, need_pad);

    assign ready_case[c] = ready_state && !(accept && early) && window_ready;
  end

  // The length goes last, and an idle port selects the same flag for
  // any rx_tlast and rx_tuser
  logic ready_long;
  logic ready_short;
  logic ready_next;

  assign ready_long  = rx_tvalid ? (rx_tlast ? ready_case[7] : ready_case[5]) : ready_case[0];
  assign ready_short = rx_tvalid ? (rx_tlast ? ready_case[6] : ready_case[4]) : ready_case[0];
  assign ready_next  = port_long ? ready_long : ready_short;

  // The port closes on the reset input itself, a cycle ahead of the
  // local copy, so that it is low as soon as the tile is in reset
  always_ff @(posedge clk) begin
    if (rst || local_reset) begin
      rx_tready <= 1'b0;
    end
    else begin
      rx_tready <= ready_next;
    end
  end

  // ==================================================================
  // Key memories
  // ==================================================================

  // One 322-bit row a device over seven 46-bit macros, key in bits
  // 319:0 with K[0] in the top byte. Zeroed after reset, one row a
  // cycle. The row of a dispatched window is read in the cycle its lane
  // loads. A key write takes a cycle without a read, and asks for a
  // bubble of its own when it meets one. The two cycles after a write
  // pass because the request is seen through a register.
  logic         init_active;
  logic [4:0]   init_address;
  logic         key_read;
  logic         key_write;
  logic         key_done_seen;
  logic         key_enable;
  logic         key_write_enable;
  logic [4:0]   key_address;
  logic [321:0] key_row_write;
  logic [321:0] key_row_read;
  logic         key_read_done;
  logic         key_asked;
  logic [1:0]   unused_key_bits;

  assign unused_key_bits = key_row_read[321:320];

  always_ff @(posedge clk) begin
    if (local_reset) begin
      init_active  <= 1'b1;
      init_address <= '0;
      init_done    <= 1'b0;
    end
    else if (init_active) begin
      init_address <= init_address + 5'd1;
      if (init_address == 5'd31) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  assign key_read         = |lane_load;
  assign key_pending      = key_request && !key_wr_done && !key_done_seen && init_done;
  assign key_write        = key_pending && !key_read;
  assign key_bubble       = key_pending && key_read && !key_asked;
  assign key_enable       = init_active || key_write || key_read;
  assign key_write_enable = init_active || key_write;
  assign key_row_write    = init_active ? 322'd0 : {2'b00, key_wr_data};

  always_comb begin
    if (init_active) begin
      key_address = init_address;
    end
    else if (key_read) begin
      key_address = lane_device;
    end
    else begin
      key_address = key_wr_device;
    end
  end

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_0 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[45:0]),
    .read_data  (key_row_read[45:0])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_1 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[91:46]),
    .read_data  (key_row_read[91:46])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_2 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[137:92]),
    .read_data  (key_row_read[137:92])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_3 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[183:138]),
    .read_data  (key_row_read[183:138])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_4 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[229:184]),
    .read_data  (key_row_read[229:184])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_5 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[275:230]),
    .read_data  (key_row_read[275:230])
  );

  rxe_sram_sp #(
    .WORDS (32),
    .BITS  (46)
  ) u_key_ram_6 (
    .clk        (clk),
    .enable     (key_enable),
    .write      (key_write_enable),
    .address    (key_address),
    .write_data (key_row_write[321:276]),
    .read_data  (key_row_read[321:276])
  );

  // The read data is registered once before it crosses to the lanes
  always_ff @(posedge clk) begin
    if (local_reset) begin
      key_read_done <= 1'b0;
      key_wr_done   <= 1'b0;
      key_done_seen <= 1'b0;
      key_asked     <= 1'b0;
      key_asking    <= 1'b0;
    end
    else begin
      key_read_done <= key_read;
      key_wr_done   <= key_write;
      key_done_seen <= key_wr_done;
      key_asked     <= (key_asked || key_bubble) && !key_write;
      key_asking    <= key_bubble;
    end
  end

  always_ff @(posedge clk) begin
    if (key_read_done) begin
      lane_key <= key_row_read[319:0];
    end
  end

endmodule
