// Flash data ingress: pin register, skid register, credits and run detection (stage 1)
//
// A beat accepted on fd_ goes straight into the head register, which is stage 1 of the pipeline, and is sent in the
// next cycle unless its slot has a list write waiting, the list-write unit asked for an idle cycle, or a single AGU
// needs every second cycle. A beat that arrives while the head is occupied waits in the skid register. fd_ready is a
// register, so it is only raised when the skid register is free and the credits cover one more beat downstream.
module rde_ingress
  import rde_pkg::*;
#(
  parameter int AGU_COUNT = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fd_valid,
  output logic                fd_ready,
  input  logic [255:0]        fd_data,
  input  logic [SLOT_W-1:0]   fd_slot,
  input  logic [OFFSET_W-1:0] fd_offset,

  input  logic                hold_valid,
  input  logic [SLOT_W-1:0]   hold_slot,
  input  logic                bubble,

  input  logic [2:0]          queue_credit_return,
  input  logic [1:0]          staging_credit_return,

  output beat_t               beat,
  output logic [255:0]        beat_data,
  output logic                beat_accepted
);

  localparam int BEAT_W = OFFSET_W - 5;
  localparam int STAGING_CREDIT_W = $clog2(STAGING_BEATS + 1);
  localparam int QUEUE_CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  logic accept;
  assign accept = fd_valid && fd_ready;

  always_ff @(posedge clk) begin
    beat_accepted <= accept;
  end

  // Head (stage 1) and skid registers
  logic              head_full;
  logic              head_valid;
  logic              head_run;
  logic              head_follows;
  logic [SLOT_W-1:0] head_slot;
  logic [BEAT_W-1:0] head_beat;
  logic [SEQ_W-1:0]  head_seq;

  logic              skid_full;
  logic [255:0]      skid_data;
  logic [SLOT_W-1:0] skid_slot;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_follows;

  // The head frees in the cycle its beat goes into the pipeline
  logic head_free;
  logic load_head;
  logic load_skid;
  logic head_full_next;
  logic skid_full_next;

  assign head_free = !head_full || head_valid;
  assign load_head = head_free && (skid_full || accept);
  assign load_skid = accept && (skid_full || !head_free);
  assign head_full_next = !head_free || skid_full || accept;
  assign skid_full_next = load_skid || (skid_full && !head_free);

  // Beat in the head next cycle
  logic [SLOT_W-1:0] next_slot;
  logic [BEAT_W-1:0] next_beat;
  logic              next_follows;

  // follows: the beat was accepted in the cycle right after the beat ahead of it
  always_comb begin
    if (!head_free) begin
      next_slot = head_slot;
      next_beat = head_beat;
      next_follows = head_follows;
    end else if (skid_full) begin
      next_slot = skid_slot;
      next_beat = skid_beat;
      next_follows = skid_follows;
    end else begin
      next_slot = fd_slot;
      next_beat = fd_offset[OFFSET_W-1:5];
      next_follows = beat_accepted;
    end
  end

  // Send decision
  logic held;
  logic throttled;
  logic valid_next;
  logic run_next;

  assign held = hold_valid && hold_slot == next_slot;
  assign throttled = AGU_COUNT == 1 && head_valid;
  assign valid_next = head_full_next && !held && !bubble && !throttled;

  // A run continues only from the beat that is in the pipeline this cycle, and only if the two were also
  // accepted back to back, since a backlog behind a held beat closes the gaps between acceptances. The head's
  // successor is kept in a register, so that a beat at the pins only meets a comparator.
  logic [BEAT_W-1:0] head_successor;
  logic              skid_continues;
  logic              pins_continue;

  assign skid_continues = skid_follows && skid_slot == head_slot && skid_beat == head_successor;
  assign pins_continue = beat_accepted && fd_slot == head_slot && fd_offset[OFFSET_W-1:5] == head_successor;
  assign run_next = head_valid && head_free && (skid_full ? skid_continues : pins_continue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      head_valid <= 1'b0;
      head_seq <= '0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      head_valid <= valid_next;
      head_seq <= head_seq + SEQ_W'(head_valid);
    end
  end

  always_ff @(posedge clk) begin
    head_run <= run_next;
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_slot <= next_slot;
      head_beat <= next_beat;
      head_successor <= next_beat + BEAT_W'(1);
      head_follows <= next_follows;
    end
  end

  always_ff @(posedge clk) begin
    if (load_head && skid_full) begin
      beat_data <= skid_data;
    end else if (load_head) begin
      beat_data <= fd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= fd_data;
      skid_slot <= fd_slot;
      skid_beat <= fd_offset[OFFSET_W-1:5];
      skid_follows <= beat_accepted;
    end
  end

  assign beat.valid = head_valid;
  assign beat.run = head_run;
  assign beat.slot = head_slot;
  assign beat.offset = {head_beat, 5'd0};
  assign beat.seq = head_seq;

  // Credits: one staging entry and two queue entries for every beat
  logic [STAGING_CREDIT_W-1:0] staging_credits;
  logic [QUEUE_CREDIT_W-1:0]   queue_credits;
  logic [STAGING_CREDIT_W-1:0] staging_after;
  logic [QUEUE_CREDIT_W-1:0]   queue_after;

  assign staging_after = staging_credits + STAGING_CREDIT_W'(staging_credit_return);
  assign queue_after = queue_credits + QUEUE_CREDIT_W'(queue_credit_return);

  // Both outcomes of the pin handshake are prepared so that fd_valid only drives the last mux
  logic ready_if_idle;
  logic ready_if_accept;

  assign ready_if_idle = staging_after >= STAGING_CREDIT_W'(1)
                      && queue_after >= QUEUE_CREDIT_W'(2)
                      && !(skid_full && !head_free);
  assign ready_if_accept = staging_after >= STAGING_CREDIT_W'(2)
                        && queue_after >= QUEUE_CREDIT_W'(4)
                        && !skid_full
                        && head_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_credits <= STAGING_CREDIT_W'(STAGING_BEATS);
      queue_credits <= QUEUE_CREDIT_W'(QUEUE_DEPTH);
      fd_ready <= 1'b0;
    end else if (accept) begin
      staging_credits <= staging_after - STAGING_CREDIT_W'(1);
      queue_credits <= queue_after - QUEUE_CREDIT_W'(2);
      fd_ready <= ready_if_accept;
    end else begin
      staging_credits <= staging_after;
      queue_credits <= queue_after;
      fd_ready <= ready_if_idle;
    end
  end

endmodule
