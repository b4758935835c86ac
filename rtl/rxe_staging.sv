// ------------------------------------------------------------------
// rxe_staging.sv    payload staging, packet records and item stream
// ------------------------------------------------------------------

module rxe_staging
  import rxe_pkg::*;
#(
  parameter int PACKETS_MAX = 12
) (
  input  logic                           clk,
  input  logic                           rst,

  // Ingress beats
  input  logic                           wr_valid,
  input  logic [511:0]                   wr_data,
  output logic                           wr_ready,

  // Placement records
  input  logic                           place_valid,
  input  place_t                         place,

  // Head beat and current item
  output logic [511:0]                   head_data,
  output logic                           item_pop,
  output logic [$clog2(PACKETS_MAX)-1:0] item_tag,
  output logic                           item_first,
  output logic                           item_second,
  output logic                           item_last,
  output logic                           item_beatless,
  output logic                           item_split,
  output logic [5:0]                     item_shift,
  output logic                           item_flush,
  output logic [6:0]                     item_last_count,
  output logic                           item_to_dat,
  output logic                           item_first_dat,
  output logic                           item_pre,
  output logic                           item_full,

  // Record of the current item
  output logic                           item_record_split,
  output logic                           item_record_empty,
  output logic [15:0]                    item_length,
  output logic [7:0]                     item_split_offset,
  output logic [31:0]                    item_hash,
  output logic [3:0]                     item_report,
  output logic [2:0]                     item_num_buffers,
  output logic [41:0]                    item_header_address,
  output logic [12:0]                    item_header_low_one,
  output logic [12:0]                    item_header_low_two,
  output logic [29:0]                    item_header_high_next,
  output logic [6:0]                     item_header_middle_count,
  output logic [6:0]                     item_header_end_count,
  input  logic [1:0]                     item_buffer,
  output logic [41:0]                    item_buffer_address,
  output logic [11:0]                    item_buffer_blocks_m1,
  output logic [29:0]                    item_after_high,

  // Record of the next packet, for the data packer's walk
  output logic                           load,
  output logic [41:0]                    load_address,
  output logic [11:0]                    load_blocks_m1,
  output logic [29:0]                    load_second_high,

  // Write slots, and the beats that take them
  input  logic [1:0]                     slot_free,
  input  logic                           dat_pending,
  output logic                           hdr_fast,
  output logic                           hdr_sent,
  output logic                           hdr_kill,
  output logic [1:0]                     hdr_offer,
  output logic [1:0]                     dat_offer,
  output logic                           dat_pending_sent,
  output logic                           dat_flush_left,

  // Record read of the completion unit
  input  logic [PACKETS_MAX-1:0]         cpl_select,
  output logic                           cpl_drop,
  output logic [9:0]                     cpl_queue,
  output logic [4:0]                     cpl_device,
  output logic [15:0]                    cpl_length,
  output logic [2:0]                     cpl_num_buffers,
  output logic [7:0]                     cpl_split_offset,
  output logic                           cpl_header_slot,
  output logic [1:0]                     cpl_data_slot,

  // Records whose items all left
  output logic                           item_done
);

  localparam int TAG_BITS  = $clog2(PACKETS_MAX);
  localparam int WAIT_BITS = $clog2(PACKETS_MAX + 1);

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Successor of the 30-bit high part of a block address. Every bit
  // takes its carry from the ones below it in its own group of five and
  // from the groups below that are full, so no long carry chain forms.
  function automatic logic [29:0] high_successor(input logic [29:0] value);
    logic [5:0]  full;
    logic [29:0] carry;
    for (int group = 0; group < 6; group++)
      full[group] = &value[5*group +: 5];
    for (int index = 0; index < 30; index++) begin
      carry[index] = 1'b1;
      for (int lower = 5*(index/5); lower < index; lower++)
        carry[index] = carry[index] & value[lower];
      for (int group = 0; group < index/5; group++)
        carry[index] = carry[index] & full[group];
    end
    return value ^ carry;
  endfunction

  // ==================================================================
  // Staging memories
  // ==================================================================

  // The pointers step through the 127 states of a 7-bit shift register
  // (x^7 + x^6 + 1) rather than count, so that a step is a select. The
  // write pointer steps a cycle after the write, and the address in use
  // selects it stepped once more, so the ingress's valid reaches no
  // register through more than one gate. One word of each memory is
  // left unused.
  localparam int STAGE_BEATS = 127;

  function automatic logic [6:0] step(input logic [6:0] pointer);
    return {pointer[5:0], pointer[6] ^ pointer[5]};
  endfunction

  logic         store;
  logic         stored_last;
  logic [6:0]   write_base;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         readable;
  logic         fetch;
  logic         in_flight;
  logic [511:0] fetch_data;

  // The ingress write goes straight to the memories. The count takes it
  // a cycle late from stored_last and the reads a cycle late from
  // in_flight, so a beat can be read from the second cycle after its
  // write and a read never meets the write of its own word.
  assign store         = wr_valid & wr_ready;
  assign write_pointer = stored_last ? step(write_base) : write_base;

  logic       one_more;
  logic       two_more;
  logic [7:0] stored_next;
  logic       ready_next;

  always_comb begin
    case ({stored_last, in_flight})
      2'b10: begin
        stored_next = stored + 8'd1;
        one_more    = 1'b1;
        two_more    = stored != 8'd0;
      end
      2'b01: begin
        stored_next = stored - 8'd1;
        one_more    = stored > 8'd1;
        two_more    = stored > 8'd2;
      end
      default: begin
        stored_next = stored;
        one_more    = stored != 8'd0;
        two_more    = stored > 8'd1;
      end
    endcase
  end

  // Ready is a register, so it counts a write in the cycle it is given
  // and leaves out the reads.
  always_comb begin
    case ({stored_last, wr_ready})
      2'b11:   ready_next = stored < 8'(STAGE_BEATS - 2);
      2'b00:   ready_next = stored < 8'(STAGE_BEATS);
      default: ready_next = stored < 8'(STAGE_BEATS - 1);
    endcase
  end

  always_ff @(posedge clk) begin
    stored_last <= store & ~reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_base    <= 7'd1;
      read_pointer  <= 7'd1;
      stored        <= '0;
      readable      <= 1'b0;
      in_flight     <= 1'b0;
      wr_ready      <= 1'b0;
    end
    else begin
      write_base <= write_pointer;
      if (fetch)
        read_pointer <= step(read_pointer);
      stored      <= stored_next;
      readable    <= fetch ? two_more : one_more;
      in_flight   <= fetch;
      wr_ready    <= ready_next;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_stage
    rxe_sram_tp #(
      .WORDS (128),
      .BITS  (64)
    ) u_stage_ram (
      .clk           (clk),
      .write         (store),
      .write_address (write_pointer),
      .write_data    (wr_data[64*bank +: 64]),
      .read          (readable),
      .read_address  (read_pointer),
      .read_data     (fetch_data[64*bank +: 64])
    );
  end

  // ==================================================================
  // Read buffer
  // ==================================================================

  // Two registered entries take the memory output. A read counts only
  // when its word will find a free entry, counting the beat that leaves
  // now, so the stream keeps one beat a cycle.
  logic [1:0][511:0] buffer;
  logic              head_index;
  logic              tail_index;
  logic [1:0]        buffered;
  logic              room;
  logic              head_valid;
  logic              beat_pop;
  logic [1:0]        buffered_next;

  assign fetch      = readable & (room | beat_pop);
  assign head_valid = buffered != 2'd0;
  assign head_data  = buffer[head_index];

  assign buffered_next = buffered + 2'(in_flight) - 2'(beat_pop);

  always_ff @(posedge clk) begin
    if (in_flight)
      buffer[tail_index] <= fetch_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= 1'b0;
      tail_index <= 1'b0;
      buffered   <= '0;
      room       <= 1'b1;
    end
    else begin
      if (beat_pop)
        head_index <= ~head_index;
      if (in_flight)
        tail_index <= ~tail_index;
      buffered <= buffered_next;
      room     <= (buffered_next == 2'd0) | ((buffered_next == 2'd1) & ~fetch);
    end
  end

  // ==================================================================
  // Packet records
  // ==================================================================

  // One record a packet in flight, written from commit's register and
  // freed by the completion unit. The last buffer's length is never
  // needed, because no buffer follows it. A zero length and a split are
  // flagged on the way in, for the decisions that read a new record.
  typedef struct packed {
    logic             drop;
    logic             empty;
    logic             split;
    logic [4:0]       device;
    logic [9:0]       queue_number;
    logic [15:0]      length;
    logic [7:0]       split_offset;
    logic [3:0]       report;
    logic [31:0]      hash;
    logic [2:0]       num_buffers;
    logic             header_slot;
    logic [41:0]      header_address;
    logic [1:0]       data_slot;
    logic [3:0][41:0] data_address;
    logic [2:0][11:0] data_blocks_m1;
  } record_t;

  record_t                records [PACKETS_MAX];
  logic [PACKETS_MAX-1:0] write_base_select;
  logic [PACKETS_MAX-1:0] write_select;
  logic [PACKETS_MAX-1:0] item_select;
  logic                   arrived;

  // The write select steps a cycle after the write, like the staging
  // write pointer
  assign write_select = arrived ? {write_base_select[PACKETS_MAX-2:0], write_base_select[PACKETS_MAX-1]}
                                : write_base_select;

  always_ff @(posedge clk) begin
    for (int index = 0; index < PACKETS_MAX; index++) begin
      if (place_valid && write_select[index]) begin
        records[index].drop           <= place.drop;
        records[index].empty          <= place.length == 16'd0;
        records[index].split          <= place.split_offset != 8'd0;
        records[index].device         <= place.device;
        records[index].queue_number   <= place.queue;
        records[index].length         <= place.length;
        records[index].split_offset   <= place.split_offset;
        records[index].report         <= place.report;
        records[index].hash           <= place.hash;
        records[index].num_buffers    <= place.num_buffers;
        records[index].header_slot    <= place.header_slot;
        records[index].header_address <= place.header_address;
        records[index].data_slot      <= place.data_slot;
        records[index].data_address   <= place.data_address;
        records[index].data_blocks_m1 <= place.data_blocks_m1[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_base_select <= PACKETS_MAX'(1);
      arrived           <= 1'b0;
    end
    else begin
      write_base_select <= write_select;
      arrived           <= place_valid;
    end
  end

  // Read ports select by one-hot pointers
  function automatic record_t read_record(input logic [PACKETS_MAX-1:0] select);
    record_t result;
    result = '0;
    for (int index = 0; index < PACKETS_MAX; index++)
      result = result | ({$bits(record_t){select[index]}} & records[index]);
    return result;
  endfunction

  function automatic logic [TAG_BITS-1:0] encode(input logic [PACKETS_MAX-1:0] select);
    logic [TAG_BITS-1:0] result;
    result = '0;
    for (int index = 0; index < PACKETS_MAX; index++)
      result = result | ({TAG_BITS{select[index]}} & TAG_BITS'(index));
    return result;
  endfunction

  record_t item_record;
  record_t load_record;
  record_t cpl_record;
  logic [PACKETS_MAX-1:0] load_select;

  assign item_record = read_record(item_select);
  assign load_record = read_record(load_select);
  assign cpl_record  = read_record(cpl_select);

  assign item_tag            = encode(item_select);
  assign item_record_split   = item_record.split;
  assign item_record_empty   = item_record.empty;
  assign item_length         = item_record.length;
  assign item_split_offset   = item_record.split_offset;
  assign item_hash           = item_record.hash;
  assign item_report         = item_record.report;
  assign item_num_buffers    = item_record.num_buffers;
  assign item_header_address = item_record.header_address;
  assign load_address        = load_record.data_address[0];
  assign load_blocks_m1      = load_record.data_blocks_m1[0];
  assign load_second_high    = load_record.data_address[1][41:12];

  // The header buffer's next two blocks add to the low 12 bits of its
  // address when the packet is loaded, and take the high part's
  // successor on a carry. The successor is registered every cycle from
  // the load port, so it is ready in the cycle after the load and no
  // header beat waits for it.
  logic [12:0] load_header_low_one;
  logic [12:0] load_header_low_two;
  logic [29:0] load_header_high_next;

  assign load_header_low_one   = {1'b0, load_record.header_address[11:0]} + 13'd1;
  assign load_header_low_two   = {1'b0, load_record.header_address[11:0]} + 13'd2;
  assign load_header_high_next = high_successor(load_record.header_address[41:12]);

  // Bytes in the header's middle beat, or in the tail of the first item,
  // S - 44 up to 64, and in the tail of the second item, S - 108
  logic [6:0] load_middle_count;
  logic [6:0] load_end_count;

  assign load_middle_count = (load_record.split_offset <= 8'd44)  ? 7'd0  :
                             (load_record.split_offset >= 8'd108) ? 7'd64 : 7'(load_record.split_offset - 8'd44);
  assign load_end_count    = (load_record.split_offset <= 8'd108) ? 7'd0  : 7'(load_record.split_offset - 8'd108);

  // The buffer after the walk's own
  always_comb begin
    case (item_buffer)
      2'd0:    {item_buffer_address, item_buffer_blocks_m1} = {item_record.data_address[0], item_record.data_blocks_m1[0]};
      2'd1:    {item_buffer_address, item_buffer_blocks_m1} = {item_record.data_address[1], item_record.data_blocks_m1[1]};
      2'd2:    {item_buffer_address, item_buffer_blocks_m1} = {item_record.data_address[2], item_record.data_blocks_m1[2]};
      default: {item_buffer_address, item_buffer_blocks_m1} = {item_record.data_address[3], 12'hFFF};
    endcase
  end

  // High part of the buffer after that one
  always_comb begin
    case (item_buffer)
      2'd0:    item_after_high = item_record.data_address[1][41:12];
      2'd1:    item_after_high = item_record.data_address[2][41:12];
      default: item_after_high = item_record.data_address[3][41:12];
    endcase
  end

  assign cpl_drop         = cpl_record.drop;
  assign cpl_queue        = cpl_record.queue_number;
  assign cpl_device       = cpl_record.device;
  assign cpl_length       = cpl_record.length;
  assign cpl_num_buffers  = cpl_record.num_buffers;
  assign cpl_split_offset = cpl_record.split_offset;
  assign cpl_header_slot  = cpl_record.header_slot;
  assign cpl_data_slot    = cpl_record.data_slot;

  // Each port reads part of the record, and the data count and the
  // last buffer's length are not kept
  logic unused_bits;

  assign unused_bits = ^{item_record, load_record, cpl_record, place.data_count, place.data_blocks_m1[3]};

  // ==================================================================
  // Packet decode
  // ==================================================================

  typedef struct packed {
    logic       drop;
    logic       split;
    logic       beatless;
    logic       has_data;
    logic       header_two;
    logic       header_long;
    logic [1:0] data_start;
    logic [5:0] shift;
    logic       flush;
    logic [6:0] last_count;
  } packet_t;

  // Items are frame beats, or one empty item for a zero-length frame.
  // An unsplit packet is shifted by the 20-byte header, so its data
  // beats start 44 bytes into a frame beat. The flush beat is needed
  // when the frame's last byte sits at or after the shift.
  function automatic packet_t decode(input logic drop, input logic empty, input logic split, input logic [15:0] length,
                                     input logic [7:0] offset);
    packet_t    result;
    logic [5:0] last_byte;
    logic [5:0] last_bytes;
    result.drop        = drop;
    result.split       = split;
    result.beatless    = empty;
    result.has_data    = ~result.split | (length > {8'd0, offset});
    result.header_two  = offset > 8'd64;
    result.header_long = offset > 8'd108;
    result.data_start  = offset[7:6];
    result.shift       = result.split ? offset[5:0] : 6'd44;
    last_byte          = length[5:0] - 6'd1;
    result.flush       = ~result.beatless & (last_byte >= result.shift);
    last_bytes         = result.split ? length[5:0] - offset[5:0] : length[5:0] + 6'd20;
    result.last_count  = (last_bytes == 6'd0) ? 7'd64 : 7'(last_bytes);
    return result;
  endfunction

  packet_t    load_packet;
  logic [9:0] load_remaining;
  logic       load_tail_first;

  // A header of 65 to 84 bytes ends in a tail beat of the first item
  assign load_packet     = decode(load_record.drop, load_record.empty, load_record.split, load_record.length,
                                  load_record.split_offset);
  assign load_tail_first = (load_record.split_offset > 8'd44) & (load_record.split_offset <= 8'd64);
  assign load_remaining  = load_packet.beatless              ? 10'd0 :
                           (load_record.length[5:0] == 6'd0) ? load_record.length[15:6] - 10'd1 :
                                                               load_record.length[15:6];

  // ==================================================================
  // Current item
  // ==================================================================

  logic             current_valid;
  packet_t          packet;
  logic [12:0]      header_low_one;
  logic [12:0]      header_low_two;
  logic [29:0]      header_high_ahead;
  logic [29:0]      header_high_next;
  logic             header_high_fresh;
  logic [6:0]       header_middle_count;
  logic [6:0]       header_end_count;
  logic [1:0]       current_index;
  logic [9:0]       current_remaining;
  logic             current_last;
  logic             current_to_hdr;
  logic             current_two_beats;
  logic             current_to_dat;
  logic             current_first_dat;
  logic             current_pre;
  logic             first_sent;
  logic             all_sent;

  logic [WAIT_BITS-1:0] waiting;
  logic                 waiting_zero;

  logic       item_ready;
  logic [1:0] offer_normal;
  logic       load_ready;
  logic       pre;

  // Records of a free stream and records that arrived behind it
  assign load_select = current_valid ? {item_select[PACKETS_MAX-2:0], item_select[PACKETS_MAX-1]} : item_select;
  assign load_ready  = ~current_valid | (item_pop & current_last);
  assign load        = load_ready & (arrived | ~waiting_zero);

  // Header beats of the item, less any sent ahead of its pop
  assign item_ready   = current_valid & (packet.beatless | head_valid);
  assign offer_normal = ~(item_ready & current_to_hdr & ~all_sent) ? 2'd0 :
                        (current_two_beats & ~first_sent)          ? 2'd2 :
                                                                     2'd1;

  // A record that arrives at a free stream offers its first beat at
  // once, built from the record alone. The offer is killed late, and
  // its slot left empty, when the record turns out to be a drop, has
  // no head beat yet, or is an unsplit packet behind a flush beat still
  // pending in the data packer.
  assign hdr_fast  = ~current_valid & arrived;
  assign hdr_offer = hdr_fast ? 2'd1 : offer_normal;
  assign hdr_sent  = first_sent;
  assign hdr_kill  = hdr_fast & (load_packet.drop | (~load_packet.split & dat_pending) | (~load_packet.beatless & ~head_valid));

  // ==================================================================
  // Write slots
  // ==================================================================

  // Every input of the choice below is a register: the free skid
  // registers of the ports, the item's tags and the pending flush beat.
  // Header beats take slots first, then the pending flush beat, the
  // item's merged beat and its flush beat, which may stay behind in the
  // pending register. The counts are spelt out as flags, so that the
  // choice stays a few gates deep.
  logic one_slot;
  logic two_slots;
  logic rest_one;
  logic rest_two;
  logic own_ready;
  logic own_flush;
  logic header_one;
  logic header_two;
  logic data_one;
  logic data_two;
  logic need_two;
  logic need_three;
  logic fits;

  assign one_slot  = slot_free[0] | slot_free[1];
  assign two_slots = slot_free[0] & slot_free[1];

  assign own_ready = item_ready & current_to_dat;
  assign own_flush = current_last & packet.flush;
  assign dat_offer = 2'(dat_pending) + (own_ready ? 2'(item_full) + 2'(own_flush) : 2'd0);

  assign header_one = offer_normal != 2'd0;
  assign header_two = offer_normal == 2'd2;
  assign data_one   = current_to_dat & (dat_pending | item_full);
  assign data_two   = current_to_dat & dat_pending & item_full;
  assign need_two   = header_two | data_two | (header_one & data_one);
  assign need_three = (header_two & data_one) | (header_one & data_two);
  assign fits       = two_slots ? ~need_three : one_slot ? ~need_two : ~(header_one | data_one);

  assign item_pop = item_ready & fits;
  assign beat_pop = item_pop & ~packet.beatless;
  assign pre      = hdr_fast & one_slot & ~hdr_kill;

  // Slots left behind the header beats, for the data beats
  assign rest_one         = two_slots ? hdr_offer != 2'd2 : one_slot & (hdr_offer == 2'd0);
  assign rest_two         = two_slots & (hdr_offer == 2'd0);
  assign dat_pending_sent = dat_pending & rest_one;
  assign dat_flush_left   = own_flush & ~((dat_offer == 2'd1) ? rest_one : (dat_offer == 2'd2) & rest_two);

  // Tags of the next item of the same packet. The index stops at 3,
  // past the last item that can start data.
  logic [1:0] step_index;
  logic       step_to_dat;

  assign step_index  = (current_index == 2'd3) ? 2'd3 : current_index + 2'd1;
  assign step_to_dat = ~packet.drop & packet.has_data & (~packet.split | (step_index >= packet.data_start));

  always_ff @(posedge clk) begin
    if (load) begin
      packet              <= load_packet;
      header_low_one      <= load_header_low_one;
      header_low_two      <= load_header_low_two;
      header_middle_count <= load_middle_count;
      header_end_count    <= load_end_count;
      current_index       <= 2'd0;
      current_remaining   <= load_remaining;
      current_last        <= load_remaining == 10'd0;
      current_to_hdr      <= ~load_packet.drop & load_packet.split;
      current_two_beats   <= load_tail_first;
      current_to_dat      <= ~load_packet.drop & load_packet.has_data & (~load_packet.split | (load_packet.data_start == 2'd0));
      current_first_dat   <= 1'b1;
      current_pre         <= pre;
    end
    else if (item_pop) begin
      current_index     <= step_index;
      current_remaining <= current_remaining - 10'd1;
      current_last      <= current_remaining == 10'd1;
      current_to_hdr    <= (current_index == 2'd0) & packet.split & packet.header_two & ~packet.drop;
      current_two_beats <= packet.header_long;
      current_to_dat    <= step_to_dat;
      current_first_dat <= packet.split & (step_index == packet.data_start);
      current_pre       <= 1'b0;
    end
  end

  // A header part sent ahead of the pop is remembered, so the item
  // only waits for its data beats.
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      first_sent    <= 1'b0;
      all_sent      <= 1'b0;
      waiting       <= '0;
      waiting_zero  <= 1'b1;
      item_select   <= PACKETS_MAX'(1);
      item_done     <= 1'b0;
    end
    else begin
      if (load_ready)
        current_valid <= load;
      if (load) begin
        first_sent <= pre & load_packet.split;
        all_sent   <= pre & load_packet.split & ~load_tail_first;
      end
      else if (item_pop) begin
        first_sent <= 1'b0;
        all_sent   <= 1'b0;
      end
      else begin
        if (header_one & one_slot)
          first_sent <= 1'b1;
        if ((header_one & ~header_two & one_slot) | (header_two & two_slots))
          all_sent <= 1'b1;
      end
      if (arrived & ~load) begin
        waiting      <= waiting + 1'b1;
        waiting_zero <= 1'b0;
      end
      else if (load & ~arrived) begin
        waiting      <= waiting - 1'b1;
        waiting_zero <= waiting == WAIT_BITS'(1);
      end
      if (item_pop & current_last)
        item_select <= {item_select[PACKETS_MAX-2:0], item_select[PACKETS_MAX-1]};
      item_done <= item_pop & current_last;
    end
  end

  assign item_header_low_one      = header_low_one;
  assign item_header_low_two      = header_low_two;
  assign item_header_high_next    = header_high_fresh ? header_high_ahead : header_high_next;
  assign item_header_middle_count = header_middle_count;
  assign item_header_end_count    = header_end_count;

  // The successor taken from the load port holds only for the cycle
  // after the load, and is kept from then on. Both selects are
  // registers, so the load enables none of the 30 bits.
  always_ff @(posedge clk) begin
    header_high_ahead <= load_header_high_next;
    if (header_high_fresh)
      header_high_next <= header_high_ahead;
  end

  always_ff @(posedge clk) begin
    header_high_fresh <= load & ~reset;
  end

  assign item_first      = current_index == 2'd0;
  assign item_second     = current_index == 2'd1;
  assign item_last       = current_last;
  assign item_beatless   = packet.beatless;
  assign item_split      = packet.split;
  assign item_shift      = packet.shift;
  assign item_flush      = packet.flush;
  assign item_last_count = packet.last_count;
  assign item_to_dat     = current_to_dat;
  assign item_first_dat  = current_first_dat;
  assign item_pre        = current_pre & ~packet.split;
  assign item_full       = ~item_pre & (~packet.split | ~current_first_dat);

  // ==================================================================
  // Assertions
  // ==================================================================

  a_record_wait : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(arrived && !load && waiting == WAIT_BITS'(PACKETS_MAX)));

  a_pop_current : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    item_pop |-> current_valid);

endmodule
