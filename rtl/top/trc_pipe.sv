// Register slice of one or more stages.
module trc_pipe #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    if (RESET && rst) begin
      for (int s = 0; s < DEPTH; s++) begin
        stage[s] <= '0;
      end
    end else begin
      stage[0] <= d;
      for (int s = 1; s < DEPTH; s++) begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign q = stage[DEPTH-1];

endmodule
