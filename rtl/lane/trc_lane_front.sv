// Lane front end: input register, line stores, halo exchange, window and interpolator.
module trc_lane_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [1:0]   lane_edge,

  // STREAM PORTS (raw, registered here)
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,

  // HALO PORTS (registered here on both sides)
  input  logic [95:0]  west_in_data,
  input  logic [15:0]  west_in_line,
  input  logic         west_in_valid,
  input  logic [95:0]  east_in_data,
  input  logic [15:0]  east_in_line,
  input  logic         east_in_valid,
  output logic [95:0]  west_out_data,
  output logic [15:0]  west_out_line,
  output logic         west_out_valid,
  output logic [95:0]  east_out_data,
  output logic [15:0]  east_out_line,
  output logic         east_out_valid,

  // CONTROL (already registered at the lane boundary)
  input  logic [3:0]   shift_valid,
  input  logic [31:0]  shift_data,
  input  logic [31:0]  cfg_init_shift,
  input  logic [7:0]   cfg_quant,
  input  logic [5:0]   cfg_scale,

  // EVENTS
  output logic         swath_start,      // a tuser[0] beat was taken
  output logic         swath_start_id,   // swath id of the new swath
  output logic         sync_error,       // pulse
  output logic         line_error,       // pulse

  // ALIGNED PIXEL STREAM
  output logic         pix_valid,
  output logic         pix_swath_id,
  output logic [15:0]  pix_line,         // centre line c
  output logic [6:0]   pix_word,
  output logic         pix_last,         // word 127 of the line
  output logic         pix_eos,          // end of swath, after its last word, in a slot of its own
  output logic [63:0]  pix_aref_t,
  output logic [63:0]  pix_aref_r,
  output logic [63:0]  pix_test_t,
  output logic [63:0]  pix_test_r,
  output logic [15:0]  pix_h0_t,         // pixel 0 row interpolations
  output logic [15:0]  pix_h1_t,
  output logic [15:0]  pix_h0_r,
  output logic [15:0]  pix_h1_r,
  output logic [3:0]   pix_mask_t,
  output logic [3:0]   pix_mask_r,
  output logic [31:0]  pix_shift,        // shift applied to the line
  output logic [7:0]   pix_quant,        // swath's quantizer shifts
  output logic [5:0]   pix_scale         // swath's tolerance shifts
);

  // INPUT
  logic         beat_valid;
  logic         beat_end;
  logic [6:0]   beat_word;
  logic [15:0]  beat_line;
  logic [2:0]   beat_line_mod5;
  logic         beat_swath_id;
  logic [63:0]  beat_test_t;
  logic [63:0]  beat_ref_t;
  logic [63:0]  beat_test_r;
  logic [63:0]  beat_ref_r;
  logic [31:0]  staged_shift;
  logic [7:0]   swath_quant;
  logic [5:0]   swath_scale;

  trc_lane_input u_input (
    .clk            (clk),
    .rst            (rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .shift_valid    (shift_valid),
    .shift_data     (shift_data),
    .cfg_init_shift (cfg_init_shift),
    .cfg_quant      (cfg_quant),
    .cfg_scale      (cfg_scale),
    .beat_valid     (beat_valid),
    .beat_end       (beat_end),
    .beat_word      (beat_word),
    .beat_line      (beat_line),
    .beat_line_mod5 (beat_line_mod5),
    .beat_swath_id  (beat_swath_id),
    .beat_test_t    (beat_test_t),
    .beat_ref_t     (beat_ref_t),
    .beat_test_r    (beat_test_r),
    .beat_ref_r     (beat_ref_r),
    .swath_start    (swath_start),
    .swath_start_id (swath_start_id),
    .line_error     (line_error),
    .staged_shift   (staged_shift),
    .swath_quant    (swath_quant),
    .swath_scale    (swath_scale)
  );

  // HALO OUTPUTS
  logic [15:0] first_beat_line;          // line of the last beat 0
  logic [15:0] last_beat_line;           // line of the last beat 127

  always_ff @(posedge clk) begin
    if (rst) begin
      west_out_valid <= 1'b0;
      east_out_valid <= 1'b0;
      first_beat_line <= 16'd0;
      last_beat_line <= 16'd0;
    end else begin
      west_out_valid <= beat_valid & (beat_word == 7'd0);
      east_out_valid <= beat_valid & (beat_word == 7'd127);
      if (beat_valid & (beat_word == 7'd0)) begin
        first_beat_line <= beat_line;
      end
      if (beat_valid & (beat_word == 7'd127)) begin
        last_beat_line <= beat_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & (beat_word == 7'd0)) begin
      west_out_data <= {beat_ref_r[47:0], beat_ref_t[47:0]};
      west_out_line <= beat_line;
    end
    if (beat_valid & (beat_word == 7'd127)) begin
      east_out_data <= {beat_ref_r[63:16], beat_ref_t[63:16]};
      east_out_line <= beat_line;
    end
  end

  // STEP CONTROL
  logic [3:0]   read_enable;
  logic [6:0]   read_addr;
  logic         read_done;
  logic         step_shift;
  logic         step_valid;
  logic         step_eos;
  logic         step_first;
  logic         step_last;
  logic [6:0]   step_word;
  logic         step_swath_id;
  logic [5:0]   step_row_store;
  logic [8:0]   step_halo_slot;
  logic [47:0]  step_halo_line;
  logic [31:0]  line_shift;
  logic [15:0]  line_number;
  logic         east_write_hold;

  trc_step_control u_step (
    .clk             (clk),
    .rst             (rst),
    .beat_valid      (beat_valid),
    .beat_end        (beat_end),
    .beat_word       (beat_word),
    .beat_line       (beat_line),
    .beat_line_mod5  (beat_line_mod5),
    .beat_swath_id   (beat_swath_id),
    .staged_shift    (staged_shift),
    .read_enable     (read_enable),
    .read_addr       (read_addr),
    .read_done       (read_done),
    .step_shift      (step_shift),
    .step_valid      (step_valid),
    .step_eos        (step_eos),
    .step_first      (step_first),
    .step_last       (step_last),
    .step_word       (step_word),
    .step_swath_id   (step_swath_id),
    .step_row_store  (step_row_store),
    .step_halo_slot  (step_halo_slot),
    .step_halo_line  (step_halo_line),
    .line_shift      (line_shift),
    .line_number     (line_number),
    .east_write_hold (east_write_hold)
  );

  // REFERENCE RING
  logic [255:0] capture_t;
  logic [255:0] capture_r;

  trc_ref_ring u_ring (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_valid  (beat_valid),
    .write_store  (beat_line[1:0]),
    .write_addr   (beat_word),
    .write_data_t (beat_ref_t),
    .write_data_r (beat_ref_r),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_done    (read_done),
    .capture_t    (capture_t),
    .capture_r    (capture_r)
  );

  // TEST DELAY
  logic         window_valid;
  logic [63:0]  pair_test_t;
  logic [63:0]  pair_test_r;

  trc_test_delay u_test (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_word   (beat_word),
    .beat_line   (beat_line),
    .beat_test_t (beat_test_t),
    .beat_test_r (beat_test_r),
    .pop         (window_valid),
    .test_t      (pair_test_t),
    .test_r      (pair_test_r)
  );

  // HALO STORES
  logic [287:0] halo_west;
  logic [287:0] halo_east;
  logic         west_sync_error;
  logic         east_sync_error;

  trc_halo_store u_halo_west (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .has_neighbour (~lane_edge[0]),
    .in_valid      (west_in_valid),
    .in_line       (west_in_line),
    .in_data       (west_in_data),
    .own_line      (last_beat_line),
    .write_hold    (1'b0),
    .read_enable   (step_valid & step_first),
    .read_slot     (step_halo_slot),
    .read_line     (step_halo_line),
    .read_data     (halo_west),
    .sync_error    (west_sync_error)
  );

  trc_halo_store u_halo_east (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .has_neighbour (~lane_edge[1]),
    .in_valid      (east_in_valid),
    .in_line       (east_in_line),
    .in_data       (east_in_data),
    .own_line      (first_beat_line),
    .write_hold    (east_write_hold),
    .read_enable   (step_valid & step_last),
    .read_slot     (step_halo_slot),
    .read_line     (step_halo_line),
    .read_data     (halo_east),
    .sync_error    (east_sync_error)
  );

  assign sync_error = west_sync_error | east_sync_error;

  // WINDOW
  logic         pair_valid;
  logic         pair_eos;
  logic         pair_first;
  logic         pair_last;
  logic [6:0]   pair_word;
  logic         pair_swath_id;
  logic [63:0]  pair_a0_t;
  logic [63:0]  pair_b0_t;
  logic [63:0]  pair_a1_t;
  logic [63:0]  pair_b1_t;
  logic [63:0]  pair_a0_r;
  logic [63:0]  pair_b0_r;
  logic [63:0]  pair_a1_r;
  logic [63:0]  pair_b1_r;
  logic [3:0]   pair_mask_t;
  logic [3:0]   pair_mask_r;

  trc_window u_window (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lane_edge      (lane_edge),
    .step_shift     (step_shift),
    .step_valid     (step_valid),
    .step_eos       (step_eos),
    .step_first     (step_first),
    .step_last      (step_last),
    .step_word      (step_word),
    .step_swath_id  (step_swath_id),
    .step_row_store (step_row_store),
    .capture_t      (capture_t),
    .capture_r      (capture_r),
    .halo_west      (halo_west),
    .halo_east      (halo_east),
    .line_offset    ({line_shift[31], line_shift[24:22], line_shift[15], line_shift[8:6]}),
    .window_valid   (window_valid),
    .pair_valid     (pair_valid),
    .pair_eos       (pair_eos),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_word      (pair_word),
    .pair_swath_id  (pair_swath_id),
    .pair_a0_t      (pair_a0_t),
    .pair_b0_t      (pair_b0_t),
    .pair_a1_t      (pair_a1_t),
    .pair_b1_t      (pair_b1_t),
    .pair_a0_r      (pair_a0_r),
    .pair_b0_r      (pair_b0_r),
    .pair_a1_r      (pair_a1_r),
    .pair_b1_r      (pair_b1_r),
    .pair_mask_t    (pair_mask_t),
    .pair_mask_r    (pair_mask_r)
  );

  // INTERPOLATOR
  trc_interp u_interp (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_eos      (pair_eos),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_word     (pair_word),
    .pair_swath_id (pair_swath_id),
    .pair_a0_t     (pair_a0_t),
    .pair_b0_t     (pair_b0_t),
    .pair_a1_t     (pair_a1_t),
    .pair_b1_t     (pair_b1_t),
    .pair_a0_r     (pair_a0_r),
    .pair_b0_r     (pair_b0_r),
    .pair_a1_r     (pair_a1_r),
    .pair_b1_r     (pair_b1_r),
    .pair_mask_t   (pair_mask_t),
    .pair_mask_r   (pair_mask_r),
    .pair_test_t   (pair_test_t),
    .pair_test_r   (pair_test_r),
    .line_shift    (line_shift),
    .line_number   (line_number),
    .swath_quant   (swath_quant),
    .swath_scale   (swath_scale),
    .pix_valid     (pix_valid),
    .pix_swath_id  (pix_swath_id),
    .pix_line      (pix_line),
    .pix_word      (pix_word),
    .pix_last      (pix_last),
    .pix_eos       (pix_eos),
    .pix_aref_t    (pix_aref_t),
    .pix_aref_r    (pix_aref_r),
    .pix_test_t    (pix_test_t),
    .pix_test_r    (pix_test_r),
    .pix_h0_t      (pix_h0_t),
    .pix_h1_t      (pix_h1_t),
    .pix_h0_r      (pix_h0_r),
    .pix_h1_r      (pix_h1_r),
    .pix_mask_t    (pix_mask_t),
    .pix_mask_r    (pix_mask_r),
    .pix_shift     (pix_shift),
    .pix_quant     (pix_quant),
    .pix_scale     (pix_scale)
  );

endmodule
