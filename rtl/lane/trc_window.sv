// Window shifter: three words of rows c-1, c, c+1 per channel, halo columns and column select.
module trc_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   lane_edge,

  // STEP AT THE RING CAPTURE
  input  logic         step_shift,
  input  logic         step_valid,
  input  logic         step_eos,
  input  logic         step_first,
  input  logic         step_last,
  input  logic [6:0]   step_word,
  input  logic         step_swath_id,
  input  logic [5:0]   step_row_store,
  input  logic [255:0] capture_t,
  input  logic [255:0] capture_r,
  input  logic [287:0] halo_west,        // row r at 96r, T in [47:0], R in [95:48]
  input  logic [287:0] halo_east,
  input  logic [7:0]   line_offset,       // {R iy, R ix, T iy, T ix} of the applied shift

  output logic         window_valid,      // the window holds an output word

  // COLUMN PAIRS, pixel k at 16k
  output logic         pair_valid,
  output logic         pair_eos,
  output logic         pair_first,
  output logic         pair_last,
  output logic [6:0]   pair_word,
  output logic         pair_swath_id,
  output logic [63:0]  pair_a0_t,         // row r0, column x0
  output logic [63:0]  pair_b0_t,         // row r0, column x1
  output logic [63:0]  pair_a1_t,         // row r1, column x0
  output logic [63:0]  pair_b1_t,         // row r1, column x1
  output logic [63:0]  pair_a0_r,
  output logic [63:0]  pair_b0_r,
  output logic [63:0]  pair_a1_r,
  output logic [63:0]  pair_b1_r,
  output logic [3:0]   pair_mask_t,
  output logic [3:0]   pair_mask_r
);

  // WINDOW CONTROL
  logic       window_eos;
  logic       window_first;
  logic       window_last;
  logic [6:0] window_word;
  logic       window_swath_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      window_eos <= 1'b0;
    end else begin
      window_valid <= step_valid;
      window_eos <= step_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (step_shift | step_eos) begin
      window_first <= step_first;
      window_last <= step_last;
      window_word <= step_word;
      window_swath_id <= step_swath_id;
    end
  end

  // LINE SHIFT
  // Taken at word 0 from the applied shift, which cannot change again for 128 steps
  logic [2:0] column_base [2];           // ix + 3
  logic       row_up [2];                // iy = -1

  always_ff @(posedge clk) begin
    if (step_valid & step_first) begin
      column_base[0] <= line_offset[2:0] + 3'd3;
      row_up[0] <= line_offset[3];
      column_base[1] <= line_offset[6:4] + 3'd3;
      row_up[1] <= line_offset[7];
    end
  end

  // WINDOW REGISTERS
  logic window_clk;

  trc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step_shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  logic pair_clk;

  trc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  // Positions past column 4j+6 come only from a shift outside its range and read 0
  function automatic logic [15:0] pick(input logic [159:0] columns, input logic [3:0] position);
    logic [15:0] column;
    column = 16'd0;
    for (int index = 0; index < 10; index++) begin
      if (position == 4'(index)) begin
        column = columns[16*index +: 16];
      end
    end
    return column;
  endfunction

  logic [255:0] capture [2];
  logic [63:0]  pair_a0 [2];
  logic [63:0]  pair_b0 [2];
  logic [63:0]  pair_a1 [2];
  logic [63:0]  pair_b1 [2];
  logic [3:0]   pair_mask [2];

  assign capture[0] = capture_t;
  assign capture[1] = capture_r;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [47:0] previous [3];           // pixels 1 to 3 of word j-1
    logic [63:0] current [3];            // word j
    logic [63:0] next [3];               // word j+1
    logic [47:0] halo [3];

    always_ff @(posedge window_clk) begin
      for (int row = 0; row < 3; row++) begin
        previous[row] <= current[row][63:16];
        current[row] <= next[row];
        next[row] <= capture[channel][64*step_row_store[2*row +: 2] +: 64];
        if (step_first) begin
          halo[row] <= lane_edge[0] ? 48'd0 : halo_west[96*row + 48*channel +: 48];
        end else begin
          halo[row] <= lane_edge[1] ? 48'd0 : halo_east[96*row + 48*channel +: 48];
        end
      end
    end

    // COLUMN SELECT
    // Columns 4j-3 to 4j+6 of the two rows, with the halo at the band edges
    logic [159:0] span_top;
    logic [159:0] span_bottom;
    logic [159:0] span [3];

    for (genvar row = 0; row < 3; row++) begin : g_span
      assign span[row] = {window_last ? halo[row] : next[row][47:0],
                          current[row],
                          window_first ? halo[row] : previous[row]};
    end

    assign span_top = row_up[channel] ? span[0] : span[1];
    assign span_bottom = row_up[channel] ? span[1] : span[2];

    always_ff @(posedge pair_clk) begin
      for (int k = 0; k < 4; k++) begin
        pair_a0[channel][16*k +: 16] <= pick(span_top, 4'(k) + {1'b0, column_base[channel]});
        pair_b0[channel][16*k +: 16] <= pick(span_top, 4'(k + 1) + {1'b0, column_base[channel]});
        pair_a1[channel][16*k +: 16] <= pick(span_bottom, 4'(k) + {1'b0, column_base[channel]});
        pair_b1[channel][16*k +: 16] <= pick(span_bottom, 4'(k + 1) + {1'b0, column_base[channel]});
      end
    end

    // EDGE MASK
    always_ff @(posedge pair_clk) begin
      for (int k = 0; k < 4; k++) begin
        pair_mask[channel][k] <= (lane_edge[0] & window_first & (4'(k) + {1'b0, column_base[channel]} < 4'd3))
                               | (lane_edge[1] & window_last & (4'(k) + {1'b0, column_base[channel]} > 4'd5));
      end
    end
  end

  assign pair_a0_t = pair_a0[0];
  assign pair_b0_t = pair_b0[0];
  assign pair_a1_t = pair_a1[0];
  assign pair_b1_t = pair_b1[0];
  assign pair_a0_r = pair_a0[1];
  assign pair_b0_r = pair_b0[1];
  assign pair_a1_r = pair_a1[1];
  assign pair_b1_r = pair_b1[1];
  assign pair_mask_t = pair_mask[0];
  assign pair_mask_r = pair_mask[1];

  // PAIR CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_eos <= 1'b0;
    end else begin
      pair_valid <= window_valid;
      pair_eos <= window_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (window_valid | window_eos) begin
      pair_first <= window_first;
      pair_last <= window_last;
      pair_word <= window_word;
      pair_swath_id <= window_swath_id;
    end
  end

endmodule
