// Pixel errors, gradient samples of pixel 0 and the per-line gradient sums.
module trc_diff (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ALIGNED PIXEL STREAM
  input  logic        pix_valid,
  input  logic [6:0]  pix_word,
  input  logic        pix_last,
  input  logic [63:0] pix_aref_t,
  input  logic [63:0] pix_aref_r,
  input  logic [63:0] pix_test_t,
  input  logic [63:0] pix_test_r,
  input  logic [15:0] pix_h0_t,
  input  logic [15:0] pix_h1_t,
  input  logic [15:0] pix_h0_r,
  input  logic [15:0] pix_h1_r,
  input  logic [3:0]  pix_mask_t,
  input  logic [3:0]  pix_mask_r,
  input  logic [31:0] pix_shift,

  // ERROR MAGNITUDES, one cycle after the pixels
  output logic [63:0] abs_error_t,
  output logic [63:0] abs_error_r,

  // GRADIENT MESSAGE
  output logic        grad_valid,
  output logic [63:0] grad_data
);

  localparam int SUMS = 8;

  // CHANNEL VIEWS
  logic [63:0] aref [2];
  logic [63:0] test [2];
  logic [15:0] row0 [2];
  logic [15:0] row1 [2];
  logic [3:0]  mask [2];
  logic [63:0] abs_error [2];

  assign aref[0] = pix_aref_t;
  assign aref[1] = pix_aref_r;
  assign test[0] = pix_test_t;
  assign test[1] = pix_test_r;
  assign row0[0] = pix_h0_t;
  assign row0[1] = pix_h0_r;
  assign row1[0] = pix_h1_t;
  assign row1[1] = pix_h1_r;
  assign mask[0] = pix_mask_t;
  assign mask[1] = pix_mask_r;
  assign abs_error_t = abs_error[0];
  assign abs_error_r = abs_error[1];

  // STAGE 1: ERRORS AND GRADIENT SAMPLES
  logic stage1_clk;
  logic valid1;
  logic first1;
  logic last1;
  logic signed [16:0] sample_gx [2];
  logic signed [16:0] sample_gy [2];
  logic signed [16:0] sample_e [2];
  logic [31:0] line_shift;

  trc_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pix_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  for (genvar ch = 0; ch < 2; ch++) begin : g_channel
    logic signed [16:0] gx;
    logic signed [16:0] gy;
    logic signed [16:0] e;
    logic keep;

    logic [63:0] magnitude;

    // both differences in parallel, the sign picks the magnitude
    for (genvar k = 0; k < 4; k++) begin : g_pixel
      logic [16:0] up;
      logic [15:0] down;

      assign up = {1'b0, test[ch][16*k +: 16]} - {1'b0, aref[ch][16*k +: 16]};
      assign down = aref[ch][16*k +: 16] - test[ch][16*k +: 16];
      assign magnitude[16*k +: 16] = up[16] ? down : up[15:0];
    end

    assign gx = $signed({1'b0, aref[ch][31:16]} - {1'b0, aref[ch][15:0]});
    assign gy = $signed({1'b0, row1[ch]} - {1'b0, row0[ch]});
    assign e = $signed(g_pixel[0].up);
    assign keep = !(mask[ch][0] || mask[ch][1]);

    // masked samples enter the sums as zero
    always_ff @(posedge stage1_clk) begin
      abs_error[ch] <= magnitude;
      sample_gx[ch] <= keep ? gx : '0;
      sample_gy[ch] <= keep ? gy : '0;
      sample_e[ch] <= keep ? e : '0;
    end
  end

  always_ff @(posedge stage1_clk) begin
    first1 <= pix_word == 7'd0;
    last1 <= pix_last;
  end

  always_ff @(posedge clk) begin
    if (pix_valid && pix_last) begin
      line_shift <= pix_shift;
    end
  end

  // PRODUCT OPERANDS
  // order per channel: gx*e, gx*gx, gy*e, gy*gy
  logic signed [16:0] factor_a [SUMS];
  logic signed [16:0] factor_b [SUMS];

  for (genvar ch = 0; ch < 2; ch++) begin : g_operand
    assign factor_a[4*ch] = sample_gx[ch];
    assign factor_b[4*ch] = sample_e[ch];
    assign factor_a[4*ch + 1] = sample_gx[ch];
    assign factor_b[4*ch + 1] = sample_gx[ch];
    assign factor_a[4*ch + 2] = sample_gy[ch];
    assign factor_b[4*ch + 2] = sample_e[ch];
    assign factor_a[4*ch + 3] = sample_gy[ch];
    assign factor_b[4*ch + 3] = sample_gy[ch];
  end

  // STAGE 2: PARTIAL PRODUCTS
  // b is split into 6 + 6 + 5 bits so that each part is a 17 x 7 multiply
  logic stage2_clk;
  logic valid2;
  logic first2;
  logic last2;
  logic signed [23:0] part_low [SUMS];
  logic signed [23:0] part_mid [SUMS];
  logic signed [21:0] part_high [SUMS];

  trc_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  for (genvar i = 0; i < SUMS; i++) begin : g_part
    always_ff @(posedge stage2_clk) begin
      part_low[i] <= 24'(factor_a[i]) * 24'($signed({1'b0, factor_b[i][5:0]}));
      part_mid[i] <= 24'(factor_a[i]) * 24'($signed({1'b0, factor_b[i][11:6]}));
      part_high[i] <= 22'(factor_a[i]) * 22'($signed(factor_b[i][16:12]));
    end
  end

  always_ff @(posedge stage2_clk) begin
    first2 <= first1;
    last2 <= last1;
  end

  // STAGE 3: PRODUCTS
  logic stage3_clk;
  logic valid3;
  logic first3;
  logic last3;
  logic signed [33:0] product [SUMS];

  trc_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar i = 0; i < SUMS; i++) begin : g_product
    always_ff @(posedge stage3_clk) begin
      product[i] <= 34'(part_low[i]) + (34'(part_mid[i]) <<< 6) + (34'(part_high[i]) <<< 12);
    end
  end

  always_ff @(posedge stage3_clk) begin
    first3 <= first2;
    last3 <= last2;
  end

  // STAGE 4: LOW HALF OF THE SUMS
  // The 48-bit sums are split into 24-bit halves, the upper half adding the
  // carry one cycle later, to keep each adder within one stage.
  logic stage4_clk;
  logic valid4;
  logic first4;
  logic last4;
  logic [23:0] sum_low [SUMS];
  logic        sum_carry [SUMS];
  logic signed [9:0] product_top [SUMS];

  trc_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  for (genvar i = 0; i < SUMS; i++) begin : g_low
    logic [24:0] low_next;

    assign low_next = {1'b0, first3 ? 24'd0 : sum_low[i]} + {1'b0, product[i][23:0]};

    always_ff @(posedge stage4_clk) begin
      sum_low[i] <= low_next[23:0];
      sum_carry[i] <= low_next[24];
      product_top[i] <= product[i][33:24];
    end
  end

  always_ff @(posedge stage4_clk) begin
    first4 <= first3;
    last4 <= last3;
  end

  // STAGE 5: HIGH HALF OF THE SUMS
  logic stage5_clk;
  logic [23:0] sum_high [SUMS];
  logic [23:0] high_next [SUMS];

  trc_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  for (genvar i = 0; i < SUMS; i++) begin : g_high
    assign high_next[i] = (first4 ? 24'd0 : sum_high[i]) + 24'(product_top[i]) + 24'(sum_carry[i]);

    always_ff @(posedge stage5_clk) begin
      sum_high[i] <= high_next[i];
    end
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= pix_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  // MESSAGE
  // The low half is taken from its register before the next line's first
  // sample overwrites it on the same edge.
  logic message_clk;
  logic message_load;
  logic [3:0] message_left;
  logic [47:0] message [SUMS + 1];

  assign message_load = valid4 && last4;

  trc_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (message_load || grad_valid),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    for (int i = 0; i < SUMS; i++) begin
      message[i] <= message_load ? {high_next[i], sum_low[i]} : message[i + 1];
    end
    message[SUMS] <= {16'd0, line_shift};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grad_valid <= 1'b0;
      message_left <= '0;
    end else if (message_load) begin
      grad_valid <= 1'b1;
      message_left <= 4'(SUMS);
    end else if (message_left != 0) begin
      message_left <= message_left - 4'd1;
    end else begin
      grad_valid <= 1'b0;
    end
  end

  assign grad_data = {{16{message[0][47]}}, message[0]};

endmodule
