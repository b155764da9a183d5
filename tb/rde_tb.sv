// Self-checking top-level testbench of the read-data host transfer engine
`timescale 1ns / 1ps

module rde_tb;

  // Run options
  string  test_name = "workload";
  bit     trace = 0;
  int     seed = 1;
  real    period_ns = 1.0;
  real    pclk_ns = 10.0;
  longint limit_cycles = 400000;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fd_valid = 1'b0;
  logic         fd_ready;
  logic [255:0] fd_data = '0;
  logic [7:0]   fd_slot = '0;
  logic [23:0]  fd_offset = '0;
  logic         tl_valid;
  logic         tl_ready = 1'b0;
  logic [255:0] tl_data;
  logic [31:0]  tl_strb;
  logic [127:0] tl_hdr;
  logic         tl_sop;
  logic         tl_eop;
  logic         lf_valid = 1'b0;
  logic         lf_ready;
  logic [7:0]   lf_slot = '0;
  logic [3:0]   lf_index = '0;
  logic [127:0] lf_data = '0;
  logic         cr_valid;
  logic         cr_ready = 1'b0;
  logic [7:0]   cr_slot;
  logic [3:0]   cr_status;
  logic [23:0]  cr_bytes;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         scan_enable = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rde_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fd_valid    (fd_valid),
    .fd_ready    (fd_ready),
    .fd_data     (fd_data),
    .fd_slot     (fd_slot),
    .fd_offset   (fd_offset),
    .tl_valid    (tl_valid),
    .tl_ready    (tl_ready),
    .tl_data     (tl_data),
    .tl_strb     (tl_strb),
    .tl_hdr      (tl_hdr),
    .tl_sop      (tl_sop),
    .tl_eop      (tl_eop),
    .lf_valid    (lf_valid),
    .lf_ready    (lf_ready),
    .lf_slot     (lf_slot),
    .lf_index    (lf_index),
    .lf_data     (lf_data),
    .cr_valid    (cr_valid),
    .cr_ready    (cr_ready),
    .cr_slot     (cr_slot),
    .cr_status   (cr_status),
    .cr_bytes    (cr_bytes),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "rde_scoreboard.svh"

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_REQUESTER_ID = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BEATS = 12'h00C;
  localparam logic [11:0] REG_TLPS = 12'h010;
  localparam logic [11:0] REG_RECORDS = 12'h014;
  localparam logic [11:0] REG_SCRATCH = 12'h018;

  // After it accepts a write, lf_ready is low for at most 25 cycles for a list line or words A and B, and for at most
  // 26 for a word C (*Interface*, *Requests that meet*)
  localparam longint LIST_LOW_LIMIT = 25;
  localparam longint WORD_C_LOW_LIMIT = 26;

  // Clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
  end

  initial begin
    #(period_ns / 2.0);
    forever begin
      clk = ~clk;
      #(period_ns / 2.0);
    end
  end

  // pclk runs with an odd phase against clk
  initial begin
    #(0.37);
    forever begin
      pclk = ~pclk;
      #(pclk_ns / 2.0);
    end
  end

  // Failure and end of run
  bit     finished = 0;
  longint cycle = 0;
  longint sb_length_planned[256];

  // Loop bounds of the command builders. They are variables so that Verilator does not unroll the loops at each of
  // the many places where it inlines the builders, which made the bench take many minutes to compile.
  int list_lines = 8;
  int prp_pages = 17;

  task automatic finish_fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, reason);
      $finish;
    end
  endtask

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL test=%s seed=%0d cycle=%0d: %s", test_name, seed, cycle, reason);
      $finish;
    end
  endfunction

  // Stimulus queues
  typedef struct packed {
    logic [7:0]  slot;
    logic [23:0] offset;
    logic [31:0] tag;
    logic [31:0] gap;
    logic [31:0] after;
    logic [31:0] delay;
    logic [31:0] serial;
  } fd_item_t;

  typedef struct packed {
    logic [7:0]   slot;
    logic [3:0]   index;
    logic [127:0] data;
    logic [31:0]  gap;
    logic [31:0]  tag;
    logic [31:0]  after;
    logic [31:0]  delay;
  } lf_item_t;

  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  fd_item_t fd_q[$];
  lf_item_t lf_q[$];
  longint   lf_accepted[int];
  longint   fd_accepted[int];
  int       fd_serial = 0;
  int       next_tag = 1;
  int       fd_head = -1;
  int       fd_wait = 0;
  int       lf_head = -1;
  int       lf_wait = 0;
  logic [31:0] fd_current_serial = '0;
  logic [31:0] lf_current_tag = '0;

  // Port activity seen at the last rising edge
  bit     fd_taken = 0;
  bit     lf_taken = 0;
  bit     tl_taken = 0;
  bit     cr_taken = 0;
  bit     checking = 0;
  logic [7:0] reset_history = '0;

  // Output port modes: 0 always ready, 1 random, 2 long stretches, 3 held low
  int tl_mode = 0;
  int cr_mode = 0;
  int tl_percent = 70;
  int cr_percent = 70;
  int tl_stretch = 0;
  int tl_stop_slot = -1;
  int cr_stretch = 0;
  bit tl_stretch_low = 0;
  bit cr_stretch_low = 0;

  function automatic logic [7:0] data_byte(input int tag, input longint offset);
    logic [31:0] x;
    x = 32'(offset) * 32'h9E37_79B1 + 32'(tag) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [255:0] beat_data(input int tag, input longint offset);
    logic [255:0] data;
    for (int j = 0; j < 32; j++) data[8 * j +: 8] = data_byte(tag, (offset & ~longint'(31)) + j);
    return data;
  endfunction

  function automatic int push_lf(input int slot, input int index, input logic [127:0] data, input int gap = 0,
                                 input int after = -1, input int delay = 1);
    lf_item_t item;
    item.slot = 8'(slot);
    item.index = 4'(index);
    item.data = data;
    item.gap = 32'(gap);
    item.tag = 32'(next_tag);
    item.after = (after < 0) ? NONE : 32'(after);
    item.delay = 32'(delay);
    next_tag++;
    lf_q.push_back(item);
    return int'(item.tag);
  endfunction

  function automatic int push_fd(input int slot, input longint offset, input int tag, input int gap = 0,
                                 input int after = -1, input int delay = 1);
    fd_item_t item;
    item.slot = 8'(slot);
    item.offset = 24'(offset);
    item.tag = 32'(tag);
    item.gap = 32'(gap);
    item.after = (after < 0) ? NONE : 32'(after);
    item.delay = 32'(delay);
    item.serial = 32'(fd_serial);
    fd_serial++;
    fd_q.push_back(item);
    return int'(item.serial);
  endfunction

  // Input drivers, on the falling edge
  always @(negedge clk) begin
    if (fd_valid && fd_taken && fd_q.size() > 0) begin
      void'(fd_q.pop_front());
      fd_valid = 1'b0;
    end
    if (!fd_valid && fd_q.size() > 0) begin
      fd_item_t item;
      item = fd_q[0];
      if (fd_head != int'(item.serial)) begin
        fd_head = int'(item.serial);
        fd_wait = int'(item.gap);
      end
      if (fd_wait > 0) begin
        fd_wait--;
      end else if (item.after == NONE
                   || (lf_accepted.exists(int'(item.after))
                       && cycle + 1 >= lf_accepted[int'(item.after)] + longint'(item.delay))) begin
        fd_valid = 1'b1;
        fd_slot = item.slot;
        fd_offset = item.offset;
        fd_data = beat_data(int'(item.tag), longint'(item.offset));
        fd_current_serial = item.serial;
      end
    end
    if (lf_valid && lf_taken && lf_q.size() > 0) begin
      void'(lf_q.pop_front());
      lf_valid = 1'b0;
    end
    if (!lf_valid && lf_q.size() > 0) begin
      lf_item_t item;
      item = lf_q[0];
      if (lf_head != int'(item.tag)) begin
        lf_head = int'(item.tag);
        lf_wait = int'(item.gap);
      end
      if (lf_wait > 0) begin
        lf_wait--;
      end else if (item.after == NONE
                   || (fd_accepted.exists(int'(item.after))
                       && cycle + 1 >= fd_accepted[int'(item.after)] + longint'(item.delay))) begin
        lf_valid = 1'b1;
        lf_slot = item.slot;
        lf_index = item.index;
        lf_data = item.data;
        lf_current_tag = item.tag;
      end
    end
    case (tl_mode)
      0: tl_ready = 1'b1;
      1: tl_ready = ($urandom_range(99) < 32'(tl_percent));
      2: begin
        if (tl_stretch == 0) begin
          tl_stretch_low = !tl_stretch_low;
          tl_stretch = tl_stretch_low ? int'($urandom_range(300, 100)) : int'($urandom_range(200, 20));
        end
        tl_stretch--;
        tl_ready = tl_stretch_low ? 1'b0 : ($urandom_range(99) < 60);
      end
      default: tl_ready = 1'b0;
    endcase
    case (cr_mode)
      0: cr_ready = 1'b1;
      1: cr_ready = ($urandom_range(99) < 32'(cr_percent));
      2: begin
        if (cr_stretch == 0) begin
          cr_stretch_low = !cr_stretch_low;
          cr_stretch = cr_stretch_low ? int'($urandom_range(400, 100)) : int'($urandom_range(60, 5));
        end
        cr_stretch--;
        cr_ready = cr_stretch_low ? 1'b0 : 1'b1;
      end
      default: cr_ready = 1'b0;
    endcase
  end

  // Observed outputs
  int     tlps_seen = 0;
  int     records_seen = 0;
  int     east_seen = 0;
  longint first_east_cycle = -1;
  longint last_east_cycle = -1;
  longint beat_accept[int];
  longint beat_first_east[int];
  logic [7:0] image[longint];
  int     image_tag[longint];
  bit     record_pending = 0;
  bit     hold_tl = 0;
  bit     hold_cr = 0;
  logic [418:0] held_tl = '0;
  logic [36:0]  held_cr = '0;
  bit     expect_ready = 0;
  int     fd_stall_cycles = 0;
  longint max_latency = 0;
  longint lf_wait_start = -1;
  bit     lf_wait_word_c = 0;
  longint word_c_low_last = -1;
  bit     keep_tlp_ends = 0;
  longint tlp_end_cycles[$];
  longint list_low_longest = 0;
  longint word_c_low_longest = 0;
  longint max_latency_plain = 0;
  longint max_latency_behind = 0;
  bit     latency_check = 0;
  bit     requester_known = 1;
  int     latency_bound = 13;
  int     tlp_256 = 0;

  // Commands that the image is checked for when their record leaves
  bit         cmd_check[256];
  int         cmd_tag[256];
  int         cmd_word_c[256];

  function automatic string east_text(input logic sop, input logic eop, input logic [31:0] strb,
                                      input logic [255:0] data, input logic [127:0] hdr);
    return $sformatf("sop %0d eop %0d strb %08h hdr %032h data %064h", sop, eop, strb, hdr, data);
  endfunction

  function automatic logic [255:0] lane_mask(input logic [31:0] strb);
    logic [255:0] mask;
    for (int j = 0; j < 32; j++) mask[8 * j +: 8] = {8{strb[j]}};
    return mask;
  endfunction

  function automatic void check_east();
    east_t expected;
    logic [255:0] mask;
    if (sb_logged_slot >= 0 && sb_east.size() == 0 && sb_pieces.size() == 0) begin
      sb_logged_east.push_back({tl_sop, tl_eop, tl_strb, tl_data, tl_hdr, 64'(cycle)});
      east_seen++;
      if (tl_eop) tlps_seen++;
      return;
    end
    if (sb_east.size() == 0 && tl_sop === 1'b1 && sb_pieces.size() > 0) begin
      sb_assemble(tl_hdr, 0);
      if (sb_output_error != "") begin
        fail({sb_output_error, ", seen ", east_text(tl_sop, tl_eop, tl_strb, tl_data, tl_hdr)});
        return;
      end
      if (trace && sb_break_note != "") $display("%s", sb_break_note);
      sb_break_note = "";
    end
    if (sb_east.size() == 0) begin
      fail($sformatf("unexpected TLP beat: %s", east_text(tl_sop, tl_eop, tl_strb, tl_data, tl_hdr)));
      return;
    end
    expected = sb_east.pop_front();
    mask = lane_mask(expected.strb);
    if (!requester_known) expected.hdr[63:48] = tl_hdr[63:48];
    if (tl_sop !== expected.sop || tl_eop !== expected.eop || tl_strb !== expected.strb
        || (tl_data & mask) !== (expected.data & mask) || (expected.sop && tl_hdr !== expected.hdr)) begin
      fail($sformatf("TLP %0d of slot %0d, window %h: expected %s, seen %s", expected.tlp, expected.slot,
                     expected.window, east_text(expected.sop, expected.eop, expected.strb, expected.data & mask,
                     expected.hdr), east_text(tl_sop, tl_eop, tl_strb, tl_data & mask, tl_hdr)));
      return;
    end
    for (int j = 0; j < 32; j++) begin
      if (expected.strb[j]) begin
        image[longint'(expected.window) + j] = tl_data[8 * j +: 8];
        image_tag[longint'(expected.window) + j] = cmd_tag[expected.slot];
      end
    end
    east_seen++;
    if (first_east_cycle < 0) first_east_cycle = cycle;
    last_east_cycle = cycle;
    for (int k = 0; k < 2; k++) begin
      int id;
      id = int'(k == 0 ? expected.first_source : expected.last_source);
      if (beat_accept.exists(id) && !beat_first_east.exists(id)) begin
        longint latency;
        int extra;
        beat_first_east[id] = cycle;
        latency = cycle - beat_accept[id];
        if (latency > max_latency) max_latency = latency;

        // Each later pass of one of the seven beats ahead may add seven cycles
        extra = 0;
        for (int b = id - 7; b < id; b++) begin
          if (sb_beat_passes.exists(b)) extra += sb_beat_passes[b] - 1;
        end
        if (extra == 0 && latency > max_latency_plain) max_latency_plain = latency;
        if (extra != 0 && latency > max_latency_behind) max_latency_behind = latency;
        if (latency_check && latency > longint'(latency_bound + 7 * extra)) begin
          fail($sformatf("beat %0d accepted at cycle %0d first left at cycle %0d: latency %0d above %0d", id,
                         beat_accept[id], cycle, latency, latency_bound + 7 * extra));
        end
      end
    end
    if (expected.sop && expected.hdr[9:0] == 10'd64 && expected.hdr[39:32] == 8'hFF) tlp_256++;
    if (expected.eop) begin
      tlps_seen++;
      sb_pieces_done = int'(expected.pieces_done);
      sb_departed(cycle, sb_pieces_done);
      if (tl_stop_slot == int'(expected.slot)) begin
        tl_mode = 3;
        tl_stop_slot = -1;
      end
    end
  endfunction

  function automatic void check_image(input int slot);
    longint start;
    longint stop;
    logic [63:0] base;
    int status;
    for (longint o = 0; o < sb_length[slot]; o++) begin
      logic [63:0] address;
      sb_region(slot, o, start, stop, base, status);
      foreach (sb_old_mappings[k]) begin
        if (int'(sb_old_mappings[k].slot) == slot && o >= longint'(sb_old_mappings[k].start)
            && o < longint'(sb_old_mappings[k].stop)) begin
          start = longint'(sb_old_mappings[k].start);
          base = sb_old_mappings[k].address;
        end
      end
      if (status == ST_OK) begin
        address = base + 64'(o - start);

        // Another command whose buffer overlaps may have written the byte since
        if (image_tag.exists(longint'(address)) && image_tag[longint'(address)] != cmd_tag[slot]) continue;
        if (!image.exists(longint'(address))) begin
          fail($sformatf("slot %0d: byte at offset %0d never written to host address %h", slot, o, address));
          return;
        end
        if (image[longint'(address)] !== data_byte(cmd_tag[slot], o)) begin
          fail($sformatf("slot %0d: host address %h holds %02h, offset %0d carries %02h", slot, address,
                         image[longint'(address)], o, data_byte(cmd_tag[slot], o)));
          return;
        end
      end
    end
  endfunction

  function automatic void check_record();
    record_t expected;
    if (sb_logged_slot >= 0 && int'(cr_slot) == sb_logged_slot) begin
      sb_logged_records.push_back({cr_status, cr_bytes, 64'(cycle)});
      records_seen++;
      return;
    end
    if (sb_records.size() == 0) begin
      fail($sformatf("unexpected record: slot %0d status %0d bytes %0d", cr_slot, cr_status, cr_bytes));
      return;
    end
    expected = sb_records.pop_front();
    if (cr_slot !== expected.slot || cr_status !== expected.status || cr_bytes !== expected.bytes) begin
      fail($sformatf("record %0d: expected slot %0d status %0d bytes %0d, seen slot %0d status %0d bytes %0d",
                     records_seen, expected.slot, expected.status, expected.bytes, cr_slot, cr_status, cr_bytes));
      return;
    end
    records_seen++;
    sb_closed[expected.slot] = 0;
    if (cmd_check[expected.slot]) begin
      cmd_check[expected.slot] = 0;
      check_image(int'(expected.slot));
    end
  endfunction

  // Monitor and scoreboard, on the rising edge
  always @(posedge clk) begin
    cycle++;
    reset_history = {reset_history[6:0], rst_n};
    fd_taken = fd_valid && fd_ready;
    lf_taken = lf_valid && lf_ready;
    tl_taken = tl_valid && tl_ready;
    cr_taken = cr_valid && cr_ready;
    if (checking && !finished) begin
      // Outputs of the registers that the core reset holds
      if (!reset_history[3]) begin
        if (fd_ready !== 1'b0 || lf_ready !== 1'b0 || tl_valid !== 1'b0 || cr_valid !== 1'b0) begin
          fail($sformatf("core reset: fd_ready %b lf_ready %b tl_valid %b cr_valid %b", fd_ready, lf_ready,
                         tl_valid, cr_valid));
        end
        expect_ready = 1;
      end else if (expect_ready) begin
        expect_ready = 0;
        if (fd_ready !== 1'b1 || lf_ready !== 1'b1) begin
          fail($sformatf("first cycle after core reset: fd_ready %b lf_ready %b", fd_ready, lf_ready));
        end
      end else begin
        if ($isunknown({fd_ready, lf_ready, tl_valid, cr_valid})) fail("unknown handshake output");
        if (tl_valid && $isunknown({tl_sop, tl_eop, tl_strb})) fail("unknown TLP control with tl_valid");
        if (cr_valid && $isunknown({cr_slot, cr_status, cr_bytes})) fail("unknown record with cr_valid");
      end

      // A valid item holds until it is taken
      if (hold_tl && (tl_valid !== 1'b1 || {tl_data, tl_strb, tl_hdr, tl_sop, tl_eop} !== held_tl)) begin
        fail("TLP beat changed or withdrawn before tl_ready took it");
      end
      if (hold_cr && (cr_valid !== 1'b1 || {cr_slot, cr_status, cr_bytes} !== held_cr)) begin
        fail("record changed or withdrawn before cr_ready took it");
      end
      hold_tl = tl_valid && !tl_ready && reset_history[2];
      hold_cr = cr_valid && !cr_ready && reset_history[2];
      held_tl = {tl_data, tl_strb, tl_hdr, tl_sop, tl_eop};
      held_cr = {cr_slot, cr_status, cr_bytes};

      if (fd_valid && !fd_ready) fd_stall_cycles++;

      // Inputs, the beat ahead of a list write of the same cycle
      if (trace && fd_valid && !fd_ready) $display("T STALL %0d", cycle);
      if (trace && fd_taken) $display("T FD %0d %0d %0d %064h", cycle, fd_slot, fd_offset, fd_data);
      if (trace && lf_taken) $display("T LF %0d %0d %0d %032h", cycle, lf_slot, lf_index, lf_data);
      if (trace && tl_taken) $display("T TL %0d %0d %0d %08h %032h %064h", cycle, tl_sop, tl_eop, tl_strb, tl_hdr, tl_data);
      if (trace && cr_taken) $display("T CR %0d %0d %0d %0d", cycle, cr_slot, cr_status, cr_bytes);
      if (fd_taken) begin
        beat_accept[sb_beat_count] = cycle;
        fd_accepted[int'(fd_current_serial)] = cycle;
        sb_beat(cycle, int'(fd_slot), longint'(fd_offset), fd_data);
      end else begin
        sb_idle();
      end
      if (lf_taken) begin
        lf_accepted[int'(lf_current_tag)] = cycle;
        sb_list_write(cycle, int'(lf_slot), int'(lf_index), lf_data);
      end

      // A list line, words A and B, or a word C is taken within its bound, whatever the reads and departures.
      // lf_ready as sampled here is low at the edges after the acceptance, one edge for each cycle that it is low.
      if (lf_wait_start >= 0 && lf_ready === 1'b1) begin
        if (lf_wait_word_c) word_c_low_last = cycle - lf_wait_start - 1;
        if (lf_wait_word_c && cycle - lf_wait_start - 1 > word_c_low_longest) begin
          word_c_low_longest = cycle - lf_wait_start - 1;
        end
        if (!lf_wait_word_c && cycle - lf_wait_start - 1 > list_low_longest) begin
          list_low_longest = cycle - lf_wait_start - 1;
        end
        lf_wait_start = -1;
      end else if (lf_wait_start >= 0
                   && cycle - lf_wait_start > (lf_wait_word_c ? WORD_C_LOW_LIMIT : LIST_LOW_LIMIT)) begin
        fail($sformatf("%s accepted at cycle %0d: lf_ready still low after %0d cycles",
                       lf_wait_word_c ? "word C" : "list write", lf_wait_start,
                       lf_wait_word_c ? WORD_C_LOW_LIMIT : LIST_LOW_LIMIT));
      end
      if (lf_taken && lf_index <= 4'd9) begin
        lf_wait_start = cycle;
        lf_wait_word_c = lf_index == 4'd9;
      end

      // Outputs; a record must follow its command's TLPs by at least one edge
      if (cr_valid && !record_pending) begin
        record_pending = 1;
        if (sb_records.size() > 0 && sb_pieces_done < int'(sb_records[0].after_pieces)) begin
          fail($sformatf("record of slot %0d offered before its last TLP left (%0d of %0d pieces out)",
                         cr_slot, sb_pieces_done, sb_records[0].after_pieces));
        end
      end
      if (tl_taken) check_east();
      if (keep_tlp_ends && tl_taken && tl_eop) tlp_end_cycles.push_back(cycle);
      if (cr_taken) begin
        record_pending = 0;
        check_record();
      end
      if (sb_stimulus_error != "") fail({"stimulus outside the specification: ", sb_stimulus_error});

      // Core reset takes effect
      if (!reset_history[2]) begin
        if (trace) $display("T RESET %0d", cycle);
        sb_reset();
        tlps_seen = 0;
        records_seen = 0;
        record_pending = 0;
        beat_accept.delete();
        beat_first_east.delete();
        lf_wait_start = -1;
        for (int s = 0; s < 256; s++) cmd_check[s] = 0;
      end
    end
    if (cycle > limit_cycles) fail("watchdog: run too long");
  end

  // prdata and pslverr change only at the edge that raises pready
  logic [32:0] apb_response = '0;
  logic [3:0]  apb_reset_history = '0;

  always @(posedge pclk) begin
    apb_reset_history = {apb_reset_history[2:0], presetn};
    if (checking && !finished && apb_reset_history == 4'hF && pready !== 1'b1
        && {pslverr, prdata} !== apb_response) begin
      fail($sformatf("APB response changed without pready: pslverr %b prdata %h, held pslverr %b prdata %h",
                     pslverr, prdata, apb_response[32], apb_response[31:0]));
    end
    apb_response = {pslverr, prdata};
  end

  // Waits
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_inputs(input int limit = 50000);
    int waited;
    waited = 0;
    while ((fd_q.size() > 0 || lf_q.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("inputs not taken: %0d beats and %0d list writes left, fd_valid %b fd_ready %b lf_valid %b lf_ready %b",
                     fd_q.size(), lf_q.size(), fd_valid, fd_ready, lf_valid, lf_ready));
    end
  endtask

  task automatic drain(input int limit = 50000);
    int waited;
    wait_inputs(limit);
    waited = 0;
    while ((sb_east.size() > 0 || sb_records.size() > 0 || sb_pieces.size() > 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      if (sb_east.size() > 0) begin
        fail($sformatf("hang: %0d TLP beats outstanding, next is TLP %0d of slot %0d at %h (tl_valid %b tl_ready %b)",
                       sb_east.size(), sb_east[0].tlp, sb_east[0].slot, sb_east[0].window, tl_valid, tl_ready));
      end else if (sb_pieces.size() > 0) begin
        fail($sformatf("hang: %0d mapped pieces not sent, next is slot %0d host %h (tl_valid %b tl_ready %b)",
                       sb_pieces.size(), sb_pieces[0].slot, sb_pieces[0].address + 64'(sb_consumed), tl_valid,
                       tl_ready));
      end else begin
        fail($sformatf("hang: %0d records outstanding, next is slot %0d status %0d bytes %0d (cr_valid %b cr_ready %b)",
                       sb_records.size(), sb_records[0].slot, sb_records[0].status, sb_records[0].bytes, cr_valid,
                       cr_ready));
      end
    end
    clocks(40);
  endtask

  // APB master, driven on the falling edge of pclk
  bit apb_abort = 0;
  bit apb_aborted = 0;

  task automatic apb(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit error);
    int waited;
    apb_aborted = 0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    #(1.0);
    waited = 0;
    while (pready !== 1'b1 && waited < 400 && !apb_abort) begin
      @(negedge pclk);
      #(1.0);
      waited++;
    end
    if (apb_abort) begin
      // The master is in reset too, so it drops the access
      apb_aborted = 1;
      psel = 1'b0;
      penable = 1'b0;
      rdata = '0;
      error = 1'b0;
      return;
    end
    if (waited >= 400) begin
      finish_fail($sformatf("APB access to %h never completed", address));
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #(1.0);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    apb(address, 1, wdata, rdata, error);
    if (apb_aborted) return;
    if (error !== expect_error) fail($sformatf("APB write to %h: pslverr %b, expected %b", address, error, expect_error));
    if (address == REG_REQUESTER_ID && !expect_error) sb_requester_id = wdata[15:0];
    if (address == REG_STATUS && !expect_error) begin
      sb_settle(-1, cycle, 0);
      sb_flags = sb_flags & ~wdata[2:0];
    end
    if (address == REG_SCRATCH && !expect_error) sb_scratch = wdata;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    apb(address, 0, 32'h0, rdata, error);
    if (apb_aborted) return;
    if (error !== expect_error) fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, value));
  endtask

  // Registers against the scoreboard, with the engine idle
  task automatic check_registers(input string what);
    sb_settle(-1, cycle, 0);
    apb_expect(REG_ID, 32'h5244_4501, what);
    apb_expect(REG_REQUESTER_ID, {16'h0, sb_requester_id}, what);
    apb_expect(REG_STATUS, {29'h0, sb_flags}, what);
    apb_expect(REG_BEATS, 32'(sb_beat_count), what);
    apb_expect(REG_TLPS, 32'(tlps_seen), what);
    apb_expect(REG_RECORDS, 32'(records_seen), what);
    apb_expect(REG_SCRATCH, sb_scratch, what);
  endtask

  // Host memory and slots
  logic [63:0] host_low = 64'h0000_0000_1000_0000;
  logic [63:0] host_high = 64'h0000_0010_0000_0000;
  int          next_slot = 0;

  function automatic logic [63:0] host_alloc(input longint bytes, input longint align, input bit high);
    logic [63:0] address;
    if (high) begin
      address = (host_high + 64'(align - 1)) & ~64'(align - 1);
      host_high = address + 64'(bytes) + 64'(256 * $urandom_range(3));
    end else begin
      address = (host_low + 64'(align - 1)) & ~64'(align - 1);
      host_low = address + 64'(bytes) + 64'(256 * $urandom_range(3));
    end
    return address;
  endfunction

  function automatic int take_slot();
    int slot;
    if (next_slot > 255) begin
      fail("bench ran out of fresh slots");
      return 0;
    end
    slot = next_slot;
    next_slot++;
    return slot;
  endfunction

  function automatic logic [127:0] word_c(input longint length, input int code, input bit sgl);
    logic [127:0] data;
    data = '0;
    data[23:0] = 24'(length);
    data[26:24] = 3'(code);
    data[32] = sgl;
    return data;
  endfunction

  // PRP command: pages from the allocator, optionally one list entry or PRP2 off its page boundary
  function automatic int make_prp(input int slot, input longint length, input int code, input longint in_page,
                                  input bit high, input int misaligned_page = -1, input int gap = 0);
    longint page;
    longint pages;
    logic [63:0] entry[17];
    logic [63:0] prp1;
    logic [63:0] prp2;
    page = longint'(4096) << code;
    pages = (in_page + length + page - 1) / page;
    prp1 = host_alloc(page, page, high) + 64'(in_page);
    for (int p = 1; p < prp_pages; p++) begin
      entry[p] = (p < pages) ? host_alloc(page, page, high ^ ($urandom_range(7) == 0)) : 64'(p) << 40;
      if (p == misaligned_page) entry[p] = entry[p] + 64'(8 << $urandom_range(4));
    end
    entry[0] = '0;
    prp2 = (pages <= 2) ? entry[1] : host_alloc(64, 64, high);
    for (int i = 0; i < list_lines; i++) begin
      void'(push_lf(slot, i, {entry[2 * i + 2], entry[2 * i + 1]}, (i == 0) ? gap : 0));
    end
    void'(push_lf(slot, 8, {prp2, prp1}));
    cmd_tag[slot] = next_tag + 1000;
    cmd_word_c[slot] = push_lf(slot, 9, word_c(length, code, 0));
    cmd_check[slot] = 1;
    return cmd_word_c[slot];
  endfunction

  // SGL command from descriptor lengths and types; the addresses come from the allocator
  // A descriptor shorter than 32 bytes is put across or against a 256-byte or page boundary edge_percent of the time.
  function automatic int make_sgl(input int slot, input longint lengths[8], input int kinds[8], input int count,
                                  input longint length, input int misalign, input bit high, input int gap = 0,
                                  input int align = 32, input int edge_percent = 0);
    for (int i = 0; i < list_lines; i++) begin
      logic [127:0] line;
      line = '0;
      if (i < count) begin
        logic [63:0] address;
        address = host_alloc(lengths[i] + 64, align, high ^ ($urandom_range(3) == 0));
        if (misalign > 0) address = address + 64'($urandom_range(misalign - 1));
        if (edge_percent > 0 && lengths[i] > 0 && lengths[i] < 32
            && $urandom_range(99) < 32'(edge_percent)) begin
          longint boundary;
          boundary = ($urandom_range(1) == 1) ? 4096 : 256;
          address = host_alloc(lengths[i] + 2 * boundary, boundary, high ^ ($urandom_range(3) == 0)) + 64'(boundary);
          address = address - 64'($urandom_range(32'(lengths[i])));
        end
        line[63:0] = address;
        line[95:64] = 32'(lengths[i]);
        line[127:124] = 4'(kinds[i]);
      end
      void'(push_lf(slot, i, line, (i == 0) ? gap : 0));
    end
    void'(push_lf(slot, 8, {64'h0, 64'hDEAD_0000}));
    cmd_tag[slot] = next_tag + 1000;
    cmd_word_c[slot] = push_lf(slot, 9, word_c(length, 0, 1));
    cmd_check[slot] = 1;
    return cmd_word_c[slot];
  endfunction

  // Beat schedule: runs of each command in chunk order, interleaved between active commands
  int  plan_slot[$];
  int  plan_first[$];
  int  plan_count[$];

  function automatic void plan_command(input int slot, input int max_chunk, input bit shuffle, input int aligned_chunks = 0);
    int beats;
    int chunk_first[$];
    int chunk_count[$];
    int first;
    beats = int'((sb_length_planned[slot] + 31) / 32);
    first = 0;
    while (first < beats) begin
      int count;
      if (aligned_chunks > 0) count = aligned_chunks - (first % aligned_chunks);
      else count = int'($urandom_range(max_chunk, 1));
      if (first + count > beats) count = beats - first;
      chunk_first.push_back(first);
      chunk_count.push_back(count);
      first += count;
    end
    if (shuffle) begin
      for (int i = chunk_first.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j = int'($urandom_range(i));
        t = chunk_first[i];
        chunk_first[i] = chunk_first[j];
        chunk_first[j] = t;
        t = chunk_count[i];
        chunk_count[i] = chunk_count[j];
        chunk_count[j] = t;
      end
    end
    for (int i = 0; i < chunk_first.size(); i++) begin
      plan_slot.push_back(slot);
      plan_first.push_back(chunk_first[i]);
      plan_count.push_back(chunk_count[i]);
    end
  endfunction

  // Sends the planned chunks, picking the next chunk of a random one of the active commands
  function automatic void send_plan(input int active, input int gap_percent, input int max_gap);
    int slots[$];
    int started[256];
    for (int s = 0; s < 256; s++) started[s] = 0;
    for (int i = 0; i < plan_slot.size(); i++) begin
      bit known;
      known = 0;
      foreach (slots[k]) if (slots[k] == plan_slot[i]) known = 1;
      if (!known) slots.push_back(plan_slot[i]);
    end
    while (plan_slot.size() > 0) begin
      int pick;
      int limit;
      int index;
      int slot;
      limit = (slots.size() < active) ? slots.size() : active;
      pick = slots[$urandom_range(limit - 1)];
      index = -1;
      for (int i = 0; i < plan_slot.size(); i++) begin
        if (plan_slot[i] == pick) begin
          index = i;
          break;
        end
      end
      slot = plan_slot[index];
      for (int b = 0; b < plan_count[index]; b++) begin
        int gap;
        int after;
        gap = (b == 0 && $urandom_range(99) < 32'(gap_percent)) ? int'($urandom_range(max_gap, 1)) : 0;
        after = started[slot] ? -1 : cmd_word_c[slot];
        started[slot] = 1;
        void'(push_fd(slot, 32 * longint'(plan_first[index] + b), cmd_tag[slot], gap, after));
      end
      plan_slot.delete(index);
      plan_first.delete(index);
      plan_count.delete(index);
      begin
        bit more;
        more = 0;
        foreach (plan_slot[i]) if (plan_slot[i] == pick) more = 1;
        if (!more) begin
          foreach (slots[k]) begin
            if (slots[k] == pick) begin
              slots.delete(k);
              break;
            end
          end
        end
      end
    end
  endfunction

  function automatic int random_prp(input int max_length, input int max_code, input int align, input bit any_high,
                                    input int gap = 0);
    int slot;
    int code;
    longint page;
    longint length;
    longint in_page;
    slot = take_slot();
    code = int'($urandom_range(max_code));
    page = longint'(4096) << code;
    length = longint'($urandom_range(max_length, 1));
    in_page = longint'($urandom_range(32'(page - 1))) & ~longint'(align - 1);
    if ($urandom_range(3) == 0) in_page = page - longint'(align) * longint'($urandom_range(8, 1));
    if (in_page < 0) in_page = 0;
    if ((in_page + length + page - 1) / page > 16) length = 16 * page - in_page;
    sb_length_planned[slot] = length;
    void'(make_prp(slot, length, code, in_page, any_high && ($urandom_range(1) == 1), -1, gap));
    return slot;
  endfunction

  // With short_percent above zero a descriptor is shorter than 32 bytes that often, a quarter of those one byte
  // long, and empty now and then.
  function automatic int random_sgl(input int max_descriptor, input int misalign, input bit any_high,
                                    input int gap = 0, input int short_percent = 0);
    int slot;
    int count;
    longint lengths[8];
    int kinds[8];
    longint sum;
    longint length;
    slot = take_slot();
    count = int'($urandom_range(8, 1));
    sum = 0;
    for (int i = 0; i < list_lines; i++) begin
      lengths[i] = 0;
      kinds[i] = 0;
      if (i < count) begin
        lengths[i] = longint'($urandom_range(max_descriptor, 32));
        if (misalign == 0) lengths[i] = (lengths[i] + 31) & ~longint'(31);
        if (short_percent > 0 && $urandom_range(99) < 32'(short_percent)) begin
          case ($urandom_range(7))
            0, 1: lengths[i] = 1;
            2: lengths[i] = (i == 0) ? 2 : 0;
            default: lengths[i] = longint'($urandom_range(31, 2));
          endcase
        end
        sum += lengths[i];
      end
    end
    if (sum == 0) begin
      lengths[0] = 1;
      sum = 1;
    end
    if (misalign > 0 && $urandom_range(2) == 0) begin
      lengths[count - 1] = longint'($urandom_range(31, 1));
      sum = 0;
      for (int i = 0; i < count; i++) sum += lengths[i];
    end
    length = sum;
    if (misalign > 0 && $urandom_range(1) == 0 && lengths[count - 1] > 1) begin
      length = sum - longint'($urandom_range(32'(lengths[count - 1] - 1)));
    end
    sb_length_planned[slot] = length;
    void'(make_sgl(slot, lengths, kinds, count, length, misalign, any_high && ($urandom_range(1) == 1), gap, 32,
                   short_percent / 2));
    return slot;
  endfunction

  // Bring-up
  task automatic core_reset_pulse(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    clocks(low_cycles);
    rst_n = 1'b1;
    clocks(4);
  endtask

  task automatic start_up();
    sb_init();
    for (int s = 0; s < 256; s++) begin
      cmd_check[s] = 0;
      cmd_tag[s] = 0;
      cmd_word_c[s] = 0;
      sb_length_planned[s] = 0;
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    clocks(8);
    checking = 1;
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    clocks(4);
  endtask

  `include "rde_tests.svh"

  initial begin
    #(1.0);
    start_up();
    case (test_name)
      "workload": test_workload();
      "prp_random": test_prp_random();
      "sgl_random": test_sgl_random();
      "backpressure": test_backpressure();
      "interleave": test_interleave();
      "errors": test_errors();
      "races": test_races();
      "apb": test_apb();
      "resets": test_resets();
      "boundaries": test_boundaries();
      "phases": test_phases();
      "passes": test_passes();
      default: fail({"unknown test ", test_name});
    endcase
    drain();
    check_registers("end of run");
    if (!finished) begin
      finished = 1;
      $display("beats %0d, TLPs %0d, records %0d, cycles %0d, fd stall cycles %0d, runs cut at held beats %0d",
               sb_beat_count, tlps_seen, records_seen, cycle, fd_stall_cycles, sb_breaks_taken);
      $display("longest lf_ready low: %0d cycles after a list line or words A and B, %0d after a word C",
               list_low_longest, word_c_low_longest);
      $display("BENCH PASS");
      $finish;
    end
  end

  // Watchdog in time as well as in cycles
  initial begin
    #(real'(limit_cycles) * period_ns + 20000.0);
    fail("watchdog: time limit");
  end

endmodule
