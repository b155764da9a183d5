// List-fetch port: one buffered write into the context store, list cache and counts
//
// A write accepted on lf_ is decoded from the pin register in the next cycle, and then waits there until the mapping
// front end has put it into its macros (wr_done) and, for word C, until the completion unit has loaded the count
// (init_done). From the cycle after acceptance, beats of its slot are held at the ingress. Reads win over writes, so
// after 16 cycles of waiting we ask the ingress for one idle cycle.
module rde_list_write
  import rde_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                lf_valid,
  output logic                lf_ready,
  input  logic [SLOT_W-1:0]   lf_slot,
  input  logic [3:0]          lf_index,
  input  logic [127:0]        lf_data,

  output logic                wr_valid,
  output logic [SLOT_W-1:0]   wr_slot,
  output logic [3:0]          wr_index,
  output logic [127:0]        wr_data,
  input  logic                wr_done,

  output logic                init_valid,
  output logic [SLOT_W-1:0]   init_slot,
  output logic [OFFSET_W-1:0] init_length,
  input  logic                init_done,

  output logic                hold_valid,
  output logic [SLOT_W-1:0]   hold_slot,
  output logic                bubble,
  output logic                bad_write
);

  localparam int WAIT_LIMIT = 16;

  logic accept;

  assign accept = lf_valid && lf_ready;

  // Pin register
  logic [SLOT_W-1:0] write_slot;
  logic [3:0]        write_index;
  logic [127:0]      write_data;
  logic              captured;

  always_ff @(posedge clk) begin
    if (accept) begin
      write_slot <= lf_slot;
      write_index <= lf_index;
      write_data <= lf_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
    end else begin
      captured <= accept;
    end
  end

  // Decode from the pin register
  logic word_c;
  logic word_c_good;
  logic effective;

  assign word_c = write_index == 4'd9;
  assign word_c_good = write_data[23:0] != 24'd0 && write_data[26:24] <= 3'd4;
  assign effective = write_index <= 4'd8 || (word_c && word_c_good);

  // Outstanding parts of the write
  logic write_pending;
  logic init_pending;
  logic write_pending_next;
  logic init_pending_next;

  always_comb begin
    if (captured) begin
      write_pending_next = effective;
      init_pending_next = word_c && word_c_good;
    end else begin
      write_pending_next = write_pending && !wr_done;
      init_pending_next = init_pending && !init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      init_pending <= 1'b0;
      lf_ready <= 1'b0;
    end else begin
      write_pending <= write_pending_next;
      init_pending <= init_pending_next;
      lf_ready <= !accept && !write_pending_next && !init_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    bad_write <= captured && !effective;
  end

  // Wait count and bubble request
  logic [4:0] wait_count;
  logic       waiting;

  assign waiting = write_pending && !wr_done;

  always_ff @(posedge clk) begin
    if (!write_pending) begin
      wait_count <= 5'd0;
    end else if (waiting && wait_count != 5'(WAIT_LIMIT)) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    bubble <= waiting && wait_count == 5'(WAIT_LIMIT - 1);
  end

  // To the mapping front end, the completion unit and the ingress
  assign wr_valid = write_pending;
  assign wr_slot = write_slot;
  assign wr_index = write_index;
  assign wr_data = write_data;

  assign init_valid = init_pending;
  assign init_slot = write_slot;
  assign init_length = write_data[OFFSET_W-1:0];

  // init_done is a registered copy of the count entering its pipeline, so the count is in ahead of every later
  // departure while init_done is high and a beat of the slot need not wait for that cycle
  assign hold_valid = captured || write_pending || (init_pending && !init_done);
  assign hold_slot = write_slot;

endmodule
