// getafe-trc top: lanes, control, distribution, gradient reduction, drift loop and defect merge.
module trc_top #(
  parameter int NUM_LANES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hclk,
  input  logic                       hresetn,

  // STREAM INPUT
  input  logic [256*NUM_LANES-1:0]   s_axis_tdata,
  input  logic [NUM_LANES-1:0]       s_axis_tvalid,
  input  logic [NUM_LANES-1:0]       s_axis_tlast,
  input  logic [2*NUM_LANES-1:0]     s_axis_tuser,

  // DEFECT OUTPUT
  output logic [63:0]                m_axis_tdata,
  output logic                       m_axis_tvalid,
  output logic                       m_axis_tlast,
  input  logic                       m_axis_tready,

  // AHB-LITE SLAVE
  input  logic                       hsel,
  input  logic [15:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [2:0]                 hburst,
  input  logic [3:0]                 hprot,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic [31:0]                hrdata,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic                       irq,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [4*NUM_LANES+1:0]     scan_in,
  output logic [4*NUM_LANES+1:0]     scan_out
);

  localparam int WEST = NUM_LANES / 2;          // lanes 0 to WEST-1 flow east to the centre
  localparam int BUNDLE = 1 + 32 + 8 + 6 + 8 + 64;
  localparam int CENTRE_TAP = (3 * WEST + NUM_LANES - 1) / NUM_LANES;

  // CONTROL
  logic                 core_rst;
  logic                 ctrl_loop_enable;
  logic [1:0]           ctrl_gain;
  logic [31:0]          ctrl_min_energy;
  logic [31:0]          cfg_init_shift;
  logic [7:0]           cfg_quant;
  logic [5:0]           cfg_scale;
  logic [NUM_LANES-1:0] lut_valid;
  logic [7:0]           lut_addr;
  logic [63:0]          lut_data;
  logic                 swath_busy;
  logic                 ev_record_sent;
  logic                 ev_trailer;
  logic [31:0]          ev_trailer_drops;
  logic                 ev_sync_error;
  logic                 ev_line_error;
  logic                 ev_skipped;
  logic                 shift_meas_valid;
  logic [31:0]          shift_meas;

  // DISTRIBUTION
  logic [BUNDLE-1:0]    spine [4];
  logic [BUNDLE-1:0]    lane_bundle [NUM_LANES];
  logic                 centre_rst;

  // CENTRE
  logic                 centre_lane_first;
  logic                 swath_first;
  logic [34:0]          loop_offered;
  logic                 loop_enable;
  logic [1:0]           loop_gain;
  logic [31:0]          min_energy;
  logic [3:0]           drift_shift_valid;
  logic [31:0]          drift_shift_data;
  logic                 drift_meas_valid;
  logic [31:0]          drift_meas;
  logic                 merge_west_ready;
  logic                 merge_east_ready;
  logic                 release_pulse;
  logic                 centre_record_sent;
  logic                 centre_trailer;
  logic [31:0]          centre_trailer_drops;

  // LANE PORTS
  logic [NUM_LANES-1:0] lane_rst;
  logic [NUM_LANES-1:0] lane_lut_valid;
  logic [7:0]           lane_lut_addr [NUM_LANES];
  logic [63:0]          lane_lut_data [NUM_LANES];
  logic [31:0]          lane_init_shift [NUM_LANES];
  logic [7:0]           lane_quant [NUM_LANES];
  logic [5:0]           lane_scale [NUM_LANES];
  logic [NUM_LANES-1:0] lane_release;
  logic [3:0]           lane_shift_valid [NUM_LANES];
  logic [31:0]          lane_shift_data [NUM_LANES];
  logic [NUM_LANES-1:0] lane_grad_valid;
  logic [63:0]          lane_grad_data [NUM_LANES];
  logic [NUM_LANES-1:0] lane_flag_valid;
  logic [47:0]          lane_flag_data [NUM_LANES];
  logic [NUM_LANES-1:0] lane_flag_ready;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_sync_error;
  logic [NUM_LANES-1:0] lane_line_error;
  logic [NUM_LANES-1:0] lane_skipped;

  // HALO
  logic [95:0]          halo_west_data [NUM_LANES];
  logic [15:0]          halo_west_line [NUM_LANES];
  logic [NUM_LANES-1:0] halo_west_valid;
  logic [95:0]          halo_east_data [NUM_LANES];
  logic [15:0]          halo_east_line [NUM_LANES];
  logic [NUM_LANES-1:0] halo_east_valid;
  logic [95:0]          west_in_data [NUM_LANES];
  logic [15:0]          west_in_line [NUM_LANES];
  logic [NUM_LANES-1:0] west_in_valid;
  logic [95:0]          east_in_data [NUM_LANES];
  logic [15:0]          east_in_line [NUM_LANES];
  logic [NUM_LANES-1:0] east_in_valid;

  // STRIP CHAINS
  logic [NUM_LANES-1:0] grad_valid;
  logic [47:0]          grad_data [NUM_LANES];
  logic [NUM_LANES-1:0] merge_valid;
  logic [50:0]          merge_data [NUM_LANES];
  logic [NUM_LANES-1:0] merge_ready;
  logic [3:0]           status [NUM_LANES];

  // CONTROL BLOCK
  trc_control #(
    .NUM_LANES (NUM_LANES)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .scan_en          (scan_en),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hburst           (hburst),
    .hprot            (hprot),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .irq              (irq),
    .core_rst         (core_rst),
    .ctrl_loop_enable (ctrl_loop_enable),
    .ctrl_gain        (ctrl_gain),
    .ctrl_min_energy  (ctrl_min_energy),
    .cfg_init_shift   (cfg_init_shift),
    .cfg_quant        (cfg_quant),
    .cfg_scale        (cfg_scale),
    .lut_valid        (lut_valid),
    .lut_addr         (lut_addr),
    .lut_data         (lut_data),
    .swath_busy       (swath_busy),
    .lane0_busy       (lane_busy[0]),
    .ev_record_sent   (ev_record_sent),
    .ev_trailer       (ev_trailer),
    .ev_trailer_drops (ev_trailer_drops),
    .ev_sync_error    (ev_sync_error),
    .ev_line_error    (ev_line_error),
    .ev_skipped       (ev_skipped),
    .shift_meas_valid (shift_meas_valid),
    .shift_meas       (shift_meas)
  );

  // DISTRIBUTION SPINE
  // The core reset, control values and table words run east from the
  // control block through three slices. Each lane taps the slice nearest to
  // it and pads the rest, so every lane sees exactly three registers and one
  // copy of the bundle runs along the strip.
  assign spine[0] = {core_rst, cfg_init_shift, cfg_quant, cfg_scale, lut_addr, lut_data};

  for (genvar k = 1; k < 4; k++) begin : g_spine
    trc_pipe #(
      .WIDTH (BUNDLE)
    ) u_slice (
      .clk (clk),
      .rst (1'b0),
      .d   (spine[k-1]),
      .q   (spine[k])
    );
  end

  // CENTRE RESET
  if (CENTRE_TAP < 3) begin : g_centre_pad
    trc_pipe #(
      .DEPTH (3 - CENTRE_TAP)
    ) u_pad (
      .clk (clk),
      .rst (1'b0),
      .d   (spine[CENTRE_TAP][BUNDLE-1]),
      .q   (centre_rst)
    );
  end else begin : g_centre_direct
    assign centre_rst = spine[3][BUNDLE-1];
  end

  // LOOP SETTINGS
  // The centre takes its loop settings at the tuser[0] beat of the lane east
  // of it, whose stream enters below the centre, since every lane carries the
  // same pattern. The settings reach it through five registers and the beat
  // through two, so the centre takes the shadows as they stood three cycles
  // before the beat, as every lane does through the spine and its own input
  // register.
  always_ff @(posedge clk) begin
    centre_lane_first <= s_axis_tvalid[WEST] && s_axis_tuser[2*WEST];
  end

  trc_pipe u_swath_first (
    .clk (clk),
    .rst (1'b0),
    .d   (centre_lane_first),
    .q   (swath_first)
  );

  trc_pipe #(
    .WIDTH (35),
    .DEPTH (5)
  ) u_loop_control (
    .clk (clk),
    .rst (1'b0),
    .d   ({ctrl_loop_enable, ctrl_gain, ctrl_min_energy}),
    .q   (loop_offered)
  );

  trc_gated_register #(
    .WIDTH       (35),
    .RESET_VALUE ({1'b1, 2'd2, 32'h0000_0400})
  ) u_loop_settings (
    .clk      (clk),
    .rst      (centre_rst),
    .scan_en  (scan_en),
    .load     (swath_first),
    .data_in  (loop_offered),
    .data_out ({loop_enable, loop_gain, min_energy})
  );

  // DRIFT LOOP
  trc_drift_loop u_drift_loop (
    .clk              (clk),
    .rst              (centre_rst),
    .scan_en          (scan_en),
    .ctrl_loop_enable (loop_enable),
    .ctrl_gain        (loop_gain),
    .ctrl_min_energy  (min_energy),
    .west_valid       (grad_valid[WEST-1]),
    .west_data        (grad_data[WEST-1]),
    .east_valid       (grad_valid[WEST]),
    .east_data        (grad_data[WEST]),
    .shift_valid      (drift_shift_valid),
    .shift_data       (drift_shift_data),
    .shift_meas_valid (drift_meas_valid),
    .shift_meas       (drift_meas)
  );

  // DEFECT MERGE
  trc_merge_centre #(
    .NUM_LANES (NUM_LANES)
  ) u_merge_centre (
    .clk              (clk),
    .rst              (centre_rst),
    .scan_en          (scan_en),
    .west_valid       (merge_valid[WEST-1]),
    .west_data        (merge_data[WEST-1]),
    .west_ready       (merge_west_ready),
    .east_valid       (merge_valid[WEST]),
    .east_data        (merge_data[WEST]),
    .east_ready       (merge_east_ready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .flag_release     (release_pulse),
    .ev_record_sent   (centre_record_sent),
    .ev_trailer       (centre_trailer),
    .ev_trailer_drops (centre_trailer_drops)
  );

  // EVENTS TO THE CONTROL BLOCK
  // One slice halfway along the strip, as for the control values. The slice
  // has no reset, so that the counters see every transfer made before a core
  // reset.
  trc_pipe #(
    .WIDTH (3)
  ) u_event_pulses (
    .clk (clk),
    .rst (1'b0),
    .d   ({centre_record_sent, centre_trailer, drift_meas_valid}),
    .q   ({ev_record_sent, ev_trailer, shift_meas_valid})
  );

  trc_pipe #(
    .WIDTH (64)
  ) u_event_values (
    .clk (clk),
    .rst (1'b0),
    .d   ({centre_trailer_drops, drift_meas}),
    .q   ({ev_trailer_drops, shift_meas})
  );

  // STATUS
  assign swath_busy = status[0][0];
  assign ev_sync_error = status[0][1];
  assign ev_line_error = status[0][2];
  assign ev_skipped = status[0][3];

  // TOP SCAN CHAINS
  assign scan_out[4*NUM_LANES+1:4*NUM_LANES] = 2'b00;

  // LANES
  // Lanes 5 to 7 depend on NUM_LANES, so their instances sit in generate
  // blocks and their netlist paths carry the block name (g_lane_5.u_lane_5).
  trc_lane u_lane_0 (
    .clk             (clk),
    .rst             (lane_rst[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .lane_edge       (2'b01),
    .s_axis_tdata    (s_axis_tdata[255:0]),
    .s_axis_tvalid   (s_axis_tvalid[0]),
    .s_axis_tlast    (s_axis_tlast[0]),
    .s_axis_tuser    (s_axis_tuser[1:0]),
    .west_out_data   (halo_west_data[0]),
    .west_out_line   (halo_west_line[0]),
    .west_out_valid  (halo_west_valid[0]),
    .east_out_data   (halo_east_data[0]),
    .east_out_line   (halo_east_line[0]),
    .east_out_valid  (halo_east_valid[0]),
    .west_in_data    (west_in_data[0]),
    .west_in_line    (west_in_line[0]),
    .west_in_valid   (west_in_valid[0]),
    .east_in_data    (east_in_data[0]),
    .east_in_line    (east_in_line[0]),
    .east_in_valid   (east_in_valid[0]),
    .shift_valid     (lane_shift_valid[0]),
    .shift_data      (lane_shift_data[0]),
    .grad_valid      (lane_grad_valid[0]),
    .grad_data       (lane_grad_data[0]),
    .flag_valid      (lane_flag_valid[0]),
    .flag_data       (lane_flag_data[0]),
    .flag_ready      (lane_flag_ready[0]),
    .flag_release    (lane_release[0]),
    .lut_valid       (lane_lut_valid[0]),
    .lut_addr        (lane_lut_addr[0]),
    .lut_data        (lane_lut_data[0]),
    .cfg_init_shift  (lane_init_shift[0]),
    .cfg_quant       (lane_quant[0]),
    .cfg_scale       (lane_scale[0]),
    .stat_busy       (lane_busy[0]),
    .stat_sync_error (lane_sync_error[0]),
    .stat_line_error (lane_line_error[0]),
    .stat_skipped    (lane_skipped[0])
  );

  trc_lane u_lane_1 (
    .clk             (clk),
    .rst             (lane_rst[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .lane_edge       (2'b00),
    .s_axis_tdata    (s_axis_tdata[511:256]),
    .s_axis_tvalid   (s_axis_tvalid[1]),
    .s_axis_tlast    (s_axis_tlast[1]),
    .s_axis_tuser    (s_axis_tuser[3:2]),
    .west_out_data   (halo_west_data[1]),
    .west_out_line   (halo_west_line[1]),
    .west_out_valid  (halo_west_valid[1]),
    .east_out_data   (halo_east_data[1]),
    .east_out_line   (halo_east_line[1]),
    .east_out_valid  (halo_east_valid[1]),
    .west_in_data    (west_in_data[1]),
    .west_in_line    (west_in_line[1]),
    .west_in_valid   (west_in_valid[1]),
    .east_in_data    (east_in_data[1]),
    .east_in_line    (east_in_line[1]),
    .east_in_valid   (east_in_valid[1]),
    .shift_valid     (lane_shift_valid[1]),
    .shift_data      (lane_shift_data[1]),
    .grad_valid      (lane_grad_valid[1]),
    .grad_data       (lane_grad_data[1]),
    .flag_valid      (lane_flag_valid[1]),
    .flag_data       (lane_flag_data[1]),
    .flag_ready      (lane_flag_ready[1]),
    .flag_release    (lane_release[1]),
    .lut_valid       (lane_lut_valid[1]),
    .lut_addr        (lane_lut_addr[1]),
    .lut_data        (lane_lut_data[1]),
    .cfg_init_shift  (lane_init_shift[1]),
    .cfg_quant       (lane_quant[1]),
    .cfg_scale       (lane_scale[1]),
    .stat_busy       (lane_busy[1]),
    .stat_sync_error (lane_sync_error[1]),
    .stat_line_error (lane_line_error[1]),
    .stat_skipped    (lane_skipped[1])
  );

  trc_lane u_lane_2 (
    .clk             (clk),
    .rst             (lane_rst[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lane_edge       (2'b00),
    .s_axis_tdata    (s_axis_tdata[767:512]),
    .s_axis_tvalid   (s_axis_tvalid[2]),
    .s_axis_tlast    (s_axis_tlast[2]),
    .s_axis_tuser    (s_axis_tuser[5:4]),
    .west_out_data   (halo_west_data[2]),
    .west_out_line   (halo_west_line[2]),
    .west_out_valid  (halo_west_valid[2]),
    .east_out_data   (halo_east_data[2]),
    .east_out_line   (halo_east_line[2]),
    .east_out_valid  (halo_east_valid[2]),
    .west_in_data    (west_in_data[2]),
    .west_in_line    (west_in_line[2]),
    .west_in_valid   (west_in_valid[2]),
    .east_in_data    (east_in_data[2]),
    .east_in_line    (east_in_line[2]),
    .east_in_valid   (east_in_valid[2]),
    .shift_valid     (lane_shift_valid[2]),
    .shift_data      (lane_shift_data[2]),
    .grad_valid      (lane_grad_valid[2]),
    .grad_data       (lane_grad_data[2]),
    .flag_valid      (lane_flag_valid[2]),
    .flag_data       (lane_flag_data[2]),
    .flag_ready      (lane_flag_ready[2]),
    .flag_release    (lane_release[2]),
    .lut_valid       (lane_lut_valid[2]),
    .lut_addr        (lane_lut_addr[2]),
    .lut_data        (lane_lut_data[2]),
    .cfg_init_shift  (lane_init_shift[2]),
    .cfg_quant       (lane_quant[2]),
    .cfg_scale       (lane_scale[2]),
    .stat_busy       (lane_busy[2]),
    .stat_sync_error (lane_sync_error[2]),
    .stat_line_error (lane_line_error[2]),
    .stat_skipped    (lane_skipped[2])
  );

  trc_lane u_lane_3 (
    .clk             (clk),
    .rst             (lane_rst[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lane_edge       (2'b00),
    .s_axis_tdata    (s_axis_tdata[1023:768]),
    .s_axis_tvalid   (s_axis_tvalid[3]),
    .s_axis_tlast    (s_axis_tlast[3]),
    .s_axis_tuser    (s_axis_tuser[7:6]),
    .west_out_data   (halo_west_data[3]),
    .west_out_line   (halo_west_line[3]),
    .west_out_valid  (halo_west_valid[3]),
    .east_out_data   (halo_east_data[3]),
    .east_out_line   (halo_east_line[3]),
    .east_out_valid  (halo_east_valid[3]),
    .west_in_data    (west_in_data[3]),
    .west_in_line    (west_in_line[3]),
    .west_in_valid   (west_in_valid[3]),
    .east_in_data    (east_in_data[3]),
    .east_in_line    (east_in_line[3]),
    .east_in_valid   (east_in_valid[3]),
    .shift_valid     (lane_shift_valid[3]),
    .shift_data      (lane_shift_data[3]),
    .grad_valid      (lane_grad_valid[3]),
    .grad_data       (lane_grad_data[3]),
    .flag_valid      (lane_flag_valid[3]),
    .flag_data       (lane_flag_data[3]),
    .flag_ready      (lane_flag_ready[3]),
    .flag_release    (lane_release[3]),
    .lut_valid       (lane_lut_valid[3]),
    .lut_addr        (lane_lut_addr[3]),
    .lut_data        (lane_lut_data[3]),
    .cfg_init_shift  (lane_init_shift[3]),
    .cfg_quant       (lane_quant[3]),
    .cfg_scale       (lane_scale[3]),
    .stat_busy       (lane_busy[3]),
    .stat_sync_error (lane_sync_error[3]),
    .stat_line_error (lane_line_error[3]),
    .stat_skipped    (lane_skipped[3])
  );

  trc_lane u_lane_4 (
    .clk             (clk),
    .rst             (lane_rst[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .lane_edge       ({NUM_LANES == 5, 1'b0}),
    .s_axis_tdata    (s_axis_tdata[1279:1024]),
    .s_axis_tvalid   (s_axis_tvalid[4]),
    .s_axis_tlast    (s_axis_tlast[4]),
    .s_axis_tuser    (s_axis_tuser[9:8]),
    .west_out_data   (halo_west_data[4]),
    .west_out_line   (halo_west_line[4]),
    .west_out_valid  (halo_west_valid[4]),
    .east_out_data   (halo_east_data[4]),
    .east_out_line   (halo_east_line[4]),
    .east_out_valid  (halo_east_valid[4]),
    .west_in_data    (west_in_data[4]),
    .west_in_line    (west_in_line[4]),
    .west_in_valid   (west_in_valid[4]),
    .east_in_data    (east_in_data[4]),
    .east_in_line    (east_in_line[4]),
    .east_in_valid   (east_in_valid[4]),
    .shift_valid     (lane_shift_valid[4]),
    .shift_data      (lane_shift_data[4]),
    .grad_valid      (lane_grad_valid[4]),
    .grad_data       (lane_grad_data[4]),
    .flag_valid      (lane_flag_valid[4]),
    .flag_data       (lane_flag_data[4]),
    .flag_ready      (lane_flag_ready[4]),
    .flag_release    (lane_release[4]),
    .lut_valid       (lane_lut_valid[4]),
    .lut_addr        (lane_lut_addr[4]),
    .lut_data        (lane_lut_data[4]),
    .cfg_init_shift  (lane_init_shift[4]),
    .cfg_quant       (lane_quant[4]),
    .cfg_scale       (lane_scale[4]),
    .stat_busy       (lane_busy[4]),
    .stat_sync_error (lane_sync_error[4]),
    .stat_line_error (lane_line_error[4]),
    .stat_skipped    (lane_skipped[4])
  );

  if (NUM_LANES > 5) begin : g_lane_5
    trc_lane u_lane_5 (
      .clk             (clk),
      .rst             (lane_rst[5]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[23:20]),
      .scan_out        (scan_out[23:20]),
      .lane_edge       ({NUM_LANES == 6, 1'b0}),
      .s_axis_tdata    (s_axis_tdata[1535:1280]),
      .s_axis_tvalid   (s_axis_tvalid[5]),
      .s_axis_tlast    (s_axis_tlast[5]),
      .s_axis_tuser    (s_axis_tuser[11:10]),
      .west_out_data   (halo_west_data[5]),
      .west_out_line   (halo_west_line[5]),
      .west_out_valid  (halo_west_valid[5]),
      .east_out_data   (halo_east_data[5]),
      .east_out_line   (halo_east_line[5]),
      .east_out_valid  (halo_east_valid[5]),
      .west_in_data    (west_in_data[5]),
      .west_in_line    (west_in_line[5]),
      .west_in_valid   (west_in_valid[5]),
      .east_in_data    (east_in_data[5]),
      .east_in_line    (east_in_line[5]),
      .east_in_valid   (east_in_valid[5]),
      .shift_valid     (lane_shift_valid[5]),
      .shift_data      (lane_shift_data[5]),
      .grad_valid      (lane_grad_valid[5]),
      .grad_data       (lane_grad_data[5]),
      .flag_valid      (lane_flag_valid[5]),
      .flag_data       (lane_flag_data[5]),
      .flag_ready      (lane_flag_ready[5]),
      .flag_release    (lane_release[5]),
      .lut_valid       (lane_lut_valid[5]),
      .lut_addr        (lane_lut_addr[5]),
      .lut_data        (lane_lut_data[5]),
      .cfg_init_shift  (lane_init_shift[5]),
      .cfg_quant       (lane_quant[5]),
      .cfg_scale       (lane_scale[5]),
      .stat_busy       (lane_busy[5]),
      .stat_sync_error (lane_sync_error[5]),
      .stat_line_error (lane_line_error[5]),
      .stat_skipped    (lane_skipped[5])
    );
  end

  if (NUM_LANES > 6) begin : g_lane_6
    trc_lane u_lane_6 (
      .clk             (clk),
      .rst             (lane_rst[6]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[27:24]),
      .scan_out        (scan_out[27:24]),
      .lane_edge       ({NUM_LANES == 7, 1'b0}),
      .s_axis_tdata    (s_axis_tdata[1791:1536]),
      .s_axis_tvalid   (s_axis_tvalid[6]),
      .s_axis_tlast    (s_axis_tlast[6]),
      .s_axis_tuser    (s_axis_tuser[13:12]),
      .west_out_data   (halo_west_data[6]),
      .west_out_line   (halo_west_line[6]),
      .west_out_valid  (halo_west_valid[6]),
      .east_out_data   (halo_east_data[6]),
      .east_out_line   (halo_east_line[6]),
      .east_out_valid  (halo_east_valid[6]),
      .west_in_data    (west_in_data[6]),
      .west_in_line    (west_in_line[6]),
      .west_in_valid   (west_in_valid[6]),
      .east_in_data    (east_in_data[6]),
      .east_in_line    (east_in_line[6]),
      .east_in_valid   (east_in_valid[6]),
      .shift_valid     (lane_shift_valid[6]),
      .shift_data      (lane_shift_data[6]),
      .grad_valid      (lane_grad_valid[6]),
      .grad_data       (lane_grad_data[6]),
      .flag_valid      (lane_flag_valid[6]),
      .flag_data       (lane_flag_data[6]),
      .flag_ready      (lane_flag_ready[6]),
      .flag_release    (lane_release[6]),
      .lut_valid       (lane_lut_valid[6]),
      .lut_addr        (lane_lut_addr[6]),
      .lut_data        (lane_lut_data[6]),
      .cfg_init_shift  (lane_init_shift[6]),
      .cfg_quant       (lane_quant[6]),
      .cfg_scale       (lane_scale[6]),
      .stat_busy       (lane_busy[6]),
      .stat_sync_error (lane_sync_error[6]),
      .stat_line_error (lane_line_error[6]),
      .stat_skipped    (lane_skipped[6])
    );
  end

  if (NUM_LANES > 7) begin : g_lane_7
    trc_lane u_lane_7 (
      .clk             (clk),
      .rst             (lane_rst[7]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[31:28]),
      .scan_out        (scan_out[31:28]),
      .lane_edge       ({NUM_LANES == 8, 1'b0}),
      .s_axis_tdata    (s_axis_tdata[2047:1792]),
      .s_axis_tvalid   (s_axis_tvalid[7]),
      .s_axis_tlast    (s_axis_tlast[7]),
      .s_axis_tuser    (s_axis_tuser[15:14]),
      .west_out_data   (halo_west_data[7]),
      .west_out_line   (halo_west_line[7]),
      .west_out_valid  (halo_west_valid[7]),
      .east_out_data   (halo_east_data[7]),
      .east_out_line   (halo_east_line[7]),
      .east_out_valid  (halo_east_valid[7]),
      .west_in_data    (west_in_data[7]),
      .west_in_line    (west_in_line[7]),
      .west_in_valid   (west_in_valid[7]),
      .east_in_data    (east_in_data[7]),
      .east_in_line    (east_in_line[7]),
      .east_in_valid   (east_in_valid[7]),
      .shift_valid     (lane_shift_valid[7]),
      .shift_data      (lane_shift_data[7]),
      .grad_valid      (lane_grad_valid[7]),
      .grad_data       (lane_grad_data[7]),
      .flag_valid      (lane_flag_valid[7]),
      .flag_data       (lane_flag_data[7]),
      .flag_ready      (lane_flag_ready[7]),
      .flag_release    (lane_release[7]),
      .lut_valid       (lane_lut_valid[7]),
      .lut_addr        (lane_lut_addr[7]),
      .lut_data        (lane_lut_data[7]),
      .cfg_init_shift  (lane_init_shift[7]),
      .cfg_quant       (lane_quant[7]),
      .cfg_scale       (lane_scale[7]),
      .stat_busy       (lane_busy[7]),
      .stat_sync_error (lane_sync_error[7]),
      .stat_line_error (lane_line_error[7]),
      .stat_skipped    (lane_skipped[7])
    );
  end

  // LANE HOPS
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_hop
    localparam int TAP = (3 * (i + 1) + NUM_LANES - 1) / NUM_LANES;
    localparam bit IS_WEST = i < WEST;
    localparam bit IS_OUTER = i == 0 || i == NUM_LANES - 1;
    localparam int INNER = IS_WEST ? i + 1 : i - 1;
    localparam int OUTER = IS_WEST ? i - 1 : i + 1;
    localparam int DEPTH_TO_CENTRE = IS_WEST ? WEST - 1 - i : i - WEST;
    localparam int DELAY = 1 + (IS_WEST ? i + (NUM_LANES - 2 * WEST) : NUM_LANES - 1 - i);

    logic        grad_in_valid;
    logic [47:0] grad_in_data;
    logic        merge_up_valid;
    logic [50:0] merge_up_data;
    logic        merge_down_ready;
    logic [3:0]  shift_in_valid;
    logic [31:0] shift_in_data;
    logic [3:0]  status_in;
    logic        status_tail;

    // DISTRIBUTION TAP
    if (TAP < 3) begin : g_pad
      trc_pipe #(
        .WIDTH (BUNDLE),
        .DEPTH (3 - TAP)
      ) u_pad (
        .clk (clk),
        .rst (1'b0),
        .d   (spine[TAP]),
        .q   (lane_bundle[i])
      );
    end else begin : g_direct
      assign lane_bundle[i] = spine[3];
    end

    assign lane_rst[i] = lane_bundle[i][BUNDLE-1];
    assign lane_init_shift[i] = lane_bundle[i][117:86];
    assign lane_quant[i] = lane_bundle[i][85:78];
    assign lane_scale[i] = lane_bundle[i][77:72];
    assign lane_lut_addr[i] = lane_bundle[i][71:64];
    assign lane_lut_data[i] = lane_bundle[i][63:0];

    trc_pipe #(
      .DEPTH (3)
    ) u_table_write (
      .clk (clk),
      .rst (1'b0),
      .d   (lut_valid[i]),
      .q   (lane_lut_valid[i])
    );

    // RELEASE
    trc_pipe #(
      .DEPTH (3),
      .RESET (1'b1)
    ) u_release (
      .clk (clk),
      .rst (centre_rst),
      .d   (release_pulse),
      .q   (lane_release[i])
    );

    // HALO LINKS
    if (i == 0) begin : g_west_end
      assign west_in_data[i] = '0;
      assign west_in_line[i] = '0;
      assign west_in_valid[i] = 1'b0;
    end else begin : g_west_link
      assign west_in_data[i] = halo_east_data[i-1];
      assign west_in_line[i] = halo_east_line[i-1];
      assign west_in_valid[i] = halo_east_valid[i-1];
    end

    if (i == NUM_LANES - 1) begin : g_east_end
      assign east_in_data[i] = '0;
      assign east_in_line[i] = '0;
      assign east_in_valid[i] = 1'b0;
    end else begin : g_east_link
      assign east_in_data[i] = halo_west_data[i+1];
      assign east_in_line[i] = halo_west_line[i+1];
      assign east_in_valid[i] = halo_west_valid[i+1];
    end

    // GRADIENT REDUCTION
    if (IS_OUTER) begin : g_grad_head
      assign grad_in_valid = 1'b0;
      assign grad_in_data = '0;
    end else begin : g_grad_link
      assign grad_in_valid = grad_valid[OUTER];
      assign grad_in_data = grad_data[OUTER];
    end

    trc_grad_hop #(
      .DELAY (DELAY)
    ) u_grad_hop (
      .clk        (clk),
      .rst        (lane_rst[i]),
      .grad_valid (lane_grad_valid[i]),
      .grad_data  (lane_grad_data[i]),
      .in_valid   (grad_in_valid),
      .in_data    (grad_in_data),
      .out_valid  (grad_valid[i]),
      .out_data   (grad_data[i])
    );

    // DEFECT MERGE
    if (IS_OUTER) begin : g_merge_head
      assign merge_up_valid = 1'b0;
      assign merge_up_data = '0;
    end else begin : g_merge_link
      assign merge_up_valid = merge_valid[OUTER];
      assign merge_up_data = merge_data[OUTER];
    end

    if (DEPTH_TO_CENTRE == 0) begin : g_merge_centre
      assign merge_down_ready = IS_WEST ? merge_west_ready : merge_east_ready;
    end else begin : g_merge_inner
      assign merge_down_ready = merge_ready[INNER];
    end

    trc_merge_hop #(
      .UPSTREAM (!IS_OUTER)
    ) u_merge_hop (
      .clk        (clk),
      .rst        (lane_rst[i]),
      .scan_en    (scan_en),
      .lane_index (3'(i)),
      .flag_valid (lane_flag_valid[i]),
      .flag_data  (lane_flag_data[i]),
      .flag_ready (lane_flag_ready[i]),
      .up_valid   (merge_up_valid),
      .up_data    (merge_up_data),
      .up_ready   (merge_ready[i]),
      .down_valid (merge_valid[i]),
      .down_data  (merge_data[i]),
      .down_ready (merge_down_ready)
    );

    // SHIFT BROADCAST
    if (DEPTH_TO_CENTRE == 0) begin : g_shift_centre
      assign shift_in_valid = drift_shift_valid;
      assign shift_in_data = drift_shift_data;
    end else begin : g_shift_link
      assign shift_in_valid = lane_shift_valid[INNER];
      assign shift_in_data = lane_shift_data[INNER];
    end

    trc_pipe #(
      .WIDTH (4),
      .RESET (1'b1)
    ) u_shift_valid (
      .clk (clk),
      .rst (lane_rst[i]),
      .d   (shift_in_valid),
      .q   (lane_shift_valid[i])
    );

    trc_pipe #(
      .WIDTH (32)
    ) u_shift_data (
      .clk (clk),
      .rst (1'b0),
      .d   (shift_in_data),
      .q   (lane_shift_data[i])
    );

    // STATUS
    if (i == NUM_LANES - 1) begin : g_status_end
      assign status_in = '0;
    end else begin : g_status_link
      assign status_in = status[i+1];
    end

    // The lane leaves reset one cycle after the hop, so the chain stays clear
    // for one more cycle to keep an event from before its reset out.
    always_ff @(posedge clk) begin
      status_tail <= lane_rst[i];
    end

    always_ff @(posedge clk) begin
      if (lane_rst[i] || status_tail) begin
        status[i] <= '0;
      end else begin
        status[i] <= status_in | {lane_skipped[i], lane_line_error[i], lane_sync_error[i], lane_busy[i]};
      end
    end
  end

endmodule
