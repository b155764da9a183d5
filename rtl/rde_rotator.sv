// Byte rotator: turns each queue entry's beat onto host address lanes and joins the pieces of a TLP (stages 11, 12)
//
// Stage 11 takes one entry per cycle with its beat from the staging read register and rotates it by whole double
// words; stage 12 finishes the rotation by bytes and merges it with the bytes that the previous piece of the TLP
// left in the current 32-byte window. A window is sent once it is full or the TLP ends there. A piece that runs past
// the end of its window leaves the rest behind for the next piece; when the TLP ends in that piece, the rest goes out
// as one more beat in the following cycle. At a 256-byte boundary inside a piece the window before it closes the
// first TLP and the rest opens the next one.
module rde_rotator
  import rde_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // Queue head
  output logic                  ready,
  input  logic                  pop,
  input  logic                  entry_bank,
  input  logic [SLOT_W-1:0]     entry_slot,
  input  logic [63:0]           entry_address,
  input  logic [4:0]            entry_rotation,
  input  logic [5:0]            entry_bytes,
  input  logic [3:0]            entry_status,
  input  logic                  entry_count_only,
  input  logic                  entry_sop,
  input  logic                  entry_eop,
  input  logic                  entry_split,
  input  logic [8:0]            entry_sop_length,
  input  logic [8:0]            entry_split_length,
  input  logic [1:0][255:0]     held_data,

  // Beat or count-only item to the egress
  output logic                  item_valid,
  output logic                  item_beat,
  output logic [255:0]          item_data,
  output logic [31:0]           item_strb,
  output logic                  item_sop,
  output logic                  item_eop,
  output logic [63:0]           item_address,
  output logic [8:0]            item_bytes,
  output logic [SLOT_W-1:0]     item_slot,
  output logic [3:0]            item_status,
  input  logic                  item_take
);

  // Lane k of the result holds lane k - amount of the input
  function automatic logic [255:0] rotate_lanes(input logic [255:0] data, input logic [4:0] amount);
    logic [255:0] result;
    result = data;
    for (int level = 0; level < 5; level++) begin
      if (amount[level]) begin
        result = (result << (8 << level)) | (result >> (256 - (8 << level)));
      end
    end
    return result;
  endfunction

  // Stage 11: select the beat and rotate by double words
  logic [255:0] coarse;
  logic [5:0]   end_lane;
  logic [31:0]  head_mask;
  logic [31:0]  spill_mask;

  assign coarse = rotate_lanes(held_data[entry_bank], {entry_rotation[4:2], 2'b00});

  // Lanes of the piece in its first window and in the next one
  assign end_lane = 6'(entry_address[4:0]) + entry_bytes;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      head_mask[k] = 5'(k) >= entry_address[4:0] && 6'(k) < end_lane;
      spill_mask[k] = 6'(k) + 6'd32 < end_lane;
    end
  end

  logic              s11_valid;
  logic              s11_clk;
  logic [255:0]      s11_data;
  logic [1:0]        s11_fine;
  logic [31:0]       s11_head_mask;
  logic [31:0]       s11_spill_mask;
  logic              s11_full;
  logic              s11_spills;
  logic [SLOT_W-1:0] s11_slot;
  logic [63:0]       s11_address;
  logic [5:0]        s11_bytes;
  logic [3:0]        s11_status;
  logic              s11_count_only;
  logic              s11_sop;
  logic              s11_eop;
  logic              s11_split;
  logic [8:0]        s11_sop_length;
  logic [8:0]        s11_split_length;

  rde_clock_gate u_s11_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (s11_clk)
  );

  always_ff @(posedge s11_clk) begin
    s11_data <= coarse;
    s11_fine <= entry_rotation[1:0];
    s11_head_mask <= head_mask;
    s11_spill_mask <= spill_mask;
    s11_full <= end_lane >= 6'd32;
    s11_spills <= end_lane > 6'd32;
    s11_slot <= entry_slot;
    s11_address <= entry_address;
    s11_bytes <= entry_bytes;
    s11_status <= entry_status;
    s11_count_only <= entry_count_only;
    s11_sop <= entry_sop;
    s11_eop <= entry_eop;
    s11_split <= entry_split;
    s11_sop_length <= entry_sop_length;
    s11_split_length <= entry_split_length;
  end

  // Pipeline control; the egress take is registered, so none of this waits for tl_ready
  logic flush;
  logic room;
  logic consume;
  logic flush_out;

  assign room = !item_valid || item_take;
  assign consume = s11_valid && room && !flush;
  assign flush_out = flush && room;
  assign ready = !s11_valid || consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s11_valid <= 1'b0;
    end else if (pop) begin
      s11_valid <= 1'b1;
    end else if (consume) begin
      s11_valid <= 1'b0;
    end
  end

  // Stage 12: rotate by bytes and join with the window left open
  logic [255:0] rotated;

  assign rotated = rotate_lanes(s11_data, {3'b000, s11_fine});

  // Open window and the header of the TLP it belongs to
  logic              carry_clk;
  logic [255:0]      carry;
  logic [31:0]       carry_mask;
  logic [63:0]       tlp_address;
  logic [8:0]        tlp_length;
  logic [SLOT_W-1:0] tlp_slot;
  logic              first_pending;

  logic [255:0] joined;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      joined[8*k+:8] = flush || carry_mask[k] ? carry[8*k+:8] : rotated[8*k+:8];
    end
  end

  logic       written;
  logic       send;
  logic       piece_first;
  logic [63:0] piece_address;
  logic [8:0] piece_length;
  logic [63:0] next_block;

  assign written = consume && !s11_count_only;
  assign send = s11_full || s11_eop;
  assign piece_first = s11_sop || first_pending;
  assign piece_address = s11_sop ? s11_address : tlp_address;
  assign piece_length = s11_sop ? s11_sop_length : tlp_length;
  assign next_block = {s11_address[63:8] + 56'd1, 8'h00};

  rde_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (written && (!send || s11_spills)),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= send ? rotated : joined;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_mask <= '0;
    end else if (flush_out) begin
      carry_mask <= '0;
    end else if (written && !send) begin
      carry_mask <= carry_mask | s11_head_mask;
    end else if (written) begin
      carry_mask <= s11_spills ? s11_spill_mask : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      first_pending <= 1'b0;
    end else if (flush_out) begin
      flush <= 1'b0;
      first_pending <= 1'b0;
    end else if (written) begin
      flush <= s11_spills && s11_eop;
      first_pending <= s11_split || (piece_first && !send);
    end
  end

  always_ff @(posedge clk) begin
    if (written && s11_split) begin
      tlp_address <= next_block;
      tlp_length <= s11_split_length;
    end else if (written && s11_sop) begin
      tlp_address <= s11_address;
      tlp_length <= s11_sop_length;
    end
  end

  always_ff @(posedge clk) begin
    if (written) begin
      tlp_slot <= s11_slot;
    end
  end

  // Output register
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (flush_out || consume) begin
      item_valid <= flush_out || s11_count_only || send;
    end else if (item_take) begin
      item_valid <= 1'b0;
    end
  end

  rde_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (flush_out || consume),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    item_data <= joined;
    if (flush_out) begin
      item_beat <= 1'b1;
      item_strb <= carry_mask;
      item_sop <= first_pending;
      item_eop <= 1'b1;
      item_address <= tlp_address;
      item_bytes <= tlp_length;
      item_slot <= tlp_slot;
      item_status <= ST_OK;
    end else begin
      item_beat <= !s11_count_only;
      item_strb <= carry_mask | s11_head_mask;
      item_sop <= piece_first;
      item_eop <= s11_split || (s11_eop && !s11_spills);
      item_address <= piece_address;
      item_bytes <= s11_count_only ? 9'(s11_bytes) : piece_length;
      item_slot <= s11_slot;
      item_status <= s11_status;
    end
  end

  // A count-only entry never falls inside a TLP
  always_ff @(posedge clk) begin
    if (rst_n && consume && s11_count_only) begin
      assert (carry_mask == 32'd0 && !first_pending)
        else $error("count-only entry inside a TLP");
    end
  end

endmodule
