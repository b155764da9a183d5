// Read-data host transfer engine
module rde_top
  import rde_pkg::*;
#(
  parameter int AGU_COUNT = 2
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

  rde_ingress #(
    .AGU_COUNT (AGU_COUNT)
  ) u_ingress (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .fd_valid              (fd_valid),
    .fd_ready              (fd_ready),
    .fd_data               (fd_data),
    .fd_slot               (fd_slot),
    .fd_offset             (fd_offset),
    .hold_valid            (hold_valid),
    .hold_slot             (hold_slot),
    .bubble                (bubble),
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
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_enable   (scan_enable),
    .beat          (beat),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_index      (wr_index),
    .wr_data       (wr_data),
    .wr_done       (wr_done),
    .disarm_valid  (disarm_valid),
    .disarm_slot   (disarm_slot),
    .mapped        (mapped),
    .agu_turn      (agu_turn),
    .lookahead_run (lookahead_run),
    .unarmed       (unarmed)
  );

  // Address generation, dealt in turn
  cut_t agu_cut [AGU_COUNT];
  cut_t cut;

  for (genvar index = 0; index < AGU_COUNT; index++) begin : g_agu
    rde_agu u_agu (
      .clk    (clk),
      .rst_n  (core_rst_n),
      .take   (mapped.valid && agu_turn == 2'(index)),
      .mapped (mapped),
      .cut    (agu_cut[index])
    );
  end

  always_comb begin
    cut = '0;
    for (int index = 0; index < AGU_COUNT; index++) begin
      cut = cut | agu_cut[index];
    end
  end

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
  // BACK END END

endmodule
