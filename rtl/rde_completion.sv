// Completion counts and records
// Every departure subtracts its bytes from the slot's count word in a
// read-modify-write through the register file of the slot's parity: the read
// is issued at stage A, stage B computes the new word with forwarding from the
// two words written after that read (stages C and D), and stage C writes it.
// A count that reaches zero pushes a record into a 16-entry FIFO for the cr_
// port and disarms the slot. Word C enters stage A as a pseudo-update in a
// cycle without a departure. The back end holds one record credit for each
// departure, so the FIFO cannot overflow.
module rde_completion
  import rde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  departure_t  departure,

  input  logic        init_valid,
  input  logic [7:0]  init_slot,
  input  logic [23:0] init_length,
  output logic        init_done,

  output logic [1:0]  credit_return,
  output logic        credit_hold,

  output logic        disarm_valid,
  output logic [7:0]  disarm_slot,

  output logic        cr_valid,
  input  logic        cr_ready,
  output logic [7:0]  cr_slot,
  output logic [3:0]  cr_status,
  output logic [23:0] cr_bytes,

  output logic        record_sent,
  output logic        overrun
);

  // Count word: [23:0] remaining, [47:24] written, [51:48] status
  localparam int WORD_W = 52;
  localparam int ARRAY_DEPTH = RECORD_DEPTH - 1;

  typedef struct packed {
    logic [3:0]  status;
    logic [23:0] written;
    logic [23:0] remaining;
  } count_t;

  typedef struct packed {
    logic [7:0]  slot;
    logic [3:0]  status;
    logic [23:0] written;
  } record_t;

  // Word C admission
  logic       init_enters;
  logic       init_taken;
  logic       init_waiting;
  logic [3:0] wait_count;

  assign init_enters = init_valid && !init_taken && !departure.valid;
  assign init_waiting = init_valid && !init_taken && !init_enters;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_taken <= 1'b0;
      init_done <= 1'b0;
      wait_count <= '0;
      credit_hold <= 1'b0;
    end else begin
      init_taken <= init_valid && (init_taken || init_enters);
      init_done <= init_enters;
      if (init_waiting) begin
        if (wait_count != 4'd15) begin
          wait_count <= wait_count + 4'd1;
        end
      end else begin
        wait_count <= '0;
      end
      credit_hold <= init_waiting && wait_count == 4'd15;
    end
  end

  // Stage A: read issued
  logic        a_valid;
  logic        a_init;
  logic [7:0]  a_slot;
  logic [23:0] a_amount;
  logic        a_written;
  logic [3:0]  a_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= departure.valid || init_enters;
    end
  end

  always_ff @(posedge clk) begin
    a_init <= !departure.valid;
    a_written <= departure.written;
    a_status <= departure.status;
    if (departure.valid) begin
      a_slot <= departure.slot;
      a_amount <= {15'd0, departure.bytes};
    end else begin
      a_slot <= init_slot;
      a_amount <= init_length;
    end
  end

  logic [1:0]  read_enable;
  logic [1:0]  write_enable;
  logic [63:0] read_data [2];

  // Stage B: compute
  logic        b_valid;
  logic        b_init;
  logic [7:0]  b_slot;
  logic [23:0] b_amount;
  logic        b_written;
  logic [3:0]  b_status;
  logic        b_from_c;
  logic        b_from_d;
  logic [1:0]  b_from_bank;

  // Stage C: write and record push; D keeps the word written in the cycle before
  logic        c_valid;
  logic [7:0]  c_slot;
  count_t      c_word;
  logic        c_push;
  logic        c_overrun;
  count_t      d_word;

  // Source of the old word, one-hot, chosen at stage A so that stage B starts from registered selects
  logic a_match_c;
  logic a_match_d;

  assign a_match_c = b_valid && b_slot == a_slot;
  assign a_match_d = c_valid && c_slot == a_slot && !a_match_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_init <= a_init;
    b_slot <= a_slot;
    b_amount <= a_amount;
    b_written <= a_written;
    b_status <= a_status;
    b_from_c <= a_match_c;
    b_from_d <= a_match_d;
    b_from_bank[0] <= !a_match_c && !a_match_d && !a_slot[0];
    b_from_bank[1] <= !a_match_c && !a_match_d && a_slot[0];
  end

  count_t      old_word;
  count_t      new_word;
  logic [24:0] difference;
  logic        borrow;
  logic        equal;
  logic        b_push;
  logic        b_overrun;
  logic        b_credit;

  assign old_word = ({WORD_W{b_from_c}} & c_word)
                  | ({WORD_W{b_from_d}} & d_word)
                  | ({WORD_W{b_from_bank[0]}} & read_data[0][WORD_W-1:0])
                  | ({WORD_W{b_from_bank[1]}} & read_data[1][WORD_W-1:0]);

  // The credit and the record follow from the borrow and a direct compare, not from the difference, to keep the
  // zero test of the subtractor's sum off the credit_return path.
  assign difference = {1'b0, old_word.remaining} - {1'b0, b_amount};
  assign borrow = difference[24];
  assign equal = old_word.remaining == b_amount;

  // A departure on a closed count changes nothing. One that takes the count
  // past zero still closes it, so the command gets its record, and is
  // flagged as an overrun.
  always_comb begin
    new_word = old_word;
    b_push = 1'b0;
    b_overrun = 1'b0;
    b_credit = 1'b0;
    if (b_init) begin
      new_word.status = ST_OK;
      new_word.written = '0;
      new_word.remaining = b_amount;
    end else if (old_word.remaining == '0) begin
      b_overrun = b_amount != '0;
      b_credit = 1'b1;
    end else begin
      if (b_written) begin
        new_word.written = old_word.written + b_amount;
      end
      if (old_word.status == ST_OK) begin
        new_word.status = b_status;
      end
      if (borrow) begin
        new_word.remaining = '0;
        b_overrun = 1'b1;
        b_push = 1'b1;
      end else begin
        new_word.remaining = difference[23:0];
        b_push = equal;
        b_credit = !equal;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_slot <= b_slot;
    c_word <= new_word;
    c_push <= b_push;
    c_overrun <= b_overrun;
    d_word <= c_word;
  end

  // Count macros, bank = slot[0], address = slot[7:1]
  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    assign read_enable[bank] = a_valid && !a_init && a_slot[0] == 1'(bank);
    assign write_enable[bank] = c_valid && c_slot[0] == 1'(bank);

    rde_sram_128x64 u_count (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable[bank]),
      .wen_in    (write_enable[bank]),
      .raddr_in  (a_slot[7:1]),
      .waddr_in  (c_slot[7:1]),
      .wdata_in  ({12'd0, c_word}),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (read_data[bank])
    );
  end

  assign disarm_valid = c_valid && c_push;
  assign disarm_slot = c_slot;
  assign overrun = c_valid && c_overrun;

  // Record FIFO: the cr_ output register is its head, the array holds the rest
  record_t                 push_record;
  logic                    push;
  logic                    pop;
  logic                    head_free;
  logic                    array_read;
  logic                    array_write;
  record_t                 store [ARRAY_DEPTH];
  logic [3:0]              read_pointer;
  logic [3:0]              write_pointer;
  logic [3:0]              array_count;

  assign push_record.slot = c_slot;
  assign push_record.status = c_word.status;
  assign push_record.written = c_word.written;
  assign push = c_valid && c_push;
  assign pop = cr_valid && cr_ready;
  assign head_free = !cr_valid || cr_ready;
  assign array_read = head_free && array_count != '0;
  assign array_write = push && !(head_free && array_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid <= 1'b0;
    end else if (head_free) begin
      cr_valid <= array_count != '0 || push;
    end
  end

  always_ff @(posedge clk) begin
    if (array_read) begin
      {cr_slot, cr_status, cr_bytes} <= store[read_pointer];
    end else if (head_free && push) begin
      {cr_slot, cr_status, cr_bytes} <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (array_write) begin
      store[write_pointer] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      array_count <= '0;
    end else begin
      if (array_read) begin
        read_pointer <= read_pointer == 4'(ARRAY_DEPTH - 1) ? '0 : read_pointer + 4'd1;
      end
      if (array_write) begin
        write_pointer <= write_pointer == 4'(ARRAY_DEPTH - 1) ? '0 : write_pointer + 4'd1;
      end
      array_count <= array_count + 4'(array_write) - 4'(array_read);
    end
  end

  // Credits: one for each update that posts no record, one for each record sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      record_sent <= 1'b0;
    end else begin
      credit_return <= 2'(b_valid && b_credit) + 2'(pop);
      record_sent <= pop;
    end
  end

endmodule
