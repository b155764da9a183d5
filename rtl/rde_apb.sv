// APB slave in the pclk domain
// Each access is held in pclk and passed to the core clock domain over a
// four-phase request and acknowledge pair: req rises with the address, write
// flag and data held, the core raises ack with the read data and error held,
// req falls, then ack falls. pready pulses once ack has risen, and the next
// request waits until ack has fallen, also after an APB reset alone.
module rde_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic ack_sync;
  logic start;
  logic finish;

  rde_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign start = psel && penable && !req && !pready && !ack_sync;
  assign finish = req && ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (finish) begin
        req <= 1'b0;
      end
      pready <= finish;
      if (finish) begin
        pslverr <= ack_err;
      end
    end
  end

  // Held for the core while req is high
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr <= paddr;
      req_write <= pwrite;
      req_wdata <= pwdata;
    end
  end

  // ack_rdata is stable while the synchronized ack is high
  always_ff @(posedge pclk) begin
    if (finish) begin
      prdata <= ack_rdata;
    end
  end

endmodule
