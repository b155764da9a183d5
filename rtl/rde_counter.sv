// 32-bit event counter in two halves
//
// The upper half steps on a registered flag that says the lower half is about to wrap, so no carry runs through all
// 32 bits in one cycle and both halves still change on the same edge.
module rde_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] count
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else begin
      if (event_pulse) begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
      end
      if (event_pulse && low_full) begin
        high <= high + 16'd1;
      end
    end
  end

  assign count = {high, low};

endmodule
