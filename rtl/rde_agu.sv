// Address generation: cuts one pass of a beat into at most two pieces over two cycles (stages 6 and 7)
//
// In its first cycle the unit cuts the piece that holds the pass's first byte from the region that entry select
// found, and keeps the following region. When that piece ends inside the beat, the second cycle cuts the next piece
// from the following region with the same comparators. If that region also ends inside the beat, before the command
// end, the beat needs another pass from there, and the unit raises the cancel for one cycle with the pass's start
// lane. A piece that fails a check is marked count-only with a status, so its bytes still count toward completion
// without being written.
module rde_agu
  import rde_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       cancel,
  input  mapped_t    mapped,
  output cut_t       cut,
  output logic       cancel_request,
  output logic [4:0] cancel_lane
);

  localparam int STOP_W = OFFSET_W + 1;
  localparam int BEAT_W = OFFSET_W - 5;

  logic second_cycle;
  logic out_valid;

  // A cancel during the second cycle means the beat is at stage 6 and is sent again later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      second_cycle <= take;
      out_valid <= second_cycle && !cancel;
    end
  end

  // Beat kept from the first cycle
  logic                drop;
  logic                run;
  logic [SLOT_W-1:0]   slot;
  logic [SEQ_W-1:0]    seq;
  logic [4:0]          first_lane;
  region_t             saved_next;
  logic [OFFSET_W-1:0] saved_length;
  logic [BEAT_W-1:0]   saved_beat;
  logic                saved_sgl;
  logic [2:0]          saved_page_code;
  logic                first_skip;
  logic [3:0]          first_status;
  logic [5:0]          first_bytes;
  logic [63:0]         first_address;
  logic [9:0]          first_limit;
  logic                need_second;

  // Operands: the beat's own region first, then the following one
  region_t             region;
  logic [OFFSET_W-1:0] piece_start;
  logic [OFFSET_W-1:0] length;
  logic [BEAT_W-1:0]   beat;
  logic                sgl;
  logic [2:0]          page_code;

  always_comb begin
    if (second_cycle) begin
      region = saved_next;
      piece_start = saved_next.start;
      length = saved_length;
      beat = saved_beat;
      sgl = saved_sgl;
      page_code = saved_page_code;
    end else begin
      region = mapped.here;
      piece_start = mapped.offset;
      length = mapped.length;
      beat = mapped.offset[OFFSET_W-1:5];
      sgl = mapped.sgl;
      page_code = mapped.page_code;
    end
  end

  // Cut decisions compare the operands directly, so no subtraction sits in front of them
  logic region_first;
  logic region_inside;
  logic command_inside;
  logic beyond_length;
  logic cut_inside;

  assign region_first = region.stop < STOP_W'(length);
  assign region_inside = region.stop[STOP_W-1:5] <= (STOP_W-5)'(beat);
  assign command_inside = length[OFFSET_W-1:5] <= beat;
  assign beyond_length = piece_start >= length;
  assign cut_inside = region_inside && region_first;

  // Byte counts stay below 64, so six bits of each distance are exact
  logic [5:0] to_stop;
  logic [5:0] to_length;
  logic [5:0] to_beat_end;
  logic [5:0] room;
  logic [5:0] bytes;

  assign to_stop = region.stop[5:0] - piece_start[5:0];
  assign to_length = length[5:0] - piece_start[5:0];
  assign to_beat_end = {!beat[0], 5'd0} - piece_start[5:0];
  assign room = command_inside ? to_length : to_beat_end;
  assign bytes = cut_inside ? to_stop : room;

  // Limit for the TLP builder, clamped at 512 bytes
  logic [STOP_W-1:0]   stop_distance;
  logic [OFFSET_W-1:0] length_distance;
  logic [9:0]          limit;

  assign stop_distance = region.stop - STOP_W'(piece_start);
  assign length_distance = length - piece_start;

  always_comb begin
    if (region_first) begin
      limit = stop_distance > STOP_W'(512) ? 10'd512 : stop_distance[9:0];
    end else begin
      limit = length_distance > OFFSET_W'(512) ? 10'd512 : length_distance[9:0];
    end
  end

  // Host address of the first piece; the second starts at its region's base
  logic [63:0] address;

  assign address = mapped.here.base + 64'(mapped.offset) - 64'(mapped.here.start);

  // Region checks
  logic [15:0] page_mask;
  logic        skip;
  logic [3:0]  status;

  always_comb begin
    page_mask = 16'h0fff;
    for (int k = 0; k < 4; k++) begin
      page_mask[12+k] = page_code > 3'(k);
    end
  end

  always_comb begin
    skip = 1'b1;
    status = ST_OK;
    if (!region.present) begin
      status = ST_BEYOND_LIST;
    end else if (region.kind != 4'd0) begin
      // Descriptor type: only data blocks are written
      status = ST_SGL_TYPE;
    end else if (!sgl && !region.first && (region.base[15:0] & page_mask) != 16'd0) begin
      status = ST_PRP_ALIGN;
    end else begin
      skip = 1'b0;
    end
  end

  // First cycle
  always_ff @(posedge clk) begin
    if (take) begin
      drop <= mapped.drop;
      run <= mapped.run;
      slot <= mapped.slot;
      seq <= mapped.seq;
      first_lane <= mapped.offset[4:0];
      saved_next <= mapped.next;
      saved_length <= mapped.length;
      saved_beat <= mapped.offset[OFFSET_W-1:5];
      saved_sgl <= mapped.sgl;
      saved_page_code <= mapped.page_code;
      first_skip <= beyond_length || skip;
      first_status <= beyond_length ? ST_BEYOND_LENGTH : status;
      first_bytes <= beyond_length ? 6'd0 : bytes;
      first_address <= address;
      first_limit <= beyond_length ? 10'd0 : limit;
      need_second <= !mapped.drop && !beyond_length && cut_inside;
    end
  end

  // Second cycle
  logic       second_skip;
  logic [3:0] second_status;
  logic [5:0] second_bytes;
  logic [9:0] second_limit;

  always_ff @(posedge clk) begin
    if (second_cycle && need_second) begin
      second_skip <= skip;
      second_status <= status;
      second_bytes <= bytes;
      second_limit <= limit;
    end
  end

  // A second region that ends inside the beat leaves bytes for another pass, which starts at the region's end
  logic another_pass;

  assign another_pass = second_cycle && need_second && cut_inside && !cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_request <= 1'b0;
      cancel_lane <= '0;
    end else begin
      cancel_request <= another_pass;
      cancel_lane <= another_pass ? region.stop[4:0] : 5'd0;
    end
  end

  // The first-cycle registers hold until the next take, so the output needs no copy of them
  always_comb begin
    cut = '0;
    if (out_valid) begin
      cut.valid = 1'b1;
      cut.drop = drop;
      cut.run = run;
      cut.more = cancel_request;
      cut.slot = slot;
      cut.seq = seq;
    end
    if (out_valid && !drop) begin
      cut.first.valid = 1'b1;
      cut.first.count_only = first_skip;
      cut.first.status = first_status;
      cut.first.lane = first_lane;
      cut.first.bytes = first_bytes;
      cut.first.address = first_address;
      cut.first.limit = first_limit;
    end
    if (out_valid && need_second) begin
      cut.second.valid = 1'b1;
      cut.second.count_only = second_skip;
      cut.second.status = second_status;
      cut.second.lane = saved_next.start[4:0];
      cut.second.bytes = second_bytes;
      cut.second.address = saved_next.base;
      cut.second.limit = second_limit;
    end
  end

  // A unit takes a beat at most every second cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(take && second_cycle));
    end
  end

endmodule
