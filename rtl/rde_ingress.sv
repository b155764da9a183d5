// Flash data ingress: pin register, skid register, credits, run detection and passes (stage 1)
//
// A beat accepted on fd_ goes into the head register and is sent into stage 1 at the same edge unless its slot has a
// list write waiting, an idle cycle is owed to the list-write unit, a single AGU needs every second cycle, or a pass
// is under way. A beat that arrives while the head is occupied waits in the skid register. fd_ready is a register,
// so it is only raised when the skid register will be free and the credits cover one more beat downstream. When an
// AGU cancels the slots behind a beat that needs another pass, we send that pass and then the cancelled slots again
// from a history of the last six cycles, in their original order and spacing.
module rde_ingress
  import rde_pkg::*;
#(
  parameter int AGU_COUNT = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                fd_valid,
  output logic                fd_ready,
  input  logic [255:0]        fd_data,
  input  logic [SLOT_W-1:0]   fd_slot,
  input  logic [OFFSET_W-1:0] fd_offset,

  input  logic                hold_valid,
  input  logic [SLOT_W-1:0]   hold_slot,
  input  logic                bubble,

  input  logic                cancel,
  input  logic [4:0]          cancel_lane,
  input  logic                armed_decision,

  input  logic [2:0]          queue_credit_return,
  input  logic [1:0]          staging_credit_return,

  output beat_t               beat,
  output logic [255:0]        beat_data,
  output logic                beat_accepted
);

  localparam int BEAT_W = OFFSET_W - 5;
  localparam int HISTORY = 6;
  localparam int STAGING_CREDIT_W = $clog2(STAGING_BEATS + 1);
  localparam int QUEUE_CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  // One cycle of the send history
  typedef struct packed {
    logic              run;
    logic [SLOT_W-1:0] slot;
    logic [BEAT_W-1:0] beat;
    logic [SEQ_W-1:0]  seq;
  } sent_t;

  logic accept;
  assign accept = fd_valid && fd_ready;

  always_ff @(posedge clk) begin
    beat_accepted <= accept;
  end

  // Head and skid registers; head_valid means the head's beat is in stage 1
  logic              head_full;
  logic              head_valid;
  logic              head_follows;
  logic [SLOT_W-1:0] head_slot;
  logic [BEAT_W-1:0] head_beat;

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

  // Stage 1
  logic              send_valid;
  logic              send_run;
  logic              send_armed;
  logic [SLOT_W-1:0] send_slot;
  logic [BEAT_W-1:0] send_beat;
  logic [4:0]        send_lane;
  logic [SEQ_W-1:0]  send_seq;
  logic [SEQ_W-1:0]  head_seq;

  // Passes and resends
  sent_t [HISTORY-1:0] history;
  logic  [HISTORY-1:0] history_valid;
  logic  [HISTORY-1:0] history_armed;
  logic                history_new;
  logic                pass_pending;
  logic [SLOT_W-1:0]   pass_slot;
  logic [BEAT_W-1:0]   pass_beat;
  logic [4:0]          pass_lane;
  logic [SEQ_W-1:0]    pass_seq;
  logic [2:0]          resend_count;
  logic                idle_owed;

  // Credits
  logic [STAGING_CREDIT_W-1:0] staging_credits;
  logic [QUEUE_CREDIT_W-1:0]   queue_credits;
  logic [STAGING_CREDIT_W-1:0] staging_after;
  logic [QUEUE_CREDIT_W-1:0]   queue_after;

  assign staging_after = staging_credits + STAGING_CREDIT_W'(staging_credit_return);
  assign queue_after = queue_credits + QUEUE_CREDIT_W'(queue_credit_return);

  // Send decision. Resends never wait; the pass waits for its queue entries and for an owed idle cycle, and a beat
  // that fd_ready may admit at this edge has its two entries set aside first.
  logic pass_due;
  logic replay_busy;
  logic idle_wanted;
  logic throttled;
  logic held;
  logic pass_room;
  logic pass_go;
  logic resend_go;
  logic valid_next;
  logic run_next;

  assign pass_due = cancel || pass_pending;
  assign replay_busy = pass_due || resend_count != 3'd0;
  assign idle_wanted = bubble || idle_owed;
  assign throttled = AGU_COUNT == 1 && send_valid;
  assign held = hold_valid && hold_slot == next_slot;
  assign pass_room = queue_after >= (fd_ready ? QUEUE_CREDIT_W'(4) : QUEUE_CREDIT_W'(2));
  assign pass_go = pass_due && pass_room && !idle_wanted && !throttled;
  assign resend_go = resend_count != 3'd0;
  assign valid_next = head_full_next && !held && !idle_wanted && !throttled && !replay_busy;

  // A run continues only from the slot in stage 1 this cycle, and only if the two were also accepted back to back,
  // since a backlog behind a held beat closes the gaps between acceptances. After a pass that slot is the last
  // resend.
  //
  // The successor test has no carry chain, because synthesis sees the pins as early as a register and would
  // otherwise ripple an incrementer behind them. x is y + 1 exactly when the bits that differ run from bit 0
  // upwards, y is 1 below the highest of them and 0 there, and no wrap is counted.
  function automatic logic is_successor(input logic [BEAT_W-1:0] x, input logic [BEAT_W-1:0] y);
    logic [BEAT_W:0] differ;
    logic            result;
    differ = {1'b0, x ^ y};
    result = differ[0];
    for (int i = 0; i < BEAT_W; i++) begin
      result = result && (differ[i] || !differ[i+1]) && (!differ[i] || y[i] == differ[i+1]);
    end
    return result;
  endfunction

  logic head_continues;
  logic skid_continues;
  logic pins_continue;

  assign head_continues = head_follows && head_slot == send_slot && is_successor(head_beat, send_beat);
  assign skid_continues = skid_follows && skid_slot == send_slot && is_successor(skid_beat, send_beat);
  assign pins_continue = beat_accepted && fd_slot == send_slot && is_successor(fd_offset[OFFSET_W-1:5], send_beat);
  assign run_next = send_valid && (!head_free ? head_continues : skid_full ? skid_continues : pins_continue);

  // Slot into stage 1 next cycle: the next pass, the oldest history entry, or a new beat
  logic              send_valid_next;
  logic              send_run_next;
  logic              send_armed_next;
  logic [SLOT_W-1:0] send_slot_next;
  logic [BEAT_W-1:0] send_beat_next;
  logic [4:0]        send_lane_next;
  logic [SEQ_W-1:0]  send_seq_next;

  always_comb begin
    if (pass_go) begin
      send_valid_next = 1'b1;
      send_run_next = 1'b0;
      send_armed_next = 1'b1;
      if (pass_pending) begin
        send_slot_next = pass_slot;
        send_beat_next = pass_beat;
        send_lane_next = pass_lane;
        send_seq_next = pass_seq;
      end else begin
        send_slot_next = history[HISTORY-1].slot;
        send_beat_next = history[HISTORY-1].beat;
        send_lane_next = cancel_lane;
        send_seq_next = history[HISTORY-1].seq;
      end
    end else if (resend_go) begin
      send_valid_next = history_valid[HISTORY-1];
      send_run_next = history[HISTORY-1].run;
      send_armed_next = history_armed[HISTORY-1];
      send_slot_next = history[HISTORY-1].slot;
      send_beat_next = history[HISTORY-1].beat;
      send_lane_next = 5'd0;
      send_seq_next = history[HISTORY-1].seq;
    end else begin
      send_valid_next = valid_next;
      send_run_next = run_next;
      send_armed_next = 1'b1;
      send_slot_next = next_slot;
      send_beat_next = next_beat;
      send_lane_next = 5'd0;
      send_seq_next = head_seq + SEQ_W'(head_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      head_valid <= 1'b0;
      send_valid <= 1'b0;
      head_seq <= '0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
      head_valid <= valid_next;
      send_valid <= send_valid_next;
      head_seq <= head_seq + SEQ_W'(head_valid);
    end
  end

  always_ff @(posedge clk) begin
    send_run <= send_run_next;
    send_armed <= send_armed_next;
    send_slot <= send_slot_next;
    send_beat <= send_beat_next;
    send_lane <= send_lane_next;
    send_seq <= send_seq_next;
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_slot <= next_slot;
      head_beat <= next_beat;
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

  assign beat.valid = send_valid;
  assign beat.fresh = head_valid;
  assign beat.run = send_run;
  assign beat.armed = send_armed;
  assign beat.slot = send_slot;
  assign beat.offset = {send_beat, send_lane};
  assign beat.seq = send_seq;

  // Send history, newest first. It holds still only while a pass waits, when stages 1 to 6 are empty, so in the
  // cycle of a cancel the oldest entry is the pass that raised it.
  logic history_shift;
  logic history_clk;

  assign history_shift = !pass_pending;

  rde_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_shift),
    .test_enable (test_enable),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[HISTORY-2:0], sent_t'{run: send_run, slot: send_slot, beat: send_beat, seq: send_seq}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (history_shift) begin
      history_valid <= {history_valid[HISTORY-2:0], send_valid};
    end
  end

  // The armed decision of the newest entry comes from stage 2 in the cycle after the entry was written
  logic newest_armed;

  assign newest_armed = history_new ? armed_decision : history_armed[0];

  always_ff @(posedge clk) begin
    history_new <= history_shift;
    history_armed[0] <= newest_armed;
    if (history_shift) begin
      history_armed[HISTORY-1:1] <= {history_armed[HISTORY-2:1], newest_armed};
    end
  end

  // Pass register, loaded from the oldest entry in the cycle of a cancel, and the six resends after the pass
  always_ff @(posedge clk) begin
    if (cancel) begin
      pass_slot <= history[HISTORY-1].slot;
      pass_beat <= history[HISTORY-1].beat;
      pass_lane <= cancel_lane;
      pass_seq <= history[HISTORY-1].seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_pending <= 1'b0;
      resend_count <= '0;
      idle_owed <= 1'b0;
    end else begin
      pass_pending <= pass_due && !pass_go;
      if (pass_go) begin
        resend_count <= 3'(HISTORY);
      end else if (resend_go) begin
        resend_count <= resend_count - 3'd1;
      end
      idle_owed <= idle_wanted && send_valid_next;
    end
  end

  // Credits: one staging entry and two queue entries for every beat, two more queue entries for every later pass
  logic [QUEUE_CREDIT_W-1:0] pass_taken;

  assign pass_taken = pass_go ? QUEUE_CREDIT_W'(2) : '0;

  // Both outcomes of the pin handshake are prepared so that fd_valid only drives the last mux
  logic ready_if_idle;
  logic ready_if_accept;

  assign ready_if_idle = staging_after >= STAGING_CREDIT_W'(1)
                      && queue_after >= QUEUE_CREDIT_W'(2)
                      && !(skid_full && !head_free)
                      && !replay_busy;
  assign ready_if_accept = staging_after >= STAGING_CREDIT_W'(2)
                        && queue_after >= QUEUE_CREDIT_W'(4)
                        && !skid_full
                        && head_free
                        && !replay_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_credits <= STAGING_CREDIT_W'(STAGING_BEATS);
      queue_credits <= QUEUE_CREDIT_W'(QUEUE_DEPTH);
      fd_ready <= 1'b0;
    end else if (accept) begin
      staging_credits <= staging_after - STAGING_CREDIT_W'(1);
      queue_credits <= queue_after - QUEUE_CREDIT_W'(2) - pass_taken;
      fd_ready <= ready_if_accept;
    end else begin
      staging_credits <= staging_after;
      queue_credits <= queue_after - pass_taken;
      fd_ready <= ready_if_idle;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_due && resend_go))
        else $error("cancel while resends are due");
      assert (!(cancel && pass_pending))
        else $error("cancel while a pass waits");
    end
  end

endmodule
