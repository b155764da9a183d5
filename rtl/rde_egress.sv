// TLP egress: two output entries at the east pins, header fields and departures (stage 13)
//
// A beat from the rotator is written into whichever of the two entries is free, and the pins show the entry at
// the head through a multiplexer whose select is a register. tl_ready therefore only moves the head pointer and the
// entry flags, and never reaches the 836 entry flops. The rotator sees a registered take: it may send a beat while
// one entry is free. Departures to the completion unit leave in the order the rotator sent them, at most one per
// cycle, from a small queue: a count-only entry as soon as it is at its head, a TLP once its last beat has been
// accepted.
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

  // Output entries
  logic [1:0] entry_full;
  logic       write_entry;
  logic       read_entry;
  logic       beat_take;
  logic       pop;

  assign item_take = item_valid && !(needs_departure && waiting_full) && !(item_beat && entry_full == 2'b11);
  assign beat_take = item_take && item_beat;
  assign push = item_take && needs_departure;
  assign pop = tl_valid && tl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 2'b00;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (beat_take && write_entry == 1'(entry)) begin
          entry_full[entry] <= 1'b1;
        end else if (pop && read_entry == 1'(entry)) begin
          entry_full[entry] <= 1'b0;
        end
      end
      write_entry <= write_entry ^ beat_take;
      read_entry <= read_entry ^ pop;
    end
  end

  logic [1:0][255:0] entry_data;
  logic [1:0][31:0]  entry_strb;
  logic [1:0][127:0] entry_hdr;
  logic [1:0]        entry_sop;
  logic [1:0]        entry_eop;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = beat_take && write_entry == 1'(entry);

    rde_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry] <= item_data;
      entry_strb[entry] <= item_strb;
      entry_hdr[entry] <= request_header(item_address, item_bytes, requester_id);
      entry_sop[entry] <= item_sop;
      entry_eop[entry] <= item_eop;
    end
  end

  // Pins
  assign tl_valid = entry_full[read_entry];
  assign tl_data = entry_data[read_entry];
  assign tl_strb = entry_strb[read_entry];
  assign tl_hdr = entry_hdr[read_entry];
  assign tl_sop = tl_valid && entry_sop[read_entry];
  assign tl_eop = tl_valid && entry_eop[read_entry];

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
