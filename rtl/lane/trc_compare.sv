// Tolerance compare, flag mask and largest flagged error of each beat.
module trc_compare (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ALIGNED PIXEL STREAM
  input  logic        pix_valid,
  input  logic        pix_eos,
  input  logic        pix_swath_id,
  input  logic [15:0] pix_line,
  input  logic [6:0]  pix_word,
  input  logic [3:0]  pix_mask_t,
  input  logic [3:0]  pix_mask_r,
  input  logic [5:0]  pix_scale,      // {R, T} tolerance shifts

  // OPERANDS
  input  logic [63:0] abs_error_t,    // stage 1
  input  logic [63:0] abs_error_r,
  input  logic [31:0] tol_t,          // stage 3
  input  logic [31:0] tol_r,

  // RECORD, stage 6
  output logic        rec_valid,
  output logic        rec_eos,
  output logic        rec_swath_id,
  output logic [15:0] rec_line,
  output logic [6:0]  rec_word,
  output logic [7:0]  rec_mask,
  output logic [15:0] rec_max
);

  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a > b) ? a : b;
  endfunction

  // SLOT STATE
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       hit4;
  logic       hit5;
  logic [6:1] eos;
  logic [6:1] swath_id;
  logic [7:0] flag_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      hit4 <= 1'b0;
      hit5 <= 1'b0;
      rec_valid <= 1'b0;
      eos <= '0;
    end else begin
      valid1 <= pix_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      hit4 <= valid3 && (flag_next != 0);
      hit5 <= hit4;
      rec_valid <= hit5;
      eos <= {eos[5:1], pix_eos};
    end
  end

  always_ff @(posedge clk) begin
    swath_id <= {swath_id[5:1], pix_swath_id};
  end

  // STAGES 1 TO 3: ALIGN WITH THE TABLE READ
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic [15:0]  line1;
  logic [15:0]  line2;
  logic [15:0]  line3;
  logic [6:0]   word1;
  logic [6:0]   word2;
  logic [6:0]   word3;
  logic [7:0]   mask1;
  logic [7:0]   mask2;
  logic [7:0]   mask3;
  logic [5:0]   scale1;
  logic [5:0]   scale2;
  logic [5:0]   scale3;
  logic [127:0] error2;
  logic [127:0] error3;

  trc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  trc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  trc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage1_clk) begin
    line1 <= pix_line;
    word1 <= pix_word;
    mask1 <= {pix_mask_r, pix_mask_t};
    scale1 <= pix_scale;
  end

  always_ff @(posedge stage2_clk) begin
    line2 <= line1;
    word2 <= word1;
    mask2 <= mask1;
    scale2 <= scale1;
    error2 <= {abs_error_r, abs_error_t};
  end

  always_ff @(posedge stage3_clk) begin
    line3 <= line2;
    word3 <= word2;
    mask3 <= mask2;
    scale3 <= scale2;
    error3 <= error2;
  end

  // STAGE 4: FLAGS
  logic stage4_clk;
  logic [15:0] line4;
  logic [6:0]  word4;
  logic [7:0]  flag4;
  logic [15:0] flagged4 [8];
  logic [63:0] tol;

  assign tol = {tol_r, tol_t};

  trc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_flag
    logic [2:0]  scale;
    logic [15:0] limit;
    logic [15:0] error;

    assign scale = (i < 4) ? scale3[2:0] : scale3[5:3];
    assign limit = {8'd0, tol[8*i +: 8]} << scale;
    assign error = error3[16*i +: 16];
    assign flag_next[i] = !mask3[i] && (error > limit);

    // unflagged samples enter the maximum as zero
    always_ff @(posedge stage4_clk) begin
      flagged4[i] <= flag_next[i] ? error : 16'd0;
    end
  end

  always_ff @(posedge stage4_clk) begin
    line4 <= line3;
    word4 <= word3;
    flag4 <= flag_next;
  end

  // STAGE 5: MAXIMUM OF PAIRS
  // Stages 5 and 6 only load on beats with a flag.
  logic stage5_clk;
  logic [15:0] line5;
  logic [6:0]  word5;
  logic [7:0]  flag5;
  logic [15:0] pair5 [4];

  trc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (hit4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    line5 <= line4;
    word5 <= word4;
    flag5 <= flag4;
    for (int i = 0; i < 4; i++) begin
      pair5[i] <= larger(flagged4[2*i], flagged4[2*i + 1]);
    end
  end

  // STAGE 6: MAXIMUM OF QUADS
  logic stage6_clk;
  logic [15:0] quad6 [2];

  trc_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (hit5),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    rec_line <= line5;
    rec_word <= word5;
    rec_mask <= flag5;
    for (int i = 0; i < 2; i++) begin
      quad6[i] <= larger(pair5[2*i], pair5[2*i + 1]);
    end
  end

  // last maximum feeds the record queue directly
  assign rec_max = larger(quad6[0], quad6[1]);
  assign rec_eos = eos[6];
  assign rec_swath_id = swath_id[6];

endmodule
