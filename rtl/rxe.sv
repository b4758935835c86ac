// ------------------------------------------------------------------
// rxe.sv    receive header-split and hash-report tile
// ------------------------------------------------------------------

module rxe
  import rxe_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic         clk,
  input  logic         ctl_clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // Ingress stream
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [511:0] rx_tdata,
  input  logic [63:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic [20:0]  rx_tuser,

  // Write port 0
  output logic         wr0_valid,
  input  logic         wr0_ready,
  output logic [41:0]  wr0_addr,
  output logic [511:0] wr0_data,
  output logic [63:0]  wr0_strb,

  // Write port 1
  output logic         wr1_valid,
  input  logic         wr1_ready,
  output logic [41:0]  wr1_addr,
  output logic [511:0] wr1_data,
  output logic [63:0]  wr1_strb,

  // Refill
  input  logic         rfl_valid,
  output logic         rfl_ready,
  input  logic [127:0] rfl_data,

  // Completion
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AXI4-Lite slave
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [15:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [15:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Frames in flight, from first beat to finish
  localparam int PACKETS_MAX = 7 * LANES;

  // ==================================================================
  // Resets
  // ==================================================================

  logic rst;
  logic ctl_rst;

  rxe_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_out   (rst)
  );

  rxe_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .rst_out   (ctl_rst)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ==================================================================
  // Shared signals
  // ==================================================================

  dev_cfg_t [DEVICES-1:0] dev_cfg;

  logic         key_wr_valid;
  logic [4:0]   key_wr_device;
  logic [319:0] key_wr_data;
  logic         key_wr_done;

  logic         tbl_wr_valid;
  logic [4:0]   tbl_wr_device;
  logic [4:0]   tbl_wr_group;
  logic [63:0]  tbl_wr_data;
  logic         tbl_wr_done;

  logic         qcmd_valid;
  logic [9:0]   qcmd_queue;
  logic         qcmd_enable;
  logic         qcmd_done;

  logic         ev_rx_valid;
  logic [4:0]   ev_rx_device;
  logic         ev_framing_valid;
  logic [4:0]   ev_framing_device;
  logic         ev_disabled_valid;
  logic [4:0]   ev_disabled_device;
  logic         ev_no_buffer_valid;
  logic [4:0]   ev_no_buffer_device;
  logic         ev_protocol_valid;
  logic [4:0]   ev_protocol_device;
  logic         ev_placed_valid;
  logic [4:0]   ev_placed_device;

  logic [2:0]   bubble_req;
  logic         admit_return_valid;
  logic [10:0]  admit_return_beats;
  logic [1:0]   admit_accepted_beats;
  logic [1:0]   admit_packets_done;

  logic         ingress_init_done;
  logic         qsel_init_done;
  logic         commit_init_done;
  logic         core_ready;

  assign core_ready = ingress_init_done & qsel_init_done & commit_init_done;

  // ==================================================================
  // Front end: ingress, parse lanes, queue select
  // ==================================================================

  logic [LANES-1:0]      lane_load;
  logic [1023:176]       lane_window;
  logic [4:0]            lane_device;
  logic [15:0]           lane_length;
  logic [8:0]            lane_hash_types;
  logic                  lane_split_enable;
  logic                  lane_report_enable;
  logic [319:0]          lane_key;
  logic [2:0]            lane_network;
  logic                  lane_ipv4;
  logic                  lane_ipv4_tcp;
  logic                  lane_ipv4_udp;
  logic [5:0]            lane_ipv4_slot;
  logic                  lane_ipv6;
  logic [4:0]            lane_next0;
  logic [3:0]            lane_next1;
  logic [23:7]           lane_extension2;
  logic [13:0]           lane_option_start;
  logic [1:0]            lane_option_header;

  logic [LANES-1:0]      lane_result_valid;
  parse_t [LANES-1:0]    lane_result;
  logic [LANES-1:0][3:0] lane_lookup_bank;

  logic         stage_wr_valid;
  logic [511:0] stage_wr_data;
  logic         stage_wr_ready;

  logic         select_valid;
  select_t      select;

  rxe_ingress #(
    .LANES       (LANES),
    .PACKETS_MAX (PACKETS_MAX)
  ) u_ingress (
    .clk                  (clk),
    .rst                  (rst),
    .rx_tvalid            (rx_tvalid),
    .rx_tready            (rx_tready),
    .rx_tdata             (rx_tdata),
    .rx_tkeep             (rx_tkeep),
    .rx_tlast             (rx_tlast),
    .rx_tuser             (rx_tuser),
    .dev_cfg              (dev_cfg),
    .core_ready           (core_ready),
    .lane_load            (lane_load),
    .lane_window          (lane_window),
    .lane_device          (lane_device),
    .lane_length          (lane_length),
    .lane_hash_types      (lane_hash_types),
    .lane_split_enable    (lane_split_enable),
    .lane_report_enable   (lane_report_enable),
    .lane_key             (lane_key),
    .lane_network         (lane_network),
    .lane_ipv4            (lane_ipv4),
    .lane_ipv4_tcp        (lane_ipv4_tcp),
    .lane_ipv4_udp        (lane_ipv4_udp),
    .lane_ipv4_slot       (lane_ipv4_slot),
    .lane_ipv6            (lane_ipv6),
    .lane_next0           (lane_next0),
    .lane_next1           (lane_next1),
    .lane_extension2      (lane_extension2),
    .lane_option_start    (lane_option_start),
    .lane_option_header   (lane_option_header),
    .stage_valid          (stage_wr_valid),
    .stage_data           (stage_wr_data),
    .stage_ready          (stage_wr_ready),
    .key_wr_valid         (key_wr_valid),
    .key_wr_device        (key_wr_device),
    .key_wr_data          (key_wr_data),
    .key_wr_done          (key_wr_done),
    .bubble_req           (bubble_req),
    .admit_return_valid   (admit_return_valid),
    .admit_return_beats   (admit_return_beats),
    .admit_accepted_beats (admit_accepted_beats),
    .admit_packets_done   (admit_packets_done),
    .ev_rx_valid          (ev_rx_valid),
    .ev_rx_device         (ev_rx_device),
    .ev_framing_valid     (ev_framing_valid),
    .ev_framing_device    (ev_framing_device),
    .init_done            (ingress_init_done)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rxe_parse_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .load          (lane_load[lane]),
      .window        (lane_window),
      .device        (lane_device),
      .length        (lane_length),
      .hash_types    (lane_hash_types),
      .split_enable  (lane_split_enable),
      .report_enable (lane_report_enable),
      .key           (lane_key),
      .network       (lane_network),
      .ipv4          (lane_ipv4),
      .ipv4_tcp      (lane_ipv4_tcp),
      .ipv4_udp      (lane_ipv4_udp),
      .ipv4_slot     (lane_ipv4_slot),
      .ipv6          (lane_ipv6),
      .next0         (lane_next0),
      .next1         (lane_next1),
      .extension2    (lane_extension2),
      .option_start  (lane_option_start),
      .option_header (lane_option_header),
      .result_valid  (lane_result_valid[lane]),
      .result        (lane_result[lane]),
      .lookup_bank   (lane_lookup_bank[lane])
    );
  end

  rxe_qsel #(
    .LANES (LANES)
  ) u_qsel (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (lane_result_valid),
    .in            (lane_result),
    .in_bank       (lane_lookup_bank),
    .dev_cfg       (dev_cfg),
    .out_valid     (select_valid),
    .out           (select),
    .tbl_wr_valid  (tbl_wr_valid),
    .tbl_wr_device (tbl_wr_device),
    .tbl_wr_group  (tbl_wr_group),
    .tbl_wr_data   (tbl_wr_data),
    .tbl_wr_done   (tbl_wr_done),
    .bubble_req    (bubble_req[0]),
    .init_done     (qsel_init_done)
  );

  // ==================================================================
  // Placement: commit and refill
  // ==================================================================

  logic  [3:0][1:0]      fill_valid;
  logic  [3:0][1:0][1:0] fill_slot;
  logic  [3:0][7:0]      fill_word;
  slot_t [3:0][1:0]      fill_data;
  logic  [3:0]           fill_done;
  logic                  refill_slot_free;
  logic  [9:0]           refill_probe;
  logic                  refill_pending;

  logic   place_valid;
  place_t place;

  rxe_commit u_commit (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (select_valid),
    .in                 (select),
    .dev_cfg            (dev_cfg),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_word          (fill_word),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .refill_slot_free   (refill_slot_free),
    .refill_probe       (refill_probe),
    .refill_pending     (refill_pending),
    .qcmd_valid         (qcmd_valid),
    .qcmd_queue         (qcmd_queue),
    .qcmd_enable        (qcmd_enable),
    .qcmd_done          (qcmd_done),
    .cpl_done           (ev_placed_valid),
    .place_valid        (place_valid),
    .place              (place),
    .admit_return_valid (admit_return_valid),
    .admit_return_beats (admit_return_beats),
    .ev_disabled_valid  (ev_disabled_valid),
    .ev_disabled_device (ev_disabled_device),
    .ev_no_buffer_valid (ev_no_buffer_valid),
    .ev_no_buffer_device(ev_no_buffer_device),
    .ev_protocol_valid  (ev_protocol_valid),
    .ev_protocol_device (ev_protocol_device),
    .bubble_req         (bubble_req[1]),
    .init_done          (commit_init_done)
  );

  rxe_refill u_refill (
    .clk           (clk),
    .rst           (rst),
    .core_ready    (core_ready),
    .rfl_valid     (rfl_valid),
    .rfl_ready     (rfl_ready),
    .rfl_data      (rfl_data),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .slot_free     (refill_slot_free),
    .probe_queue   (refill_probe),
    .probe_pending (refill_pending),
    .bubble_req    (bubble_req[2])
  );

  // ==================================================================
  // Back end: staging, packers, write scheduler, completions
  // ==================================================================

  localparam int TAG_BITS = $clog2(PACKETS_MAX);

  logic [511:0]        head_data;
  logic                item_pop;
  logic [TAG_BITS-1:0] item_tag;
  logic                item_first;
  logic                item_second;
  logic                item_last;
  logic                item_beatless;
  logic                item_split;
  logic [5:0]          item_shift;
  logic                item_flush;
  logic [6:0]          item_last_count;
  logic                item_to_dat;
  logic                item_first_dat;
  logic                item_pre;
  logic                item_full;
  logic                item_done;
  logic                item_record_split;
  logic                item_record_empty;
  logic [15:0]         item_length;
  logic [7:0]          item_split_offset;
  logic [31:0]         item_hash;
  logic [3:0]          item_report;
  logic [2:0]          item_num_buffers;
  logic [41:0]         item_header_address;
  logic [12:0]         item_header_low_one;
  logic [12:0]         item_header_low_two;
  logic [29:0]         item_header_high_next;
  logic [6:0]          item_header_middle_count;
  logic [6:0]          item_header_end_count;
  logic [1:0]          item_buffer;
  logic [41:0]         item_buffer_address;
  logic [11:0]         item_buffer_blocks_m1;
  logic [29:0]         item_after_high;
  logic                packet_load;
  logic [41:0]         load_address;
  logic [11:0]         load_blocks_m1;
  logic [29:0]         load_second_high;

  logic [1:0]          slot_free;
  logic [1:0]          hdr_offer;
  logic [1:0]          dat_offer;
  logic                hdr_fast;
  logic                hdr_sent;
  logic                hdr_kill;
  logic [511:0]        hdr_first_data;
  logic [41:0]         hdr_first_address;
  logic [63:0]         hdr_first_strobe;
  logic [159:0]        hdr_second_data;
  logic [41:0]         hdr_second_address;
  logic [63:0]         hdr_second_strobe;

  logic                dat_pending_sent;
  logic                dat_flush_left;
  logic                dat_pending;
  logic [TAG_BITS-1:0] dat_pending_tag;
  logic [TAG_BITS-1:0] dat_first_tag;
  logic [511:0]        dat_first_data;
  logic [41:0]         dat_first_address;
  logic [63:0]         dat_first_strobe;
  logic [511:0]        dat_second_data;
  logic [41:0]         dat_second_address;
  logic [63:0]         dat_second_strobe;

  logic [3:0]                held_valid;
  logic [3:0][TAG_BITS-1:0]  held_tag;

  logic [PACKETS_MAX-1:0] cpl_select;
  logic                   cpl_drop;
  logic [9:0]             cpl_queue;
  logic [4:0]             cpl_device;
  logic [15:0]            cpl_length;
  logic [2:0]             cpl_num_buffers;
  logic [7:0]             cpl_split_offset;
  logic                   cpl_header_slot;
  logic [1:0]             cpl_data_slot;

  rxe_staging #(
    .PACKETS_MAX (PACKETS_MAX)
  ) u_staging (
    .clk                   (clk),
    .rst                   (rst),
    .wr_valid              (stage_wr_valid),
    .wr_data               (stage_wr_data),
    .wr_ready              (stage_wr_ready),
    .place_valid           (place_valid),
    .place                 (place),
    .head_data             (head_data),
    .item_pop              (item_pop),
    .item_tag              (item_tag),
    .item_first            (item_first),
    .item_second           (item_second),
    .item_last             (item_last),
    .item_beatless         (item_beatless),
    .item_split            (item_split),
    .item_shift            (item_shift),
    .item_flush            (item_flush),
    .item_last_count       (item_last_count),
    .item_to_dat           (item_to_dat),
    .item_first_dat        (item_first_dat),
    .item_pre              (item_pre),
    .item_full             (item_full),
    .item_record_split     (item_record_split),
    .item_record_empty     (item_record_empty),
    .item_length           (item_length),
    .item_split_offset     (item_split_offset),
    .item_hash             (item_hash),
    .item_report           (item_report),
    .item_num_buffers      (item_num_buffers),
    .item_header_address   (item_header_address),
    .item_header_low_one   (item_header_low_one),
    .item_header_low_two   (item_header_low_two),
    .item_header_high_next (item_header_high_next),
    .item_header_middle_count (item_header_middle_count),
    .item_header_end_count    (item_header_end_count),
    .item_buffer           (item_buffer),
    .item_buffer_address   (item_buffer_address),
    .item_buffer_blocks_m1 (item_buffer_blocks_m1),
    .item_after_high       (item_after_high),
    .load                  (packet_load),
    .load_address          (load_address),
    .load_blocks_m1        (load_blocks_m1),
    .load_second_high      (load_second_high),
    .slot_free             (slot_free),
    .dat_pending           (dat_pending),
    .hdr_fast              (hdr_fast),
    .hdr_sent              (hdr_sent),
    .hdr_kill              (hdr_kill),
    .hdr_offer             (hdr_offer),
    .dat_offer             (dat_offer),
    .dat_pending_sent      (dat_pending_sent),
    .dat_flush_left        (dat_flush_left),
    .cpl_select            (cpl_select),
    .cpl_drop              (cpl_drop),
    .cpl_queue             (cpl_queue),
    .cpl_device            (cpl_device),
    .cpl_length            (cpl_length),
    .cpl_num_buffers       (cpl_num_buffers),
    .cpl_split_offset      (cpl_split_offset),
    .cpl_header_slot       (cpl_header_slot),
    .cpl_data_slot         (cpl_data_slot),
    .item_done             (item_done)
  );

  rxe_hdr_packer u_hdr_packer (
    .clk              (clk),
    .head_data        (head_data),
    .item_pop         (item_pop),
    .item_first       (item_first),
    .item_second      (item_second),
    .hdr_fast         (hdr_fast),
    .hdr_sent         (hdr_sent),
    .split            (item_record_split),
    .empty            (item_record_empty),
    .length           (item_length),
    .split_offset     (item_split_offset),
    .hash             (item_hash),
    .report           (item_report),
    .num_buffers      (item_num_buffers),
    .header_address   (item_header_address),
    .header_low_one   (item_header_low_one),
    .header_low_two   (item_header_low_two),
    .header_high_next (item_header_high_next),
    .middle_count     (item_header_middle_count),
    .end_count        (item_header_end_count),
    .data_address     (load_address),
    .first_data       (hdr_first_data),
    .first_address    (hdr_first_address),
    .first_strobe     (hdr_first_strobe),
    .second_data      (hdr_second_data),
    .second_address   (hdr_second_address),
    .second_strobe    (hdr_second_strobe)
  );

  rxe_dat_packer #(
    .PACKETS_MAX (PACKETS_MAX)
  ) u_dat_packer (
    .clk                (clk),
    .rst                (rst),
    .head_data          (head_data),
    .item_pop           (item_pop),
    .item_tag           (item_tag),
    .item_last          (item_last),
    .item_beatless      (item_beatless),
    .item_split         (item_split),
    .item_shift         (item_shift),
    .item_flush         (item_flush),
    .item_last_count    (item_last_count),
    .item_to_dat        (item_to_dat),
    .item_first_dat     (item_first_dat),
    .item_pre           (item_pre),
    .item_full          (item_full),
    .walk_load          (packet_load),
    .load_address       (load_address),
    .load_blocks_m1     (load_blocks_m1),
    .load_second_high   (load_second_high),
    .record_buffer      (item_buffer),
    .record_address     (item_buffer_address),
    .record_blocks_m1   (item_buffer_blocks_m1),
    .record_after_high  (item_after_high),
    .record_hash        (item_hash),
    .record_report      (item_report),
    .record_num_buffers (item_num_buffers),
    .pending_sent       (dat_pending_sent),
    .flush_left         (dat_flush_left),
    .pending            (dat_pending),
    .pending_tag        (dat_pending_tag),
    .first_tag          (dat_first_tag),
    .first_data         (dat_first_data),
    .first_address      (dat_first_address),
    .first_strobe       (dat_first_strobe),
    .second_data        (dat_second_data),
    .second_address     (dat_second_address),
    .second_strobe      (dat_second_strobe)
  );

  rxe_wr_sched #(
    .PACKETS_MAX (PACKETS_MAX)
  ) u_wr_sched (
    .clk                (clk),
    .rst                (rst),
    .item_tag           (item_tag),
    .slot_free          (slot_free),
    .hdr_offer          (hdr_offer),
    .dat_offer          (dat_offer),
    .hdr_kill           (hdr_kill),
    .hdr_first_data     (hdr_first_data),
    .hdr_first_address  (hdr_first_address),
    .hdr_first_strobe   (hdr_first_strobe),
    .hdr_second_data    (hdr_second_data),
    .hdr_second_address (hdr_second_address),
    .hdr_second_strobe  (hdr_second_strobe),
    .dat_first_tag      (dat_first_tag),
    .dat_first_data     (dat_first_data),
    .dat_first_address  (dat_first_address),
    .dat_first_strobe   (dat_first_strobe),
    .dat_second_data    (dat_second_data),
    .dat_second_address (dat_second_address),
    .dat_second_strobe  (dat_second_strobe),
    .wr0_valid          (wr0_valid),
    .wr0_ready          (wr0_ready),
    .wr0_addr           (wr0_addr),
    .wr0_data           (wr0_data),
    .wr0_strb           (wr0_strb),
    .wr1_valid          (wr1_valid),
    .wr1_ready          (wr1_ready),
    .wr1_addr           (wr1_addr),
    .wr1_data           (wr1_data),
    .wr1_strb           (wr1_strb),
    .accepted_beats     (admit_accepted_beats),
    .held_valid         (held_valid),
    .held_tag           (held_tag)
  );

  rxe_cpl #(
    .PACKETS_MAX (PACKETS_MAX)
  ) u_cpl (
    .clk                 (clk),
    .rst                 (rst),
    .item_done           (item_done),
    .record_select       (cpl_select),
    .record_drop         (cpl_drop),
    .record_queue        (cpl_queue),
    .record_device       (cpl_device),
    .record_length       (cpl_length),
    .record_num_buffers  (cpl_num_buffers),
    .record_split_offset (cpl_split_offset),
    .record_header_slot  (cpl_header_slot),
    .record_data_slot    (cpl_data_slot),
    .dat_pending         (dat_pending),
    .dat_pending_tag     (dat_pending_tag),
    .held_valid          (held_valid),
    .held_tag            (held_tag),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_data            (cpl_data),
    .packets_done        (admit_packets_done),
    .ev_placed_valid     (ev_placed_valid),
    .ev_placed_device    (ev_placed_device)
  );

  // ==================================================================
  // Registers and AXI4-Lite
  // ==================================================================

  rxe_csr #(
    .LANES (LANES)
  ) u_csr (
    .clk                 (clk),
    .rst                 (rst),
    .ctl_clk             (ctl_clk),
    .ctl_rst             (ctl_rst),
    .csr_awvalid         (csr_awvalid),
    .csr_awready         (csr_awready),
    .csr_awaddr          (csr_awaddr),
    .csr_wvalid          (csr_wvalid),
    .csr_wready          (csr_wready),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .csr_bvalid          (csr_bvalid),
    .csr_bready          (csr_bready),
    .csr_bresp           (csr_bresp),
    .csr_arvalid         (csr_arvalid),
    .csr_arready         (csr_arready),
    .csr_araddr          (csr_araddr),
    .csr_rvalid          (csr_rvalid),
    .csr_rready          (csr_rready),
    .csr_rdata           (csr_rdata),
    .csr_rresp           (csr_rresp),
    .core_ready          (core_ready),
    .dev_cfg             (dev_cfg),
    .key_wr_valid        (key_wr_valid),
    .key_wr_device       (key_wr_device),
    .key_wr_data         (key_wr_data),
    .key_wr_done         (key_wr_done),
    .tbl_wr_valid        (tbl_wr_valid),
    .tbl_wr_device       (tbl_wr_device),
    .tbl_wr_group        (tbl_wr_group),
    .tbl_wr_data         (tbl_wr_data),
    .tbl_wr_done         (tbl_wr_done),
    .qcmd_valid          (qcmd_valid),
    .qcmd_queue          (qcmd_queue),
    .qcmd_enable         (qcmd_enable),
    .qcmd_done           (qcmd_done),
    .ev_rx_valid         (ev_rx_valid),
    .ev_rx_device        (ev_rx_device),
    .ev_framing_valid    (ev_framing_valid),
    .ev_framing_device   (ev_framing_device),
    .ev_disabled_valid   (ev_disabled_valid),
    .ev_disabled_device  (ev_disabled_device),
    .ev_no_buffer_valid  (ev_no_buffer_valid),
    .ev_no_buffer_device (ev_no_buffer_device),
    .ev_protocol_valid   (ev_protocol_valid),
    .ev_protocol_device  (ev_protocol_device),
    .ev_placed_valid     (ev_placed_valid),
    .ev_placed_device    (ev_placed_device)
  );

endmodule
