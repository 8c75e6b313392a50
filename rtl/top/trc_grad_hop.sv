// Gradient reduction hop: one lane's message added to the passing sums.
module trc_grad_hop #(
  parameter int DELAY = 0   // cycles the lane's own words wait for the passing stream
) (
  input  logic        clk,
  input  logic        rst,

  // OWN LANE
  input  logic        grad_valid,
  input  logic [63:0] grad_data,

  // PASSING STREAM
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        out_valid,
  output logic [47:0] out_data
);

  logic        reset_tail;
  logic        own_valid;
  logic [47:0] own_data;
  logic [3:0]  position;   // word index of the own word at the adder
  logic [47:0] stream_term;
  logic [47:0] own_term;

  // LANE PORT
  // The lane leaves reset one cycle after the hop, so its port is ignored
  // for one more cycle to keep a word sent before its reset out of the sums.
  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  // OWN DELAY
  if (DELAY == 0) begin : g_direct
    assign own_valid = grad_valid && !rst && !reset_tail;
    assign own_data = grad_data[47:0];
  end else begin : g_delay
    logic        delay_valid [DELAY];
    logic [47:0] delay_data [DELAY];

    always_ff @(posedge clk) begin
      if (rst || reset_tail) begin
        delay_valid[0] <= 1'b0;
      end else begin
        delay_valid[0] <= grad_valid;
      end
      for (int s = 1; s < DELAY; s++) begin
        if (rst) begin
          delay_valid[s] <= 1'b0;
        end else begin
          delay_valid[s] <= delay_valid[s-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      delay_data[0] <= grad_data[47:0];
      for (int s = 1; s < DELAY; s++) begin
        delay_data[s] <= delay_data[s-1];
      end
    end

    assign own_valid = delay_valid[DELAY-1];
    assign own_data = delay_data[DELAY-1];
  end

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (rst || !own_valid) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  // SUM
  // Word 8 is the applied shift, which every lane shares: it is taken from
  // the stream and only the first hop of a chain puts in its own.
  assign stream_term = in_valid ? in_data : '0;

  always_comb begin
    if (!own_valid) begin
      own_term = '0;
    end else if (position != 4'd8) begin
      own_term = own_data;
    end else if (in_valid) begin
      own_term = '0;
    end else begin
      own_term = {16'b0, own_data[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid || own_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= stream_term + own_term;
  end

endmodule
