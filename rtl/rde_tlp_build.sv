// TLP builder: TLP boundaries, header lengths, egress queue, staging reads and credits (stages 8 to 10)
//
// Every piece from the AGUs becomes one queue entry, marked at stage 8 as starting a TLP, ending one, or holding a
// 256-byte host boundary where one TLP ends and the next begins. The byte length of each TLP that starts in a beat is
// written into its entry two cycles later, once the run flags of the seven beats behind it are known, and an entry
// that leaves the queue in that same cycle takes the length directly. The head goes to the rotator when its beat is
// held in a staging read register and the record credits cover it. We also choose here which beat each staging macro
// reads next, from the first queue entries and the beats at stages 7 and 8.
module rde_tlp_build
  import rde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  cut_t                  cut,
  input  logic                  lookahead_run,

  // Staging reads
  output logic [1:0]            read_valid,
  output logic [1:0][SEQ_W-1:0] read_seq,
  input  logic [1:0]            held_valid,
  input  logic [1:0][SEQ_W-1:0] held_seq,
  output logic                  release_valid,
  output logic [SEQ_W-1:0]      release_seq,

  // Queue head to the rotator
  input  logic                  rotator_ready,
  output logic                  pop,
  output logic                  entry_bank,
  output logic [SLOT_W-1:0]     entry_slot,
  output logic [63:0]           entry_address,
  output logic [4:0]            entry_rotation,
  output logic [5:0]            entry_bytes,
  output logic [3:0]            entry_status,
  output logic                  entry_count_only,
  output logic                  entry_sop,
  output logic                  entry_eop,
  output logic                  entry_split,
  output logic [8:0]            entry_sop_length,
  output logic [8:0]            entry_split_length,

  // Credits
  output logic [2:0]            queue_credit_return,
  output logic [1:0]            staging_credit_return,
  input  logic [1:0]            credit_return,
  input  logic                  credit_hold
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = INDEX_W + 1;
  localparam int CREDIT_W = $clog2(RECORD_DEPTH + 1);
  localparam int WINDOW = 4;
  localparam int ITEMS = WINDOW + 2;

  typedef struct packed {
    logic [SEQ_W-1:0]  seq;
    logic [SLOT_W-1:0] slot;
    logic [63:0]       address;
    logic [4:0]        rotation;
    logic [5:0]        bytes;
    logic [3:0]        status;
    logic              count_only;
    logic              sop;
    logic              eop;
    logic              split;
    logic              last_beat;
    logic              last_data;
  } entry_t;

  // A TLP start before its run flags are known: cap is the distance to the nearer of the region or command end and
  // the next 256-byte boundary, reach the distance to the end of the beat it starts in
  typedef struct packed {
    logic [8:0] cap;
    logic [5:0] reach;
  } start_t;

  // Fields of an entry that the pop and the staging reads look at
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             count_only;
    logic             eop;
    logic             split;
    logic             last_beat;
    logic             last_data;
  } summary_t;

  function automatic start_t sop_start(input logic [9:0] limit, input logic [4:0] lane, input logic [8:0] to_boundary);
    start_t start;
    start.cap = limit < 10'(to_boundary) ? limit[8:0] : to_boundary;
    start.reach = 6'd32 - 6'(lane);
    return start;
  endfunction

  function automatic start_t split_start(input logic [9:0] limit, input logic [4:0] lane, input logic [8:0] to_boundary);
    start_t     start;
    logic [9:0] rest;
    rest = limit - 10'(to_boundary);
    start.cap = rest < 10'd256 ? rest[8:0] : 9'd256;
    start.reach = 6'd32 - 6'(lane) - to_boundary[5:0];
    return start;
  endfunction

  function automatic logic [8:0] tlp_length(input start_t start, input logic [2:0] following);
    logic [8:0] reach;
    reach = 9'(start.reach) + {1'b0, following, 5'd0};
    return start.cap < reach ? start.cap : reach;
  endfunction

  // Run flags of later beats; history[k] is lookahead_run of k+1 cycles ago
  logic [5:0] history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[4:0], lookahead_run};
    end
  end

  // Stage 8: boundaries of each piece
  logic       next_run;
  logic       open_tlp;
  logic [3:0] drawn;
  logic       first_written;
  logic       second_written;
  logic [8:0] first_to_boundary;
  logic [8:0] second_to_boundary;
  logic       first_start;
  logic [3:0] first_drawn;
  logic       first_split;
  logic       second_split;
  logic       first_end;
  logic       second_end;

  assign next_run = history[2];
  assign first_written = cut.first.valid && !cut.first.count_only;
  assign second_written = cut.second.valid && !cut.second.count_only;
  assign first_to_boundary = 9'd256 - 9'(cut.first.address[7:0]);
  assign second_to_boundary = 9'd256 - 9'(cut.second.address[7:0]);

  // The second piece always opens a new region, so only the first can continue a TLP
  assign first_start = !cut.run || !open_tlp;
  assign first_drawn = first_start ? 4'd1 : drawn + 4'd1;
  assign first_split = first_to_boundary < 9'(cut.first.bytes);
  assign second_split = second_to_boundary < 9'(cut.second.bytes);

  assign first_end = cut.first.limit == 10'(cut.first.bytes)
                  || first_to_boundary == 9'(cut.first.bytes)
                  || (!cut.second.valid && !next_run)
                  || (!first_split && first_drawn == 4'd8);
  assign second_end = cut.second.limit == 10'(cut.second.bytes)
                   || second_to_boundary == 9'(cut.second.bytes)
                   || !next_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_tlp <= 1'b0;
    end else if (second_written) begin
      open_tlp <= !second_end;
    end else if (first_written && !cut.second.valid) begin
      open_tlp <= !first_end;
    end else begin
      open_tlp <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (second_written || first_split) begin
      drawn <= 4'd1;
    end else begin
      drawn <= first_drawn;
    end
  end

  entry_t         first_entry;
  entry_t         second_entry;
  start_t [3:0]   starts;

  always_comb begin
    first_entry.seq = cut.seq;
    first_entry.slot = cut.slot;
    first_entry.address = cut.first.address;
    first_entry.rotation = cut.first.address[4:0] - cut.first.lane;
    first_entry.bytes = cut.first.bytes;
    first_entry.status = cut.first.status;
    first_entry.count_only = cut.first.count_only;
    first_entry.sop = first_written && first_start;
    first_entry.eop = first_written && first_end;
    first_entry.split = first_written && first_split;
    first_entry.last_beat = !cut.second.valid && !cut.more;
    first_entry.last_data = first_written && !second_written && !cut.more;

    second_entry.seq = cut.seq;
    second_entry.slot = cut.slot;
    second_entry.address = cut.second.address;
    second_entry.rotation = cut.second.address[4:0] - cut.second.lane;
    second_entry.bytes = cut.second.bytes;
    second_entry.status = cut.second.status;
    second_entry.count_only = cut.second.count_only;
    second_entry.sop = second_written;
    second_entry.eop = second_written && second_end;
    second_entry.split = second_written && second_split;
    second_entry.last_beat = !cut.more;
    second_entry.last_data = second_written && !cut.more;
  end

  assign starts[0] = sop_start(cut.first.limit, cut.first.lane, first_to_boundary);
  assign starts[1] = split_start(cut.first.limit, cut.first.lane, first_to_boundary);
  assign starts[2] = sop_start(cut.second.limit, cut.second.lane, second_to_boundary);
  assign starts[3] = split_start(cut.second.limit, cut.second.lane, second_to_boundary);

  logic         s8_first;
  logic         s8_second;
  logic         s8_need;
  entry_t       s8_first_entry;
  entry_t       s8_second_entry;
  start_t [3:0] s8_starts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_first <= 1'b0;
      s8_second <= 1'b0;
    end else begin
      s8_first <= cut.first.valid;
      s8_second <= cut.second.valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_need <= first_written || second_written;
    s8_first_entry <= first_entry;
    s8_second_entry <= second_entry;
    s8_starts <= starts;
  end

  // Credits held for a beat's second entry, or for a dropped beat, come back here
  logic [1:0] spare;

  assign spare = cut.valid ? 2'd2 - 2'(cut.first.valid) - 2'(cut.second.valid) : 2'd0;

  // Egress queue
  logic [INDEX_W-1:0] write_pointer;
  logic [INDEX_W-1:0] read_pointer;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [COUNT_W-1:0] count;
  logic [1:0]         young;
  logic [1:0]         writes;
  logic [INDEX_W-1:0] second_pointer;
  entry_t [1:0]       bank_entry;

  assign writes = 2'(s8_first) + 2'(s8_second);
  assign second_pointer = write_pointer + INDEX_W'(1);

  // The two pieces of a beat go to consecutive entries, so each half of the queue takes its data from one of them
  assign bank_entry[0] = write_pointer[0] ? s8_second_entry : s8_first_entry;
  assign bank_entry[1] = write_pointer[0] ? s8_first_entry : s8_second_entry;

  // Stages 9 and 10: the beat's TLP starts wait for the run flags behind them
  logic               s9_first;
  logic               s9_second;
  logic [INDEX_W-1:0] s9_index;
  start_t [3:0]       s9_starts;
  logic               s10_first;
  logic               s10_second;
  logic [INDEX_W-1:0] s10_index;
  start_t [3:0]       s10_starts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_first <= 1'b0;
      s9_second <= 1'b0;
      s10_first <= 1'b0;
      s10_second <= 1'b0;
    end else begin
      s9_first <= s8_first;
      s9_second <= s8_second;
      s10_first <= s9_first;
      s10_second <= s9_second;
    end
  end

  always_ff @(posedge clk) begin
    s9_index <= write_pointer;
    s9_starts <= s8_starts;
    s10_index <= s9_index;
    s10_starts <= s9_starts;
  end

  // Consecutive beats of the run behind the beat at stage 10, at most seven
  logic [6:0] behind;
  logic [2:0] following;

  assign behind = {lookahead_run, history[0], history[1], history[2], history[3], history[4], history[5]};

  always_comb begin
    logic unbroken;
    unbroken = 1'b1;
    following = 3'd0;
    for (int k = 0; k < 7; k++) begin
      unbroken = unbroken && behind[k];
      if (unbroken) begin
        following = 3'(k + 1);
      end
    end
  end

  logic [3:0][8:0]    lengths;
  logic [1:0][17:0]   bank_lengths;
  logic [INDEX_W-1:0] s10_second_index;

  for (genvar index = 0; index < 4; index++) begin : g_length
    assign lengths[index] = tlp_length(s10_starts[index], following);
  end

  assign s10_second_index = s10_index + INDEX_W'(1);
  assign bank_lengths[0] = s10_index[0] ? {lengths[2], lengths[3]} : {lengths[0], lengths[1]};
  assign bank_lengths[1] = s10_index[0] ? {lengths[0], lengths[1]} : {lengths[2], lengths[3]};

  // Entries
  entry_t     stored [QUEUE_DEPTH];
  summary_t   stored_summary [QUEUE_DEPTH];
  logic [8:0] stored_sop_length [QUEUE_DEPTH];
  logic [8:0] stored_split_length [QUEUE_DEPTH];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic       write_entry;
    logic       write_length;
    logic       entry_clk;
    logic       length_clk;
    entry_t     entry;
    logic [8:0] sop_length;
    logic [8:0] split_length;

    assign write_entry = (s8_first && write_pointer == INDEX_W'(index))
                      || (s8_second && second_pointer == INDEX_W'(index));
    assign write_length = (s10_first && s10_index == INDEX_W'(index))
                       || (s10_second && s10_second_index == INDEX_W'(index));

    rde_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_entry),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    rde_clock_gate u_length_gate (
      .clk         (clk),
      .enable      (write_length),
      .test_enable (test_enable),
      .gated_clk   (length_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= bank_entry[index % 2];
    end

    always_ff @(posedge length_clk) begin
      sop_length <= bank_lengths[index % 2][17:9];
      split_length <= bank_lengths[index % 2][8:0];
    end

    assign stored[index] = entry;
    assign stored_summary[index] = '{
      seq: entry.seq,
      count_only: entry.count_only,
      eop: entry.eop,
      split: entry.split,
      last_beat: entry.last_beat,
      last_data: entry.last_data
    };
    assign stored_sop_length[index] = sop_length;
    assign stored_split_length[index] = split_length;
  end

  // The first entries of the queue are also kept in registers, so that the pop and the staging reads need no read
  // of the queue. Entry head + WINDOW comes from the queue when the head leaves.
  summary_t [WINDOW-1:0] window;
  summary_t [WINDOW-1:0] next_window;
  summary_t              far;
  summary_t              s8_first_summary;
  summary_t              s8_second_summary;

  assign s8_first_summary = '{
    seq: s8_first_entry.seq,
    count_only: s8_first_entry.count_only,
    eop: s8_first_entry.eop,
    split: s8_first_entry.split,
    last_beat: s8_first_entry.last_beat,
    last_data: s8_first_entry.last_data
  };
  assign s8_second_summary = '{
    seq: s8_second_entry.seq,
    count_only: s8_second_entry.count_only,
    eop: s8_second_entry.eop,
    split: s8_second_entry.split,
    last_beat: s8_second_entry.last_beat,
    last_data: s8_second_entry.last_data
  };

  logic [QUEUE_DEPTH-1:0] far_select;

  assign far_select = {read_select[QUEUE_DEPTH-1-WINDOW:0], read_select[QUEUE_DEPTH-1:QUEUE_DEPTH-WINDOW]};

  always_comb begin
    far = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      far = far | ({$bits(summary_t){far_select[k]}} & stored_summary[k]);
    end
  end

  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      int position;
      position = k + int'(pop);
      if (position < int'(count)) begin
        next_window[k] = position < WINDOW ? window[position] : far;
      end else if (position == int'(count)) begin
        next_window[k] = s8_first_summary;
      end else begin
        next_window[k] = s8_second_summary;
      end
    end
  end

  always_ff @(posedge clk) begin
    window <= next_window;
  end

  // Queue head, read through a one-hot copy of the read pointer
  entry_t              head;
  logic [8:0]          head_sop_length;
  logic [8:0]          head_split_length;
  logic                poppable;
  logic                head_held;
  logic [1:0]          credits_needed;
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                bypass;

  always_comb begin
    head = '0;
    head_sop_length = '0;
    head_split_length = '0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head = head | ({$bits(entry_t){read_select[k]}} & stored[k]);
      head_sop_length = head_sop_length | ({9{read_select[k]}} & stored_sop_length[k]);
      head_split_length = head_split_length | ({9{read_select[k]}} & stored_split_length[k]);
    end
  end

  assign poppable = count > COUNT_W'(young);
  assign head_held = held_valid[window[0].seq[0]] && held_seq[window[0].seq[0]] == window[0].seq;

  // Each TLP end and each count-only entry becomes one departure, which needs one record credit
  assign credits_needed = 2'(window[0].count_only) + 2'(window[0].split) + 2'(window[0].eop);
  assign credit_ok = credits_needed == 2'd0 || (!credit_hold && credits >= CREDIT_W'(credits_needed));
  assign pop = poppable && (window[0].count_only || head_held) && credit_ok && rotator_ready;

  assign bypass = s10_first && read_pointer == s10_index;

  assign entry_bank = window[0].seq[0];
  assign entry_slot = head.slot;
  assign entry_address = head.address;
  assign entry_rotation = head.rotation;
  assign entry_bytes = head.bytes;
  assign entry_status = head.status;
  assign entry_count_only = window[0].count_only;
  assign entry_sop = head.sop;
  assign entry_eop = window[0].eop;
  assign entry_split = window[0].split;
  assign entry_sop_length = bypass ? lengths[0] : head_sop_length;
  assign entry_split_length = bypass ? lengths[1] : head_split_length;

  // A beat's last pass may write nothing, and then its last entry frees the read register
  assign release_valid = pop && (window[0].last_data || window[0].last_beat);
  assign release_seq = window[0].seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= QUEUE_DEPTH'(1);
      count <= '0;
      young <= '0;
    end else begin
      write_pointer <= write_pointer + INDEX_W'(writes);
      read_pointer <= read_pointer + INDEX_W'(pop);
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      count <= count + COUNT_W'(writes) - COUNT_W'(pop);
      young <= writes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RECORD_DEPTH);
    end else begin
      credits <= credits - (pop ? CREDIT_W'(credits_needed) : '0) + CREDIT_W'(credit_return);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit_return <= '0;
      staging_credit_return <= '0;
    end else begin
      queue_credit_return <= 3'(spare) + 3'(pop);
      staging_credit_return <= 2'(cut.valid && !cut.first.valid) + 2'(pop && window[0].last_beat);
    end
  end

  // Staging reads: each macro fetches the first beat it holds that is still needed, or, when its read register
  // already has that one, the beat after it. Beats past the window are not looked at, so the stage 7 and 8 beats
  // only count while the window covers the whole queue.
  logic                        whole;
  logic [ITEMS-1:0]            item_valid;
  logic [ITEMS-1:0][SEQ_W-1:0] item_seq;

  assign whole = count <= COUNT_W'(WINDOW);

  for (genvar index = 0; index < WINDOW; index++) begin : g_window
    assign item_valid[index] = count > COUNT_W'(index) && !window[index].count_only;
    assign item_seq[index] = window[index].seq;
  end

  assign item_valid[WINDOW] = whole && s8_need;
  assign item_seq[WINDOW] = s8_first_entry.seq;
  assign item_valid[WINDOW+1] = whole && (first_written || second_written);
  assign item_seq[WINDOW+1] = cut.seq;

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic             found_first;
    logic             found_second;
    logic [SEQ_W-1:0] first_seq;
    logic [SEQ_W-1:0] second_seq;

    always_comb begin
      found_first = 1'b0;
      found_second = 1'b0;
      first_seq = '0;
      second_seq = '0;
      for (int k = 0; k < ITEMS; k++) begin
        if (item_valid[k] && item_seq[k][0] == 1'(bank)) begin
          if (!found_first) begin
            found_first = 1'b1;
            first_seq = item_seq[k];
          end else if (!found_second && item_seq[k] != first_seq) begin
            found_second = 1'b1;
            second_seq = item_seq[k];
          end
        end
      end
    end

    always_comb begin
      if (found_first && held_valid[bank] && held_seq[bank] == first_seq) begin
        read_valid[bank] = found_second;
        read_seq[bank] = second_seq;
      end else begin
        read_valid[bank] = found_first;
        read_seq[bank] = first_seq;
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (32'(count) + 32'(writes) - 32'(pop) <= QUEUE_DEPTH)
        else $error("egress queue overflow");
      assert (32'(credits) + 32'(credit_return) <= RECORD_DEPTH)
        else $error("record credits above their number");
      assert (!open_tlp || (cut.run && first_written))
        else $error("open TLP not continued by the next beat");
      assert (!cut.valid || cut.drop || cut.first.valid)
        else $error("beat without pieces");
    end
  end

endmodule
