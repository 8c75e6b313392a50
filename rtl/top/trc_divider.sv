// Restoring divider for one drift axis, one quotient bit per cycle.
module trc_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // OPERANDS
  input  logic        load_numerator,
  input  logic        load_denominator,
  input  logic [47:0] data,

  // CONTROL
  input  logic        start,
  input  logic        loop_enable,
  input  logic [1:0]  gain,
  input  logic [31:0] min_energy,

  // RESULT
  output logic        done,
  output logic        enable,      // the axis is updated
  output logic        negative,
  output logic [8:0]  magnitude,   // update is magnitude + round
  output logic        round
);

  // With X = |N| * 2^(6-g), the update floor((64|N| + D*2^g) / (D*2^(g+1)))
  // equals (floor(X/D) + 1) >> 1, so ten quotient bits give the rounded
  // update. The remainder starts as X >> 10 and the low ten bits of X are
  // shifted in one per step. Their three lowest are always zero.

  logic        numerator_clk;
  logic        denominator_clk;
  logic        work_clk;
  logic [47:0] numerator;
  logic [47:0] denominator;
  logic [3:0]  step;   // 1 to 10 while iterating, 11 for the result
  logic        iterate;

  logic [47:0] flipped;
  logic [47:0] aligned;
  logic [6:0]  tail_mask;
  logic [6:0]  tail_bits;
  logic [6:0]  tail;
  logic        carry;
  logic [47:0] head;
  logic [6:0]  low_bits;

  logic [47:0] remainder;
  logic [6:0]  dividend;   // dividend bits still to shift in, MSB first
  logic [9:0]  quotient;
  logic        saturated;
  logic [48:0] trial;
  logic [49:0] difference;
  logic        fits;
  logic        limit;

  // OPERAND REGISTERS
  trc_clock_gate u_numerator_gate (
    .clk         (clk),
    .enable      (load_numerator),
    .test_enable (scan_en),
    .gated_clk   (numerator_clk)
  );

  trc_clock_gate u_denominator_gate (
    .clk         (clk),
    .enable      (load_denominator),
    .test_enable (scan_en),
    .gated_clk   (denominator_clk)
  );

  always_ff @(posedge numerator_clk) begin
    numerator <= data;
  end

  always_ff @(posedge denominator_clk) begin
    denominator <= data;
  end

  // MAGNITUDE AND ALIGNMENT
  // For a negative N, |N| >> k is (~N >> k) plus a carry when the k low bits
  // of N are zero, so no full negation stands before the shift.
  assign flipped = numerator[47] ? ~numerator : numerator;

  always_comb begin
    case (gain)
      2'd0: begin
        aligned = flipped >> 4;
        tail_mask = 7'h0f;
      end
      2'd1: begin
        aligned = flipped >> 5;
        tail_mask = 7'h1f;
      end
      2'd2: begin
        aligned = flipped >> 6;
        tail_mask = 7'h3f;
      end
      default: begin
        aligned = flipped >> 7;
        tail_mask = 7'h7f;
      end
    endcase
  end

  assign tail_bits = numerator[6:0] & tail_mask;
  assign carry = numerator[47] && tail_bits == '0;
  assign head = aligned + 48'(carry);
  assign tail = numerator[47] ? (~tail_bits + 7'd1) & tail_mask : tail_bits;
  assign low_bits = tail << (3 - gain);

  // ITERATION
  assign iterate = step >= 4'd1 && step <= 4'd10;
  assign trial = {remainder, dividend[6]};
  assign difference = {1'b0, trial} - {2'b0, denominator};
  assign fits = !difference[49];

  trc_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || iterate),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (start) begin
      remainder <= head;
      dividend <= low_bits;
      negative <= numerator[47];
      enable <= loop_enable && denominator > {16'b0, min_energy};
    end else begin
      remainder <= fits ? difference[47:0] : trial[47:0];
      dividend <= dividend << 1;
      quotient <= {quotient[8:0], fits};
    end
  end

  // Early saturation: an update of 512 or more shows as X >= 1024 * D.
  always_ff @(posedge work_clk) begin
    if (step == 4'd1) begin
      saturated <= remainder >= denominator;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == 4'd11) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 1'b1;
    end
  end

  // RESULT
  assign limit = saturated || quotient == 10'h3ff;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= step == 4'd11;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 4'd11) begin
      magnitude <= limit ? 9'd511 : quotient[9:1];
      round <= limit ? 1'b0 : quotient[0];
    end
  end

  // CHECKS
  // Messages come at most once per line, far slower than the division.
  no_restart: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start && step != '0));

endmodule
