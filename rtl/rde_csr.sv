// Registers and event counters in the core clock domain
// A request from the APB side is seen through a synchronizer on req; address,
// write flag and data are held by the APB side while req is high, so they are
// sampled without synchronizers once the synchronized req is high. The
// handshake flops are not cleared by the core reset, so a request made while
// the core is in reset is acknowledged with an error and no effect.
module rde_csr (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,

  input  logic        beat_accepted,
  input  logic        tlp_sent,
  input  logic        record_sent,
  input  logic        unarmed,
  input  logic        overrun,
  input  logic        bad_write,

  output logic [15:0] requester_id
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_REQUESTER_ID = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BEATS = 12'h00C;
  localparam logic [11:0] ADDR_TLPS = 12'h010;
  localparam logic [11:0] ADDR_RECORDS = 12'h014;
  localparam logic [11:0] ADDR_SCRATCH = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5244_4501;

  // Handshake
  logic req_sync;
  logic access;
  logic write;

  rde_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign access = req_sync && !ack;
  assign write = access && req_write && rst_n;

  // Read mux
  logic [2:0]  status;
  logic [31:0] beats;
  logic [31:0] tlps;
  logic [31:0] records;
  logic [31:0] scratch;
  logic [31:0] read_data;
  logic        decode_error;

  always_comb begin
    read_data = '0;
    decode_error = 1'b0;
    case (req_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_REQUESTER_ID: read_data = {16'd0, requester_id};
      ADDR_STATUS: read_data = {29'd0, status};
      ADDR_BEATS: read_data = beats;
      ADDR_TLPS: read_data = tlps;
      ADDR_RECORDS: read_data = records;
      ADDR_SCRATCH: read_data = scratch;
      default: decode_error = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    ack <= req_sync;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= rst_n ? read_data : '0;
      ack_err <= decode_error || !rst_n;
    end
  end

  // Registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requester_id <= '0;
    end else if (write && req_addr == ADDR_REQUESTER_ID) begin
      requester_id <= req_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write && req_addr == ADDR_SCRATCH) begin
      scratch <= req_wdata;
    end
  end

  // A flag set in the same cycle as its write-one-to-clear stays set
  logic [2:0] status_clear;
  logic [2:0] status_set;

  assign status_clear = (write && req_addr == ADDR_STATUS) ? req_wdata[2:0] : 3'd0;
  assign status_set = {bad_write, overrun, unarmed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters
  rde_counter u_beats (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (beat_accepted),
    .count       (beats)
  );

  rde_counter u_tlps (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (tlp_sent),
    .count       (tlps)
  );

  rde_counter u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (record_sent),
    .count       (records)
  );

endmodule
