// Four-state check: control outputs are known once the resets have acted
`timescale 1ns / 1ps

module rde_four_state_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fd_valid = 1'b0;
  logic         fd_ready;
  logic [255:0] fd_data = '0;
  logic [7:0]   fd_slot = '0;
  logic [23:0]  fd_offset = '0;
  logic         tl_valid;
  logic         tl_ready = 1'b1;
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
  logic         cr_ready = 1'b1;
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
  logic [15:0]  scan_out;

  rde_top dut (
    .clk (clk), .rst_n (rst_n),
    .fd_valid (fd_valid), .fd_ready (fd_ready), .fd_data (fd_data), .fd_slot (fd_slot), .fd_offset (fd_offset),
    .tl_valid (tl_valid), .tl_ready (tl_ready), .tl_data (tl_data), .tl_strb (tl_strb), .tl_hdr (tl_hdr),
    .tl_sop (tl_sop), .tl_eop (tl_eop),
    .lf_valid (lf_valid), .lf_ready (lf_ready), .lf_slot (lf_slot), .lf_index (lf_index), .lf_data (lf_data),
    .cr_valid (cr_valid), .cr_ready (cr_ready), .cr_slot (cr_slot), .cr_status (cr_status), .cr_bytes (cr_bytes),
    .pclk (pclk), .presetn (presetn), .paddr (paddr), .psel (psel), .penable (penable), .pwrite (pwrite),
    .pwdata (pwdata), .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .scan_enable (1'b0), .test_mode (1'b0), .scan_in (16'h0000), .scan_out (scan_out)
  );

  always #0.5 clk = ~clk;
  initial begin
    #0.37;
    forever #5 pclk = ~pclk;
  end

`ifdef FOUR_STATE_RESET_CYCLES
  localparam int RESET_CYCLES = `FOUR_STATE_RESET_CYCLES;
`else
  localparam int RESET_CYCLES = 40;
`endif

  int  errors = 0;
  bit  judging = 0;
  bit  judging_apb = 0;
  int  cycles = 0;

  // Control outputs on each edge of their clock
  always @(posedge clk) begin
    if (judging) begin
      cycles++;
      if ($isunknown({fd_ready, lf_ready, tl_valid, tl_sop, tl_eop, cr_valid, scan_out})) begin
        errors++;
        if (errors <= 10) begin
          $display("unknown at %0t: fd_ready %b lf_ready %b tl_valid %b tl_sop %b tl_eop %b cr_valid %b scan_out %h",
                   $time, fd_ready, lf_ready, tl_valid, tl_sop, tl_eop, cr_valid, scan_out);
        end
      end
    end
  end

  always @(posedge pclk) begin
    if (judging_apb && $isunknown({pready, pslverr})) begin
      errors++;
      if (errors <= 10) $display("unknown at %0t: pready %b pslverr %b", $time, pready, pslverr);
    end
  end

`ifdef FOUR_STATE_INJECT
  // Deliberately bad input, to show that the check fails
  initial begin
    #200;
    force tl_valid = 1'bx;
    #5;
    release tl_valid;
  end
`endif

  task automatic list_write(input logic [7:0] slot, input logic [3:0] index, input logic [127:0] data);
    @(negedge clk);
    lf_valid = 1'b1;
    lf_slot = slot;
    lf_index = index;
    lf_data = data;
    @(posedge clk);
    while (!lf_ready) @(posedge clk);
    @(negedge clk);
    lf_valid = 1'b0;
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    judging = 1;
    repeat (4) @(posedge pclk);
    judging_apb = 1;

    // Idle, then one short command and one register read
    repeat (50) @(posedge clk);
    list_write(8'd3, 4'd8, {64'h0, 64'h0000_0000_0010_0000});
    list_write(8'd3, 4'd9, {96'h0, 32'd64});
    @(negedge clk);
    fd_valid = 1'b1;
    fd_slot = 8'd3;
    fd_offset = 24'd0;
    fd_data = {8{32'hA5A5_5A5A}};
    @(posedge clk);
    while (!fd_ready) @(posedge clk);
    @(negedge clk);
    fd_offset = 24'd32;
    @(posedge clk);
    while (!fd_ready) @(posedge clk);
    @(negedge clk);
    fd_valid = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    @(posedge pclk);
    while (!pready) @(posedge pclk);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    repeat (100) @(posedge clk);
    if (errors == 0 && cycles > 100) begin
      $display("FOUR-STATE PASS: %0d cycles after reset with every control output known", cycles);
    end else begin
      $display("FOUR-STATE FAIL: %0d samples with an unknown control output", errors);
    end
    $finish;
  end

endmodule
