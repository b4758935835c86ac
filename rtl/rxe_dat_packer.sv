// ------------------------------------------------------------------
// rxe_dat_packer.sv    payload realignment into data buffers
// ------------------------------------------------------------------

module rxe_dat_packer #(
  parameter int PACKETS_MAX = 12
) (
  input  logic                           clk,
  input  logic                           rst,

  // Head beat and current item
  input  logic [511:0]                   head_data,
  input  logic                           item_pop,
  input  logic [$clog2(PACKETS_MAX)-1:0] item_tag,
  input  logic                           item_last,
  input  logic                           item_beatless,
  input  logic                           item_split,
  input  logic [5:0]                     item_shift,
  input  logic                           item_flush,
  input  logic [6:0]                     item_last_count,
  input  logic                           item_to_dat,
  input  logic                           item_first_dat,
  input  logic                           item_pre,
  input  logic                           item_full,

  // Record of the current item
  input  logic                           walk_load,
  input  logic [41:0]                    load_address,
  input  logic [11:0]                    load_blocks_m1,
  input  logic [29:0]                    load_second_high,
  output logic [1:0]                     record_buffer,
  input  logic [41:0]                    record_address,
  input  logic [11:0]                    record_blocks_m1,
  input  logic [29:0]                    record_after_high,
  input  logic [31:0]                    record_hash,
  input  logic [3:0]                     record_report,
  input  logic [2:0]                     record_num_buffers,

  // Flush beat
  input  logic                           pending_sent,
  input  logic                           flush_left,
  output logic                           pending,
  output logic [$clog2(PACKETS_MAX)-1:0] pending_tag,

  // Beats
  output logic [$clog2(PACKETS_MAX)-1:0] first_tag,
  output logic [511:0]                   first_data,
  output logic [41:0]                    first_address,
  output logic [63:0]                    first_strobe,
  output logic [511:0]                   second_data,
  output logic [41:0]                    second_address,
  output logic [63:0]                    second_strobe
);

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
  // Rotation
  // ==================================================================

  // Data beat j takes bytes r..63 of one frame beat and bytes 0..r-1
  // of the next, so every beat is rotated down by r bytes and merged
  // with the rotated beat before it, which the previous register keeps.
  logic [511:0] source;
  logic [511:0] shift_one;
  logic [511:0] shift_two;
  logic [511:0] shift_four;
  logic [511:0] shift_eight;
  logic [511:0] shift_sixteen;
  logic [511:0] rotated;

  assign source        = item_beatless ? '0 : head_data;
  assign shift_one     = item_shift[0] ? {source[7:0], source[511:8]} : source;
  assign shift_two     = item_shift[1] ? {shift_one[15:0], shift_one[511:16]} : shift_one;
  assign shift_four    = item_shift[2] ? {shift_two[31:0], shift_two[511:32]} : shift_two;
  assign shift_eight   = item_shift[3] ? {shift_four[63:0], shift_four[511:64]} : shift_four;
  assign shift_sixteen = item_shift[4] ? {shift_eight[127:0], shift_eight[511:128]} : shift_eight;
  assign rotated       = item_shift[5] ? {shift_sixteen[255:0], shift_sixteen[511:256]} : shift_sixteen;

  // ==================================================================
  // Buffer walk
  // ==================================================================

  // The walk holds the block of the next merged beat, loaded when the
  // packet becomes current; the buffer's end is a flag and the next
  // buffer is read from the record. The address is kept as 30 high and
  // 12 low bits, with the low part plus one and the high part's
  // successor in registers, so that no increment lies between the walk
  // and a port. A carry leaves the low part at zero, so the successor is
  // needed only in the cycle after a load or a change of buffer, and it
  // comes from a register that follows the load port or the next
  // buffer's address.
  //
  // The next buffer's successor takes two cycles, a copy and then an
  // increment, so that no increment follows a record read. The high parts
  // of the next buffer, of the buffer after it and of the loaded packet's
  // second buffer are copied every cycle. The flags of the last step pick
  // the copy that the record read now gives, and the increment follows.
  // The successor is then ready even when the walk leaves a buffer in the
  // cycle after entering it, and neither the load nor the pop selects
  // ahead of the copies.
  logic [29:0] address_high;
  logic [11:0] address_low;
  logic [12:0] low_one;
  logic [29:0] high_next;
  logic [29:0] load_high_next;
  logic [29:0] buffer_high;
  logic [29:0] after_high;
  logic [29:0] second_high;
  logic [29:0] read_high;
  logic [29:0] buffer_high_next;
  logic        loaded;
  logic        changed;
  logic        kept;
  logic [29:0] successor;
  logic [41:0] address;
  logic [11:0] remaining;
  logic        at_end;
  logic [41:0] address_plus_one;
  logic [41:0] address_after;
  logic        advance;
  logic        leave;

  // One-hot select of the successor, so that it stays one gate deep
  assign successor = ({30{loaded}} & load_high_next) | ({30{changed}} & buffer_high_next) | ({30{kept}} & high_next);

  assign read_high = ({30{loaded}} & second_high) | ({30{changed}} & after_high) | ({30{kept}} & buffer_high);

  assign address          = {address_high, address_low};
  assign address_plus_one = {low_one[12] ? successor : address_high, low_one[11:0]};
  assign address_after    = at_end ? record_address : address_plus_one;
  assign advance          = item_pop & item_to_dat & (item_pre | item_full);
  assign leave            = ~walk_load & advance & at_end;

  // The buffer index held is that of the next buffer, the one read
  always_ff @(posedge clk) begin
    if (walk_load) begin
      address_high  <= load_address[41:12];
      address_low   <= load_address[11:0];
      low_one       <= {1'b0, load_address[11:0]} + 13'd1;
      remaining     <= load_blocks_m1;
      at_end        <= load_blocks_m1 == 12'd0;
      record_buffer <= 2'd1;
    end
    else if (advance) begin
      address_high <= address_after[41:12];
      address_low  <= address_after[11:0];
      if (at_end) begin
        low_one       <= {1'b0, record_address[11:0]} + 13'd1;
        remaining     <= record_blocks_m1;
        at_end        <= record_blocks_m1 == 12'd0;
        record_buffer <= record_buffer + 2'd1;
      end
      else begin
        low_one   <= {1'b0, low_one[11:0]} + 13'd1;
        remaining <= remaining - 12'd1;
        at_end    <= remaining == 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    high_next        <= high_successor(address_high);
    load_high_next   <= high_successor(load_address[41:12]);
    buffer_high      <= record_address[41:12];
    after_high       <= record_after_high;
    second_high      <= load_second_high;
    buffer_high_next <= high_successor(read_high);
  end

  always_ff @(posedge clk) begin
    loaded  <= walk_load;
    changed <= leave;
    kept    <= ~walk_load & ~(advance & at_end);
  end

  // ==================================================================
  // Pending flush beat
  // ==================================================================

  // A split packet's first data item holds header bytes below the
  // shift, so it only primes the merge unless it is also the last. An
  // unsplit packet whose first beat left ahead from its record skips
  // one block of the walk instead of writing it. A last item's flush
  // beat that finds no slot waits here, its bytes still in the previous
  // register, and leaves ahead of the next item's merged beat.
  logic        own_flush;
  logic        first_unsplit;
  logic [5:0]  pending_shift;
  logic [6:0]  pending_count;
  logic [41:0] pending_address;
  logic [41:0] flush_address;

  assign own_flush     = item_last & item_flush;
  assign first_unsplit = item_first_dat & ~item_split;
  assign flush_address = (item_pre | item_full) ? address_after : address;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (item_pop & item_to_dat)
      pending <= flush_left;
    else if (pending_sent)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (item_pop & item_to_dat & own_flush) begin
      pending_shift   <= item_shift;
      pending_count   <= item_last_count;
      pending_address <= flush_address;
      pending_tag     <= item_tag;
    end
  end

  // ==================================================================
  // Merge
  // ==================================================================

  logic [511:0] previous_beat;
  logic [159:0] header;
  logic [511:0] behind_header;
  logic [511:0] first_previous;
  logic [511:0] second_previous;
  logic [63:0]  keep;
  logic [63:0]  pending_keep;
  logic [63:0]  first_take_previous;
  logic [63:0]  first_take_rotated;
  logic [63:0]  second_take_previous;
  logic [63:0]  second_take_rotated;
  logic [511:0] first_previous_bits;
  logic [511:0] first_rotated_bits;
  logic [511:0] second_previous_bits;
  logic [511:0] second_rotated_bits;

  // An unsplit packet's first beat merges behind its virtio-net header,
  // whose hdr_len is zero.
  always_comb begin
    header          = '0;
    header[82:80]   = record_num_buffers;
    header[127:96]  = record_hash;
    header[131:128] = record_report;
  end

  // The merged beat of an unsplit packet's first item goes second when
  // a pending flush beat leaves ahead of it, so both beats can take the
  // header in place of the previous register's low bytes.
  assign behind_header   = {previous_beat[511:160], header};
  assign first_previous  = (~pending & first_unsplit) ? behind_header : previous_beat;
  assign second_previous = first_unsplit ? behind_header : previous_beat;

  // Byte i of a merged beat comes from the earlier frame beat while
  // i + r < 64. Each beat is the pending flush beat, the merged one or
  // the item's flush beat, chosen by byte selects, so that one AND-OR
  // gate a bit serves all three.
  always_comb begin
    for (int index = 0; index < 64; index++) begin
      keep[index]                 = (7'(index) + 7'(item_shift)) < 7'd64;
      pending_keep[index]         = (7'(index) + 7'(pending_shift)) < 7'd64;
      first_take_previous[index]  = pending ? pending_keep[index] : item_full & keep[index];
      first_take_rotated[index]   = ~pending & (item_full ^ keep[index]);
      second_take_previous[index] = pending & item_full & keep[index];
      second_take_rotated[index]  = pending ? item_full ^ keep[index] : keep[index];
    end
  end

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      first_previous_bits[8*index +: 8]  = {8{first_take_previous[index]}};
      first_rotated_bits[8*index +: 8]   = {8{first_take_rotated[index]}};
      second_previous_bits[8*index +: 8] = {8{second_take_previous[index]}};
      second_rotated_bits[8*index +: 8]  = {8{second_take_rotated[index]}};
    end
  end

  always_ff @(posedge clk) begin
    if (item_pop & item_to_dat)
      previous_beat <= rotated;
  end

  // ==================================================================
  // Beats
  // ==================================================================

  // Only a packet's last data beat is short: the flush beat, or the
  // merged beat of the last item when no flush follows.
  logic [63:0] last_strobe;
  logic [63:0] pending_strobe;
  logic [63:0] own_strobe;
  logic [41:0] own_address;

  always_comb begin
    for (int index = 0; index < 64; index++) begin
      last_strobe[index]    = 7'(index) < item_last_count;
      pending_strobe[index] = 7'(index) < pending_count;
    end
  end

  assign own_strobe  = (item_full & ~(item_last & ~item_flush)) ? '1 : last_strobe;
  assign own_address = item_full ? address : flush_address;

  assign first_tag      = pending ? pending_tag : item_tag;
  assign first_data     = (first_previous & first_previous_bits) | (rotated & first_rotated_bits);
  assign first_address  = pending ? pending_address : own_address;
  assign first_strobe   = pending ? pending_strobe : own_strobe;
  assign second_data    = (second_previous & second_previous_bits) | (rotated & second_rotated_bits);
  assign second_address = pending ? own_address : flush_address;
  assign second_strobe  = pending ? own_strobe : last_strobe;

  // ==================================================================
  // Assertions
  // ==================================================================

  a_walk_carry : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    advance && !walk_load && !at_end && low_one[12] |-> successor == high_successor(address_high));

endmodule
