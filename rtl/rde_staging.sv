// Staging buffer: 128 beats in two single-port macros, beat s in macro s[0] at address s[6:1]
//
// Write and read cycles alternate. A beat waits in its macro's write register for the next write cycle, and in a
// read cycle each macro reads the beat that the TLP builder asks for at its own address. The macro output is valid
// only in the cycle after the read, so it is captured then into a read register tagged with the beat's sequence
// number. A read register is only overwritten once the beat it holds has been handed to the rotator; otherwise the
// new data is dropped and the builder asks for it again.
module rde_staging
  import rde_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        beat_valid,
  input  logic [SEQ_W-1:0]            beat_seq,
  input  logic [255:0]                beat_data,

  input  logic [1:0]                  read_valid,
  input  logic [1:0][SEQ_W-1:0]       read_seq,
  input  logic                        release_valid,
  input  logic [SEQ_W-1:0]            release_seq,

  output logic [1:0]                  held_valid,
  output logic [1:0][SEQ_W-1:0]       held_seq,
  output logic [1:0][255:0]           held_data
);

  // Write and read cycles alternate
  logic read_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= !read_cycle;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    // Write register
    logic             load;
    logic             write_clk;
    logic [255:0]     write_data;
    logic [SEQ_W-2:0] write_address;
    logic             write_pending;

    assign load = beat_valid && beat_seq[0] == 1'(bank);

    rde_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= beat_data;
      write_address <= beat_seq[SEQ_W-1:1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pending <= 1'b0;
      end else begin
        write_pending <= load || (write_pending && read_cycle);
      end
    end

    // Macro
    logic             chip_enable;
    logic [SEQ_W-2:0] address;
    logic [255:0]     read_data;

    assign chip_enable = read_cycle ? read_valid[bank] : write_pending;
    assign address = read_cycle ? read_seq[bank][SEQ_W-1:1] : write_address;

    rde_sram_64x256 u_bank (
      .clk     (clk),
      .ce_in   (chip_enable),
      .we_in   (!read_cycle),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );

    // Read register
    logic             issued;
    logic [SEQ_W-1:0] issued_seq;
    logic             released;
    logic             capture;
    logic             read_clk;
    logic             valid;
    logic [SEQ_W-1:0] tag;
    logic [255:0]     data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issued <= 1'b0;
      end else begin
        issued <= read_cycle && read_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      issued_seq <= read_seq[bank];
    end

    assign released = release_valid && release_seq == tag;
    assign capture = issued && (!valid || released);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else if (capture) begin
        valid <= 1'b1;
      end else if (released) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        tag <= issued_seq;
      end
    end

    rde_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      data <= read_data;
    end

    assign held_valid[bank] = valid;
    assign held_seq[bank] = tag;
    assign held_data[bank] = data;

    // Reads are only asked of the macro that holds the beat
    always_ff @(posedge clk) begin
      if (rst_n && read_cycle && read_valid[bank]) begin
        assert (read_seq[bank][0] == 1'(bank));
      end
    end

  end

endmodule
