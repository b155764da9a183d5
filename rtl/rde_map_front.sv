// Mapping front end: armed bits, context and list reads, run registers and entry select (stages 2 to 5)
//
// A beat that misses the newest load reads all eleven macros at its slot, and the read data lands in the run
// register R. R is copied into R2 one cycle later together with the SGL start offsets, and every beat
// selects its host regions from R2, so a miss by the next beat never overwrites the data of the beat ahead. Each
// slot's offset is compared with the start offsets while they are summed from R, one stage ahead of the select. List
// writes use the macros in cycles without a read, and a cancel clears the valid bits of stages 2 to 5.
module rde_map_front
  import rde_pkg::*;
#(
  parameter int AGU_COUNT = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  input  beat_t             beat,
  input  logic              cancel,

  input  logic              wr_valid,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [3:0]        wr_index,
  input  logic [127:0]      wr_data,
  output logic              wr_done,

  input  logic              disarm_valid,
  input  logic [SLOT_W-1:0] disarm_slot,

  output mapped_t           mapped,
  output logic [1:0]        agu_turn,
  output logic              lookahead_run,
  output logic              armed_decision,
  output logic              unarmed
);

  localparam int BEAT_W = OFFSET_W - 5;
  localparam int STOP_W = OFFSET_W + 1;
  localparam int SUM_W = OFFSET_W + 3;
  localparam logic [STOP_W-1:0] NO_END = STOP_W'(1) << OFFSET_W;

  // Command as held in the run registers
  typedef struct packed {
    logic [63:0]                prp1;
    logic [63:0]                prp2;
    logic [OFFSET_W-1:0]        length;
    logic [2:0]                 page_code;
    logic                       sgl;
    logic [7:0][127:0]          line;
  } command_t;

  // Stage 2: armed check, hit test, macro access

  logic [255:0] armed;
  logic         slot_armed;
  logic         beat_armed;
  logic         load_valid;
  logic [7:0]   load_slot;
  logic         read;
  logic         write;

  // A beat of an unarmed slot reads too: its data is never used, and keeping the armed bits out of the read
  // enable keeps them off the macro address path and out of a loop through the write port. A later pass or a resend
  // keeps the decision of the beat's first send.
  assign slot_armed = armed[beat.slot];
  assign beat_armed = beat.fresh ? slot_armed : beat.armed;
  assign read = beat.valid && !(load_valid && load_slot == beat.slot);
  assign write = wr_valid && !read;
  assign wr_done = write;

  // Newest load, forgotten when a write to its slot lands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else if (read) begin
      load_valid <= 1'b1;
    end else if (write && wr_slot == load_slot) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      load_slot <= beat.slot;
    end
  end

  // Armed bits; an arm and a disarm of one slot in one cycle leave it armed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= '0;
    end else begin
      if (disarm_valid) begin
        armed[disarm_slot] <= 1'b0;
      end
      if (write && wr_index == 4'd9) begin
        armed[wr_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    unarmed <= beat.valid && beat.fresh && !slot_armed;
  end

  // Context store (words A, B, C) and list cache (one bank per line)
  logic [7:0]   macro_address;
  logic [2:0]   context_write;
  logic [63:0]  context_wdata [3];
  logic [63:0]  context_rdata [3];
  logic [7:0]   list_write;
  logic [127:0] list_rdata [8];

  assign macro_address = read ? beat.slot : wr_slot;
  assign context_write[0] = write && wr_index == 4'd8;
  assign context_write[1] = write && wr_index == 4'd8;
  assign context_write[2] = write && wr_index == 4'd9;
  assign context_wdata[0] = wr_data[63:0];
  assign context_wdata[1] = wr_data[127:64];
  assign context_wdata[2] = wr_data[63:0];

  for (genvar i = 0; i < 3; i++) begin : g_context
    rde_sram_256x64 u_context (
      .clk     (clk),
      .ce_in   (read || context_write[i]),
      .we_in   (context_write[i]),
      .addr_in (macro_address),
      .wd_in   (context_wdata[i]),
      .rd_out  (context_rdata[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_list
    assign list_write[i] = write && wr_index == 4'(i);

    rde_sram_256x128 u_list (
      .clk     (clk),
      .ce_in   (read || list_write[i]),
      .we_in   (list_write[i]),
      .addr_in (macro_address),
      .wd_in   (wr_data),
      .rd_out  (list_rdata[i])
    );
  end

  // Stage 2 register
  logic              s2_valid;
  logic              s2_drop;
  logic              s2_miss;
  logic              s2_run;
  logic [SLOT_W-1:0] s2_slot;
  logic [BEAT_W-1:0] s2_beat;
  logic [4:0]        s2_lane;
  logic [SEQ_W-1:0]  s2_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= beat.valid && !cancel;
    end
  end

  // beat.run means the beat ahead is in stage 2 now, so its drop flag is current
  always_ff @(posedge clk) begin
    s2_drop <= !beat_armed;
    s2_miss <= read;
    s2_run <= beat.run && beat_armed && !s2_drop;
    s2_slot <= beat.slot;
    s2_beat <= beat.offset[OFFSET_W-1:5];
    s2_lane <= beat.offset[4:0];
    s2_seq <= beat.seq;
  end

  // The ingress writes this into the slot's send history one cycle after the slot, cancelled or not
  assign armed_decision = !s2_drop;

  // Stage 3: run register R, with the descriptor lengths added in pairs

  logic              s3_valid;
  logic              s3_drop;
  logic              s3_miss;
  logic              s3_run;
  logic [SLOT_W-1:0] s3_slot;
  logic [BEAT_W-1:0] s3_beat;
  logic [4:0]        s3_lane;
  logic [SEQ_W-1:0]  s3_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && !cancel;
    end
  end

  // A slot that continues a run hits the load of the slot ahead unless a write to its slot's list or context landed
  // in between. Only a slot sent again behind a pass can meet that, and it then starts its own TLP, because the TLP
  // ahead was cut and its length fixed by the list as it was.
  always_ff @(posedge clk) begin
    s3_drop <= s2_drop;
    s3_miss <= s2_miss;
    s3_run <= s2_run && !s2_miss;
    s3_slot <= s2_slot;
    s3_beat <= s2_beat;
    s3_lane <= s2_lane;
    s3_seq <= s2_seq;
  end

  assign lookahead_run = s3_valid && s3_run;

  // The macro outputs are valid only in the cycle after a read, so R loads exactly then
  logic                   run_clk;
  command_t               run;
  logic [3:0][OFFSET_W:0] run_pair;

  rde_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (s2_miss),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run.prp1 <= context_rdata[0];
    run.prp2 <= context_rdata[1];
    run.length <= context_rdata[2][OFFSET_W-1:0];
    run.page_code <= context_rdata[2][26:24];
    run.sgl <= context_rdata[2][32];
    for (int i = 0; i < 8; i++) begin
      run.line[i] <= list_rdata[i];
    end
    for (int k = 0; k < 4; k++) begin
      run_pair[k] <= (OFFSET_W+1)'(list_rdata[2*k][64 +: OFFSET_W]) + (OFFSET_W+1)'(list_rdata[2*k+1][64 +: OFFSET_W]);
    end
  end

  // Stage 4: SGL start offsets and PRP page index from R

  // Page size minus one
  logic [15:0] run_mask;

  always_comb begin
    run_mask = 16'h0fff;
    for (int k = 0; k < 4; k++) begin
      run_mask[12+k] = run.page_code > 3'(k);
    end
  end

  // Page of the beat's first byte, counted from PRP1's in-page offset
  logic [15:0]       run_prp1_offset;
  logic [STOP_W-1:0] run_sum;
  logic [12:0]       run_page_full;
  logic [4:0]        run_page;

  assign run_prp1_offset = run.prp1[15:0] & run_mask;
  assign run_sum = STOP_W'({s3_beat, 5'd0}) + STOP_W'(run_prp1_offset);
  assign run_page_full = 13'(run_sum >> (5'd12 + 5'(run.page_code)));
  assign run_page = run_page_full > 13'd16 ? 5'd17 : run_page_full[4:0];

  // Command within two pages: PRP2 is page 1 rather than a list pointer
  logic [STOP_W:0] run_last;
  logic            run_two_pages;

  assign run_last = (STOP_W+1)'(run.length) + (STOP_W+1)'(run_prp1_offset) - (STOP_W+1)'(1);
  assign run_two_pages = (run_last >> (5'd13 + 5'(run.page_code))) == '0;

  // Descriptor lengths; one of 2**24 or more pushes every later start out of reach
  logic [7:0][OFFSET_W-1:0] run_length;
  logic [7:0]               run_oversized;
  logic [7:0]               run_empty;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      run_length[i] = run.line[i][64 +: OFFSET_W];
      run_oversized[i] = run.line[i][95:88] != 8'd0;
      run_empty[i] = run_length[i] == '0 && !run_oversized[i];
    end
  end

  // Start offsets from the pair sums loaded with R, at most four operands deep
  logic [SUM_W-1:0] run_sum_to [1:8];
  logic [8:1]       run_over;

  assign run_sum_to[1] = SUM_W'(run_length[0]);
  assign run_sum_to[2] = SUM_W'(run_pair[0]);
  assign run_sum_to[3] = SUM_W'(run_pair[0]) + SUM_W'(run_length[2]);
  assign run_sum_to[4] = SUM_W'(run_pair[0]) + SUM_W'(run_pair[1]);
  assign run_sum_to[5] = SUM_W'(run_pair[0]) + SUM_W'(run_pair[1]) + SUM_W'(run_length[4]);
  assign run_sum_to[6] = SUM_W'(run_pair[0]) + SUM_W'(run_pair[1]) + SUM_W'(run_pair[2]);
  assign run_sum_to[7] = SUM_W'(run_pair[0]) + SUM_W'(run_pair[1]) + SUM_W'(run_pair[2]) + SUM_W'(run_length[6]);
  assign run_sum_to[8] = SUM_W'(run_pair[0]) + SUM_W'(run_pair[1]) + SUM_W'(run_pair[2]) + SUM_W'(run_pair[3]);

  always_comb begin
    for (int i = 1; i <= 8; i++) begin
      run_over[i] = (run_oversized & 8'((1 << i) - 1)) != 8'd0;
    end
  end

  // Descriptors whose start the slot's first byte has reached. R here holds the command that R2 holds at the slot's
  // stage 5, so the select there needs no comparison. A start of 2**24 or more is never reached.
  logic [OFFSET_W-1:0] s3_offset;
  logic [8:1]          run_reached;

  assign s3_offset = {s3_beat, s3_lane};

  always_comb begin
    for (int i = 1; i <= 8; i++) begin
      run_reached[i] = !run_over[i] && run_sum_to[i][SUM_W-1:OFFSET_W] == '0
                    && s3_offset >= run_sum_to[i][OFFSET_W-1:0];
    end
  end

  // R2 follows R one cycle later; it only changes after R was loaded
  logic              copy_clk;
  command_t          copy;
  logic              copy_two_pages;
  logic [7:0]        copy_empty;
  logic [SUM_W-1:0]  copy_sum_to [1:8];
  logic [8:1]        copy_over;

  rde_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (s3_miss),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= run;
    copy_two_pages <= run_two_pages;
    copy_empty <= run_empty;
    copy_over <= run_over;
    for (int i = 1; i <= 8; i++) begin
      copy_sum_to[i] <= run_sum_to[i];
    end
  end

  // Stage 4 register
  logic              s4_valid;
  logic              s4_drop;
  logic              s4_run;
  logic [SLOT_W-1:0] s4_slot;
  logic [BEAT_W-1:0] s4_beat;
  logic [4:0]        s4_lane;
  logic [SEQ_W-1:0]  s4_seq;
  logic [STOP_W-1:0] s4_sum;
  logic [4:0]        s4_page;
  logic [8:1]        s4_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    s4_drop <= s3_drop;
    s4_run <= s3_run;
    s4_slot <= s3_slot;
    s4_beat <= s3_beat;
    s4_lane <= s3_lane;
    s4_seq <= s3_seq;
    s4_sum <= run_sum;
    s4_page <= run_page;
    s4_reached <= run_reached;
  end

  // Stage 5: entry select from R2

  logic [OFFSET_W-1:0] s4_offset;
  assign s4_offset = {s4_beat, s4_lane};

  // PRP page geometry
  logic [STOP_W-1:0] copy_mask;
  logic [STOP_W-1:0] copy_page;
  logic [STOP_W-1:0] copy_prp1_offset;
  logic [STOP_W-1:0] page_base;
  logic [OFFSET_W-1:0] prp_here_start;
  logic [STOP_W-1:0] prp_here_stop;
  logic [STOP_W-1:0] prp_next_stop;

  always_comb begin
    copy_mask = STOP_W'(12'hfff);
    for (int k = 0; k < 4; k++) begin
      copy_mask[12+k] = copy.page_code > 3'(k);
    end
  end

  assign copy_page = copy_mask + STOP_W'(1);
  assign copy_prp1_offset = STOP_W'(copy.prp1[15:0]) & copy_mask;
  assign page_base = s4_sum & ~copy_mask;
  assign prp_here_start = s4_page == 5'd0 ? '0 : OFFSET_W'(page_base - copy_prp1_offset);
  assign prp_here_stop = page_base + copy_page - copy_prp1_offset;
  assign prp_next_stop = page_base + (copy_page << 1) - copy_prp1_offset;

  // PRP list entries: page p (1 to 16) is entry p-1
  logic [63:0] list_here;
  logic [63:0] list_next;

  always_comb begin
    list_here = '0;
    list_next = '0;
    for (int k = 0; k < 16; k++) begin
      if (s4_page == 5'(k + 1)) begin
        list_here = list_here | copy.line[k/2][64*(k%2) +: 64];
      end
      if (s4_page == 5'(k)) begin
        list_next = list_next | copy.line[k/2][64*(k%2) +: 64];
      end
    end
  end

  // A page past 16 is one region up to the end of the command space, as in SGL
  region_t prp_here;
  region_t prp_next;

  always_comb begin
    prp_here.present = s4_page <= 5'd16;
    prp_here.first = s4_page == 5'd0;
    prp_here.kind = 4'd0;
    prp_here.start = prp_here_start;
    prp_here.stop = prp_here.present ? prp_here_stop : NO_END;
    if (s4_page == 5'd0) begin
      prp_here.base = copy.prp1;
    end else if (copy_two_pages) begin
      prp_here.base = copy.prp2;
    end else begin
      prp_here.base = list_here;
    end

    prp_next.present = s4_page <= 5'd15;
    prp_next.first = 1'b0;
    prp_next.kind = 4'd0;
    prp_next.start = prp_here_stop[OFFSET_W-1:0];
    prp_next.stop = prp_next.present ? prp_next_stop : NO_END;
    if (copy_two_pages) begin
      prp_next.base = copy.prp2;
    end else begin
      prp_next.base = list_next;
    end
  end

  // Start offsets saturate at 2**24, where no beat can reach
  logic [STOP_W-1:0] copy_start [1:8];
  logic [8:1]        copy_far;

  always_comb begin
    for (int i = 1; i <= 8; i++) begin
      copy_far[i] = copy_over[i] || copy_sum_to[i][SUM_W-1:OFFSET_W] != '0;
      copy_start[i] = copy_far[i] ? NO_END : STOP_W'(copy_sum_to[i][OFFSET_W-1:0]);
    end
  end

  // SGL descriptors; region 8 stands for everything past descriptor 7
  region_t sgl_region [9];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      sgl_region[i].present = 1'b1;
      sgl_region[i].first = 1'b0;
      sgl_region[i].kind = copy.line[i][127:124];
      sgl_region[i].base = copy.line[i][63:0];
      sgl_region[i].stop = copy_start[i+1];
      if (i == 0) begin
        sgl_region[i].start = '0;
      end else begin
        sgl_region[i].start = copy_start[i][OFFSET_W-1:0];
      end
    end
    sgl_region[8].present = 1'b0;
    sgl_region[8].first = 1'b0;
    sgl_region[8].kind = 4'd0;
    sgl_region[8].base = '0;
    sgl_region[8].start = copy_start[8][OFFSET_W-1:0];
    sgl_region[8].stop = NO_END;
  end

  // The beat lies in the last descriptor whose start is at or below its offset; a zero-length descriptor shares
  // its start with the next one and is never chosen
  logic [9:0] reached;
  logic [8:0] descriptor;

  always_comb begin
    reached[0] = 1'b1;
    reached[9] = 1'b0;
    reached[8:1] = s4_reached;
    for (int i = 0; i < 9; i++) begin
      descriptor[i] = reached[i] && !reached[i+1];
    end
  end

  // The following region is the first descriptor not reached that is not empty, or else everything past descriptor
  // 7. Every descriptor before it is reached or empty.
  logic [8:0] following;
  logic       empty_between;

  always_comb begin
    following = '0;
    empty_between = 1'b1;
    for (int k = 1; k < 8; k++) begin
      following[k] = empty_between && !reached[k] && !copy_empty[k];
      empty_between = empty_between && (reached[k] || copy_empty[k]);
    end
    following[8] = empty_between;
  end

  region_t sgl_here;
  region_t sgl_next;

  always_comb begin
    sgl_here = '0;
    sgl_next = '0;
    for (int i = 0; i < 9; i++) begin
      if (descriptor[i]) begin
        sgl_here = sgl_here | sgl_region[i];
      end
      if (following[i]) begin
        sgl_next = sgl_next | sgl_region[i];
      end
    end
  end

  // Stage 5 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped.valid <= 1'b0;
    end else begin
      mapped.valid <= s4_valid && !cancel;
    end
  end

  always_ff @(posedge clk) begin
    mapped.drop <= s4_drop;
    mapped.run <= s4_run;
    mapped.slot <= s4_slot;
    mapped.offset <= s4_offset;
    mapped.seq <= s4_seq;
    mapped.sgl <= copy.sgl;
    mapped.page_code <= copy.page_code;
    mapped.length <= copy.length;
    if (copy.sgl) begin
      mapped.here <= sgl_here;
      mapped.next <= sgl_next;
    end else begin
      mapped.here <= prp_here;
      mapped.next <= prp_next;
    end
  end

  // AGU dealing turn for the beat in stage 5
  logic [1:0] turn;

  always_ff @(posedge clk) begin
    if (!rst_n || turn == 2'(AGU_COUNT - 1)) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign agu_turn = turn;

endmodule
