// Runs of the testbench, one task per +test value

task automatic wait_lists(input int limit = 20000);
  int waited;
  waited = 0;
  while (lf_q.size() > 0 && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit) fail($sformatf("list writes not taken, %0d left", lf_q.size()));
  clocks(4);
endtask

task automatic wait_record(input int slot, input int limit = 20000);
  int waited;
  waited = 0;
  while ((sb_armed[slot] || sb_closed[slot]) && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit) fail($sformatf("record of slot %0d never left", slot));
endtask

task automatic wait_accepted(input int word_c_tag, input int limit = 20000);
  int waited;
  waited = 0;
  while (!lf_accepted.exists(word_c_tag) && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit) fail("list write never taken");
endtask

// Pushes to the stimulus queues between clock edges, so the drivers see them at the next falling edge
task automatic between_edges();
  @(posedge clk);
  #(period_ns / 4.0);
endtask

function automatic void send_run(input int slot, input longint first, input int count, input int gap = 0,
                                 input int after = -1);
  for (int b = 0; b < count; b++) begin
    void'(push_fd(slot, first + 32 * longint'(b), cmd_tag[slot], (b == 0) ? gap : 0, (b == 0) ? after : -1));
  end
endfunction

function automatic void send_all(input int slot, input int gap = 0);
  send_run(slot, 0, int'((sb_length_planned[slot] + 31) / 32), gap);
endfunction

function automatic int prp_command(input longint length, input int code, input logic [63:0] prp1,
                                   input logic [63:0] prp2, input logic [63:0] entries[16]);
  int slot;
  slot = take_slot();
  for (int i = 0; i < list_lines; i++) void'(push_lf(slot, i, {entries[2 * i + 1], entries[2 * i]}));
  void'(push_lf(slot, 8, {prp2, prp1}));
  cmd_tag[slot] = next_tag + 1000;
  cmd_word_c[slot] = push_lf(slot, 9, word_c(length, code, 0));
  cmd_check[slot] = 1;
  sb_length_planned[slot] = length;
  return slot;
endfunction

function automatic int sgl_command(input logic [63:0] addresses[8], input longint lengths[8], input int kinds[8],
                                   input longint length);
  int slot;
  slot = take_slot();
  for (int i = 0; i < list_lines; i++) begin
    logic [127:0] line;
    line = '0;
    line[63:0] = addresses[i];
    line[95:64] = 32'(lengths[i]);
    line[127:124] = 4'(kinds[i]);
    void'(push_lf(slot, i, line));
  end
  void'(push_lf(slot, 8, {64'h0, 64'hBAD0_0000}));
  cmd_tag[slot] = next_tag + 1000;
  cmd_word_c[slot] = push_lf(slot, 9, word_c(length, 0, 1));
  cmd_check[slot] = 1;
  sb_length_planned[slot] = length;
  return slot;
endfunction

function automatic void no_entries(output logic [63:0] entries[16]);
  for (int i = 0; i < 2 * list_lines; i++) entries[i] = 64'h0000_0F00_0000_0000 + 64'(i) * 64'h10_0000;
endfunction

function automatic void zero_descriptors(output logic [63:0] addresses[8], output longint lengths[8],
                                         output int kinds[8]);
  for (int i = 0; i < list_lines; i++) begin
    addresses[i] = '0;
    lengths[i] = 0;
    kinds[i] = 0;
  end
endfunction

// Sustained aligned traffic for throughput, latency and activity
task automatic test_workload();
  int slots[$];
  int total;
  int waited;
  logic [31:0] requester;
  limit_cycles = 40000;
  requester = $urandom;
  apb_write(REG_REQUESTER_ID, {16'h0, requester[15:0]});
  total = 0;
  while (total < 4400) begin
    int slot;
    longint length;
    if ($urandom_range(1) == 1) begin
      int code;
      longint page;
      slot = take_slot();
      code = int'($urandom_range(1));
      page = longint'(4096) << code;
      length = 256 * longint'($urandom_range(32, 8));
      sb_length_planned[slot] = length;
      void'(make_prp(slot, length, code, 256 * longint'($urandom_range(32'(page / 256 - 1))), $urandom_range(1) == 1));
    end else begin
      longint lengths[8];
      int kinds[8];
      int count;
      slot = take_slot();
      count = int'($urandom_range(8, 2));
      length = 0;
      for (int i = 0; i < 8; i++) begin
        lengths[i] = (i < count) ? 256 * longint'($urandom_range(8, 1)) : 0;
        kinds[i] = 0;
        length += lengths[i];
      end
      sb_length_planned[slot] = length;
      void'(make_sgl(slot, lengths, kinds, count, length, 0, $urandom_range(1) == 1, 0, 256));
    end
    plan_command(slot, 8, 1, ($urandom_range(3) == 0) ? 16 : 8);
    slots.push_back(slot);
    total += int'(length / 32);
  end
  waited = 0;
  while (!lf_accepted.exists(cmd_word_c[slots[3]]) && waited < 2000) begin
    @(negedge clk);
    waited++;
  end
  between_edges();
  send_plan(4, 0, 0);
  drain();
  if (tlp_256 == 0) fail("no 256-byte TLP in aligned traffic");
  $display("workload: %0d commands, %0d beats in, %0d beats out, %0d TLPs of 256 bytes", slots.size(),
           sb_beat_count, east_seen, tlp_256);
  $display("FIGURE beats_per_kcycle %0d", (longint'(east_seen) * 1000) / (last_east_cycle - first_east_cycle + 1));
  $display("FIGURE latency_cycles %0d", max_latency);
endtask

task automatic test_prp_random();
  limit_cycles = 90000;
  tl_mode = 1;
  tl_percent = 85;
  cr_mode = 1;
  cr_percent = 80;
  for (int i = 0; i < 36; i++) begin
    int slot;
    int align;
    case ($urandom_range(2))
      0: align = 1;
      1: align = 4;
      default: align = 32;
    endcase
    slot = random_prp(6000, 2, align, 1);
    plan_command(slot, 12, 1);
  end
  send_plan(6, 20, 3);
  drain();

  // Every page size, first pages that end within 1500 bytes, long chunks
  tl_percent = 92;
  cr_mode = 0;
  for (int i = 0; i < 16; i++) begin
    int slot;
    int code;
    longint page;
    longint length;
    longint in_page;
    slot = take_slot();
    code = int'($urandom_range(4));
    page = longint'(4096) << code;
    length = longint'($urandom_range(3000, 1));
    in_page = page - longint'($urandom_range(1500, 1));
    if ($urandom_range(2) == 0) in_page = longint'($urandom_range(32'(page - 1)));
    if ((in_page + length + page - 1) / page > 16) length = page;
    sb_length_planned[slot] = length;
    void'(make_prp(slot, length, code, in_page, $urandom_range(1) == 1));
    plan_command(slot, 24, $urandom_range(1) == 1);
  end
  send_plan(3, 10, 2);
endtask

// Random descriptor lists, half of them with descriptors from one byte up, some across host boundaries
task automatic test_sgl_random();
  limit_cycles = 120000;
  tl_mode = 1;
  tl_percent = 85;
  cr_mode = 1;
  cr_percent = 80;
  for (int i = 0; i < 40; i++) begin
    int slot;
    slot = random_sgl(700, ($urandom_range(1) == 1) ? 32 : 0, 1);
    plan_command(slot, 12, 1);
  end
  send_plan(6, 20, 3);
  drain();
  for (int i = 0; i < 60; i++) begin
    int slot;
    slot = random_sgl((i % 3 == 0) ? 100 : 500, ($urandom_range(1) == 1) ? 32 : 0, 1, 0, (i % 4 == 3) ? 90 : 50);
    plan_command(slot, 12, 1);
  end
  send_plan(6, 20, 3);
  drain();

  // Misaligned descriptors in long chunks
  tl_percent = 92;
  cr_mode = 0;
  for (int i = 0; i < 16; i++) begin
    int slot;
    slot = random_sgl(600, 32, 1, 0, (i % 2 == 0) ? 40 : 0);
    plan_command(slot, 24, $urandom_range(1) == 1);
  end
  send_plan(3, 10, 2);
endtask

task automatic test_backpressure();
  int first;
  longint rate;
  int slots[$];
  limit_cycles = 90000;

  // High host region with random upper address bits
  host_high = {8'($urandom), 8'($urandom), 8'($urandom) | 8'h08, 40'h0};
  tl_mode = 2;
  cr_mode = 2;
  for (int i = 0; i < 24; i++) begin
    int slot;
    if ($urandom_range(1) == 1) slot = random_prp(2000, 1, 1, 1);
    else slot = random_sgl(400, 32, 1, 0, (i % 4 == 1) ? 60 : 0);
    plan_command(slot, 3, 1);
  end
  send_plan(8, 5, 2);
  drain(80000);

  // Commands closing back to back while cr_ready is low
  tl_mode = 0;
  cr_mode = 3;
  first = next_slot;
  for (int i = 0; i < 40; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 32;
    void'(make_prp(slot, 32, 0, 32 * longint'($urandom_range(127)), $urandom_range(1) == 1));
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i]);
  wait_inputs();
  clocks(400);
  if (!cr_valid) fail("no record offered while cr_ready was low");
  cr_mode = 1;
  cr_percent = 30;
  drain();

  // Long aligned stream under random backpressure
  tl_mode = 1;
  tl_percent = 50;
  cr_mode = 0;
  for (int i = 0; i < 20; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 8192;
    void'(make_prp(slot, 8192, 1, 0, i % 2 == 0));
    plan_command(slot, 16, 0);
  end
  wait_lists();
  between_edges();
  send_plan(4, 0, 0);
  drain();

  // Full rate again once tl_ready stays high
  tl_mode = 0;
  for (int i = 0; i < 8; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 2048;
    void'(make_prp(slot, 2048, 0, 0, i % 2 == 1));
    plan_command(slot, 8, 0, 8);
  end
  wait_lists();
  first = east_seen;
  first_east_cycle = -1;
  between_edges();
  send_plan(2, 0, 0);
  drain();
  rate = (longint'(east_seen - first) * 1000) / (last_east_cycle - first_east_cycle + 1);
  $display("backpressure: %0d beats per kcycle after the backpressure", rate);
  if (rate < 1000) fail($sformatf("aligned runs after backpressure leave %0d beats per kcycle, not 1000", rate));
endtask

// Single-beat slot interleaving, every beat a slot miss
task automatic test_interleave();
  int slots[$];
  longint start_cycle;
  int start_east;
  int serial;
  int idle_slot;
  limit_cycles = 40000;
  idle_slot = take_slot();
  for (int i = 0; i < 16; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 1024;
    void'(make_prp(slot, 1024, 0, 0, i % 3 == 0));
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  for (int b = 0; b < 32; b++) begin
    foreach (slots[i]) serial = push_fd(slots[i], 32 * b, cmd_tag[slots[i]]);

    // List writes of an idle slot while every beat reads the macros; each waits for its idle cycle
    if (b % 4 == 1) begin
      void'(push_lf(idle_slot, (b % 8 == 1) ? 8 : b / 4, {host_alloc(64, 64, b % 8 == 1), 64'(b)}, 0, serial));
    end
  end
  start_cycle = cycle;
  start_east = east_seen;
  drain();
  $display("interleave: %0d single-beat TLPs in %0d cycles, lf_ready low up to %0d cycles after a list write",
           east_seen - start_east, last_east_cycle - start_cycle, list_low_longest);

  // Misaligned buffers, two windows a beat
  slots.delete();
  for (int i = 0; i < 8; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 600;
    void'(make_prp(slot, 600, 0, 8 + 32 * i + i, i % 2 == 0));
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  for (int b = 0; b < 19; b++) foreach (slots[i]) void'(push_fd(slots[i], 32 * b, cmd_tag[slots[i]]));
  drain();

  // Hits and misses mixed
  slots.delete();
  for (int i = 0; i < 12; i++) begin
    int slot;
    slot = take_slot();
    if (i % 2 == 0) begin
      sb_length_planned[slot] = 2048;
      void'(make_prp(slot, 2048, 0, 32 * longint'($urandom_range(127)), i % 4 == 0));
    end else begin
      longint lengths[8];
      int kinds[8];
      for (int d = 0; d < 8; d++) begin
        lengths[d] = 256;
        kinds[d] = 0;
      end
      sb_length_planned[slot] = 2048;
      void'(make_sgl(slot, lengths, kinds, 8, 2048, 0, i % 3 == 0));
    end
    plan_command(slot, 3, 1);
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  send_plan(12, 0, 0);
  drain();

  overlapping_buffers();
endtask

// Concurrent commands whose host buffers overlap
// Two commands share one buffer and a third starts 32 bytes into it, so TLPs of different commands meet at one host
// address, or at contiguous ones in consecutive cycles. Every TLP must keep to its own command, and every host byte
// must end with the byte of the beat accepted last.
task automatic overlapping_buffers();
  logic [63:0] entries[16];
  logic [63:0] base;
  logic [63:0] start[3];
  logic [7:0]  expected[longint];
  int          slots[3];
  int          order_slot[$];
  longint      order_offset[$];
  no_entries(entries);
  base = host_alloc(4096, 4096, 1);
  start[0] = base;
  start[1] = base;
  start[2] = base + 64'd32;
  for (int i = 0; i < 3; i++) slots[i] = prp_command(1024 - 32 * (i / 2), 0, start[i], 64'h0, entries);
  wait_lists();
  between_edges();

  // Single beats in turn, then runs of eight beats in turn. In every other step the second command takes the offset
  // after the first one's, one cycle later and at the next host address.
  for (int b = 0; b < 16; b++) begin
    for (int i = 0; i < 3; i++) begin
      longint offset;
      offset = 32 * longint'((i == 1) ? b ^ 1 : b);
      void'(push_fd(slots[i], offset, cmd_tag[slots[i]]));
      order_slot.push_back(i);
      order_offset.push_back(offset);
    end
  end
  for (int r = 2; r < 4; r++) begin
    for (int i = 0; i < 3; i++) begin
      int count;
      count = (i == 2 && r == 3) ? 7 : 8;
      send_run(slots[i], 256 * r, count, (i == 0) ? 1 : 0);
      for (int b = 0; b < count; b++) begin
        order_slot.push_back(i);
        order_offset.push_back(256 * r + 32 * b);
      end
    end
  end
  drain();

  // Host memory after all three
  foreach (order_slot[k]) begin
    for (int j = 0; j < 32; j++) begin
      expected[longint'(start[order_slot[k]]) + order_offset[k] + j] = data_byte(cmd_tag[slots[order_slot[k]]],
                                                                                  order_offset[k] + j);
    end
  end
  foreach (expected[address]) begin
    if (!image.exists(address) || image[address] !== expected[address]) begin
      fail($sformatf("overlapping buffers: host address %h holds %02h, the beat accepted last carries %02h", address,
                     image.exists(address) ? image[address] : 8'hxx, expected[address]));
      break;
    end
  end
endtask

task automatic test_errors();
  logic [63:0] entries[16];
  logic [63:0] addresses[8];
  longint lengths[8];
  int kinds[8];
  int slot;
  int a;
  int b;
  limit_cycles = 60000;
  tl_mode = 1;
  tl_percent = 90;

  // Unarmed slots between beats of an armed command
  slot = take_slot();
  sb_length_planned[slot] = 256;
  void'(make_prp(slot, 256, 0, 0, 0));
  wait_lists();
  between_edges();
  send_run(slot, 0, 2);
  void'(push_fd(250, 64, 77));
  send_run(slot, 64, 2);
  void'(push_fd(251, 0, 78));
  void'(push_fd(251, 32, 78));
  send_run(slot, 128, 4);
  drain();

  // Beats at and past the command length, with a partial last beat
  slot = take_slot();
  sb_length_planned[slot] = 200;
  void'(make_prp(slot, 200, 0, 40, 1));
  wait_lists();
  between_edges();
  send_run(slot, 0, 1);
  void'(push_fd(slot, 224, cmd_tag[slot]));
  void'(push_fd(slot, 4096, cmd_tag[slot], 2));
  send_run(slot, 32, 6, 1);
  drain();

  // Duplicates: a middle beat twice, then the beat after the close
  slot = take_slot();
  sb_length_planned[slot] = 128;
  void'(make_prp(slot, 128, 0, 0, 0));
  wait_lists();
  between_edges();
  send_run(slot, 0, 1);
  send_run(slot, 0, 3);
  send_run(slot, 96, 1, 1);
  drain();

  // Descriptor types, data and count-only departures of one slot back to back
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2300_0000;
  lengths[0] = 48;
  addresses[1] = 64'h0000_0000_2310_0000;
  lengths[1] = 80;
  kinds[1] = 1;
  addresses[2] = 64'h0000_0002_2320_0010;
  lengths[2] = 64;
  addresses[3] = 64'h0000_0000_2330_0000;
  lengths[3] = 64;
  kinds[3] = 15;
  slot = sgl_command(addresses, lengths, kinds, 256);
  a = slot;
  wait_lists();
  between_edges();
  send_all(slot);
  drain();

  // Two error causes in one command: the first in departure order is reported
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2340_0000;
  lengths[0] = 64;
  addresses[1] = 64'h0000_0000_2350_0000;
  lengths[1] = 64;
  kinds[1] = 2;
  addresses[2] = 64'h0000_0000_2360_0000;
  lengths[2] = 64;
  a = sgl_command(addresses, lengths, kinds, 256);
  b = sgl_command(addresses, lengths, kinds, 256);
  cmd_check[b] = 0;
  wait_lists();
  between_edges();
  send_all(a);
  send_run(b, 192, 2, 2);
  send_run(b, 0, 6, 2);
  drain();

  // Count-only and written departures on two slots of one parity, interleaved
  if (next_slot % 2 == 1) void'(take_slot());
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2400_0000;
  lengths[0] = 40;
  kinds[0] = 2;
  addresses[1] = 64'h0000_0000_2410_0000;
  lengths[1] = 88;
  a = sgl_command(addresses, lengths, kinds, 128);
  void'(take_slot());
  addresses[0] = 64'h0000_0000_2420_0000;
  lengths[0] = 56;
  kinds[0] = 0;
  addresses[1] = 64'h0000_0000_2430_0000;
  lengths[1] = 72;
  kinds[1] = 4;
  b = sgl_command(addresses, lengths, kinds, 128);
  wait_lists();
  between_edges();
  for (int i = 0; i < 4; i++) begin
    send_run(a, 32 * i, 1);
    send_run(b, 32 * i, 1);
  end
  drain();

  // PRP list entry and PRP2 off their page boundaries
  slot = take_slot();
  sb_length_planned[slot] = 3 * 4096;
  void'(make_prp(slot, 3 * 4096, 0, 0, 0, 1));
  b = take_slot();
  sb_length_planned[b] = 4096 + 512;
  void'(make_prp(b, 4096 + 512, 0, 256, 1, 1));
  plan_command(slot, 16, 1);
  plan_command(b, 16, 1);
  wait_lists();
  between_edges();
  send_plan(2, 0, 0);
  drain();

  // Offsets past the list: SGL descriptors shorter than the command, PRP past page 16
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2500_0000;
  lengths[0] = 100;
  addresses[1] = 64'h0000_0000_2510_0007;
  lengths[1] = 60;
  slot = sgl_command(addresses, lengths, kinds, 300);
  wait_lists();
  between_edges();
  send_all(slot);
  drain();
  slot = take_slot();
  sb_length_planned[slot] = 16 * 4096 + 2;
  void'(make_prp(slot, 16 * 4096 + 2, 0, 4095, 1));
  plan_command(slot, 64, 1);
  wait_lists();
  between_edges();
  send_plan(1, 0, 0);
  drain();

  // Short descriptors: one beat meeting a second descriptor end, which takes a second pass, and one that does not
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2600_0000;
  lengths[0] = 512;
  addresses[1] = 64'h0000_0000_2610_0000;
  lengths[1] = 8;
  addresses[2] = 64'h0000_0000_2620_0000;
  lengths[2] = 512;
  slot = sgl_command(addresses, lengths, kinds, 1032);
  a = slot;
  lengths[0] = 500;
  addresses[0] = 64'h0000_0000_2630_0000;
  addresses[1] = 64'h0000_0000_2640_0000;
  addresses[2] = 64'h0000_0000_2650_0000;
  b = sgl_command(addresses, lengths, kinds, 1020);
  wait_lists();
  between_edges();
  send_all(a);
  send_all(b);
  drain();

  // Past the list in each AGU
  // Beats are dealt to the AGUs by cycle, so the one failing beat of each command is sent in each phase of three
  // cycles, once as the first piece of its beat and once as the second.
  for (int i = 0; i < 6; i++) begin
    zero_descriptors(addresses, lengths, kinds);
    addresses[0] = 64'h0000_0000_2700_0000 + 64'(i) * 64'h1_0000;
    lengths[0] = (i < 3) ? 64 : 80;
    slot = sgl_command(addresses, lengths, kinds, 96);
    wait_lists();
    between_edges();
    send_run(slot, 0, 2);
    wait_inputs();
    clocks(20);
    between_edges();
    while (cycle % 3 != i % 3) between_edges();
    void'(push_fd(slot, 64, cmd_tag[slot]));
    drain();
  end

  // Count-only departures behind a held TLP
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_2800_0000;
  lengths[0] = 256;
  kinds[0] = 3;
  a = sgl_command(addresses, lengths, kinds, 256);
  slot = take_slot();
  sb_length_planned[slot] = 64;
  void'(make_prp(slot, 64, 0, 0, 0));
  wait_lists();
  tl_mode = 3;
  between_edges();
  send_run(slot, 0, 2);
  send_run(a, 0, 8, 2);
  wait_inputs();
  clocks(100);
  tl_mode = 1;
  drain();

  // List writes with no effect
  slot = take_slot();
  void'(push_lf(slot, 12, '1));
  void'(push_lf(slot, 9, word_c(0, 0, 0)));
  void'(push_lf(slot, 9, word_c(64, 5, 0)));
  void'(push_lf(slot, 15, '0));
  wait_lists();
  between_edges();
  void'(push_fd(slot, 0, 99));
  drain();
  slot = take_slot();
  sb_length_planned[slot] = 128;
  void'(make_prp(slot, 128, 0, 0, 1));
  wait_lists();
  between_edges();
  send_run(slot, 0, 2);
  void'(push_lf(slot, 9, word_c(0, 1, 0), 0, fd_serial - 1));
  void'(push_lf(slot, 9, word_c(4096, 7, 0)));
  wait_lists();
  between_edges();
  send_run(slot, 64, 2);
  drain();
endtask

// List writes racing beats under heavy slot misses
task automatic test_races();
  int background[$];
  int targets[$];
  int serial;
  int position;
  int slot;
  logic [63:0] entries[16];
  limit_cycles = 60000;

  // Earlier commands on the slots that are armed again below
  for (int i = 0; i < 12; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = 64;
    void'(make_prp(slot, 64, 0, 0, i % 2 == 0));
    targets.push_back(slot);
  end
  wait_lists();
  between_edges();
  foreach (targets[i]) send_all(targets[i]);
  drain();
  foreach (targets[i]) wait_record(targets[i]);

  // Background: eight long commands, one beat each in turn
  for (int i = 0; i < 8; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = 4096;
    void'(make_prp(slot, 4096, 0, 0, i % 2 == 1));
    background.push_back(slot);
  end
  wait_lists();
  between_edges();

  // Word C then the first beat 1 to 3 cycles later, with context words written well before
  position = 0;
  for (int i = 0; i < 12; i++) begin
    int k;
    int word;
    logic [63:0] prp1;
    k = 1 + i % 3;
    slot = targets[i];
    for (int j = 0; j < 24; j++) begin
      serial = push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]);
      position++;
    end
    prp1 = host_alloc(4096, 4096, i % 3 == 0) + 64'(32 * $urandom_range(8));
    void'(push_lf(slot, 8, {64'h0, prp1}, 0, serial - 20));
    cmd_tag[slot] = next_tag + 2000;
    cmd_check[slot] = 1;
    word = push_lf(slot, 9, word_c(64, 0, 0), 0, serial);
    cmd_word_c[slot] = word;
    for (int j = 0; j < k; j++) begin
      void'(push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]));
      position++;
    end
    void'(push_fd(slot, 0, cmd_tag[slot], 0, word, k));
    for (int j = 0; j < 2; j++) begin
      void'(push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]));
      position++;
    end
    void'(push_fd(slot, 32, cmd_tag[slot]));
  end
  while (position < 8 * 128) begin
    void'(push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]));
    position++;
  end
  drain();

  // A list line rewritten one cycle before beats of a running command, hits and misses around it
  no_entries(entries);
  entries[0] = host_alloc(4096, 4096, 0);
  entries[1] = host_alloc(4096, 4096, 1);
  entries[2] = host_alloc(4096, 4096, 0);
  slot = prp_command(3 * 4096, 0, host_alloc(4096, 4096, 0), 64'h0, entries);
  background.delete();
  for (int i = 0; i < 4; i++) begin
    int other;
    other = take_slot();
    sb_length_planned[other] = 2048;
    void'(make_prp(other, 2048, 0, 0, 0));
    background.push_back(other);
  end
  wait_lists();
  between_edges();
  for (int j = 0; j < 64; j++) begin
    serial = push_fd(background[j % 4], 32 * longint'(j / 4), cmd_tag[background[j % 4]]);
  end
  send_run(slot, 0, 128);
  send_run(slot, 4096, 6);
  serial = push_fd(background[0], 32 * 16, cmd_tag[background[0]]);
  position = push_lf(slot, 0, {host_alloc(4096, 4096, 1), entries[0]}, 0, serial);
  void'(push_fd(background[1], 32 * 16, cmd_tag[background[1]]));
  void'(push_fd(slot, 8192, cmd_tag[slot], 0, position, 1));
  for (int j = 66; j < 128; j++) begin
    void'(push_fd(background[j % 4], 32 * longint'(j / 4), cmd_tag[background[j % 4]]));
  end
  send_run(slot, 4096 + 6 * 32, 122);
  send_run(slot, 8192 + 32, 127);
  drain();

  entries[0] = host_alloc(4096, 4096, 0);
  entries[1] = host_alloc(4096, 4096, 1);
  slot = prp_command(3 * 4096, 0, host_alloc(4096, 4096, 1), 64'h0, entries);
  cmd_check[slot] = 0;
  wait_lists();
  between_edges();
  send_run(slot, 0, 128);
  send_run(slot, 4096, 128);
  send_run(slot, 8192, 4);
  serial = fd_serial - 1;
  position = push_lf(slot, 0, {host_alloc(4096, 4096, 0), entries[0]}, 0, serial);
  void'(push_fd(slot, 8192 + 32 * 5, cmd_tag[slot], 1, position, 1));
  void'(push_fd(slot, 8192 + 32 * 7, cmd_tag[slot], 0));
  send_run(slot, 8192 + 32 * 8, 120);
  void'(push_fd(slot, 8192 + 32 * 4, cmd_tag[slot], 2));
  void'(push_fd(slot, 8192 + 32 * 6, cmd_tag[slot], 2));
  drain();

  // Beats right behind a beat held for a list write
  // The beat past the length has the top offset bit set, which it must keep while it waits.
  slot = take_slot();
  sb_length_planned[slot] = 4096;
  void'(make_prp(slot, 4096, 0, 0, 1));
  wait_lists();
  for (int block = 0; block < 16; block++) begin
    between_edges();
    position = push_lf(slot, 7, sb_line[slot][7]);
    void'(push_fd(slot, 256 * block, cmd_tag[slot], 0, position, 1));
    if (block >= 8) void'(push_fd(slot, 24'h80_0000 + 256 * block + 32, cmd_tag[slot], block % 8));
    void'(push_fd(slot, 256 * block + 32, cmd_tag[slot], block % 8 + 1));
    send_run(slot, 256 * block + 64, 6, 1);
    wait_inputs();
    clocks(30);
  end
  drain();

  // Word C while a TLP leaves every cycle
  // The count then waits, which holds the first beat of the new command for several cycles. Its second beat follows
  // after a gap of 1 to 16 cycles, so it starts its own TLP even when it was queued behind the held one.
  background.delete();
  for (int i = 0; i < 8; i++) begin
    int other;
    other = take_slot();
    sb_length_planned[other] = 4096;
    void'(make_prp(other, 4096, 0, 0, i % 2 == 0));
    background.push_back(other);
  end
  targets.delete();
  for (int i = 0; i < 16; i++) begin
    slot = take_slot();
    void'(push_lf(slot, 8, {64'h0, host_alloc(4096, 4096, i % 2 == 1)}));
    targets.push_back(slot);
  end
  wait_lists();
  between_edges();
  position = 0;
  foreach (targets[i]) begin
    int word;
    slot = targets[i];
    for (int j = 0; j < 14; j++) begin
      serial = push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]);
      position++;
      if (j == 12) begin
        cmd_tag[slot] = next_tag + 3000;
        cmd_check[slot] = 1;
        sb_length_planned[slot] = 64;
        word = push_lf(slot, 9, word_c(64, 0, 0), 0, serial);
      end
    end
    void'(push_fd(slot, 0, cmd_tag[slot], 0, word, 1));
    void'(push_fd(slot, 32, cmd_tag[slot], i + 1));
  end
  while (position < 8 * 128) begin
    void'(push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]));
    position++;
  end
  drain();

  same_cycle_writes();
  armed_again_with_beats_inside();
  word_c_behind_backlog();
endtask

// Word C while the queue holds a backlog that leaves on tl_ at one TLP a cycle
// With tl_ready held low the engine fills with one-beat TLPs of eight slots in turn. tl_ready then rises, and a word C
// of a slot with no beat in flight is accepted 0 to 3 cycles later; no beat follows until lf_ready is back, so no macro
// read delays its write. Its count waits as long as a departure leaves in every cycle, and after 16 cycles of waiting
// the queue releases no departure until the count has entered (*Atikokan-RDE specification*,
// *Completion and records*).
// The queue is then held over the count's waiting cycles past the 16th and over the cycle in which it enters. With
// tl_ready high, each of those cycles becomes one cycle without a TLP end on tl_ once the departures released before
// the hold have left. A count that waited n cycles therefore leaves a gap of n - 15 cycles in the TLP ends, where n
// is how many cycles later lf_ready returns than after a word C with nothing departing.
task automatic word_c_behind_backlog();
  int background[$];
  int slot;
  int position;
  int word;
  int first;
  longint base_low;
  longint waited;
  longint gap;
  int gap_index;
  for (int i = 0; i < 8; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = 4096;
    void'(make_prp(slot, 4096, 0, 0, i % 2 == 0));
    background.push_back(slot);
  end
  wait_lists();
  base_low = word_c_low_last;
  $display("races: lf_ready low %0d cycles after a word C with nothing departing", base_low);
  position = 0;
  for (int trial = 0; trial < 4; trial++) begin
    slot = take_slot();
    void'(push_lf(slot, 8, {64'h0, host_alloc(4096, 4096, trial % 2 == 1)}));
    wait_lists();
    tl_mode = 3;
    between_edges();
    for (int j = 0; j < 35; j++) begin
      void'(push_fd(background[position % 8], 32 * longint'(position / 8), cmd_tag[background[position % 8]]));
      position++;
    end
    wait_inputs(200);
    clocks(40);
    cmd_tag[slot] = next_tag + 4000;
    cmd_check[slot] = 1;
    sb_length_planned[slot] = 64;
    tlp_end_cycles.delete();
    keep_tlp_ends = 1;
    tl_mode = 0;
    clocks(trial);
    word = push_lf(slot, 9, word_c(64, 0, 0));
    wait_lists();
    clocks(30);
    keep_tlp_ends = 0;
    waited = word_c_low_last - base_low;
    first = 0;
    while (first < tlp_end_cycles.size() && tlp_end_cycles[first] <= lf_accepted[word]) first++;
    gap_index = -1;
    for (int k = first; k + 1 < tlp_end_cycles.size(); k++) begin
      if (gap_index < 0 && tlp_end_cycles[k + 1] != tlp_end_cycles[k] + 1) gap_index = k;
    end
    if (first == 0 || first >= tlp_end_cycles.size() || tlp_end_cycles[first] != lf_accepted[word] + 1
        || tlp_end_cycles[first - 1] != lf_accepted[word]) begin
      fail($sformatf("races: backlog trial %0d: TLPs did not leave in every cycle around the word C", trial));
    end else if (gap_index < 0) begin
      fail($sformatf("races: backlog trial %0d: the backlog ran out before the TLP ends paused", trial));
    end else begin
      gap = tlp_end_cycles[gap_index + 1] - tlp_end_cycles[gap_index] - 1;
      $display("races: backlog trial %0d: count waited %0d cycles, %0d TLPs ended after the word C, gap of %0d",
               trial, waited, gap_index - first + 1, gap);
      if (waited < 16 || gap != waited - 15) begin
        fail($sformatf("races: word C behind a backlog: count waited %0d cycles and the TLP ends paused for %0d, not %0d",
                       waited, gap, waited - 15));
      end
    end
    void'(push_fd(slot, 0, cmd_tag[slot]));
    void'(push_fd(slot, 32, cmd_tag[slot]));
    drain();
  end
endtask

// Up to seven beats of another slot with a beat in two passes ahead of them, the last one's serial returned
function automatic int beats_ahead(input int pass_slot, input int filler, input int count, inout int position);
  int serial;
  serial = push_fd(pass_slot, 0, cmd_tag[pass_slot]);
  for (int j = 0; j < count; j++) begin
    serial = push_fd(filler, 32 * longint'(position), cmd_tag[filler]);
    position++;
  end
  return serial;
endfunction

// List writes and beats of one slot accepted in the same cycle
// The order is free. A beat mapped before the write keeps the old descriptor address and one mapped after takes the
// new one, and the header of its TLP tells which. We meet the write with the engine idle and at each distance behind
// a beat that needs a second pass, so that the engine may take either order. A word C that arms a slot in the cycle
// of its first beat either drops the beat as unarmed or counts it; we send the beat again in the first case.
task automatic same_cycle_writes();
  logic [63:0] addresses[8];
  longint lengths[8];
  int kinds[8];
  int passes[$];
  int fresh[$];
  int lists[2];
  int slot;
  int filler;
  int position;
  int next_pass;
  int serial;
  int tag;
  int met;
  int seen;
  int dropped;
  for (int k = 0; k < 2; k++) begin
    zero_descriptors(addresses, lengths, kinds);
    for (int i = 0; i < 8; i++) begin
      addresses[i] = host_alloc(512, 32, (i + k) % 2 == 1);
      lengths[i] = 512;
    end
    lists[k] = sgl_command(addresses, lengths, kinds, 4096);
  end
  set_lengths(lengths, 8, 8, 8, 488);
  for (int i = 0; i < 22; i++) passes.push_back(short_command(lengths, 512, i % 2 == 1, 0, 0));
  filler = take_slot();
  sb_length_planned[filler] = 4096;
  void'(make_prp(filler, 4096, 0, 0, 1));
  for (int i = 0; i < 9; i++) begin
    fresh.push_back(take_slot());
    void'(push_lf(fresh[i], 8, {64'h0, host_alloc(4096, 4096, i % 2 == 0)}));
  end
  wait_lists();

  // List lines, each rewritten once
  position = 0;
  next_pass = 0;
  met = 0;
  seen = sb_alt_taken;
  for (int i = 0; i < 16; i++) begin
    logic [127:0] line;
    slot = lists[i / 8];
    serial = -1;
    between_edges();
    if (i % 8 != 0) begin
      serial = beats_ahead(passes[next_pass], filler, i % 8 - 1, position);
      next_pass++;
    end
    line = sb_line[slot][i % 8];
    line[63:0] = host_alloc(512, 32, i % 3 == 0);
    tag = push_lf(slot, i % 8, line, 0, serial);
    serial = push_fd(slot, 512 * (i % 8), cmd_tag[slot]);
    wait_inputs();
    if (fd_accepted[serial] == lf_accepted[tag]) met++;
    clocks(40);
  end
  for (int k = 0; k < 2; k++) begin
    for (int d = 0; d < 8; d++) send_run(lists[k], 512 * d + 32, 15);
  end
  drain();
  $display("races: %0d of 16 list writes met their beat in one cycle, %0d beats saw the write", met,
           sb_alt_taken - seen);
  if (met == 0) fail("no list write met its beat in one cycle");

  // Word C
  met = 0;
  dropped = 0;
  for (int i = 0; i < 9; i++) begin
    serial = -1;
    between_edges();
    if (i != 0) begin
      serial = beats_ahead(passes[next_pass], filler, i - 1, position);
      next_pass++;
    end
    cmd_tag[fresh[i]] = next_tag + 5000;
    cmd_check[fresh[i]] = 1;
    sb_length_planned[fresh[i]] = 64;
    tag = push_lf(fresh[i], 9, word_c(64, 0, 0), 0, serial);
    cmd_word_c[fresh[i]] = tag;
    serial = push_fd(fresh[i], 0, cmd_tag[fresh[i]]);
    void'(push_fd(filler, 32 * longint'(position), cmd_tag[filler], 3));
    position++;
    wait_inputs();
    wait_alternatives();
    if (fd_accepted[serial] == lf_accepted[tag]) met++;
    between_edges();
    if (sb_remaining[fresh[i]] == 64) begin
      dropped++;
      void'(push_fd(fresh[i], 0, cmd_tag[fresh[i]]));
    end
    void'(push_fd(fresh[i], 32, cmd_tag[fresh[i]], 1));
    wait_inputs();
    clocks(40);
  end
  foreach (passes[i]) if (i < next_pass) send_run(passes[i], 32, 15);
  send_run(filler, 32 * longint'(position), 128 - position);
  drain();
  $display("races: %0d of 9 word C writes met the first beat in one cycle, %0d beats were dropped as unarmed", met,
           dropped);
  if (met == 0) fail("no word C met its first beat in one cycle");
endtask

// Word C of a slot whose earlier command still has a beat inside
// The earlier command closes with a duplicate of its last beat, or with a beat past its length behind another slot's
// TLP, still inside, because tl_ready is held low from the end of its last TLP. Its record leaves, the slot is armed
// again, and the port opens only once the word C has taken effect, so the waiting beat counts toward the new command.
// Its bytes close the new command 32 bytes early, or its status becomes the new command's.
task automatic armed_again_with_beats_inside();
  for (int k = 0; k < 2; k++) begin
    int slot;
    int other;
    int word;
    slot = take_slot();
    sb_length_planned[slot] = 64;
    void'(make_prp(slot, 64, 0, 0, k == 1));
    other = take_slot();
    sb_length_planned[other] = 32;
    void'(make_prp(other, 32, 0, 0, k == 0));
    wait_lists();
    tl_mode = 0;
    tl_stop_slot = slot;
    between_edges();
    send_run(slot, 0, 2);
    if (k == 0) begin
      send_run(slot, 32, 1);
    end else begin
      send_run(other, 0, 1);
      send_run(slot, 64, 1);
    end
    wait_inputs();
    wait_record(slot);
    if (tl_mode != 3) fail("tl_ready was not held behind the earlier command");
    sb_length_planned[slot] = 96;
    word = make_prp(slot, 96, 0, 0, k == 0);
    if (k == 0) cmd_check[slot] = 0;
    wait_accepted(word);
    clocks(40);
    if (k == 0 && sb_remaining[slot] != 64) fail("the duplicate inside did not count toward the new command");
    if (k == 1 && sb_status[slot] != ST_BEYOND_LENGTH) fail("the beat past the length did not set the new status");
    tl_mode = 0;
    between_edges();
    send_run(slot, 0, (k == 0) ? 2 : 3, 2);
    drain();
  end
endtask

task automatic test_apb();
  logic [31:0] value;
  int slot;
  limit_cycles = 60000;
  apb_expect(REG_ID, 32'h5244_4501, "identity");
  apb_write(REG_ID, 32'h0);
  apb_expect(REG_ID, 32'h5244_4501, "identity after a write");
  apb_write(REG_REQUESTER_ID, 32'hFFFF_FFFF);
  apb_expect(REG_REQUESTER_ID, 32'h0000_FFFF, "requester ID");
  apb_write(REG_REQUESTER_ID, 32'h0000_A55A);
  apb_expect(REG_REQUESTER_ID, 32'h0000_A55A, "requester ID");
  check_registers("after reset");

  // Unmapped addresses
  apb_write(REG_SCRATCH, 32'hDEAD_BEEF);
  apb_expect(REG_SCRATCH, 32'hDEAD_BEEF, "scratch");
  apb_write(REG_SCRATCH, 32'h1234_5678);
  apb_read(12'h01C, value, 1);
  if (value !== 32'h0) fail($sformatf("unmapped read gives %h", value));
  apb_read(12'hFFC, value, 1);
  if (value !== 32'h0) fail($sformatf("unmapped read gives %h", value));
  apb_write(12'h01C, 32'hFFFF_FFFF, 1);
  apb_write(12'h800, 32'hFFFF_FFFF, 1);
  apb_write(12'h104, 32'hFFFF_FFFF, 1);
  check_registers("after unmapped writes");

  // Status flags from traffic, then cleared one at a time
  slot = take_slot();
  sb_length_planned[slot] = 64;
  void'(make_prp(slot, 64, 0, 0, 0));
  void'(push_lf(slot + 100, 11, '0));
  wait_lists();
  between_edges();
  send_run(slot, 0, 2);
  send_run(slot, 32, 1);
  void'(push_fd(200, 0, 5));
  drain();
  check_registers("flags set");
  apb_write(REG_STATUS, 32'h0);
  apb_expect(REG_STATUS, 32'h7, "status after writing zero");
  apb_write(REG_STATUS, 32'h1);
  apb_expect(REG_STATUS, 32'h6, "status after clearing unarmed");
  apb_write(REG_STATUS, 32'h4);
  apb_expect(REG_STATUS, 32'h2, "status after clearing bad_write");
  apb_write(REG_STATUS, 32'hFFFF_FFFF);
  apb_expect(REG_STATUS, 32'h0, "status after clearing all");

  // A write takes effect once, three or four cycles of clk after the pclk edge that starts it
  // A beat of an unarmed slot accepted ten cycles after that edge, well before pready, sets STATUS.unarmed again
  // after the clear, so the flag must read as set. A write repeated while the request is high clears it again.
  for (int i = 0; i < 4; i++) begin
    void'(push_fd(200 + i, 0, 5));
    drain();
    fork
      begin
        logic [31:0] rdata;
        bit error;
        apb(REG_STATUS, 1, 32'h1, rdata, error);
        if (error !== 1'b0) fail("clearing STATUS.unarmed completed with pslverr");
      end
      begin
        @(posedge pclk iff (psel && penable));
        repeat (4) @(posedge clk);
        sb_settle(-1, cycle, 0);
        sb_flags[0] = 1'b0;
        repeat (4 + i) @(posedge clk);
        #(period_ns / 4.0);
        void'(push_fd(204 + i, 0, 6));
      end
    join
    drain();
    apb_expect(REG_STATUS, 32'h1, "status after a beat of an unarmed slot during its clear");
    apb_write(REG_STATUS, 32'h1);
  end

  // Counters are read-only
  apb_write(REG_BEATS, 32'h1234);
  apb_write(REG_TLPS, 32'h1234);
  apb_write(REG_RECORDS, 32'h1234);
  check_registers("after writes to counters");

  // Counters read while traffic runs lie between their values before and after the access
  for (int i = 0; i < 6; i++) begin
    slot = random_prp(3000, 0, 32, 1);
    plan_command(slot, 8, 1);
  end
  wait_lists();
  between_edges();
  send_plan(3, 10, 2);
  for (int i = 0; i < 12; i++) begin
    logic [11:0] address;
    int low;
    int high;
    address = (i % 3 == 0) ? REG_BEATS : (i % 3 == 1) ? REG_TLPS : REG_RECORDS;
    low = (i % 3 == 0) ? sb_beat_count : (i % 3 == 1) ? tlps_seen : records_seen;
    apb_read(address, value);
    high = (i % 3 == 0) ? sb_beat_count : (i % 3 == 1) ? tlps_seen : records_seen;
    if (int'(value) < low || int'(value) > high) begin
      fail($sformatf("counter %h reads %0d during traffic, outside %0d to %0d", address, value, low, high));
    end
  end
  drain();

  // Requester ID in headers follows the register
  apb_write(REG_REQUESTER_ID, 32'h0000_0001);
  slot = random_prp(1000, 0, 1, 1);
  wait_lists();
  between_edges();
  send_all(slot);
  drain();
  check_registers("after traffic");

  // Addresses one bit away from each register
  // Every register holds a nonzero value first, so a read that decodes wrongly shows.
  apb_write(REG_SCRATCH, 32'h8765_4321);
  void'(push_fd(201, 0, 6));
  drain();
  for (int i = 0; i < 7; i++) begin
    for (int b = 0; b < 12; b++) begin
      logic [11:0] address;
      address = 12'(4 * i) ^ (12'h001 << b);
      if (address <= REG_SCRATCH && address[1:0] == 2'b00) continue;
      apb_read(address, value, 1);
      if (value !== 32'h0) fail($sformatf("unmapped address %h reads %h", address, value));
      apb_write(address, 32'hFFFF_FFFF, 1);
    end
  end
  check_registers("after writes next to every register");

  // Core resets released in each phase of pclk
  for (int i = 0; i < 4; i++) begin
    @(posedge pclk);
    core_reset_pulse(10 + i);
    check_registers("right after a core reset");
    slot = take_slot();
    sb_length_planned[slot] = 96;
    void'(make_prp(slot, 96, 0, 32 * longint'(i), i % 2 == 1));
    wait_lists();
    between_edges();
    send_all(slot);
    drain();
    check_registers("after a command that follows a core reset");
  end
endtask

// One core reset: traffic in flight, the pin falling just before a clock edge, and every port used in the
// first cycle after the reset ends
task automatic core_reset_in_traffic(input int low_cycles, input int formerly_armed);
  int slot;
  int fresh;
  @(posedge clk);
  #(period_ns - 0.05);
  rst_n = 1'b0;
  @(negedge clk);
  fd_valid = 1'b0;
  lf_valid = 1'b0;
  fd_q.delete();
  lf_q.delete();
  fd_head = -1;
  lf_head = -1;
  plan_slot.delete();
  plan_first.delete();
  plan_count.delete();
  clocks(low_cycles);
  rst_n = 1'b1;
  @(posedge clk);
  @(posedge clk);
  #(period_ns / 4.0);
  fresh = take_slot();
  sb_length_planned[fresh] = 96;
  void'(push_fd(formerly_armed, 0, 55));
  void'(make_prp(fresh, 96, 0, 64, 1));
  tl_mode = 0;
  cr_mode = 0;
  wait_lists();
  between_edges();
  send_all(fresh);
endtask

task automatic apb_reset_pulse(input int low_cycles);
  @(posedge pclk);
  #(pclk_ns - 0.05);
  presetn = 1'b0;
  apb_abort = 1;
  repeat (low_cycles) @(posedge pclk);
  #(0.2);
  presetn = 1'b1;
  apb_abort = 0;
  @(posedge pclk);
  @(posedge pclk);
endtask

task automatic test_resets();
  int slots[$];
  int armed_slot;
  logic [31:0] value;
  limit_cycles = 90000;
  requester_known = 0;

  // Core reset in mid-traffic
  for (int i = 0; i < 8; i++) begin
    int slot;
    slot = (i % 2 == 0) ? random_prp(3000, 1, 1, 1) : random_sgl(400, 32, 1);
    plan_command(slot, 6, 1);
    slots.push_back(slot);
  end
  armed_slot = slots[0];
  tl_mode = 1;
  cr_mode = 1;
  wait_lists();
  between_edges();
  send_plan(4, 10, 2);
  clocks(300);
  core_reset_in_traffic(20, armed_slot);
  drain();
  check_registers("after core reset in traffic");

  // Core reset while a beat is mapped in four passes
  // The pin falls from the beat's acceptance to after its last resend, in steps of three cycles, so the reset meets
  // each pass, a waiting pass and the resends behind it.
  for (int d = 0; d < 12; d++) begin
    logic [63:0] addresses[8];
    longint lengths[8];
    int kinds[8];
    int slot;
    int other;
    int serial;
    int waited;
    zero_descriptors(addresses, lengths, kinds);
    for (int i = 0; i < 7; i++) begin
      addresses[i] = 64'h0000_0000_3100_00FC + 64'(d) * 64'h1_0000 + 64'(i) * 64'h100;
      lengths[i] = 4;
    end
    addresses[7] = 64'h0000_0001_3100_8000 + 64'(d) * 64'h1_0000;
    lengths[7] = 2000;
    slot = sgl_command(addresses, lengths, kinds, 2028);
    other = take_slot();
    sb_length_planned[other] = 1024;
    void'(make_prp(other, 1024, 0, 0, d % 2 == 1));
    tl_mode = (d % 3 == 2) ? 1 : 0;
    cr_mode = 0;
    wait_lists();
    between_edges();
    serial = push_fd(slot, 0, cmd_tag[slot]);
    send_run(slot, 32, 8);
    send_run(other, 0, 8);
    waited = 0;
    while (!fd_accepted.exists(serial) && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    clocks(3 * d);
    core_reset_in_traffic(20, slot);
    drain();
    check_registers("after a core reset during passes");
  end

  // APB reset alone in mid-traffic and mid-access; core traffic goes on
  apb_write(REG_REQUESTER_ID, 32'h0000_1111);
  slots.delete();
  for (int i = 0; i < 6; i++) begin
    int slot;
    slot = random_prp(3000, 1, 4, 1);
    plan_command(slot, 6, 1);
  end
  tl_mode = 1;
  wait_lists();
  between_edges();
  send_plan(3, 10, 2);
  for (int d = 0; d < 4; d++) begin
    logic [15:0] old_id;
    logic [15:0] new_id;
    old_id = sb_requester_id;
    new_id = 16'(16'h2000 + d);
    fork
      apb_write(REG_REQUESTER_ID, {16'h0, new_id});
      begin
        repeat (d + 1) @(posedge pclk);
        apb_reset_pulse(3);
      end
    join
    apb_read(REG_REQUESTER_ID, value);
    if (value !== {16'h0, old_id} && value !== {16'h0, new_id}) begin
      fail($sformatf("APB reset during a write: requester ID %h, neither %h nor %h", value, old_id, new_id));
    end
    sb_requester_id = value[15:0];
    apb_write(REG_REQUESTER_ID, {16'h0, 16'h3000 + 16'(d)});
    repeat (20) @(posedge pclk);
    apb_expect(REG_REQUESTER_ID, {16'h0, 16'h3000 + 16'(d)}, "after an APB reset");
  end
  drain();

  // Core reset falling during an APB write at several points of its crossing
  for (int d = 0; d < 6; d++) begin
    fork
      begin
        logic [31:0] rdata;
        bit error;
        apb(REG_REQUESTER_ID, 1, {16'h0, 16'h4000 + 16'(d)}, rdata, error);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        repeat (4 * d + 1) @(posedge clk);
        #(period_ns - 0.05);
        rst_n = 1'b0;
        clocks(60);
        rst_n = 1'b1;
        clocks(4);
      end
    join
    clocks(20);
    apb_expect(REG_REQUESTER_ID, 32'h0, "after a core reset during a write");
    repeat (30) @(posedge pclk);
    apb_expect(REG_REQUESTER_ID, 32'h0, "well after a core reset during a write");
    apb_write(REG_REQUESTER_ID, {16'h0, 16'h5000 + 16'(d)});
    apb_expect(REG_REQUESTER_ID, {16'h0, 16'h5000 + 16'(d)}, "write after a core reset");
  end

  // Accesses while the core is held in reset fail and have no effect
  @(negedge clk);
  rst_n = 1'b0;
  clocks(10);
  begin
    logic [31:0] rdata;
    bit error;
    apb(REG_REQUESTER_ID, 1, 32'h0000_7777, rdata, error);
    if (error !== 1'b1) fail("write during core reset completed without pslverr");
    apb(REG_ID, 0, 32'h0, rdata, error);
    if (error !== 1'b1) fail("read during core reset completed without pslverr");
  end
  clocks(10);
  rst_n = 1'b1;
  clocks(4);
  apb_expect(REG_REQUESTER_ID, 32'h0, "write during core reset");

  // Core reset in traffic again with an APB access started in the first cycle after it ends
  slots.delete();
  for (int i = 0; i < 4; i++) begin
    int slot;
    slot = random_sgl(300, 32, 1);
    plan_command(slot, 4, 1);
    slots.push_back(slot);
  end
  tl_mode = 2;
  cr_mode = 1;
  wait_lists();
  between_edges();
  send_plan(4, 5, 2);
  clocks(250);
  fork
    core_reset_in_traffic(30, slots[1]);
    begin
      wait (rst_n == 1'b0);
      wait (rst_n == 1'b1);
      @(posedge clk);
      @(posedge clk);
      apb_write(REG_REQUESTER_ID, 32'h0000_6006);
    end
  join
  apb_expect(REG_REQUESTER_ID, 32'h0000_6006, "access right after a core reset");
endtask

// The second-review cases and 256-byte cuts
task automatic test_boundaries();
  logic [63:0] entries[16];
  logic [63:0] addresses[8];
  longint lengths[8];
  int kinds[8];
  int slot;
  int slots[$];
  limit_cycles = 60000;
  tl_mode = 0;

  // PRP1 at 0x1008: the beat at offset 224 crosses 0x1100
  no_entries(entries);
  slot = prp_command(768, 0, 64'h0000_0000_0000_1008, 64'h0000_0000_0000_2000, entries);
  slots.push_back(slot);
  slot = prp_command(768, 0, 64'h0000_0001_0000_1008, 64'h0000_0001_0000_2000, entries);
  slots.push_back(slot);
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i], 1);
  drain();

  // An SGL beat whose two pieces each hold a descriptor end or a 256-byte boundary
  zero_descriptors(addresses, lengths, kinds);
  addresses[0] = 64'h0000_0000_0000_30D8;
  lengths[0] = 52;
  addresses[1] = 64'h0000_0000_0000_50FC;
  lengths[1] = 200;
  slot = sgl_command(addresses, lengths, kinds, 252);
  addresses[0] = 64'h0000_0003_0000_30D8;
  addresses[1] = 64'h0000_0004_0000_50FC;
  lengths[1] = 44;
  addresses[2] = 64'h0000_0000_0000_60F4;
  lengths[2] = 300;
  slots.delete();
  slots.push_back(slot);
  slot = sgl_command(addresses, lengths, kinds, 396);
  slots.push_back(slot);
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i], 1);
  drain();

  // Three and four double-word headers around 4 GiB
  slots.delete();
  no_entries(entries);
  slots.push_back(prp_command(4096, 0, 64'h0000_0000_7FF0_0400, 64'h0000_0000_7FF0_1000, entries));
  slots.push_back(prp_command(512, 0, 64'h0000_0000_FFFF_FF00, 64'h0000_0001_0000_0000, entries));
  slots.push_back(prp_command(3, 0, 64'h0000_0000_0000_2001, 64'h0, entries));
  slots.push_back(prp_command(2, 0, 64'h0000_0000_0000_2103, 64'h0, entries));
  slots.push_back(prp_command(5, 0, 64'h0000_0001_0000_21FD, 64'h0000_0001_0000_3000, entries));
  slots.push_back(prp_command(70, 0, 64'h0000_0000_0000_2FFE, 64'h0000_0000_0000_5000, entries));
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i], 1);
  drain();

  // Every page size with the first page ending inside a beat, through PRP2 and through the list
  for (int code = 0; code <= 4; code++) begin
    longint page;
    page = longint'(4096) << code;
    slots.delete();
    for (int p = 0; p < 16; p++) entries[p] = 64'h0000_0000_4000_0000 + 64'(p + 1) * 64'(page);
    slots.push_back(prp_command(100, code, 64'h0000_0002_0000_0000 + 64'(page - 40), 64'h0000_0000_6000_0000, entries));
    slots.push_back(prp_command(page + 100, code, 64'h0000_0000_8000_0000 + 64'(page - 37), 64'h0, entries));
    wait_lists();
    between_edges();
    void'(push_fd(slots[0], 0, cmd_tag[slots[0]]));
    void'(push_fd(slots[0], 32, cmd_tag[slots[0]]));
    void'(push_fd(slots[0], 64, cmd_tag[slots[0]]));
    void'(push_fd(slots[0], 96, cmd_tag[slots[0]]));
    send_run(slots[1], 0, 2, 1);
    send_run(slots[1], page - 64, 6, 1);
    for (longint o = 64; o < page - 64; o += 32 * 64) send_run(slots[1], o, int'((page - 64 - o) / 32 < 64 ? (page - 64 - o) / 32 : 64), 1);
    drain();
  end

  // A duplicate last beat twice in successive cycles, more than 16 times without a reset
  slots.delete();
  for (int i = 0; i < 20; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = (i % 2 == 0) ? 64 : 32;
    void'(make_prp(slot, sb_length_planned[slot], 0, 32 * longint'(i), i % 3 == 0));
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  foreach (slots[i]) begin
    if (i % 2 == 0) begin
      send_run(slots[i], 0, 2, 2);
      send_run(slots[i], 32, 1);
    end else begin
      send_run(slots[i], 0, 1, 2);
      send_run(slots[i], 0, 1);
    end
  end
  drain();
  if (sb_overruns < 20) fail($sformatf("only %0d overruns from 20 duplicates", sb_overruns));

  // Misaligned runs cut after eight beats, with 256-byte cuts inside beats
  slots.delete();
  for (int i = 0; i < 4; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = 1500 + 37 * i;
    void'(make_prp(slot, sb_length_planned[slot], 0, 4096 - 1600 + 13 * i, i % 2 == 1));
    slots.push_back(slot);
  end
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i], 1);
  drain();
endtask

// Latency in both staging phases: streams starting on even and odd cycles and after gaps of one cycle
task automatic test_phases();
  int slots[$];
  limit_cycles = 40000;
  tl_mode = 0;
  cr_mode = 0;
  for (int i = 0; i < 8; i++) begin
    int slot;
    slot = take_slot();
    sb_length_planned[slot] = 4096;
    void'(make_prp(slot, 4096, 0, 256 * longint'(i), i % 2 == 0));
    slots.push_back(slot);
  end
  wait_lists();
  clocks(20);
  latency_check = 1;
  between_edges();
  send_run(slots[0], 0, 16);
  send_run(slots[1], 0, 16, 1);
  send_run(slots[2], 0, 15, 2);
  send_run(slots[3], 0, 16, 1);
  for (int b = 0; b < 16; b++) send_run(slots[4], 32 * b, 1, 1);
  for (int b = 0; b < 16; b++) send_run(slots[5 + b % 3], 32 * (b / 3), 1, (b % 2 == 0) ? 1 : 2);
  for (int b = 0; b < 16; b++) send_run(slots[0], 512 + 64 * b, 2, b % 3);
  for (int b = 0; b < 24; b++) send_run(slots[1 + b % 4], 1024 + 32 * (b / 4), 1, (b % 5 == 0) ? 1 : 0);
  wait_inputs();
  clocks(40);
  for (int round = 0; round < 12; round++) begin
    between_edges();
    if (round % 2 == 1) clocks(1);
    send_run(slots[round % 8], 2048 + 512 * (round / 8), 4);
    send_run(slots[(round + 3) % 8], 3072 + 32 * 4 * round, 4, 1);
    wait_inputs();
    clocks(20 + round % 3);
  end
  drain();
  $display("phases: largest latency %0d cycles", max_latency);
  latency_check = 0;
endtask

// SGL command from descriptor lengths alone, with addresses from the allocator
function automatic int short_command(input longint lengths[8], input longint length, input bit high,
                                     input int misalign = 32, input int edge_percent = 50);
  int slot;
  int kinds[8];
  int count;
  slot = take_slot();
  count = 0;
  for (int i = 0; i < list_lines; i++) begin
    kinds[i] = 0;
    if (lengths[i] != 0) count = i + 1;
  end
  sb_length_planned[slot] = length;
  void'(make_sgl(slot, lengths, kinds, count, length, misalign, high, 0, 32, edge_percent));
  return slot;
endfunction

function automatic void set_lengths(output longint lengths[8], input longint l0, input longint l1, input longint l2,
                                    input longint l3, input longint l4 = 0, input longint l5 = 0,
                                    input longint l6 = 0, input longint l7 = 0);
  lengths[0] = l0;
  lengths[1] = l1;
  lengths[2] = l2;
  lengths[3] = l3;
  lengths[4] = l4;
  lengths[5] = l5;
  lengths[6] = l6;
  lengths[7] = l7;
endfunction

task automatic wait_alternatives(input int limit = 4000);
  int waited;
  waited = 0;
  while (sb_alt_left > 0 && waited < limit) begin
    @(negedge clk);
    waited++;
  end
  if (waited >= limit) fail("a later pass with two possible outcomes was never decided by a header");
endtask

// Beats with more than two pieces, mapped in passes
task automatic test_passes();
  logic [63:0] addresses[8];
  longint lengths[8];
  int kinds[8];
  int slot;
  int aux;
  int serial;
  int tag;
  int position;
  int slots[$];
  int others[$];
  longint remaining;
  int stall_start;
  int extra_start;
  limit_cycles = 150000;
  tl_mode = 0;
  cr_mode = 0;

  // 512, 8, 512, 8, 512 as one run, as single beats, and with another slot's run behind beat 1024
  set_lengths(lengths, 512, 8, 512, 8, 512);
  slots.push_back(short_command(lengths, 1552, 0, 0, 0));
  slots.push_back(short_command(lengths, 1552, 1));
  slots.push_back(short_command(lengths, 1552, 0));
  aux = take_slot();
  sb_length_planned[aux] = 256;
  void'(make_prp(aux, 256, 0, 0, 1));
  wait_lists();
  between_edges();
  send_all(slots[0]);
  for (int b = 0; b < 49; b++) send_run(slots[1], 32 * b, 1, 1);
  send_run(slots[2], 0, 33);
  send_run(aux, 0, 8);
  send_run(slots[2], 1056, 16);
  drain();

  // Runs of 1-byte and other short descriptors across beats, interleaved between slots
  slots.delete();
  set_lengths(lengths, 20, 1, 1, 1, 1, 1, 1, 300);
  slots.push_back(short_command(lengths, 326, 0));
  set_lengths(lengths, 1, 1, 1, 1, 1, 1, 1, 1);
  slots.push_back(short_command(lengths, 8, 1));
  slots.push_back(short_command(lengths, 32, 0));
  set_lengths(lengths, 30, 1, 100, 0);
  slots.push_back(short_command(lengths, 131, 1));
  set_lengths(lengths, 33, 1, 1, 29);
  slots.push_back(short_command(lengths, 64, 0));
  set_lengths(lengths, 28, 1, 1, 1, 1, 1, 1, 1);
  slots.push_back(short_command(lengths, 35, 1));
  set_lengths(lengths, 5, 0, 3, 0, 0, 7, 1, 90);
  slots.push_back(short_command(lengths, 106, 0));
  set_lengths(lengths, 30, 1, 1, 0);
  slots.push_back(short_command(lengths, 32, 1));
  set_lengths(lengths, 3, 3, 3, 3, 3, 3, 3, 200);
  slots.push_back(short_command(lengths, 221, 0));
  set_lengths(lengths, 2, 30, 2, 30, 2, 30, 2, 30);
  slots.push_back(short_command(lengths, 128, 1));
  foreach (slots[i]) plan_command(slots[i], 3, 1);
  wait_lists();
  between_edges();
  send_plan(4, 10, 2);
  drain();

  // The same commands again, each as one run straight behind the one before
  foreach (slots[i]) begin
    void'(push_lf(slots[i], 9, word_c(sb_length_planned[slots[i]], 0, 1)));
    cmd_check[slots[i]] = 1;
  end
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i]);
  drain();

  // Entries that end two TLPs, a 256-byte or page boundary inside a short descriptor, while cr_ready is low
  slots.delete();
  zero_descriptors(addresses, lengths, kinds);
  cr_mode = 3;
  for (int i = 0; i < 20; i++) begin
    logic [63:0] base;
    base = 64'h0000_0000_5000_0000 + 64'(i) * 64'h1_0000 + ((i % 2 == 1) ? 64'h0000_0001_0000_0000 : 64'h0);
    addresses[0] = base;
    lengths[0] = 4;
    addresses[1] = base + 64'h10FC;
    lengths[1] = 8;
    addresses[2] = base + 64'h3FF0;
    lengths[2] = 20;
    if (i % 4 == 3) begin
      addresses[0] = base + 64'h0FFA;
      lengths[0] = 6;
      addresses[1] = base + 64'h2000;
      lengths[1] = 2;
      addresses[2] = base + 64'h2FE8;
      lengths[2] = 24;
    end
    slots.push_back(sgl_command(addresses, lengths, kinds, 32));
  end
  wait_lists();
  between_edges();
  foreach (slots[i]) send_all(slots[i]);
  wait_inputs();
  clocks(400);
  if (!cr_valid) fail("no record offered while cr_ready was low");
  cr_mode = 1;
  cr_percent = 30;
  drain();

  // Later passes while tl_ready is held low, then under random and long backpressure
  for (int round = 0; round < 3; round++) begin
    slots.delete();
    for (int i = 0; i < 4; i++) begin
      slot = take_slot();
      sb_length_planned[slot] = 1024;
      void'(make_prp(slot, 1024, 0, 0, i % 2 == 0));
      plan_command(slot, 8, 0);
    end
    for (int i = 0; i < 10; i++) begin
      slot = random_sgl(200, 32, 1, 0, 80);
      plan_command(slot, 4, 1);
    end
    wait_lists();
    tl_mode = 3;
    cr_mode = (round == 2) ? 2 : 0;
    between_edges();
    send_plan(4, 10, 2);
    clocks(300 + 100 * round);
    tl_mode = (round == 1) ? 2 : 1;
    tl_percent = 40;
    drain();
  end
  tl_mode = 0;
  cr_mode = 0;

  // Word C that shortens the command between the passes of beat 1024
  // Pass 2 then counts zero bytes with BEYOND_LENGTH, or it was mapped before the word and is written. The header of
  // the next TLP tells which, and the beats that close the command follow from it.
  set_lengths(lengths, 512, 8, 512, 8, 512);
  slot = short_command(lengths, 1552, 0, 0, 0);
  aux = take_slot();
  sb_length_planned[aux] = 64;
  void'(make_prp(aux, 64, 0, 0, 1));
  wait_lists();
  between_edges();
  send_run(slot, 0, 32);
  drain();
  between_edges();
  serial = push_fd(slot, 1024, cmd_tag[slot]);
  void'(push_lf(slot, 9, word_c(1040, 0, 1), 0, serial));
  wait_inputs();
  clocks(60);
  between_edges();
  send_run(aux, 0, 2);
  wait_alternatives();
  remaining = sb_remaining[slot];
  if (remaining == 1024) $display("passes: pass 2 behind word C counted zero bytes");
  else $display("passes: pass 2 behind word C was written by the old length");
  between_edges();
  send_run(slot, 0, int'(remaining / 32));
  if (remaining % 32 == 16) send_run(slot, 1024, 1, 1);
  else if (remaining % 32 != 0) fail($sformatf("word C between passes leaves %0d bytes", remaining));
  drain();

  // A list write that moves descriptor 4 one cycle after beat 1024, and four cycles after it behind another run
  for (int k = 0; k < 2; k++) begin
    logic [127:0] line;
    set_lengths(lengths, 512, 8, 512, 8, 512);
    slot = short_command(lengths, 1552, k == 1, 32, 0);
    aux = take_slot();
    sb_length_planned[aux] = 96;
    void'(make_prp(aux, 96, 0, 0, k == 0));
    wait_lists();
    line = sb_line[slot][4];
    line[63:0] = host_alloc(600, 32, k == 0) + 64'(k * 5);
    between_edges();
    send_run(slot, 0, 32);
    serial = push_fd(slot, 1024, cmd_tag[slot]);
    if (k == 1) begin
      send_run(aux, 0, 3);
      serial = fd_serial - 1;
    end
    tag = push_lf(slot, 4, line, 0, serial);
    void'(push_fd(slot, 1056, cmd_tag[slot], 0, tag, 40));
    send_run(slot, 1088, 15);
    if (k == 0) send_run(aux, 0, 3, 2);
    drain();
  end
  $display("passes: %0d of 3 later passes took the other outcome", sb_alt_taken);

  // A beat in the skid register behind a beat held for a list write, while a beat ahead needs a second pass
  // The held beat goes into the pipeline just as the AGU cancels, and its successor was accepted after a gap, so after
  // the resends the successor must still start its own TLP. The distance to the beat in passes and the gap are swept
  // so that some step meets the cancel.
  slots.delete();
  set_lengths(lengths, 8, 8, 8, 488);
  for (int i = 0; i < 16; i++) slots.push_back(short_command(lengths, 512, i % 2 == 1, 0, 0));
  aux = take_slot();
  sb_length_planned[aux] = 4096;
  void'(make_prp(aux, 4096, 0, 0, 1));
  slot = take_slot();
  sb_length_planned[slot] = 4096;
  void'(make_prp(slot, 4096, 0, 0, 0));
  wait_lists();
  position = 0;
  for (int i = 0; i < 16; i++) begin
    between_edges();
    serial = push_fd(slots[i], 0, cmd_tag[slots[i]]);
    for (int j = 0; j < i / 2; j++) begin
      serial = push_fd(aux, 32 * position, cmd_tag[aux]);
      position++;
    end
    tag = push_lf(slot, 7, sb_line[slot][7], 0, serial);
    void'(push_fd(slot, 256 * i, cmd_tag[slot], 0, tag, 1));
    void'(push_fd(slot, 256 * i + 32, cmd_tag[slot], 1 + i % 2));
    wait_inputs();
    clocks(40);
  end
  foreach (slots[i]) send_run(slots[i], 32, 15);
  send_run(aux, 32 * position, 128 - position);
  for (int i = 0; i < 16; i++) send_run(slot, 256 * i + 64, 6);
  drain();

  // Unarmed and armed slots behind beats in four passes
  slots.delete();
  set_lengths(lengths, 1, 1, 1, 1, 1, 1, 1, 1);
  for (int i = 0; i < 24; i++) slots.push_back(short_command(lengths, 8, i % 2 == 1));
  aux = take_slot();
  sb_length_planned[aux] = 4096;
  void'(make_prp(aux, 4096, 0, 0, 0));
  slot = take_slot();
  wait_lists();
  tl_mode = 1;
  tl_percent = 80;
  between_edges();
  position = 0;
  foreach (slots[i]) begin
    void'(push_fd(slots[i], 0, cmd_tag[slots[i]]));
    for (int j = 0; j < 7; j++) begin
      if ((i + j) % 2 == 0) begin
        void'(push_fd(slot, 32 * j, 91));
      end else begin
        void'(push_fd(aux, 32 * position, cmd_tag[aux]));
        position++;
      end
    end
  end
  send_run(aux, 32 * position, 128 - position);
  drain();
  tl_mode = 0;

  // Unbroken stream mixing aligned runs and beats in passes, with the latency of every beat checked
  slots.delete();
  others.delete();
  for (int i = 0; i < 4; i++) begin
    slot = take_slot();
    sb_length_planned[slot] = 4096;
    void'(make_prp(slot, 4096, 0, 0, i % 2 == 0));
    slots.push_back(slot);
  end
  // Every descriptor starts at the host lane of its first byte, so no TLP takes an extra output beat
  zero_descriptors(addresses, lengths, kinds);
  set_lengths(lengths, 8, 8, 8, 4, 4068);
  for (int i = 0; i < 12; i++) begin
    logic [63:0] base;
    base = 64'h0000_0000_6000_0000 + 64'(i) * 64'h1_0000 + ((i % 2 == 1) ? 64'h0000_0002_0000_0000 : 64'h0);
    addresses[0] = base;
    addresses[1] = base + 64'h108;
    addresses[2] = base + 64'h210;
    addresses[3] = base + 64'h318;
    addresses[4] = base + 64'h41C;
    others.push_back(sgl_command(addresses, lengths, kinds, 4096));
  end
  wait_lists();
  clocks(30);
  stall_start = fd_stall_cycles;
  extra_start = sb_extra_passes;
  max_latency_plain = 0;
  max_latency_behind = 0;
  latency_check = 1;
  between_edges();
  for (int r = 0; r < 8; r++) begin
    send_run(slots[r % 4], 512 * (r / 4), 16);
    void'(push_fd(others[r], 0, cmd_tag[others[r]]));
    if (r % 2 == 1) void'(push_fd(others[8 + r / 2], 0, cmd_tag[others[8 + r / 2]]));
    send_run(others[r], 32, 3);
  end
  foreach (slots[i]) send_run(slots[i], 1024, 96);
  foreach (others[i]) begin
    if (i < 8) send_run(others[i], 128, 124);
    else send_run(others[i], 32, 127);
  end
  drain();
  latency_check = 0;
  $display("passes: %0d later passes, fd_ready low for %0d cycles with fd_valid high", sb_extra_passes - extra_start,
           fd_stall_cycles - stall_start);
  if (fd_stall_cycles - stall_start < 7 * (sb_extra_passes - extra_start)) begin
    fail($sformatf("fd_ready low for %0d cycles over %0d later passes, under seven cycles each",
                   fd_stall_cycles - stall_start, sb_extra_passes - extra_start));
  end
  $display("FIGURE latency_plain_cycles %0d", max_latency_plain);
  $display("FIGURE latency_behind_passes_cycles %0d", max_latency_behind);

  writes_between_passes();
endtask

// Every input taken, then no TLP beat or record for quiet cycles
task automatic wait_quiet(input int quiet = 100, input int limit = 5000);
  int waited;
  int still;
  wait_inputs();
  waited = 0;
  still = 0;
  while (still < quiet && waited < limit) begin
    @(negedge clk);
    waited++;
    still = (tl_valid === 1'b1 || cr_valid === 1'b1) ? 0 : still + 1;
  end
  if (waited >= limit) fail($sformatf("TLP beats or records still leaving %0d cycles after the last input", limit));
endtask

function automatic logic [127:0] descriptor(input logic [63:0] address, input longint length);
  logic [127:0] line;
  line = '0;
  line[63:0] = address;
  line[95:64] = 32'(length);
  return line;
endfunction

// Beats of a logged slot from offset 0, the first ones back to back and the rest after a gap, with a list line or
// word C accepted delay cycles after beat 0 (none for a negative delay). The last cycle in which fd_ready is low
// soon after beat 0 shows where its resends end.
task automatic logged_point(input int slot, input int beats, input int leading, input int gap, input int index,
                            input logic [127:0] data, input int delay, output string outcome,
                            output longint resends_end);
  int serial;
  int tag;
  int waited;
  logic [31:0] status;
  string error;
  cmd_tag[slot] = next_tag + 9000;
  cmd_check[slot] = 0;
  sb_logged_start(slot, cmd_tag[slot]);
  between_edges();
  serial = push_fd(slot, 0, cmd_tag[slot]);
  send_run(slot, 32, leading - 1);
  send_run(slot, 32 * longint'(leading), beats - leading, gap);
  tag = -1;
  if (delay == 0) tag = push_lf(slot, index, data);
  else if (delay > 0) tag = push_lf(slot, index, data, 0, serial, delay);
  waited = 0;
  while (!fd_accepted.exists(serial) && waited < 1000) begin
    @(negedge clk);
    waited++;
  end
  if (!fd_accepted.exists(serial)) fail($sformatf("slot %0d: beat 0 not accepted in %0d cycles", slot, waited));
  resends_end = -1;
  for (int c = 0; c < 48; c++) begin
    @(negedge clk);
    if (fd_ready !== 1'b1) resends_end = cycle + 1 - fd_accepted[serial];
  end
  wait_quiet();
  if (tag >= 0 && !(lf_accepted.exists(tag) && lf_accepted[tag] == fd_accepted[serial] + longint'(delay))) begin
    fail($sformatf("slot %0d: write %0d not accepted %0d cycles after the first beat", slot, index, delay));
  end

  apb_read(REG_STATUS, status);
  error = sb_logged_check(status[2:0], outcome);
  if (error != "") begin
    fail($sformatf("slot %0d, %s accepted %0d cycles after beat 0 (cycle %0d): %s", slot,
                   (index == 9) ? "word C" : $sformatf("list line %0d", index), delay, fd_accepted[serial], error));
  end
  if (status[2:0] != 0) apb_write(REG_STATUS, status);
  sb_armed[slot] = (sb_logged_left != 0);
  sb_closed[slot] = 0;
  sb_remaining[slot] = sb_logged_left;
  sb_logged_slot = -1;
endtask

// Sweep bounds, variables so that Verilator keeps the loops
int sweep_variants = 6;
int sweep_end = 32;

// A list line or word C between the passes of a beat
// Beat 0 has six regions and so three passes, and the beats accepted behind it are sent again after each later
// pass. A rewrite of list line 5, or a word C that shortens the command, is accepted at each cycle from beat 0 on to
// past the last resend, each time with the engine settled and the command armed afresh, and the slot is checked
// against every outcome that the write allows. In variant 3 only two beats follow beat 0 at once, so idle cycles are
// sent again with them. A slot whose command stays open is not used again.
task automatic writes_between_passes();
  logic [127:0] lines[8];
  logic [127:0] write;
  longint length;
  int beats;
  int leading;
  int index;
  int slot;
  int tally[3];
  int records;
  string outcome;
  longint resends_end;
  longint resends;
  tl_mode = 0;
  cr_mode = 0;
  drain();
  apb_write(REG_STATUS, 32'h7);
  for (int variant = 0; variant < sweep_variants; variant++) begin
    for (int i = 0; i < list_lines; i++) lines[i] = '0;
    if (variant < 4) begin
      for (int i = 0; i < 5; i++) lines[i] = descriptor(64'h1000 * 64'(i + 1), 4);
      lines[5] = descriptor(64'h6_0000, 1000);
      length = 1020;
      beats = 32;
      leading = (variant == 3) ? 3 : beats;
      index = 5;
      write = descriptor(64'h9_0000, (variant == 1) ? 12 : ((variant == 2) ? 1000 : 30));
    end else begin
      for (int i = 0; i < 8; i++) lines[i] = descriptor(64'h1000_0000 * 64'(i + 1), (i < 5) ? 4 : 300);
      length = 1000;
      beats = 8;
      leading = beats;
      index = 9;
      write = word_c((variant == 4) ? 20 : 40, 0, 1);
    end
    slot = take_slot();
    for (int i = 0; i < 3; i++) tally[i] = 0;
    records = 0;
    for (int delay = -1; delay <= sweep_end; delay++) begin
      if (sb_armed[slot]) slot = take_slot();
      for (int i = 0; i < list_lines; i++) void'(push_lf(slot, i, lines[i]));
      void'(push_lf(slot, 9, word_c(length, 0, 1)));
      wait_lists();
      clocks(40);
      logged_point(slot, beats, leading, 8, index, write, delay, outcome, resends_end);
      if (delay < 0) begin
        resends = resends_end;
        if (resends < 14 || resends >= sweep_end) begin
          fail($sformatf("fd_ready low up to %0d cycles after a beat in three passes", resends));
        end
      end else if (outcome == "old list throughout") begin
        tally[0]++;
      end else if (outcome.substr(0, 18) == "new list from beat ") begin
        tally[1]++;
      end else begin
        tally[2]++;
      end
      if (delay >= 0 && sb_logged_records.size() > 0) records++;
    end
    $display("passes: %s, resends up to %0d cycles after beat 0, written 0 to %0d cycles after it: %s",
             (index == 9) ? $sformatf("word C of length %0d", write[23:0])
                          : $sformatf("line 5 of %0d bytes at %h, %0d beats at once", write[95:64], write[63:0],
                                      leading),
             resends, sweep_end,
             $sformatf("%0d old list throughout, %0d new list from a beat, %0d from a later pass, %0d records",
                       tally[0], tally[1], tally[2], records));
  end
endtask
