// Scan shift through every chain against the traced lengths and inversions
`timescale 1ns / 1ps

module rde_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED = 256;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         fd_ready;
  logic         tl_valid;
  logic [255:0] tl_data;
  logic [31:0]  tl_strb;
  logic [127:0] tl_hdr;
  logic         tl_sop;
  logic         tl_eop;
  logic         lf_ready;
  logic         cr_valid;
  logic [7:0]   cr_slot;
  logic [3:0]   cr_status;
  logic [23:0]  cr_bytes;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;

  // Shift mode with both resets released
  rde_top dut (
    .clk (clk), .rst_n (1'b1),
    .fd_valid (1'b0), .fd_ready (fd_ready), .fd_data (256'h0), .fd_slot (8'h0), .fd_offset (24'h0),
    .tl_valid (tl_valid), .tl_ready (1'b0), .tl_data (tl_data), .tl_strb (tl_strb), .tl_hdr (tl_hdr),
    .tl_sop (tl_sop), .tl_eop (tl_eop),
    .lf_valid (1'b0), .lf_ready (lf_ready), .lf_slot (8'h0), .lf_index (4'h0), .lf_data (128'h0),
    .cr_valid (cr_valid), .cr_ready (1'b0), .cr_slot (cr_slot), .cr_status (cr_status), .cr_bytes (cr_bytes),
    .pclk (pclk), .presetn (1'b1), .paddr (12'h0), .psel (1'b0), .penable (1'b0), .pwrite (1'b0),
    .pwdata (32'h0), .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .scan_enable (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Both clocks at the shift rate
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int    traced [CHAINS];
  string domain [CHAINS];
  int    length [CHAINS];
  int    inversions [CHAINS];
  int    compared [CHAINS];
  int    errors [CHAINS];
  logic [15:0] history [$];

  // Traced chains
  initial begin
    string path;
    int    table_file;
    int    index;
    string name;
    int    registers;
    int    inverting;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    table_file = $fopen(path, "r");
    if (table_file == 0) $fatal(1, "no chain table at %s", path);
    while ($fscanf(table_file, "%d %s %d %d\n", index, name, registers, inverting) == 4) begin
      traced[index] = 1;
      domain[index] = name;
      length[index] = registers;
      inversions[index] = inverting;
    end
    $fclose(table_file);
  end

  // The bit at scan_out after shift edge n entered scan_in at edge n - length + 1
  initial begin
    int longest;
    int passed;
    logic [15:0] entered;
    longest = 0;
    passed = 0;
    #1;
    foreach (length[i]) if (traced[i] && length[i] > longest) longest = length[i];
    for (int n = 0; n < longest + COMPARED; n++) begin
      scan_in = $urandom;
      history.push_back(scan_in);
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (traced[i] && n >= length[i] - 1) begin
          entered = history[n - length[i] + 1];
          compared[i]++;
          if (scan_out[i] !== (entered[i] ^ inversions[i][0])) begin
            errors[i]++;
            if (errors[i] <= 3) $display("chain %0d: scan_out %b at shift %0d", i, scan_out[i], n);
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      string result;
      result = traced[i] && errors[i] == 0 && compared[i] >= COMPARED ? "PASS" : "FAIL";
      if (result == "PASS") passed++;
      $display("chain %2d  %-4s  %4d registers  %4d inversions  %s (%0d of %0d bits wrong)", i, domain[i], length[i],
               inversions[i], result, errors[i], compared[i]);
    end
    $display("SCAN-SHIFT %s", passed == CHAINS ? "PASS" : "FAIL");
    $finish;
  end

endmodule
