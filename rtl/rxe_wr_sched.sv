// ------------------------------------------------------------------
// rxe_wr_sched.sv    write port registers and beat allocation
// ------------------------------------------------------------------

module rxe_wr_sched #(
  parameter int PACKETS_MAX = 12
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // Beats of the current item, and a data beat pending before them
  input  logic [$clog2(PACKETS_MAX)-1:0]            item_tag,

  // Free skid registers, and the beats offered for them
  output logic [1:0]                                slot_free,
  input  logic [1:0]                                hdr_offer,
  input  logic [1:0]                                dat_offer,

  // Header beats
  input  logic                                      hdr_kill,
  input  logic [511:0]                              hdr_first_data,
  input  logic [41:0]                               hdr_first_address,
  input  logic [63:0]                               hdr_first_strobe,
  input  logic [159:0]                              hdr_second_data,
  input  logic [41:0]                               hdr_second_address,
  input  logic [63:0]                               hdr_second_strobe,

  // Data beats
  input  logic [$clog2(PACKETS_MAX)-1:0]            dat_first_tag,
  input  logic [511:0]                              dat_first_data,
  input  logic [41:0]                               dat_first_address,
  input  logic [63:0]                               dat_first_strobe,
  input  logic [511:0]                              dat_second_data,
  input  logic [41:0]                               dat_second_address,
  input  logic [63:0]                               dat_second_strobe,

  // Write port 0
  output logic                                      wr0_valid,
  input  logic                                      wr0_ready,
  output logic [41:0]                               wr0_addr,
  output logic [511:0]                              wr0_data,
  output logic [63:0]                               wr0_strb,

  // Write port 1
  output logic                                      wr1_valid,
  input  logic                                      wr1_ready,
  output logic [41:0]                               wr1_addr,
  output logic [511:0]                              wr1_data,
  output logic [63:0]                               wr1_strb,

  // Accepted beats and beats still held
  output logic [1:0]                                accepted_beats,
  output logic [3:0]                                held_valid,
  output logic [3:0][$clog2(PACKETS_MAX)-1:0]       held_tag
);

  localparam int TAG_BITS = $clog2(PACKETS_MAX);

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [63:0]         strobe;
    logic [41:0]         address;
    logic [511:0]        data;
  } beat_t;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // ==================================================================
  // Allocation
  // ==================================================================

  // A port takes a new beat only when its skid register is empty, so
  // the choice of beats rests on registers alone and the ready inputs
  // steer nothing but the port registers' holds. The offered header
  // beats come first, then the data beats, each stream in order, and
  // the free slots take as many as they can.
  logic       free_slot0;
  logic       free_slot1;
  logic [2:0] offered;

  beat_t header_first;
  beat_t header_second;
  beat_t data_first;
  beat_t data_second;
  beat_t list_first;
  beat_t list_second;
  beat_t in0;
  beat_t in1;
  logic  push0;
  logic  push1;

  assign header_first  = '{tag: item_tag, strobe: hdr_first_strobe, address: hdr_first_address, data: hdr_first_data};
  assign header_second = '{tag: item_tag, strobe: hdr_second_strobe, address: hdr_second_address, data: {352'd0, hdr_second_data}};
  assign data_first    = '{tag: dat_first_tag, strobe: dat_first_strobe, address: dat_first_address, data: dat_first_data};
  assign data_second   = '{tag: item_tag, strobe: dat_second_strobe, address: dat_second_address, data: dat_second_data};

  assign slot_free = {free_slot1, free_slot0};
  assign offered   = 3'(hdr_offer) + 3'(dat_offer);

  always_comb begin
    list_first = (hdr_offer != 2'd0) ? header_first : data_first;
    case (hdr_offer)
      2'd2:    list_second = header_second;
      2'd1:    list_second = data_first;
      default: list_second = data_second;
    endcase
  end

  // A killed first beat leaves its slot empty
  assign in0   = list_first;
  assign in1   = free_slot0 ? list_second : list_first;
  assign push0 = free_slot0 & (offered != 3'd0) & ~hdr_kill;
  assign push1 = free_slot1 & (free_slot0 ? offered >= 3'd2 : (offered != 3'd0) & ~hdr_kill);

  // ==================================================================
  // Port 0
  // ==================================================================

  // The port and skid registers hold the beat's complement, because the
  // kit's flip-flops have only an inverted output; it then drives the
  // port pins with no inverter on each bit.
  logic  port0_valid;
  beat_t port0;
  logic  skid0_valid;
  beat_t skid0;
  logic  free0;

  assign free_slot0 = ~skid0_valid;
  assign free0      = ~port0_valid | wr0_ready;

  always_ff @(posedge clk) begin
    if (free0)
      port0 <= skid0_valid ? skid0 : ~in0;
    if (~skid0_valid)
      skid0 <= ~in0;
  end

  // The port closes on the synchronised reset itself, a cycle ahead of
  // the local copy, so that nothing is offered while the core is in reset
  always_ff @(posedge clk) begin
    if (rst || reset) begin
      port0_valid <= 1'b0;
      skid0_valid <= 1'b0;
    end
    else begin
      if (free0)
        port0_valid <= skid0_valid | push0;
      skid0_valid <= ~free0 & (skid0_valid | push0);
    end
  end

  // ==================================================================
  // Port 1
  // ==================================================================

  logic  port1_valid;
  beat_t port1;
  logic  skid1_valid;
  beat_t skid1;
  logic  free1;

  assign free_slot1 = ~skid1_valid;
  assign free1      = ~port1_valid | wr1_ready;

  always_ff @(posedge clk) begin
    if (free1)
      port1 <= skid1_valid ? skid1 : ~in1;
    if (~skid1_valid)
      skid1 <= ~in1;
  end

  always_ff @(posedge clk) begin
    if (rst || reset) begin
      port1_valid <= 1'b0;
      skid1_valid <= 1'b0;
    end
    else begin
      if (free1)
        port1_valid <= skid1_valid | push1;
      skid1_valid <= ~free1 & (skid1_valid | push1);
    end
  end

  // ==================================================================
  // Outputs
  // ==================================================================

  assign wr0_valid = port0_valid;
  assign wr0_addr  = ~port0.address;
  assign wr0_data  = ~port0.data;
  assign wr0_strb  = ~port0.strobe;
  assign wr1_valid = port1_valid;
  assign wr1_addr  = ~port1.address;
  assign wr1_data  = ~port1.data;
  assign wr1_strb  = ~port1.strobe;

  assign held_valid[0] = port0_valid;
  assign held_tag[0]   = ~port0.tag;
  assign held_valid[1] = skid0_valid;
  assign held_tag[1]   = ~skid0.tag;
  assign held_valid[2] = port1_valid;
  assign held_tag[2]   = ~port1.tag;
  assign held_valid[3] = skid1_valid;
  assign held_tag[3]   = ~skid1.tag;

  always_ff @(posedge clk) begin
    if (reset)
      accepted_beats <= '0;
    else
      accepted_beats <= 2'(port0_valid & wr0_ready) + 2'(port1_valid & wr1_ready);
  end

  // ==================================================================
  // Assertions
  // ==================================================================

  a_kill_first : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    hdr_kill |-> hdr_offer == 2'd1);

endmodule
