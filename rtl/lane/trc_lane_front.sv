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

endmodule
