// Lane stream input register, line counters, swath state and control capture.
module trc_lane_input (
  input  logic         clk,
  input  logic         rst,

  // STREAM PORTS
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // CONTROL
  input  logic [3:0]   shift_valid,
  input  logic [31:0]  shift_data,
  input  logic [31:0]  cfg_init_shift,
  input  logic [7:0]   cfg_quant,
  input  logic [5:0]   cfg_scale,

  // TAKEN BEAT
  output logic         beat_valid,
  output logic         beat_end,         // tuser[1] beat
  output logic [6:0]   beat_word,
  output logic [15:0]  beat_line,
  output logic [2:0]   beat_line_mod5,
  output logic         beat_swath_id,
  output logic [63:0]  beat_test_t,
  output logic [63:0]  beat_ref_t,
  output logic [63:0]  beat_test_r,
  output logic [63:0]  beat_ref_r,

  // SWATH STATE
  output logic         swath_start,
  output logic         swath_start_id,
  output logic         line_error,
  output logic [31:0]  staged_shift,
  output logic [7:0]   swath_quant,
  output logic [5:0]   swath_scale
);

  // INPUT REGISTER
  logic         input_valid;
  logic         input_last;
  logic [1:0]   input_user;
  logic [255:0] input_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    input_last <= s_axis_tlast;
    input_user <= s_axis_tuser;
    input_data <= s_axis_tdata;
  end

  // BEAT CLASSIFICATION
  logic        in_swath;
  logic        swath_id;
  logic [6:0]  word_count;
  logic [15:0] line_count;
  logic [2:0]  line_count_mod5;

  logic        first;
  logic        taken;
  logic [6:0]  word;
  logic [15:0] line;
  logic [2:0]  line_mod5;
  logic        line_ends;
  logic        bad_beat;

  assign first = input_valid & input_user[0];
  assign taken = input_valid & (in_swath | input_user[0]);
  assign word = first ? 7'd0 : word_count;
  assign line = first ? 16'd0 : line_count;
  assign line_mod5 = first ? 3'd0 : line_count_mod5;
  assign line_ends = input_last | (word == 7'd127);

  // A line must end on word 127 with tlast, and tuser[1] only comes with tlast
  assign bad_beat = (in_swath & input_user[0])
                  | (input_last ^ (word == 7'd127))
                  | (input_user[1] & ~input_last);

  // COUNTERS AND SWATH STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      in_swath <= 1'b0;
      swath_id <= 1'b0;
      word_count <= 7'd0;
      line_count <= 16'd0;
      line_count_mod5 <= 3'd0;
    end else if (taken) begin
      in_swath <= ~input_user[1];
      if (first) begin
        swath_id <= ~swath_id;
      end
      if (line_ends) begin
        word_count <= 7'd0;
        line_count <= line + 16'd1;
        line_count_mod5 <= (line_mod5 == 3'd4) ? 3'd0 : line_mod5 + 3'd1;
      end else begin
        word_count <= word + 7'd1;
        line_count <= line;
        line_count_mod5 <= line_mod5;
      end
    end
  end

  // TAKEN BEAT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_end <= 1'b0;
      swath_start <= 1'b0;
      line_error <= 1'b0;
    end else begin
      beat_valid <= taken;
      beat_end <= taken & input_user[1];
      swath_start <= first;
      line_error <= taken & bad_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_swath_id <= 1'b0;
    end else if (taken) begin
      beat_swath_id <= first ? ~swath_id : swath_id;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      beat_word <= word;
      beat_line <= line;
      beat_line_mod5 <= line_mod5;
      beat_test_t <= input_data[63:0];
      beat_ref_t <= input_data[127:64];
      beat_test_r <= input_data[191:128];
      beat_ref_r <= input_data[255:192];
    end
  end

  assign swath_start_id = beat_swath_id;

  // SHIFT BROADCAST
  // A broadcast merges into the pending shift only from input line 4 on, because earlier ones
  // belong to the previous swath. The line of the last taken beat is the input line.
  logic        broadcast_open;
  logic [31:0] pending_shift;
  logic [31:0] merged_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      broadcast_open <= 1'b0;
    end else if (taken) begin
      broadcast_open <= |line[15:2];
    end
  end

  always_comb begin
    merged_shift = pending_shift;
    if (broadcast_open) begin
      if (shift_valid[0]) merged_shift[8:0] = shift_data[8:0];
      if (shift_valid[1]) merged_shift[15:9] = shift_data[15:9];
      if (shift_valid[2]) merged_shift[24:16] = shift_data[24:16];
      if (shift_valid[3]) merged_shift[31:25] = shift_data[31:25];
    end
  end

  // The staged shift takes the merged value at beat 0, so a broadcast on that edge still
  // counts for the line that is ending
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_shift <= 32'd0;
      staged_shift <= 32'd0;
    end else if (first) begin
      pending_shift <= cfg_init_shift;
      staged_shift <= cfg_init_shift;
    end else begin
      pending_shift <= merged_shift;
      if (taken & (word == 7'd0)) begin
        staged_shift <= merged_shift;
      end
    end
  end

  // SWATH CONTROL CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      swath_quant <= 8'd0;
      swath_scale <= 6'd0;
    end else if (first) begin
      swath_quant <= cfg_quant;
      swath_scale <= cfg_scale;
    end
  end

endmodule
