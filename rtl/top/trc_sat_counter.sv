// Saturating event counter that a register write clears.
module trc_sat_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        add,
  input  logic [31:0] amount,
  output logic [31:0] count
);

  logic [32:0] sum;
  logic [31:0] saturated;

  assign sum = {1'b0, count} + {1'b0, amount};
  assign saturated = sum[32] ? '1 : sum[31:0];

  // An event in the cycle of the clearing write is kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (clear) begin
      count <= add ? amount : '0;
    end else if (add) begin
      count <= saturated;
    end
  end

endmodule
