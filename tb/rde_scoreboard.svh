// Expected TLPs, records and register state from what the ports accepted

localparam int ST_OK = 0;
localparam int ST_SGL_TYPE = 1;
localparam int ST_PRP_ALIGN = 3;
localparam int ST_BEYOND_LIST = 4;
localparam int ST_BEYOND_LENGTH = 5;
localparam longint NO_END = 64'h0000_0000_0200_0000;
localparam longint LENGTH_MAX = 64'h0000_0000_00FF_FFFF;

// A beat accepted this many cycles after the beat that closed its command still sees the slot
// armed. The close itself happens when the departure leaves the east port, which takes far longer.
localparam longint CLOSE_WINDOW = 4;

typedef struct packed {
  logic         sop;
  logic         eop;
  logic [31:0]  strb;
  logic [255:0] data;
  logic [127:0] hdr;
  logic [7:0]   slot;
  logic [63:0]  window;
  logic [31:0]  first_source;
  logic [31:0]  last_source;
  logic [31:0]  tlp;
  logic [31:0]  pieces_done;
} east_t;

typedef struct packed {
  logic [7:0]  slot;
  logic [3:0]  status;
  logic [23:0] bytes;
  logic [31:0] after_pieces;
} record_t;

// A written piece: contiguous host bytes of one beat, waiting for the TLP that carries it
// A piece of a later pass may be mapped with a list write or word C accepted after its beat, and any piece of a beat
// accepted in the cycle of a list write of its slot may be. It then carries the other outcome, a second address
// (ALT_ADDRESS) or no write at all (ALT_ABSENT), until a header decides. A beat of an unarmed slot accepted with the
// word C that arms it is mapped and counted as if it saw the word, and dropped as unarmed if the header says so
// (ALT_UNARMED).
localparam int ALT_NONE = 0;
localparam int ALT_ADDRESS = 1;
localparam int ALT_ABSENT = 2;
localparam int ALT_UNARMED = 3;

typedef struct packed {
  logic [7:0]   slot;
  logic [63:0]  address;
  logic [5:0]   size;
  logic [4:0]   lane;
  logic [23:0]  offset;
  logic [3:0]   pass;
  logic [1:0]   alt;
  logic [63:0]  alt_address;
  logic [255:0] data;
  logic [31:0]  beat;
  logic [63:0]  cycle;
  logic         must_start;
  logic         may_start;
  logic         must_end;
  logic [31:0]  serial;
} piece_t;

east_t   sb_east[$];
record_t sb_records[$];
piece_t  sb_pieces[$];

// Host bytes of a slot that a piece wrote by the old list, for the image check
typedef struct packed {
  logic [7:0]  slot;
  logic [23:0] start;
  logic [23:0] stop;
  logic [63:0] address;
} old_mapping_t;

old_mapping_t sb_old_mappings[$];

// Departures counted against a closed count. Each leaves later, and one that is still inside when a word C of its
// slot takes effect counts against the new command instead, so their overrun flag waits until they have left.
typedef struct packed {
  logic [7:0]  slot;
  logic [23:0] size;
  logic        written;
  logic [3:0]  status;
  logic [31:0] serial;
  logic [63:0] cycle;
} late_t;

// A departure moved to a new command must leave well after its word C, whose effect takes up to 26 cycles
typedef struct packed {
  logic [7:0]  slot;
  logic [31:0] serial;
  logic [63:0] word_c_cycle;
} moved_t;

localparam longint WORD_C_EFFECT = 26;

late_t        sb_late[$];
moved_t       sb_moved[$];
longint       sb_last_departure = 0;
int           sb_beat_passes[int];
int           sb_alt_taken = 0;
int           sb_alt_left = 0;
int           sb_extra_passes = 0;

// Slot context and count
logic [127:0] sb_line[256][8];
logic [63:0]  sb_word_a[256];
logic [63:0]  sb_word_b[256];
longint       sb_length[256];
int           sb_code[256];
bit           sb_sgl[256];
bit           sb_armed[256];
bit           sb_closed[256];
longint       sb_close_cycle[256];
longint       sb_remaining[256];
longint       sb_written[256];
int           sb_status[256];

// Piece stream
int           sb_piece_serial = 0;
int           sb_pieces_done = 0;
int           sb_consumed = 0;
bit           sb_tail_open = 0;
bit           sb_last_written = 0;
logic [63:0]  sb_last_end_address = '0;
bit           sb_last_closed_count = 0;
longint       sb_last_list_write = -1000;
int           sb_breaks_taken = 0;
int           sb_same_cycle_beat = -1;

// Previous accepted beat
bit           sb_previous_valid = 0;
longint       sb_previous_cycle = 0;
logic [7:0]   sb_previous_slot = '0;
longint       sb_previous_offset = 0;
bit           sb_previous_dropped = 0;
logic [255:0] sb_previous_data = '0;
bit           sb_previous_set_unarmed = 0;

// Counters and registers
int           sb_beat_count = 0;
int           sb_tlp_count = 0;
int           sb_record_count = 0;
logic [2:0]   sb_flags = '0;
logic [15:0]  sb_requester_id = '0;
logic [31:0]  sb_scratch = '0;
int           sb_overruns = 0;
string        sb_stimulus_error = "";
string        sb_output_error = "";
string        sb_break_note = "";

// A run continuation near a list write may be broken by the engine, which holds the beat for the write
localparam longint HOLD_WINDOW = 27;

// Logged slot
// Its beats, TLP beats and records are kept as seen and checked once the engine has settled, against every outcome
// that one list line or word C accepted among its beats allows.
typedef struct packed {
  logic [23:0] offset;
  logic [63:0] cycle;
} logged_beat_t;

typedef struct packed {
  logic         sop;
  logic         eop;
  logic [31:0]  strb;
  logic [255:0] data;
  logic [127:0] hdr;
  logic [63:0]  cycle;
} logged_east_t;

typedef struct packed {
  logic [3:0]  status;
  logic [23:0] bytes;
  logic [63:0] cycle;
} logged_record_t;

// A piece of one outcome, count-only unless written
typedef struct packed {
  logic [23:0] first;
  logic [23:0] stop;
  logic        written;
  logic [63:0] address;
  logic [3:0]  status;
  logic [15:0] beat;
  logic        beat_first;
  logic        must_start;
} logged_piece_t;

int             sb_logged_slot = -1;
int             sb_logged_tag = 0;
logged_beat_t   sb_logged_beats[$];
logged_east_t   sb_logged_east[$];
logged_record_t sb_logged_records[$];
longint         sb_logged_write_cycle = -1;
int             sb_logged_write_index = 0;
logic [127:0]   sb_logged_line[2][8];
longint         sb_logged_length[2];
longint         sb_logged_remaining = 0;
longint         sb_logged_written = 0;
int             sb_logged_status = 0;
longint         sb_logged_left = 0;

// TLP bytes in the order they left, and the pieces and departures of the outcome being tried
logic [63:0]    sb_seen_address[$];
logic [7:0]     sb_seen_value[$];
int             sb_seen_tlp_end[$];
longint         sb_seen_tlp_cycle[$];
logged_piece_t  sb_logged_pieces[$];
int             sb_logged_lanes[$];
int             sb_expected_piece[$];

// Region of a command offset: command offsets [start, stop) land at base + (offset - start)
function automatic void sb_region(input int slot, input longint offset, output longint start,
                                  output longint stop, output logic [63:0] base, output int status);
  start = offset;
  stop = NO_END;
  base = '0;
  status = ST_OK;
  if (sb_sgl[slot]) begin
    longint sum;
    longint found_start;
    longint found_length;
    logic [127:0] found_line;
    bit found;
    sum = 0;
    found = 0;
    found_start = 0;
    found_length = 0;
    found_line = '0;
    for (int i = 0; i < 8; i++) begin
      longint length;
      length = longint'(sb_line[slot][i][95:64]);
      if (length > LENGTH_MAX) length = LENGTH_MAX;
      if (length != 0 && sum <= offset) begin
        found = 1;
        found_start = sum;
        found_length = length;
        found_line = sb_line[slot][i];
      end
      sum += length;
    end
    if (!found || offset >= sum) begin
      status = ST_BEYOND_LIST;
    end else begin
      start = found_start;
      stop = found_start + found_length;
      base = found_line[63:0];
      status = (found_line[127:124] != 4'd0) ? ST_SGL_TYPE : ST_OK;
    end
  end else begin
    longint page;
    longint in_page;
    longint pages;
    longint p;
    page = longint'(4096) << sb_code[slot];
    in_page = longint'(sb_word_a[slot] & 64'(page - 1));
    pages = (in_page + sb_length[slot] + page - 1) / page;
    p = (offset + in_page) / page;
    if (p == 0) begin
      start = 0;
      stop = page - in_page;
      base = sb_word_a[slot];
    end else if (p > 16) begin
      start = p * page - in_page;
      status = ST_BEYOND_LIST;
    end else begin
      start = p * page - in_page;
      stop = start + page;
      if (pages <= 2) begin
        base = sb_word_b[slot];
      end else begin
        base = sb_line[slot][(p - 1) / 2][64 * ((p - 1) % 2) +: 64];
      end
      status = ((base & 64'(page - 1)) != 0) ? ST_PRP_ALIGN : ST_OK;
    end
  end
endfunction

function automatic logic [127:0] sb_header(input logic [63:0] address, input int size);
  logic [63:0] first_dw;
  logic [63:0] last_dw;
  int length;
  logic [3:0] first_be;
  logic [3:0] last_be;
  logic [31:0] dw0;
  logic [31:0] dw1;
  logic [31:0] dw2;
  logic [31:0] dw3;
  first_dw = address >> 2;
  last_dw = (address + 64'(size) - 1) >> 2;
  length = int'(last_dw - first_dw) + 1;
  first_be = '0;
  last_be = '0;
  for (int i = 0; i < 4; i++) begin
    logic [63:0] byte_address;
    byte_address = (first_dw << 2) + 64'(i);
    if (byte_address >= address && byte_address < address + 64'(size)) first_be[i] = 1'b1;
    byte_address = (last_dw << 2) + 64'(i);
    if (length > 1 && byte_address >= address && byte_address < address + 64'(size)) last_be[i] = 1'b1;
  end
  dw0 = '0;
  dw0[31:29] = (address[63:32] != 0) ? 3'b011 : 3'b010;
  dw0[9:0] = 10'(length);
  dw1 = {sb_requester_id, 8'd0, last_be, first_be};
  if (address[63:32] != 0) begin
    dw2 = address[63:32];
    dw3 = {address[31:2], 2'b00};
  end else begin
    dw2 = {address[31:2], 2'b00};
    dw3 = '0;
  end
  return {dw3, dw2, dw1, dw0};
endfunction

// Count of one departure in stream order; written pieces count when they leave in their TLP, which keeps
// the same order, so the records do not depend on where the TLPs are cut
function automatic void sb_count(input int slot, input longint size, input bit written, input int status,
                                 input longint cycle, input int serial = -1);
  sb_last_closed_count = 0;
  if (sb_remaining[slot] == 0) begin
    late_t late;
    if (size != 0) sb_overruns++;
    late.slot = 8'(slot);
    late.size = 24'(size);
    late.written = written;
    late.status = 4'(status);
    late.serial = 32'((serial >= 0) ? serial : sb_piece_serial);
    late.cycle = 64'(cycle);
    sb_late.push_back(late);
    return;
  end
  if (size > sb_remaining[slot]) begin
    sb_stimulus_error = $sformatf("slot %0d departs %0d bytes against %0d remaining", slot, size,
                                  sb_remaining[slot]);
    return;
  end
  if (sb_status[slot] == ST_OK) sb_status[slot] = status;
  sb_remaining[slot] -= size;
  if (written) sb_written[slot] += size;
  if (sb_remaining[slot] == 0) begin
    record_t record;
    record.slot = 8'(slot);
    record.status = 4'(sb_status[slot]);
    record.bytes = 24'(sb_written[slot]);
    record.after_pieces = 32'(sb_piece_serial);
    sb_records.push_back(record);
    sb_record_count++;
    sb_armed[slot] = 0;
    sb_closed[slot] = 1;
    sb_close_cycle[slot] = cycle;
    sb_last_closed_count = 1;
  end
endfunction

// Late departures of one slot (or of all slots, at -1) that have left set the overrun flag. With a word C of their
// slot, those still inside count against the new command. A count-only departure has left once every piece ahead
// of it has, and the engine has been quiet since.
function automatic void sb_settle(input int slot, input longint cycle, input bit word_c);
  late_t list[$];
  list = sb_late;
  sb_late.delete();
  foreach (list[i]) begin
    bit still_inside;
    bit left;
    if (slot >= 0 && int'(list[i].slot) != slot) begin
      sb_late.push_back(list[i]);
      continue;
    end
    if (list[i].written) begin
      still_inside = int'(list[i].serial) >= sb_pieces_done;
      left = !still_inside;
    end else begin
      still_inside = int'(list[i].serial) > sb_pieces_done;
      left = !still_inside && cycle - sb_last_departure > 30 && cycle - longint'(list[i].cycle) > 30;
    end
    if (word_c && still_inside) begin
      moved_t moved;
      moved.slot = list[i].slot;
      moved.serial = list[i].written ? list[i].serial : list[i].serial - 1;
      moved.word_c_cycle = 64'(cycle);
      if (list[i].written || list[i].serial != 0) sb_moved.push_back(moved);
      sb_count(slot, longint'(list[i].size), list[i].written, int'(list[i].status), cycle);
    end else if (left) begin
      if (list[i].size != 0) sb_flags[1] = 1'b1;
    end else if (word_c) begin
      sb_stimulus_error = $sformatf("word C of slot %0d while a departure of its earlier command may be leaving",
                                    slot);
    end else begin
      sb_late.push_back(list[i]);
    end
  end
endfunction

// Called when a TLP's last beat leaves with the pieces before serial done
function automatic void sb_departed(input longint cycle, input int done);
  sb_last_departure = cycle;
  for (int i = sb_moved.size() - 1; i >= 0; i--) begin
    if (int'(sb_moved[i].serial) < done) begin
      if (cycle - longint'(sb_moved[i].word_c_cycle) <= WORD_C_EFFECT) begin
        sb_stimulus_error = $sformatf("a departure of slot %0d counted for its new command left %0d cycles after %s",
                                      sb_moved[i].slot, cycle - longint'(sb_moved[i].word_c_cycle), "the word C");
      end
      sb_moved.delete(i);
    end
  end
endfunction

// One written or count-only piece of a beat
function automatic void sb_piece(input int slot, input int number, input bit run, input longint begin_offset,
                                 input longint end_offset, input longint region_start,
                                 input longint region_stop, input logic [63:0] region_base,
                                 input int status, input logic [255:0] data, input int beat,
                                 input longint cycle);
  piece_t piece;
  logic [63:0] address;
  longint size;
  bit overrun;
  size = end_offset - begin_offset;
  if (status != ST_OK) begin
    sb_count(slot, size, 0, status, cycle);
    sb_last_written = 0;
    return;
  end
  address = region_base + 64'(begin_offset - region_start);
  piece.slot = 8'(slot);
  piece.address = address;
  piece.size = 6'(size);
  piece.lane = 5'(begin_offset & 31);
  piece.offset = 24'(begin_offset);
  piece.pass = 4'(number / 2);
  piece.alt = 2'(ALT_NONE);
  piece.alt_address = '0;
  piece.data = data;
  piece.beat = 32'(beat);
  piece.cycle = 64'(cycle);
  piece.must_start = (number != 0) || !run || !sb_last_written || (begin_offset == region_start)
                     || (sb_last_end_address != address);
  piece.may_start = !piece.must_start && (cycle - sb_last_list_write <= HOLD_WINDOW);
  piece.must_end = (end_offset >= region_stop) || (end_offset >= sb_length[slot]);
  piece.serial = 32'(sb_piece_serial);
  overrun = (sb_remaining[slot] == 0);
  if (overrun && !piece.must_start && !sb_last_closed_count && sb_last_written) begin
    // keep going: the piece ahead overran too
  end else if (overrun && !piece.must_start && sb_last_closed_count) begin
    sb_stimulus_error = $sformatf("slot %0d: a TLP could hold bytes on both sides of the count closing", slot);
  end
  sb_pieces.push_back(piece);
  sb_piece_serial++;
  sb_count(slot, size, 1, ST_OK, cycle, int'(piece.serial));
  sb_last_written = 1;
  sb_last_end_address = address + 64'(size);
endfunction

// Pieces of an armed beat, one for each region, two to a pass
function automatic void sb_map_beat(input longint cycle, input int slot, input longint offset, input bit run,
                                    input logic [255:0] data, input int beat);
  longint stop;
  longint start1;
  longint stop1;
  logic [63:0] base1;
  int status1;
  int number;
  longint begin_offset;
  if (offset >= sb_length[slot]) begin
    sb_count(slot, 0, 0, ST_BEYOND_LENGTH, cycle);
    sb_last_written = 0;
    return;
  end
  stop = offset + 32;
  if (stop > sb_length[slot]) stop = sb_length[slot];
  number = 0;
  begin_offset = offset;
  while (begin_offset < stop) begin
    longint piece_stop;
    sb_region(slot, begin_offset, start1, stop1, base1, status1);
    piece_stop = (stop1 < stop) ? stop1 : stop;
    sb_piece(slot, number, run, begin_offset, piece_stop, start1, stop1, base1, status1, data, beat, cycle);
    begin_offset = piece_stop;
    number++;
  end
  sb_beat_passes[beat] = (number + 1) / 2;
  sb_extra_passes += (number - 1) / 2;
endfunction

function automatic void sb_beat(input longint cycle, input int slot, input longint offset_in,
                                input logic [255:0] data);
  longint offset;
  bit run;
  bit armed;
  int beat;
  offset = offset_in & ~longint'(31);
  beat = sb_beat_count;
  sb_beat_count++;
  sb_beat_passes[beat] = 1;
  run = sb_previous_valid && sb_previous_cycle == cycle - 1 && sb_previous_slot == 8'(slot)
        && sb_previous_offset + 32 == offset && !sb_previous_dropped;
  armed = sb_armed[slot] || (sb_closed[slot] && cycle - sb_close_cycle[slot] <= CLOSE_WINDOW);
  if (!armed && sb_closed[slot]) begin
    sb_stimulus_error = $sformatf("beat of slot %0d offset %0d between its close and its record", slot, offset);
  end
  sb_previous_valid = 1;
  sb_previous_cycle = cycle;
  sb_previous_slot = 8'(slot);
  sb_previous_offset = offset;
  sb_previous_dropped = !armed;
  sb_previous_data = data;
  sb_previous_set_unarmed = !armed && !sb_flags[0];
  sb_tail_open = 0;
  if (!armed) begin
    sb_flags[0] = 1'b1;
    sb_last_written = 0;
    return;
  end
  if (slot == sb_logged_slot) begin
    sb_logged_beats.push_back({24'(offset), 64'(cycle)});
    sb_last_written = 0;
    return;
  end
  sb_map_beat(cycle, slot, offset, run, data, beat);
  sb_tail_open = sb_last_written;
endfunction

// A cycle without an accepted beat ends the run
function automatic void sb_idle();
  sb_previous_valid = 0;
  sb_tail_open = 0;
endfunction

// Bytes of a TLP header: start address and size
function automatic void sb_header_extent(input logic [127:0] header, output logic [63:0] address,
                                         output longint size);
  logic [63:0] last;
  int length;
  int low;
  int high;
  address = (header[31:29] == 3'b011) ? {header[95:64], header[127:98], 2'b00} : {32'h0, header[95:66], 2'b00};
  length = (header[9:0] == 0) ? 1024 : int'(header[9:0]);
  low = 0;
  while (low < 3 && !header[32 + low]) low++;
  address = address + 64'(low);
  high = 3;
  if (length == 1) begin
    while (high > 0 && !header[32 + high]) high--;
  end else begin
    while (high > 0 && !header[36 + high]) high--;
  end
  last = {address[63:2], 2'b00} + 64'(4 * (length - 1) + high);
  size = longint'(last - address) + 1;
endfunction

// Later-pass pieces at the head with two possible outcomes, decided by the header of the TLP that follows
function automatic void sb_resolve(input logic [127:0] header);
  logic [63:0] seen_address;
  longint seen_size;
  sb_header_extent(header, seen_address, seen_size);
  while (sb_pieces.size() > 0 && sb_consumed == 0 && sb_pieces[0].alt != 2'(ALT_NONE)) begin
    piece_t head;
    head = sb_pieces[0];
    if (head.alt == 2'(ALT_UNARMED)) begin
      // Every piece of the beat takes the same outcome
      bit seen;
      seen = seen_address == head.address;
      for (int i = sb_pieces.size() - 1; i >= 0; i--) begin
        if (sb_pieces[i].beat == head.beat && sb_pieces[i].alt == 2'(ALT_UNARMED)) begin
          sb_alt_left--;
          if (seen) begin
            sb_pieces[i].alt = 2'(ALT_NONE);
          end else begin
            sb_remaining[sb_pieces[i].slot] += longint'(sb_pieces[i].size);
            sb_written[sb_pieces[i].slot] -= longint'(sb_pieces[i].size);
            sb_pieces.delete(i);
          end
        end
      end
      if (!seen) begin
        sb_flags[0] = 1'b1;
        sb_alt_taken++;
      end
      continue;
    end
    if (head.alt == 2'(ALT_ADDRESS) && seen_address == head.alt_address) begin
      // Once a pass has seen the write, every later pass of the beat sees it too
      for (int i = 0; i < sb_pieces.size(); i++) begin
        if (sb_pieces[i].slot == head.slot && sb_pieces[i].beat == head.beat
            && sb_pieces[i].alt == 2'(ALT_ADDRESS)) begin
          sb_pieces[i].address = sb_pieces[i].alt_address;
          sb_pieces[i].alt = 2'(ALT_NONE);
        end
      end
      sb_alt_taken++;
    end else if (head.alt == 2'(ALT_ADDRESS)) begin
      old_mapping_t mapping;
      mapping.slot = head.slot;
      mapping.start = head.offset;
      mapping.stop = head.offset + 24'(head.size);
      mapping.address = head.address;
      sb_old_mappings.push_back(mapping);
      sb_pieces[0].alt = 2'(ALT_NONE);
    end else if (seen_address == head.address) begin
      sb_pieces[0].alt = 2'(ALT_NONE);
      sb_count(int'(head.slot), longint'(head.size), 1, ST_OK, longint'(head.cycle), int'(head.serial));
    end else begin
      void'(sb_pieces.pop_front());
      sb_count(int'(head.slot), 0, 0, ST_BEYOND_LENGTH, longint'(head.cycle));
      sb_alt_taken++;
    end
    sb_alt_left--;
  end
endfunction

// A list write or word C to a slot while a later pass of one of its beats may still be mapped
function automatic void sb_write_between_passes(input longint cycle, input int slot, input int index,
                                                input logic [127:0] old_line);
  int beat;
  beat = -1;
  foreach (sb_pieces[i]) begin
    if (int'(sb_pieces[i].slot) == slot && sb_pieces[i].pass != 0
        && int'(sb_pieces[i].beat) != sb_same_cycle_beat) begin
      beat = int'(sb_pieces[i].beat);
    end
  end
  if (beat < 0 || index == 8 || index > 9) return;
  foreach (sb_pieces[i]) begin
    if (sb_pieces[i].alt != 2'(ALT_NONE)) begin
      sb_stimulus_error = $sformatf("list write of slot %0d meets later passes that another write left open", slot);
      return;
    end
  end
  if (index < 8) begin
    longint start;
    longint stop;
    logic [63:0] base;
    int status;
    if (old_line[127:64] != sb_line[slot][index][127:64]) begin
      sb_stimulus_error = $sformatf("list write of slot %0d between passes changes a length or type", slot);
      return;
    end

    // Only the later passes of the one beat may follow the new list
    for (int i = (sb_consumed != 0) ? 1 : 0; i < sb_pieces.size(); i++) begin
      if (int'(sb_pieces[i].slot) == slot && int'(sb_pieces[i].beat) != sb_same_cycle_beat) begin
        sb_region(slot, longint'(sb_pieces[i].offset), start, stop, base, status);
        if (base + 64'(longint'(sb_pieces[i].offset) - start) != sb_pieces[i].address) begin
          if (sb_pieces[i].pass == 0 || int'(sb_pieces[i].beat) != beat) begin
            sb_stimulus_error = $sformatf("list write of slot %0d moves bytes of a beat without a later pass", slot);
            return;
          end
          sb_pieces[i].alt = 2'(ALT_ADDRESS);
          sb_pieces[i].alt_address = base + 64'(longint'(sb_pieces[i].offset) - start);
          sb_alt_left++;
        end
      end
    end
    return;
  end

  // Word C sets the count at once, so every piece of the beat counts against the new command
  foreach (sb_pieces[i]) begin
    if (int'(sb_pieces[i].slot) == slot && int'(sb_pieces[i].beat) != beat) begin
      sb_stimulus_error = $sformatf("word C of slot %0d while beats other than the one with passes are inside", slot);
      return;
    end
  end
  if (sb_pieces[0].slot == 8'(slot) && sb_consumed != 0) begin
    sb_stimulus_error = $sformatf("word C of slot %0d after part of its beat with passes has left", slot);
    return;
  end
  for (int i = 0; i < sb_pieces.size(); i++) begin
    if (int'(sb_pieces[i].slot) == slot) begin
      if (longint'(sb_pieces[i].offset) >= sb_length[slot] && sb_pieces[i].pass != 0) begin
        sb_pieces[i].alt = 2'(ALT_ABSENT);
        sb_alt_left++;
      end else if (sb_pieces[i].pass == 0
                   || longint'(sb_pieces[i].offset) + longint'(sb_pieces[i].size) <= sb_length[slot]) begin
        sb_count(slot, longint'(sb_pieces[i].size), 1, ST_OK, cycle, int'(sb_pieces[i].serial));
      end else begin
        sb_stimulus_error = $sformatf("word C of slot %0d ends the command inside a piece in flight", slot);
      end
    end
  end
endfunction

// The TLP that starts at the head of the piece stream, cut where the header says if the rules allow that
function automatic void sb_assemble(input logic [127:0] header, input bit take_longest);
  logic [63:0] start_address;
  logic [63:0] limit_address;
  logic [63:0] seen_address;
  longint seen_size;
  longint total;
  longint optional_ends[$];
  int beats;
  logic [31:0] last_beat;
  logic [63:0] next_address;
  bit unknown;
  int count;
  logic [7:0] data[256];
  int source[256];
  int ends_in;
  bit full;
  bit took_break;
  logic [7:0] slot;
  if (!take_longest) sb_resolve(header);
  if (sb_pieces.size() == 0) begin
    sb_output_error = "TLP with no mapped bytes waiting";
    return;
  end
  slot = sb_pieces[0].slot;
  start_address = sb_pieces[0].address + 64'(sb_consumed);
  limit_address = ((start_address >> 8) + 1) << 8;
  total = 0;
  beats = 0;
  last_beat = '1;
  unknown = 0;
  count = 0;
  next_address = start_address;
  for (int i = 0; i < sb_pieces.size(); i++) begin
    piece_t piece;
    int from;
    longint take;
    piece = sb_pieces[i];
    from = (i == 0) ? sb_consumed : 0;
    if (i > 0) begin
      if (piece.must_start || piece.address != next_address) break;
      if (piece.beat != last_beat && beats == 8) break;
      if (piece.may_start) optional_ends.push_back(total);
    end
    if (piece.beat != last_beat) begin
      beats++;
      last_beat = piece.beat;
    end
    take = longint'(piece.size) - longint'(from);
    full = 1;
    if (longint'(limit_address - next_address) < take) begin
      take = longint'(limit_address - next_address);
      full = 0;
    end
    for (int j = 0; j < take; j++) begin
      data[total + j] = piece.data[8 * (int'(piece.lane) + from + j) +: 8];
      source[total + j] = int'(piece.beat);
    end
    total += take;
    next_address = next_address + 64'(take);
    count = i + 1;
    if (!full || next_address == limit_address || piece.must_end) break;
    if (i == sb_pieces.size() - 1 && sb_tail_open) unknown = 1;
  end
  took_break = 0;
  sb_header_extent(header, seen_address, seen_size);
  if (take_longest) begin
    seen_address = start_address;
    seen_size = total;
    unknown = 0;
  end
  if (seen_address != start_address) begin
    sb_output_error = $sformatf("TLP starts at %h, the next mapped byte is at %h (slot %0d)", seen_address,
                                start_address, sb_pieces[0].slot);
    return;
  end
  if (seen_size != total) begin
    bit allowed;
    allowed = 0;
    foreach (optional_ends[k]) if (optional_ends[k] == seen_size) allowed = 1;
    if (!allowed) begin
      string options;
      options = "";
      foreach (optional_ends[k]) options = {options, $sformatf(" or %0d", optional_ends[k])};
      sb_output_error = $sformatf("TLP at %h (slot %0d) carries %0d bytes, expected %0d%s%s", start_address,
                                  sb_pieces[0].slot, seen_size, total, options,
                                  unknown ? " (run end not known yet)" : "");
      return;
    end
    sb_breaks_taken++;
    took_break = 1;
    total = seen_size;
  end else if (unknown) begin
    sb_output_error = $sformatf("TLP at %h sent before its run was known to end", start_address);
    return;
  end

  // Consume the pieces
  begin
    longint left;
    left = total;
    while (left > 0) begin
      longint available;
      available = longint'(sb_pieces[0].size) - longint'(sb_consumed);
      if (sb_pieces[0].alt == 2'(ALT_ADDRESS)) begin
        // Joined to the TLP ahead at its old address
        old_mapping_t mapping;
        mapping.slot = sb_pieces[0].slot;
        mapping.start = sb_pieces[0].offset;
        mapping.stop = sb_pieces[0].offset + 24'(sb_pieces[0].size);
        mapping.address = sb_pieces[0].address;
        sb_old_mappings.push_back(mapping);
        sb_pieces[0].alt = 2'(ALT_NONE);
        sb_alt_left--;
      end
      if (available <= left) begin
        left -= available;
        sb_consumed = 0;
        ends_in = int'(sb_pieces[0].serial) + 1;
        void'(sb_pieces.pop_front());
      end else begin
        sb_consumed += int'(left);
        ends_in = int'(sb_pieces[0].serial);
        left = 0;
      end
    end
    if (took_break) sb_break_note = $sformatf("T BREAK %0d %0d", sb_pieces[0].cycle, sb_pieces[0].slot);
  end

  // Its beats on the port
  begin
    logic [63:0] first_window;
    logic [63:0] last_window;
    logic [127:0] expected_header;
    expected_header = sb_header(start_address, int'(total));
    first_window = start_address >> 5;
    last_window = (start_address + 64'(total) - 1) >> 5;
    for (logic [63:0] w = first_window; w <= last_window; w++) begin
      east_t beat;
      beat = '0;
      beat.sop = (w == first_window);
      beat.eop = (w == last_window);
      beat.hdr = beat.sop ? expected_header : '0;
      beat.slot = slot;
      beat.window = w << 5;
      beat.first_source = '1;
      beat.last_source = '0;
      beat.tlp = 32'(sb_tlp_count);
      beat.pieces_done = 32'(ends_in);
      for (int lane = 0; lane < 32; lane++) begin
        logic [63:0] byte_address;
        byte_address = (w << 5) + 64'(lane);
        if (byte_address >= start_address && byte_address < start_address + 64'(total)) begin
          int index;
          index = int'(byte_address - start_address);
          beat.strb[lane] = 1'b1;
          beat.data[8 * lane +: 8] = data[index];
          if (32'(source[index]) < beat.first_source) beat.first_source = 32'(source[index]);
          if (32'(source[index]) > beat.last_source) beat.last_source = 32'(source[index]);
        end
      end
      sb_east.push_back(beat);
    end
    sb_tlp_count++;
  end
endfunction

// Regions of the beat at offset, as text, to compare the cuts before and after a list write
function automatic string sb_cuts(input int slot, input longint offset);
  longint stop;
  longint begin_offset;
  string text;
  if (offset >= sb_length[slot]) return "past the length";
  stop = offset + 32;
  if (stop > sb_length[slot]) stop = sb_length[slot];
  text = "";
  begin_offset = offset;
  while (begin_offset < stop) begin
    longint start1;
    longint stop1;
    logic [63:0] base1;
    int status1;
    sb_region(slot, begin_offset, start1, stop1, base1, status1);
    text = {text, $sformatf(" %0d-%0d:%0d", start1, stop1, status1)};
    begin_offset = (stop1 < stop) ? stop1 : stop;
  end
  return text;
endfunction

function automatic void sb_list_write(input longint cycle, input int slot, input int index,
                                      input logic [127:0] data);
  logic [127:0] old_line;
  string cuts;
  bit good_word_c;
  old_line = (index < 8) ? sb_line[slot][index] : '0;
  good_word_c = index == 9 && data[23:0] != 0 && data[26:24] <= 3'd4;
  if (slot == sb_logged_slot) begin
    sb_logged_write(cycle, index, data);
    return;
  end

  // A beat of the slot accepted in this cycle may be mapped before or after the write
  sb_same_cycle_beat = -1;
  if (sb_previous_valid && sb_previous_cycle == cycle && sb_previous_slot == 8'(slot)) begin
    sb_same_cycle_beat = sb_beat_count - 1;
    if (good_word_c && !sb_previous_dropped) begin
      sb_stimulus_error = $sformatf("word C and a beat of slot %0d, which is armed, in one cycle", slot);
    end
    if (index <= 8 && !sb_previous_dropped) cuts = sb_cuts(slot, sb_previous_offset);
  end

  // Beats accepted just before the write may still be held for it
  sb_last_list_write = cycle;
  for (int i = sb_pieces.size() - 1; i >= 0; i--) begin
    if (longint'(sb_pieces[i].cycle) < cycle - 2) break;
    if (!sb_pieces[i].must_start) sb_pieces[i].may_start = 1'b1;
  end

  if (index < 8) begin
    sb_line[slot][index] = data;
  end else if (index == 8) begin
    sb_word_a[slot] = data[63:0];
    sb_word_b[slot] = data[127:64];
  end else if (index == 9) begin
    if (!good_word_c) begin
      sb_flags[2] = 1'b1;
    end else begin
      sb_length[slot] = longint'(data[23:0]);
      sb_code[slot] = int'(data[26:24]);
      sb_sgl[slot] = data[32];
      sb_armed[slot] = 1;
      sb_closed[slot] = 0;
      sb_remaining[slot] = longint'(data[23:0]);
      sb_written[slot] = 0;
      sb_status[slot] = ST_OK;
      for (int i = sb_old_mappings.size() - 1; i >= 0; i--) begin
        if (int'(sb_old_mappings[i].slot) == slot) sb_old_mappings.delete(i);
      end
      sb_settle(slot, cycle, 1);
    end
  end else begin
    sb_flags[2] = 1'b1;
  end
  if (index < 8 || good_word_c) begin
    sb_write_between_passes(cycle, slot, index, old_line);
  end

  // The beat of this cycle with the write seen: a second address for each piece, or mapped after the arming
  if (sb_same_cycle_beat >= 0 && index <= 8 && !sb_previous_dropped) begin
    if (sb_cuts(slot, sb_previous_offset) != cuts) begin
      sb_stimulus_error = $sformatf("list write of slot %0d changes the cuts of the beat of its cycle", slot);
    end
    for (int i = 0; i < sb_pieces.size(); i++) begin
      if (int'(sb_pieces[i].beat) == sb_same_cycle_beat && sb_pieces[i].alt == 2'(ALT_NONE)) begin
        longint start;
        longint stop;
        logic [63:0] base;
        int status;
        sb_region(slot, longint'(sb_pieces[i].offset), start, stop, base, status);
        if (base + 64'(longint'(sb_pieces[i].offset) - start) != sb_pieces[i].address) begin
          sb_pieces[i].alt = 2'(ALT_ADDRESS);
          sb_pieces[i].alt_address = base + 64'(longint'(sb_pieces[i].offset) - start);
          sb_alt_left++;
        end
      end
    end
  end
  if (sb_same_cycle_beat >= 0 && good_word_c && sb_previous_dropped) begin
    int mapped;
    if (sb_previous_set_unarmed) sb_flags[0] = 1'b0;
    sb_map_beat(cycle, slot, sb_previous_offset, 0, sb_previous_data, sb_same_cycle_beat);
    sb_tail_open = sb_last_written;
    mapped = 0;
    for (int i = 0; i < sb_pieces.size(); i++) begin
      if (int'(sb_pieces[i].beat) == sb_same_cycle_beat) begin
        sb_pieces[i].alt = 2'(ALT_UNARMED);
        sb_alt_left++;
        mapped++;
      end
    end
    if (mapped == 0 || sb_remaining[slot] == 0 || sb_status[slot] != ST_OK) begin
      sb_stimulus_error = $sformatf("beat of slot %0d in the cycle of its word C is not plainly written", slot);
    end
  end
  sb_same_cycle_beat = -1;
endfunction

// Core reset: traffic inside is dropped, armed bits and registers cleared, context kept
function automatic void sb_reset();
  sb_east.delete();
  sb_records.delete();
  sb_pieces.delete();
  sb_old_mappings.delete();
  sb_late.delete();
  sb_moved.delete();
  sb_alt_left = 0;
  sb_beat_passes.delete();
  sb_consumed = 0;
  sb_piece_serial = 0;
  sb_pieces_done = 0;
  sb_tail_open = 0;
  sb_last_written = 0;
  sb_previous_valid = 0;
  for (int s = 0; s < 256; s++) begin
    sb_armed[s] = 0;
    sb_closed[s] = 0;
    sb_remaining[s] = 0;
  end
  sb_beat_count = 0;
  sb_tlp_count = 0;
  sb_record_count = 0;
  sb_flags = '0;
  sb_requester_id = '0;
  sb_scratch = '0;
endfunction

function automatic void sb_init();
  for (int s = 0; s < 256; s++) begin
    for (int i = 0; i < 8; i++) sb_line[s][i] = '0;
    sb_word_a[s] = '0;
    sb_word_b[s] = '0;
    sb_length[s] = 0;
    sb_code[s] = 0;
    sb_sgl[s] = 0;
    sb_armed[s] = 0;
    sb_closed[s] = 0;
    sb_close_cycle[s] = 0;
    sb_remaining[s] = 0;
    sb_written[s] = 0;
    sb_status[s] = 0;
  end
endfunction

// Logged slot: start, and the one write that it may take
function automatic void sb_logged_start(input int slot, input int tag);
  sb_logged_slot = slot;
  sb_logged_tag = tag;
  sb_logged_beats.delete();
  sb_logged_east.delete();
  sb_logged_records.delete();
  sb_logged_write_cycle = -1;
  sb_logged_write_index = 0;
  for (int i = 0; i < 8; i++) begin
    sb_logged_line[0][i] = sb_line[slot][i];
    sb_logged_line[1][i] = sb_line[slot][i];
  end
  sb_logged_length[0] = sb_length[slot];
  sb_logged_length[1] = sb_length[slot];
  sb_logged_remaining = sb_remaining[slot];
  sb_logged_written = sb_written[slot];
  sb_logged_status = sb_status[slot];
endfunction

function automatic void sb_logged_write(input longint cycle, input int index, input logic [127:0] data);
  if (sb_logged_write_cycle >= 0 || index == 8 || index > 9
      || (index == 9 && (data[23:0] == 0 || data[26:24] != 0 || !data[32] || !sb_sgl[sb_logged_slot]))) begin
    sb_stimulus_error = $sformatf("logged slot %0d takes one list line or SGL word C", sb_logged_slot);
    return;
  end
  sb_logged_write_cycle = cycle;
  sb_logged_write_index = index;
  if (index < 8) begin
    sb_logged_line[1][index] = data;
    sb_line[sb_logged_slot][index] = data;
  end else begin
    sb_logged_length[1] = longint'(data[23:0]);
    sb_length[sb_logged_slot] = longint'(data[23:0]);
  end
endfunction

// Region of an offset by the old list (0) or the new one (1)
function automatic void sb_logged_region(input int list, input longint offset, output longint start,
                                         output longint stop, output logic [63:0] base, output int status);
  logic [127:0] kept[8];
  for (int i = 0; i < 8; i++) begin
    kept[i] = sb_line[sb_logged_slot][i];
    sb_line[sb_logged_slot][i] = sb_logged_line[list][i];
  end
  sb_region(sb_logged_slot, offset, start, stop, base, status);
  for (int i = 0; i < 8; i++) sb_line[sb_logged_slot][i] = kept[i];
endfunction

// Pieces of logged beat i, by the old list and length up to lane and by the new ones from there on
// Lane 32 keeps the old ones throughout and lane 0 takes the new ones for the whole beat. A lane in between must be
// the start of a pass by the old list.
function automatic void sb_logged_beat(input int i, input int lane, input bit run);
  longint offset;
  longint first;
  int list;
  int number;
  offset = longint'(sb_logged_beats[i].offset);
  first = offset;
  list = (lane > 0) ? 0 : 1;
  number = 0;
  while (1) begin
    longint stop;
    longint start1;
    longint stop1;
    logic [63:0] base1;
    int status1;
    logged_piece_t piece;
    if (list == 0 && lane < 32 && first >= offset + longint'(lane)) begin
      list = 1;
      number = 0;
    end
    stop = offset + 32;
    if (stop > sb_logged_length[list]) stop = sb_logged_length[list];
    piece = '0;
    piece.first = 24'(first);
    piece.stop = 24'(first);
    piece.beat = 16'(i);
    piece.beat_first = (first == offset);
    if (first >= stop) begin
      // A beat or pass that starts at or past the length counts zero bytes
      if (number == 0) begin
        piece.status = 4'(ST_BEYOND_LENGTH);
        sb_logged_pieces.push_back(piece);
      end
      break;
    end
    sb_logged_region(list, first, start1, stop1, base1, status1);
    piece.stop = 24'((stop1 < stop) ? stop1 : stop);
    piece.written = (status1 == ST_OK);
    piece.address = base1 + 64'(first - start1);
    piece.status = 4'(status1);
    piece.must_start = (first == start1) || (number % 2 == 0 && first != offset) || (first == offset && !run);
    sb_logged_pieces.push_back(piece);
    first = longint'(piece.stop);
    number++;
  end
endfunction

// Lanes at which the passes of logged beat i start by the old list
function automatic void sb_logged_pass_lanes(input int i);
  int count;
  sb_logged_lanes.delete();
  count = sb_logged_pieces.size();
  sb_logged_beat(i, 32, 0);
  for (int p = count; p < sb_logged_pieces.size(); p += 2) begin
    sb_logged_lanes.push_back(int'(longint'(sb_logged_pieces[p].first) - longint'(sb_logged_beats[i].offset)));
  end
  while (sb_logged_pieces.size() > count) void'(sb_logged_pieces.pop_back());
endfunction

// Logged TLP beats as TLPs, each against its own header: one beat per 32-byte window of the range that the
// address, Length and byte enables give, tl_sop on the first, tl_eop on the last and strobes on exactly its bytes
function automatic string sb_logged_tlps();
  int k;
  sb_seen_address.delete();
  sb_seen_value.delete();
  sb_seen_tlp_end.delete();
  sb_seen_tlp_cycle.delete();
  k = 0;
  while (k < sb_logged_east.size()) begin
    logic [127:0] hdr;
    logic [63:0] address;
    longint size;
    logic [63:0] first_window;
    int windows;
    hdr = sb_logged_east[k].hdr;
    sb_header_extent(hdr, address, size);
    first_window = address >> 5;
    windows = int'(((address + 64'(size) - 1) >> 5) - first_window) + 1;
    if (!sb_logged_east[k].sop) begin
      return $sformatf("TLP beat at cycle %0d without tl_sop after the last beat of a TLP, strb %08h",
                       sb_logged_east[k].cycle, sb_logged_east[k].strb);
    end
    if (hdr !== sb_header(address, int'(size))) begin
      return $sformatf("TLP at %h, cycle %0d: header %032h, expected %032h for its %0d bytes", address,
                       sb_logged_east[k].cycle, hdr, sb_header(address, int'(size)), size);
    end
    for (int w = 0; w < windows; w++) begin
      logged_east_t beat;
      logic [31:0] strb;
      if (k + w >= sb_logged_east.size()) begin
        return $sformatf("TLP at %h (Length %0d DW, %0d bytes) still open: %0d of its %0d beats, the last at cycle %0d",
                         address, hdr[9:0], size, w, windows, sb_logged_east[k + w - 1].cycle);
      end
      beat = sb_logged_east[k + w];
      strb = '0;
      for (int lane = 0; lane < 32; lane++) begin
        logic [63:0] byte_address;
        byte_address = ((first_window + 64'(w)) << 5) + 64'(lane);
        strb[lane] = (byte_address >= address && byte_address < address + 64'(size));
      end
      if (beat.sop !== (w == 0) || beat.eop !== (w == windows - 1) || beat.strb !== strb) begin
        return {$sformatf("TLP at %h: header Length %0d DW gives %0d bytes in %0d beats; ", address, hdr[9:0], size,
                          windows),
                $sformatf("its beat %0d at cycle %0d has sop %0d eop %0d strb %08h, expected sop %0d eop %0d strb %08h",
                          w, beat.cycle, beat.sop, beat.eop, beat.strb, w == 0, w == windows - 1, strb)};
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (strb[lane]) begin
          sb_seen_address.push_back(((first_window + 64'(w)) << 5) + 64'(lane));
          sb_seen_value.push_back(beat.data[8 * lane +: 8]);
        end
      end
    end
    sb_seen_tlp_end.push_back(sb_seen_address.size());
    sb_seen_tlp_cycle.push_back(longint'(sb_logged_east[k + windows - 1].cycle));
    k += windows;
  end
  return "";
endfunction

// One departure against a count: a record when it closes, the overrun flag past zero
function automatic void sb_logged_count(inout longint remaining, inout int status, inout longint written,
                                        input longint size, input bit is_written, input int piece_status,
                                        inout bit overrun, output bit closed);
  closed = 0;
  if (remaining == 0) begin
    if (size != 0) overrun = 1;
    return;
  end
  if (status == ST_OK) status = piece_status;
  if (is_written) written += size;
  if (size >= remaining) begin
    if (size > remaining) overrun = 1;
    remaining = 0;
    closed = 1;
  end else begin
    remaining -= size;
  end
endfunction

// One outcome: beats ahead of beat by the old list, beat by the old list up to lane, the rest by the new list
// The TLP bytes must be exactly the outcome's written bytes in order, each TLP may join pieces only where a TLP may
// go on, and the records and STATUS flags must follow from its departures. For a word C the departures that count
// toward the new command are a tail of them, free within WORD_C_EFFECT cycles of the word (Completion).
function automatic string sb_logged_outcome(input int beat, input int lane, input logic [2:0] flags,
                                            output int matched);
  int n;
  int k;
  longint write_cycle;
  int departures;
  longint departure_size[$];
  bit departure_written[$];
  int departure_status[$];
  longint earliest[$];
  longint latest[$];
  bit after_write[$];
  string records;
  string options;
  n = sb_logged_beats.size();
  write_cycle = sb_logged_write_cycle;
  matched = 0;

  // Pieces; the first beat or pass by the new list starts a TLP, so that no TLP holds bytes of both lists
  sb_logged_pieces.delete();
  for (int i = 0; i < n; i++) begin
    bit run;
    run = i > 0 && sb_logged_beats[i].cycle == sb_logged_beats[i - 1].cycle + 1
          && sb_logged_beats[i].offset == sb_logged_beats[i - 1].offset + 32 && !(i == beat && lane == 0);
    sb_logged_beat(i, (i < beat) ? 32 : ((i == beat) ? lane : 0), run);
  end

  // Bytes
  sb_expected_piece.delete();
  k = 0;
  foreach (sb_logged_pieces[p]) begin
    if (!sb_logged_pieces[p].written) continue;
    for (longint o = longint'(sb_logged_pieces[p].first); o < longint'(sb_logged_pieces[p].stop); o++) begin
      logic [63:0] address;
      address = sb_logged_pieces[p].address + 64'(o - longint'(sb_logged_pieces[p].first));
      if (k >= sb_seen_address.size()) begin
        matched = k;
        return $sformatf("offset %0d for host address %h not sent, %0d bytes left in TLPs", o, address, k);
      end
      if (sb_seen_address[k] != address || sb_seen_value[k] !== data_byte(sb_logged_tag, o)) begin
        matched = k;
        return $sformatf("TLP byte %0d at host address %h holds %02h, expected offset %0d at %h (%02h)", k,
                         sb_seen_address[k], sb_seen_value[k], o, address, data_byte(sb_logged_tag, o));
      end
      sb_expected_piece.push_back(p);
      k++;
    end
  end
  if (k < sb_seen_address.size()) begin
    matched = k;
    return $sformatf("%0d TLP bytes more than mapped, the first at host address %h", sb_seen_address.size() - k,
                     sb_seen_address[k]);
  end
  matched = k + 1;

  // Where the TLPs join and end
  k = 0;
  foreach (sb_seen_tlp_end[t]) begin
    int stop;
    int beats;
    int last_beat;
    stop = sb_seen_tlp_end[t];
    beats = 0;
    last_beat = -1;
    if ((sb_seen_address[k] >> 8) != (sb_seen_address[stop - 1] >> 8)) begin
      return $sformatf("TLP at %h crosses a 256-byte boundary", sb_seen_address[k]);
    end
    for (int j = k; j < stop; j++) begin
      logged_piece_t piece;
      piece = sb_logged_pieces[sb_expected_piece[j]];
      if (int'(piece.beat) != last_beat) begin
        beats++;
        last_beat = int'(piece.beat);
      end
      if (j > k && sb_expected_piece[j] != sb_expected_piece[j - 1] && piece.must_start) begin
        return $sformatf("TLP at %h goes on into offset %0d, which starts a descriptor, pass or run",
                         sb_seen_address[k], piece.first);
      end
    end
    if (beats > 8) return $sformatf("TLP at %h draws from %0d beats", sb_seen_address[k], beats);
    if (stop < sb_seen_address.size() && sb_seen_address[stop][7:0] != 0
        && sb_seen_address[stop] == sb_seen_address[stop - 1] + 1) begin
      logged_piece_t next;
      bit may_end;
      next = sb_logged_pieces[sb_expected_piece[stop]];
      may_end = sb_expected_piece[stop] != sb_expected_piece[stop - 1]
                && (next.must_start
                    || (next.beat_first && (beats == 8
                                            || longint'(sb_logged_beats[next.beat].cycle)
                                               <= write_cycle + HOLD_WINDOW)));
      if (!may_end) begin
        return $sformatf("TLP at %h ends before offset %0d, where it goes on", sb_seen_address[k],
                         longint'(next.first) + longint'(sb_seen_address[stop] - next.address));
      end
    end
    k = stop;
  end

  // Departures in queue order: a TLP at its last byte, a count-only piece where it stands
  k = 0;
  departures = 0;
  foreach (sb_logged_pieces[p]) begin
    if (!sb_logged_pieces[p].written) begin
      departure_size.push_back(longint'(sb_logged_pieces[p].stop) - longint'(sb_logged_pieces[p].first));
      departure_written.push_back(0);
      departure_status.push_back(int'(sb_logged_pieces[p].status));
      earliest.push_back(0);
      latest.push_back(NO_END);
      after_write.push_back(longint'(sb_logged_beats[sb_logged_pieces[p].beat].cycle) > write_cycle);
      continue;
    end
    k += int'(sb_logged_pieces[p].stop - sb_logged_pieces[p].first);
    while (departures < sb_seen_tlp_end.size() && sb_seen_tlp_end[departures] <= k) begin
      int from;
      from = (departures == 0) ? 0 : sb_seen_tlp_end[departures - 1];
      departure_size.push_back(longint'(sb_seen_tlp_end[departures] - from));
      departure_written.push_back(1);
      departure_status.push_back(ST_OK);
      earliest.push_back(sb_seen_tlp_cycle[departures]);
      latest.push_back(sb_seen_tlp_cycle[departures]);
      after_write.push_back(longint'(sb_logged_beats[sb_logged_pieces[p].beat].cycle) > write_cycle);
      departures++;
    end
  end
  for (int i = 1; i < earliest.size(); i++) if (earliest[i] < earliest[i - 1]) earliest[i] = earliest[i - 1];
  for (int i = latest.size() - 2; i >= 0; i--) if (latest[i] > latest[i + 1]) latest[i] = latest[i + 1];

  // Records: the departures from split on count toward the word C's command
  records = "";
  foreach (sb_logged_records[r]) begin
    records = {records, $sformatf(" (status %0d, %0d bytes)", sb_logged_records[r].status,
                                  sb_logged_records[r].bytes)};
  end
  options = "";
  for (int split = 0; split <= departure_size.size(); split++) begin
    longint remaining[2];
    int command_status[2];
    longint written[2];
    bit overrun;
    string predicted;
    bit fits;
    int r;
    if (sb_logged_write_index != 9 && split != 0) break;
    fits = 1;
    for (int i = 0; i < departure_size.size(); i++) begin
      if (i < split && (earliest[i] > write_cycle + WORD_C_EFFECT || after_write[i])) fits = 0;
      if (i >= split && sb_logged_write_index == 9 && latest[i] < write_cycle) fits = 0;
    end
    if (!fits) continue;
    remaining[0] = sb_logged_remaining;
    command_status[0] = sb_logged_status;
    written[0] = sb_logged_written;
    remaining[1] = sb_logged_length[1];
    command_status[1] = ST_OK;
    written[1] = 0;
    overrun = 0;
    predicted = "";
    r = 0;
    for (int i = 0; i < departure_size.size(); i++) begin
      int command;
      bit closed;
      command = (sb_logged_write_index == 9 && i >= split) ? 1 : 0;
      sb_logged_count(remaining[command], command_status[command], written[command], departure_size[i],
                      departure_written[i], departure_status[i], overrun, closed);
      if (closed) begin
        predicted = {predicted, $sformatf(" (status %0d, %0d bytes)", command_status[command], written[command])};
        if (r < sb_logged_records.size()) begin
          if (int'(sb_logged_records[r].status) != command_status[command]
              || longint'(sb_logged_records[r].bytes) != written[command]
              || longint'(sb_logged_records[r].cycle) <= earliest[i]) fits = 0;
        end
        r++;
      end
    end
    if (r != sb_logged_records.size() || flags != {1'b0, overrun, 1'b0}) fits = 0;
    if (fits) begin
      sb_logged_left = remaining[(sb_logged_write_index == 9) ? 1 : 0];
      return "";
    end
    predicted = (predicted == "") ? " none" : predicted;
    options = {options, (options == "") ? "" : " or", $sformatf(" records%s with STATUS %0d", predicted,
                                                                {1'b0, overrun, 1'b0})};
  end
  return $sformatf("records seen:%s, STATUS %0d; its departures allow%s", (records == "") ? " none" : records,
                   flags, (options == "") ? " no order against the word C" : options);
endfunction

// The logged slot against every place where its beats can switch from the old list to the new one, latest first
// The switch falls at a beat or at the start of a later pass by the old list. Beats accepted after the write follow
// the new list, and without a write only the old list is tried.
function automatic string sb_logged_check(input logic [2:0] flags, output string outcome);
  string error;
  string best_error;
  int best;
  int n;
  int first_after;
  error = sb_logged_tlps();
  if (error != "") return error;
  n = sb_logged_beats.size();
  first_after = n;
  for (int i = n - 1; i >= 0; i--) begin
    if (sb_logged_write_cycle >= 0 && longint'(sb_logged_beats[i].cycle) > sb_logged_write_cycle) first_after = i;
  end
  best = -1;
  best_error = "no outcome tried";
  for (int i = first_after; i >= ((sb_logged_write_cycle < 0) ? n : 0); i--) begin
    int lanes[$];
    if (i == n) begin
      lanes.push_back(32);
    end else begin
      sb_logged_pass_lanes(i);
      lanes = sb_logged_lanes;
      if (i == first_after) begin
        lanes.delete();
        lanes.push_back(0);
      end
    end
    for (int l = lanes.size() - 1; l >= 0; l--) begin
      int matched;
      string where;
      if (i == n) where = "old list throughout";
      else if (lanes[l] == 0) where = $sformatf("new list from beat %0d", sb_logged_beats[i].offset);
      else where = $sformatf("new list from lane %0d of beat %0d", lanes[l], sb_logged_beats[i].offset);
      error = sb_logged_outcome(i, lanes[l], flags, matched);
      if (error == "") begin
        outcome = where;
        return "";
      end
      if (matched > best) begin
        best = matched;
        best_error = {error, " (closest outcome: ", where, ")"};
      end
    end
  end
  return best_error;
endfunction
