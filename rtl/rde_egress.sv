// TLP egress: output register at the east pins, skid register, header fields and departures (stage 13)
//
// The output register holds while tl_valid is high and tl_ready low. Its payload is clocked through a gate, so
// tl_ready reaches only the gate enable, the control flops and two small counters. The rotator sees a registered take:
// a beat already on its way when the output register stops is caught by the skid register. Departures to the
// completion unit leave in the order the rotator sent them, at most one per cycle, from a small queue: a count-only
// entry as soon as it is at its head, a TLP once its last beat has been accepted.
module rde_egress
  import rde_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // From the rotator
  input  logic              item_valid,
  input  logic              item_beat,
  input  logic [255:0]      item_data,
  input  logic [31:0]       item_strb,
  input  logic              item_sop,
  input  logic              item_eop,
  input  logic [63:0]       item_address,
  input  logic [8:0]        item_bytes,
  input  logic [SLOT_W-1:0] item_slot,
  input  logic [3:0]        item_status,
  output logic              item_take,

  input  logic [15:0]       requester_id,

  // TLP port
  output logic              tl_valid,
  input  logic              tl_ready,
  output logic [255:0]      tl_data,
  output logic [31:0]       tl_strb,
  output logic [127:0]      tl_hdr,
  output logic              tl_sop,
  output logic              tl_eop,

  output departure_t        departure,
  output logic              tlp_sent
);

  localparam int WAITING = 4;

  // Memory write request header from the TLP's first address and byte length
  function automatic logic [127:0] request_header(
    input logic [63:0] address,
    input logic [8:0]  length,
    input logic [15:0] requester
  );
    logic        four_words;
    logic [9:0]  last_byte;
    logic [9:0]  dw_length;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    four_words = address[63:32] != 32'd0;
    last_byte = 10'(address[1:0]) + 10'(length) - 10'd1;
    dw_length = 10'(last_byte[9:2]) + 10'd1;
    for (int i = 0; i < 4; i++) begin
      first_be[i] = 2'(i) >= address[1:0] && 10'(i) <= last_byte;
      last_be[i] = last_byte[9:2] != 8'd0 && 2'(i) <= last_byte[1:0];
    end
    word0 = {2'b01, four_words, 5'b00000, 14'd0, dw_length};
    word1 = {requester, 8'h00, last_be, first_be};
    word2 = four_words ? address[63:32] : {address[31:2], 2'b00};
    word3 = four_words ? {address[31:2], 2'b00} : 32'd0;
    return {word3, word2, word1, word0};
  endfunction

  // Departures waiting for their turn
  logic [1:0]        waiting_write;
  logic [1:0]        waiting_read;
  logic [2:0]        waiting_count;
  logic [1:0]        accepted;
  logic              waiting_full;
  logic              needs_departure;
  logic              push;
  logic              depart;
  logic              head_count_only;

  logic              waiting_count_only [WAITING];
  logic [SLOT_W-1:0] waiting_slot [WAITING];
  logic [8:0]        waiting_bytes [WAITING];
  logic [3:0]        waiting_status [WAITING];

  assign waiting_full = waiting_count == 3'(WAITING);
  assign needs_departure = !item_beat || item_eop;

  // Skid register
  logic         skid_valid;
  logic         skid_clk;
  logic [255:0] skid_data;
  logic [31:0]  skid_strb;
  logic         skid_sop;
  logic         skid_eop;
  logic [63:0]  skid_address;
  logic [8:0]   skid_bytes;
  logic         beat_take;

  assign item_take = item_valid && !(needs_departure && waiting_full) && !(item_beat && skid_valid);
  assign beat_take = item_take && item_beat;
  assign push = item_take && needs_departure;

  rde_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= item_data;
    skid_strb <= item_strb;
    skid_sop <= item_sop;
    skid_eop <= item_eop;
    skid_address <= item_address;
    skid_bytes <= item_bytes;
  end

  // Output register; tl_ready only enables it
  logic         advance;
  logic         output_clk;
  logic [255:0] next_data;
  logic [31:0]  next_strb;
  logic         next_sop;
  logic         next_eop;
  logic [63:0]  next_address;
  logic [8:0]   next_bytes;
  logic [127:0] next_hdr;

  assign advance = !tl_valid || tl_ready;
  assign next_data = skid_valid ? skid_data : item_data;
  assign next_strb = skid_valid ? skid_strb : item_strb;
  assign next_sop = skid_valid ? skid_sop : item_sop;
  assign next_eop = skid_valid ? skid_eop : item_eop;
  assign next_address = skid_valid ? skid_address : item_address;
  assign next_bytes = skid_valid ? skid_bytes : item_bytes;
  assign next_hdr = request_header(next_address, next_bytes, requester_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tl_valid <= 1'b0;
      tl_sop <= 1'b0;
      tl_eop <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        tl_valid <= skid_valid || beat_take;
        tl_sop <= (skid_valid || beat_take) && next_sop;
        tl_eop <= (skid_valid || beat_take) && next_eop;
      end
      skid_valid <= !advance && (skid_valid || beat_take);
    end
  end

  // The scan flops have no enable pin, and a load multiplexer on each of the 416 payload flops would put tl_ready
  // behind two fanout trees. We gate their clock with advance instead, the enable of the control flops above.
  rde_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tl_data <= next_data;
    tl_strb <= next_strb;
    tl_hdr <= next_hdr;
  end

  // Departure queue
  always_ff @(posedge clk) begin
    if (push) begin
      waiting_count_only[waiting_write] <= !item_beat;
      waiting_slot[waiting_write] <= item_slot;
      waiting_bytes[waiting_write] <= item_bytes;
      waiting_status[waiting_write] <= item_beat ? ST_OK : item_status;
    end
  end

  assign head_count_only = waiting_count_only[waiting_read];
  assign depart = waiting_count != 3'd0 && (head_count_only || accepted != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_write <= '0;
      waiting_read <= '0;
      waiting_count <= '0;
      accepted <= '0;
    end else begin
      waiting_write <= waiting_write + 2'(push);
      waiting_read <= waiting_read + 2'(depart);
      waiting_count <= waiting_count + 3'(push) - 3'(depart);
      accepted <= accepted + 2'(tl_valid && tl_ready && tl_eop) - 2'(depart && !head_count_only);
    end
  end

  assign departure.valid = depart;
  assign departure.slot = waiting_slot[waiting_read];
  assign departure.bytes = waiting_bytes[waiting_read];
  assign departure.written = !head_count_only;
  assign departure.status = waiting_status[waiting_read];
  assign tlp_sent = depart && !head_count_only;

endmodule
