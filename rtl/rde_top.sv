// Read-data host transfer engine
module rde_top
  import rde_pkg::*;
#(
  parameter int AGU_COUNT = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  // Flash data, west
  input  logic         fd_valid,
  output logic         fd_ready,
  input  logic [255:0] fd_data,
  input  logic [7:0]   fd_slot,
  input  logic [23:0]  fd_offset,

  // TLP egress, east
  output logic         tl_valid,
  input  logic         tl_ready,
  output logic [255:0] tl_data,
  output logic [31:0]  tl_strb,
  output logic [127:0] tl_hdr,
  output logic         tl_sop,
  output logic         tl_eop,

  // List fetch, north
  input  logic         lf_valid,
  output logic         lf_ready,
  input  logic [7:0]   lf_slot,
  input  logic [3:0]   lf_index,
  input  logic [127:0] lf_data,

  // Completion records, north
  output logic         cr_valid,
  input  logic         cr_ready,
  output logic [7:0]   cr_slot,
  output logic [3:0]   cr_status,
  output logic [23:0]  cr_bytes,

  // APB, south
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic apb_rst_n;

  rde_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  rde_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // Ingress and list writes
  beat_t        beat;
  logic [255:0] beat_data;
  logic         hold_valid;
  logic [7:0]   hold_slot;
  logic         bubble;
  logic [2:0]   queue_credit_return;
  logic [1:0]   staging_credit_return;
  logic         beat_accepted;
  logic         cancel;
  logic [4:0]   cancel_lane;
  logic         armed_decision;

  rde_ingress #(
    .AGU_COUNT (AGU_COUNT)
  ) u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .fd_valid              (fd_valid),
    .fd_ready              (fd_ready),
    .fd_data               (fd_data),
    .fd_slot               (fd_slot),
    .fd_offset             (fd_offset),
    .hold_valid            (hold_valid),
    .hold_slot             (hold_slot),
    .bubble                (bubble),
    .cancel                (cancel),
    .cancel_lane           (cancel_lane),
    .armed_decision        (armed_decision),
    .queue_credit_return   (queue_credit_return),
    .staging_credit_return (staging_credit_return),
    .beat                  (beat),
    .beat_data             (beat_data),
    .beat_accepted         (beat_accepted)
  );

  logic         wr_valid;
  logic [7:0]   wr_slot;
  logic [3:0]   wr_index;
  logic [127:0] wr_data;
  logic         wr_done;
  logic         init_valid;
  logic [7:0]   init_slot;
  logic [23:0]  init_length;
  logic         init_done;
  logic         bad_write;

  rde_list_write u_list_write (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lf_valid    (lf_valid),
    .lf_ready    (lf_ready),
    .lf_slot     (lf_slot),
    .lf_index    (lf_index),
    .lf_data     (lf_data),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_index    (wr_index),
    .wr_data     (wr_data),
    .wr_done     (wr_done),
    .init_valid  (init_valid),
    .init_slot   (init_slot),
    .init_length (init_length),
    .init_done   (init_done),
    .hold_valid  (hold_valid),
    .hold_slot   (hold_slot),
    .bubble      (bubble),
    .bad_write   (bad_write)
  );

  // Mapping front end
  mapped_t    mapped;
  logic [1:0] agu_turn;
  logic       lookahead_run;
  logic       disarm_valid;
  logic [7:0] disarm_slot;
  logic       unarmed;

  rde_map_front #(
    .AGU_COUNT (AGU_COUNT)
  ) u_map_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_enable),
    .beat           (beat),
    .cancel         (cancel),
    .wr_valid       (wr_valid),
    .wr_slot        (wr_slot),
    .wr_index       (wr_index),
    .wr_data        (wr_data),
    .wr_done        (wr_done),
    .disarm_valid   (disarm_valid),
    .disarm_slot    (disarm_slot),
    .mapped         (mapped),
    .agu_turn       (agu_turn),
    .lookahead_run  (lookahead_run),
    .armed_decision (armed_decision),
    .unarmed        (unarmed)
  );

  // Address generation, dealt in turn. A unit that finds a beat needing another pass cancels stages 1 to 6.
  cut_t                 agu_cut [AGU_COUNT];
  logic [AGU_COUNT-1:0] agu_cancel;
  logic [4:0]           agu_cancel_lane [AGU_COUNT];
  cut_t                 cut;

  for (genvar index = 0; index < AGU_COUNT; index++) begin : g_agu
    rde_agu u_agu (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .take           (mapped.valid && !cancel && agu_turn == 2'(index)),
      .cancel         (cancel),
      .mapped         (mapped),
      .cut            (agu_cut[index]),
      .cancel_request (agu_cancel[index]),
      .cancel_lane    (agu_cancel_lane[index])
    );
  end

  always_comb begin
    cut = '0;
    cancel_lane = '0;
    for (int index = 0; index < AGU_COUNT; index++) begin
      cut = cut | agu_cut[index];
      cancel_lane = cancel_lane | agu_cancel_lane[index];
    end
  end

  assign cancel = agu_cancel != '0;

  // Completion
  departure_t departure;
  logic [1:0] credit_return;
  logic       credit_hold;
  logic       record_sent;
  logic       overrun;

  rde_completion u_completion (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .departure     (departure),
    .init_valid    (init_valid),
    .init_slot     (init_slot),
    .init_length   (init_length),
    .init_done     (init_done),
    .credit_return (credit_return),
    .credit_hold   (credit_hold),
    .disarm_valid  (disarm_valid),
    .disarm_slot   (disarm_slot),
    .cr_valid      (cr_valid),
    .cr_ready      (cr_ready),
    .cr_slot       (cr_slot),
    .cr_status     (cr_status),
    .cr_bytes      (cr_bytes),
    .record_sent   (record_sent),
    .overrun       (overrun)
  );

  // Registers
  logic        apb_req;
  logic [11:0] apb_addr;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;
  logic [15:0] requester_id;
  logic        tlp_sent;

  rde_apb u_apb (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (apb_req),
    .req_addr   (apb_addr),
    .req_write  (apb_write),
    .req_wdata  (apb_wdata),
    .ack        (core_ack),
    .ack_rdata  (core_rdata),
    .ack_err    (core_err)
  );

  rde_csr u_csr (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (apb_req),
    .req_addr      (apb_addr),
    .req_write     (apb_write),
    .req_wdata     (apb_wdata),
    .ack           (core_ack),
    .ack_rdata     (core_rdata),
    .ack_err       (core_err),
    .beat_accepted (beat_accepted),
    .tlp_sent      (tlp_sent),
    .record_sent   (record_sent),
    .unarmed       (unarmed),
    .overrun       (overrun),
    .bad_write     (bad_write),
    .requester_id  (requester_id)
  );

  // Back end: TLP builder, staging, rotator and egress
  // BACK END BEGIN
  logic [1:0]              read_valid;
  logic [1:0][SEQ_W-1:0]   read_seq;
  logic [1:0]              held_valid;
  logic [1:0][SEQ_W-1:0]   held_seq;
  logic [1:0][255:0]       held_data;
  logic                    release_valid;
  logic [SEQ_W-1:0]        release_seq;

  rde_staging u_staging (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_enable),
    .beat_valid    (beat.fresh),
    .beat_seq      (beat.seq),
    .beat_data     (beat_data),
    .read_valid    (read_valid),
    .read_seq      (read_seq),
    .release_valid (release_valid),
    .release_seq   (release_seq),
    .held_valid    (held_valid),
    .held_seq      (held_seq),
    .held_data     (held_data)
  );

  logic              rotator_ready;
  logic              pop;
  logic              entry_bank;
  logic [7:0]        entry_slot;
  logic [63:0]       entry_address;
  logic [4:0]        entry_rotation;
  logic [5:0]        entry_bytes;
  logic [3:0]        entry_status;
  logic              entry_count_only;
  logic              entry_sop;
  logic              entry_eop;
  logic              entry_split;
  logic [8:0]        entry_sop_length;
  logic [8:0]        entry_split_length;

  rde_tlp_build u_tlp_build (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .test_enable           (scan_enable),
    .cut                   (cut),
    .lookahead_run         (lookahead_run),
    .read_valid            (read_valid),
    .read_seq              (read_seq),
    .held_valid            (held_valid),
    .held_seq              (held_seq),
    .release_valid         (release_valid),
    .release_seq           (release_seq),
    .rotator_ready         (rotator_ready),
    .pop                   (pop),
    .entry_bank            (entry_bank),
    .entry_slot            (entry_slot),
    .entry_address         (entry_address),
    .entry_rotation        (entry_rotation),
    .entry_bytes           (entry_bytes),
    .entry_status          (entry_status),
    .entry_count_only      (entry_count_only),
    .entry_sop             (entry_sop),
    .entry_eop             (entry_eop),
    .entry_split           (entry_split),
    .entry_sop_length      (entry_sop_length),
    .entry_split_length    (entry_split_length),
    .queue_credit_return   (queue_credit_return),
    .staging_credit_return (staging_credit_return),
    .credit_return         (credit_return),
    .credit_hold           (credit_hold)
  );

  logic         item_valid;
  logic         item_beat;
  logic [255:0] item_data;
  logic [31:0]  item_strb;
  logic         item_sop;
  logic         item_eop;
  logic [63:0]  item_address;
  logic [8:0]   item_bytes;
  logic [7:0]   item_slot;
  logic [3:0]   item_status;
  logic         item_take;

  rde_rotator u_rotator (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_enable        (scan_enable),
    .ready              (rotator_ready),
    .pop                (pop),
    .entry_bank         (entry_bank),
    .entry_slot         (entry_slot),
    .entry_address      (entry_address),
    .entry_rotation     (entry_rotation),
    .entry_bytes        (entry_bytes),
    .entry_status       (entry_status),
    .entry_count_only   (entry_count_only),
    .entry_sop          (entry_sop),
    .entry_eop          (entry_eop),
    .entry_split        (entry_split),
    .entry_sop_length   (entry_sop_length),
    .entry_split_length (entry_split_length),
    .held_data          (held_data),
    .item_valid         (item_valid),
    .item_beat          (item_beat),
    .item_data          (item_data),
    .item_strb          (item_strb),
    .item_sop           (item_sop),
    .item_eop           (item_eop),
    .item_address       (item_address),
    .item_bytes         (item_bytes),
    .item_slot          (item_slot),
    .item_status        (item_status),
    .item_take          (item_take)
  );

  rde_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_enable),
    .item_valid   (item_valid),
    .item_beat    (item_beat),
    .item_data    (item_data),
    .item_strb    (item_strb),
    .item_sop     (item_sop),
    .item_eop     (item_eop),
    .item_address (item_address),
    .item_bytes   (item_bytes),
    .item_slot    (item_slot),
    .item_status  (item_status),
    .item_take    (item_take),
    .requester_id (requester_id),
    .tl_valid     (tl_valid),
    .tl_ready     (tl_ready),
    .tl_data      (tl_data),
    .tl_strb      (tl_strb),
    .tl_hdr       (tl_hdr),
    .tl_sop       (tl_sop),
    .tl_eop       (tl_eop),
    .departure    (departure),
    .tlp_sent     (tlp_sent)
  );
  // BACK END END

endmodule
