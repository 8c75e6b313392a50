// Hardened lane partition of the compare engine.
module trc_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   lane_edge,

  // STREAM
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // HALO
  output logic [95:0]  west_out_data,
  output logic [15:0]  west_out_line,
  output logic         west_out_valid,
  output logic [95:0]  east_out_data,
  output logic [15:0]  east_out_line,
  output logic         east_out_valid,
  input  logic [95:0]  west_in_data,
  input  logic [15:0]  west_in_line,
  input  logic         west_in_valid,
  input  logic [95:0]  east_in_data,
  input  logic [15:0]  east_in_line,
  input  logic         east_in_valid,

  // SHIFT AND GRADIENTS
  input  logic [3:0]   shift_valid,
  input  logic [31:0]  shift_data,
  output logic         grad_valid,
  output logic [63:0]  grad_data,

  // RECORDS
  output logic         flag_valid,
  output logic [47:0]  flag_data,
  input  logic         flag_ready,
  input  logic         flag_release,

  // TABLE WRITE
  input  logic         lut_valid,
  input  logic [7:0]   lut_addr,
  input  logic [63:0]  lut_data,

  // CONFIGURATION
  input  logic [31:0]  cfg_init_shift,
  input  logic [7:0]   cfg_quant,
  input  logic [5:0]   cfg_scale,

  // STATUS
  output logic         stat_busy,
  output logic         stat_sync_error,
  output logic         stat_line_error,
  output logic         stat_skipped
);

  // Chains are stitched after placement.
  assign scan_out = 4'd0;

  // BOUNDARY REGISTERS
  logic        rst_q;
  logic [3:0]  shift_valid_q;
  logic [31:0] shift_data_q;
  logic        flag_ready_q;
  logic        flag_release_q;
  logic        lut_valid_q;
  logic [7:0]  lut_addr_q;
  logic [63:0] lut_data_q;
  logic [31:0] cfg_init_shift_q;
  logic [7:0]  cfg_quant_q;
  logic [5:0]  cfg_scale_q;
  logic        table_clk;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      shift_valid_q <= '0;
      flag_ready_q <= 1'b0;
      flag_release_q <= 1'b0;
      lut_valid_q <= 1'b0;
    end else begin
      shift_valid_q <= shift_valid;
      flag_ready_q <= flag_ready;
      flag_release_q <= flag_release;
      lut_valid_q <= lut_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_data_q <= shift_data;
    lut_addr_q <= lut_addr;
    cfg_init_shift_q <= cfg_init_shift;
    cfg_quant_q <= cfg_quant;
    cfg_scale_q <= cfg_scale;
  end

  // Table writes must be at least two cycles apart because the banks take
  // this data one cycle after the address.
  trc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (lut_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    lut_data_q <= lut_data;
  end

  // FRONT END
  logic        swath_start;
  logic        swath_start_id;
  logic        sync_error;
  logic        line_error;
  logic        pix_valid;
  logic        pix_swath_id;
  logic [15:0] pix_line;
  logic [6:0]  pix_word;
  logic        pix_last;
  logic        pix_eos;
  logic [63:0] pix_aref_t;
  logic [63:0] pix_aref_r;
  logic [63:0] pix_test_t;
  logic [63:0] pix_test_r;
  logic [15:0] pix_h0_t;
  logic [15:0] pix_h1_t;
  logic [15:0] pix_h0_r;
  logic [15:0] pix_h1_r;
  logic [3:0]  pix_mask_t;
  logic [3:0]  pix_mask_r;
  logic [31:0] pix_shift;
  logic [7:0]  pix_quant;
  logic [5:0]  pix_scale;

  trc_lane_front u_front (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .lane_edge      (lane_edge),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .west_in_data   (west_in_data),
    .west_in_line   (west_in_line),
    .west_in_valid  (west_in_valid),
    .east_in_data   (east_in_data),
    .east_in_line   (east_in_line),
    .east_in_valid  (east_in_valid),
    .west_out_data  (west_out_data),
    .west_out_line  (west_out_line),
    .west_out_valid (west_out_valid),
    .east_out_data  (east_out_data),
    .east_out_line  (east_out_line),
    .east_out_valid (east_out_valid),
    .shift_valid    (shift_valid_q),
    .shift_data     (shift_data_q),
    .cfg_init_shift (cfg_init_shift_q),
    .cfg_quant      (cfg_quant_q),
    .cfg_scale      (cfg_scale_q),
    .swath_start    (swath_start),
    .swath_start_id (swath_start_id),
    .sync_error     (sync_error),
    .line_error     (line_error),
    .pix_valid      (pix_valid),
    .pix_swath_id   (pix_swath_id),
    .pix_line       (pix_line),
    .pix_word       (pix_word),
    .pix_last       (pix_last),
    .pix_eos        (pix_eos),
    .pix_aref_t     (pix_aref_t),
    .pix_aref_r     (pix_aref_r),
    .pix_test_t     (pix_test_t),
    .pix_test_r     (pix_test_r),
    .pix_h0_t       (pix_h0_t),
    .pix_h1_t       (pix_h1_t),
    .pix_h0_r       (pix_h0_r),
    .pix_h1_r       (pix_h1_r),
    .pix_mask_t     (pix_mask_t),
    .pix_mask_r     (pix_mask_r),
    .pix_shift      (pix_shift),
    .pix_quant      (pix_quant),
    .pix_scale      (pix_scale)
  );

  // DIFFERENCE AND GRADIENT SUMS
  logic [63:0] abs_error_t;
  logic [63:0] abs_error_r;

  trc_diff u_diff (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_word    (pix_word),
    .pix_last    (pix_last),
    .pix_aref_t  (pix_aref_t),
    .pix_aref_r  (pix_aref_r),
    .pix_test_t  (pix_test_t),
    .pix_test_r  (pix_test_r),
    .pix_h0_t    (pix_h0_t),
    .pix_h1_t    (pix_h1_t),
    .pix_h0_r    (pix_h0_r),
    .pix_h1_r    (pix_h1_r),
    .pix_mask_t  (pix_mask_t),
    .pix_mask_r  (pix_mask_r),
    .pix_shift   (pix_shift),
    .abs_error_t (abs_error_t),
    .abs_error_r (abs_error_r),
    .grad_valid  (grad_valid),
    .grad_data   (grad_data)
  );

  // LOOKUP
  logic [31:0] tol_t;
  logic [31:0] tol_r;

  trc_lookup u_lookup (
    .clk         (clk),
    .rst         (rst_q),
    .scan_en     (scan_en),
    .pix_valid   (pix_valid),
    .pix_aref_t  (pix_aref_t),
    .pix_aref_r  (pix_aref_r),
    .pix_quant   (pix_quant),
    .table_write (lut_valid_q),
    .table_addr  (lut_addr_q),
    .table_data  (lut_data_q),
    .tol_t       (tol_t),
    .tol_r       (tol_r)
  );

  // COMPARE
  logic        rec_valid;
  logic        rec_eos;
  logic        rec_swath_id;
  logic [15:0] rec_line;
  logic [6:0]  rec_word;
  logic [7:0]  rec_mask;
  logic [15:0] rec_max;

  trc_compare u_compare (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .pix_valid    (pix_valid),
    .pix_eos      (pix_eos),
    .pix_swath_id (pix_swath_id),
    .pix_line     (pix_line),
    .pix_word     (pix_word),
    .pix_mask_t   (pix_mask_t),
    .pix_mask_r   (pix_mask_r),
    .pix_scale    (pix_scale),
    .abs_error_t  (abs_error_t),
    .abs_error_r  (abs_error_r),
    .tol_t        (tol_t),
    .tol_r        (tol_r),
    .rec_valid    (rec_valid),
    .rec_eos      (rec_eos),
    .rec_swath_id (rec_swath_id),
    .rec_line     (rec_line),
    .rec_word     (rec_word),
    .rec_mask     (rec_mask),
    .rec_max      (rec_max)
  );

  // RECORDS AND MARKERS
  trc_flag_compactor u_compactor (
    .clk            (clk),
    .rst            (rst_q),
    .scan_en        (scan_en),
    .swath_start    (swath_start),
    .swath_start_id (swath_start_id),
    .rec_valid      (rec_valid),
    .rec_eos        (rec_eos),
    .rec_swath_id   (rec_swath_id),
    .rec_line       (rec_line),
    .rec_word       (rec_word),
    .rec_mask       (rec_mask),
    .rec_max        (rec_max),
    .flag_ready     (flag_ready_q),
    .flag_release   (flag_release_q),
    .flag_valid     (flag_valid),
    .flag_data      (flag_data),
    .stat_busy      (stat_busy),
    .stat_skipped   (stat_skipped)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (rst_q) begin
      stat_sync_error <= 1'b0;
      stat_line_error <= 1'b0;
    end else begin
      stat_sync_error <= sync_error;
      stat_line_error <= line_error;
    end
  end

  // CHECKS
  eos_slot_empty: assert property (
    @(posedge clk) disable iff (rst_q !== 1'b0) !(pix_valid && pix_eos)
  );

  table_write_spacing: assert property (
    @(posedge clk) disable iff (rst_q !== 1'b0) !(lut_valid && lut_valid_q)
  );

endmodule
