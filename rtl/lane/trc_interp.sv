// Bilinear interpolator: row lerps on fx, then the column lerp on fy, four stages.
module trc_interp (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // COLUMN PAIRS
  input  logic         pair_valid,
  input  logic         pair_eos,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic [6:0]   pair_word,
  input  logic         pair_swath_id,
  input  logic [63:0]  pair_a0_t,
  input  logic [63:0]  pair_b0_t,
  input  logic [63:0]  pair_a1_t,
  input  logic [63:0]  pair_b1_t,
  input  logic [63:0]  pair_a0_r,
  input  logic [63:0]  pair_b0_r,
  input  logic [63:0]  pair_a1_r,
  input  logic [63:0]  pair_b1_r,
  input  logic [3:0]   pair_mask_t,
  input  logic [3:0]   pair_mask_r,
  input  logic [63:0]  pair_test_t,
  input  logic [63:0]  pair_test_r,

  // LINE VALUES
  input  logic [31:0]  line_shift,
  input  logic [15:0]  line_number,
  input  logic [7:0]   swath_quant,
  input  logic [5:0]   swath_scale,

  // ALIGNED PIXEL STREAM
  output logic         pix_valid,
  output logic         pix_swath_id,
  output logic [15:0]  pix_line,
  output logic [6:0]   pix_word,
  output logic         pix_last,
  output logic         pix_eos,
  output logic [63:0]  pix_aref_t,
  output logic [63:0]  pix_aref_r,
  output logic [63:0]  pix_test_t,
  output logic [63:0]  pix_test_r,
  output logic [15:0]  pix_h0_t,
  output logic [15:0]  pix_h1_t,
  output logic [15:0]  pix_h0_r,
  output logic [15:0]  pix_h1_r,
  output logic [3:0]   pix_mask_t,
  output logic [3:0]   pix_mask_r,
  output logic [31:0]  pix_shift,
  output logic [7:0]   pix_quant,
  output logic [5:0]   pix_scale
);

  // STAGE VALIDS
  logic [3:0] valid;                     // stages 1 to 4 at bits 0 to 3
  logic [3:0] eos;
  logic [3:0] first;
  logic [3:0] last;
  logic [6:0] word [4];
  logic [3:0] swath_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 4'd0;
      eos <= 4'd0;
    end else begin
      valid <= {valid[2:0], pair_valid};
      eos <= {eos[2:0], pair_eos};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 4'd0;
      last <= 4'd0;
      word <= '{default: 7'd0};
      swath_id <= 4'd0;
    end else begin
      if (pair_valid | pair_eos) begin
        first[0] <= pair_first;
        last[0] <= pair_last;
        word[0] <= pair_word;
        swath_id[0] <= pair_swath_id;
      end
      for (int stage = 1; stage < 4; stage++) begin
        if (valid[stage-1] | eos[stage-1]) begin
          first[stage] <= first[stage-1];
          last[stage] <= last[stage-1];
          word[stage] <= word[stage-1];
          swath_id[stage] <= swath_id[stage-1];
        end
      end
    end
  end

  // STAGE CLOCKS
  logic [3:0] stage_clk;

  trc_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  for (genvar stage = 1; stage < 4; stage++) begin : g_gate
    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // FRACTIONS
  // Each is taken when word 0 enters the stage that uses it. The applied shift is then a few
  // steps ahead and holds for 128 steps. Every pixel has its own copy, because one register
  // bit feeding the multipliers of all four pixels was the lane's slowest path.
  logic [5:0] fraction_x [2][4];
  logic [5:0] fraction_y [2][4];

  for (genvar k = 0; k < 4; k++) begin : g_fraction
    always_ff @(posedge clk) begin
      if (pair_valid & pair_first) begin
        fraction_x[0][k] <= line_shift[5:0];
        fraction_x[1][k] <= line_shift[21:16];
      end
      if (valid[1] & first[1]) begin
        fraction_y[0][k] <= line_shift[14:9];
        fraction_y[1][k] <= line_shift[30:25];
      end
    end
  end

  // LERPS
  logic [63:0] a0 [2];
  logic [63:0] b0 [2];
  logic [63:0] a1 [2];
  logic [63:0] b1 [2];
  logic [63:0] h0 [2];
  logic [63:0] h1 [2];
  logic [63:0] aligned [2];

  assign a0[0] = pair_a0_t;
  assign b0[0] = pair_b0_t;
  assign a1[0] = pair_a1_t;
  assign b1[0] = pair_b1_t;
  assign a0[1] = pair_a0_r;
  assign b0[1] = pair_b0_r;
  assign a1[1] = pair_a1_r;
  assign b1[1] = pair_b1_r;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar k = 0; k < 4; k++) begin : g_pixel
      trc_lerp u_top (
        .difference_clk (stage_clk[0]),
        .product_clk    (stage_clk[1]),
        .a              (a0[channel][16*k +: 16]),
        .b              (b0[channel][16*k +: 16]),
        .f              (fraction_x[channel][k]),
        .y              (h0[channel][16*k +: 16])
      );

      trc_lerp u_bottom (
        .difference_clk (stage_clk[0]),
        .product_clk    (stage_clk[1]),
        .a              (a1[channel][16*k +: 16]),
        .b              (b1[channel][16*k +: 16]),
        .f              (fraction_x[channel][k]),
        .y              (h1[channel][16*k +: 16])
      );

      trc_lerp u_column (
        .difference_clk (stage_clk[2]),
        .product_clk    (stage_clk[3]),
        .a              (h0[channel][16*k +: 16]),
        .b              (h1[channel][16*k +: 16]),
        .f              (fraction_y[channel][k]),
        .y              (aligned[channel][16*k +: 16])
      );
    end
  end

  assign pix_aref_t = aligned[0];
  assign pix_aref_r = aligned[1];

  // PASSENGERS
  logic [63:0] stage1_test_t;
  logic [63:0] stage1_test_r;
  logic [3:0]  stage1_mask_t;
  logic [3:0]  stage1_mask_r;
  logic [63:0] stage2_test_t;
  logic [63:0] stage2_test_r;
  logic [3:0]  stage2_mask_t;
  logic [3:0]  stage2_mask_r;
  logic [63:0] stage3_test_t;
  logic [63:0] stage3_test_r;
  logic [3:0]  stage3_mask_t;
  logic [3:0]  stage3_mask_r;
  logic [63:0] stage3_row_sample;        // h1 and h0 of pixel 0, R above T

  always_ff @(posedge stage_clk[0]) begin
    stage1_test_t <= pair_test_t;
    stage1_test_r <= pair_test_r;
    stage1_mask_t <= pair_mask_t;
    stage1_mask_r <= pair_mask_r;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage2_test_t <= stage1_test_t;
    stage2_test_r <= stage1_test_r;
    stage2_mask_t <= stage1_mask_t;
    stage2_mask_r <= stage1_mask_r;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage3_test_t <= stage2_test_t;
    stage3_test_r <= stage2_test_r;
    stage3_mask_t <= stage2_mask_t;
    stage3_mask_r <= stage2_mask_r;
    stage3_row_sample <= {h1[1][15:0], h0[1][15:0], h1[0][15:0], h0[0][15:0]};
  end

  always_ff @(posedge stage_clk[3]) begin
    pix_test_t <= stage3_test_t;
    pix_test_r <= stage3_test_r;
    pix_mask_t <= stage3_mask_t;
    pix_mask_r <= stage3_mask_r;
    pix_h0_t <= stage3_row_sample[15:0];
    pix_h1_t <= stage3_row_sample[31:16];
    pix_h0_r <= stage3_row_sample[47:32];
    pix_h1_r <= stage3_row_sample[63:48];
  end

  // OUTPUT CONTROL
  assign pix_valid = valid[3];
  assign pix_eos = eos[3];
  assign pix_last = last[3];
  assign pix_word = word[3];
  assign pix_swath_id = swath_id[3];

  // Line values are taken at word 0, a few steps behind the applied shift
  always_ff @(posedge clk) begin
    if (rst) begin
      pix_line <= 16'd0;
      pix_shift <= 32'd0;
      pix_quant <= 8'd0;
      pix_scale <= 6'd0;
    end else if (valid[2] & first[2]) begin
      pix_line <= line_number;
      pix_shift <= line_shift;
      pix_quant <= swath_quant;
      pix_scale <= swath_scale;
    end
  end

endmodule
