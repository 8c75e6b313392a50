// Reset synchronizers, AHB-Lite slave, core-side registers and table writer.
module trc_control #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,

  // AHB-LITE SLAVE
  input  logic                 hsel,
  input  logic [15:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic                 irq,

  // CORE RESET, before distribution
  output logic                 core_rst,

  // CONTROL VALUES (core domain)
  output logic                 ctrl_loop_enable,
  output logic [1:0]           ctrl_gain,
  output logic [31:0]          ctrl_min_energy,
  output logic [31:0]          cfg_init_shift,   // as the lanes' shift_data
  output logic [7:0]           cfg_quant,
  output logic [5:0]           cfg_scale,

  // TABLE WRITES, before distribution
  output logic [NUM_LANES-1:0] lut_valid,
  output logic [7:0]           lut_addr,
  output logic [63:0]          lut_data,

  // ENGINE EVENTS AND STATE (core domain)
  input  logic                 swath_busy,       // any lane in a swath
  input  logic                 lane0_busy,
  input  logic                 ev_record_sent,   // a defect record left on m_axis
  input  logic                 ev_trailer,       // a trailer left on m_axis
  input  logic [31:0]          ev_trailer_drops,
  input  logic                 ev_sync_error,
  input  logic                 ev_line_error,
  input  logic                 ev_skipped,
  input  logic                 shift_meas_valid,
  input  logic [31:0]          shift_meas        // as shift_data
);

  logic                 core_ahb_rst;
  logic                 ahb_rst;
  logic                 core_rst_seen;
  logic                 ahb_release;
  logic                 request;
  logic [11:2]          request_addr;
  logic                 request_write;
  logic [31:0]          request_wdata;
  logic                 responder_ready;
  logic                 acknowledge;
  logic [31:0]          response_rdata;
  logic                 response_error;
  logic                 irq_core;
  logic                 table_write;
  logic                 table_refused;
  logic [NUM_LANES-1:0] lane_mask;
  logic                 unused_bus_inputs;

  // IDLE and BUSY are told apart from transfers by htrans[1] alone, and the
  // burst and protection signals carry nothing this slave needs.
  assign unused_bus_inputs = ^{htrans[0], hburst, hprot};

  // RESETS
  trc_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .ahb_release    (ahb_release),
    .core_rst       (core_rst),
    .core_ahb_rst   (core_ahb_rst),
    .ahb_rst        (ahb_rst),
    .core_rst_seen  (core_rst_seen)
  );

  // HCLK SIDE
  trc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .ahb_rst         (ahb_rst),
    .core_rst_seen   (core_rst_seen),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans_active   (htrans[1]),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq),
    .ahb_release     (ahb_release),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .responder_ready (responder_ready),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .irq_core        (irq_core)
  );

  // CORE SIDE
  trc_reg_block #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_block (
    .clk              (clk),
    .core_rst         (core_rst),
    .ahb_rst          (core_ahb_rst),
    .scan_en          (scan_en),
    .request          (request),
    .request_table    (request_addr[11]),
    .request_index    (request_addr[5:2]),
    .request_write    (request_write),
    .request_wdata    (request_wdata),
    .responder_ready  (responder_ready),
    .acknowledge      (acknowledge),
    .response_rdata   (response_rdata),
    .response_error   (response_error),
    .table_write      (table_write),
    .table_refused    (table_refused),
    .ctrl_loop_enable (ctrl_loop_enable),
    .ctrl_gain        (ctrl_gain),
    .ctrl_min_energy  (ctrl_min_energy),
    .cfg_init_shift   (cfg_init_shift),
    .cfg_quant        (cfg_quant),
    .cfg_scale        (cfg_scale),
    .lane_mask        (lane_mask),
    .irq_core         (irq_core),
    .lane0_busy       (lane0_busy),
    .ev_record_sent   (ev_record_sent),
    .ev_trailer       (ev_trailer),
    .ev_trailer_drops (ev_trailer_drops),
    .ev_sync_error    (ev_sync_error),
    .ev_line_error    (ev_line_error),
    .ev_skipped       (ev_skipped),
    .shift_meas_valid (shift_meas_valid),
    .shift_meas       (shift_meas)
  );

  trc_table_writer #(
    .NUM_LANES (NUM_LANES)
  ) u_table_writer (
    .clk           (clk),
    .core_rst      (core_rst),
    .ahb_rst       (core_ahb_rst),
    .scan_en       (scan_en),
    .table_write   (table_write),
    .table_word    (request_addr[10:2]),
    .table_data    (request_wdata),
    .table_refused (table_refused),
    .swath_busy    (swath_busy),
    .lane_mask     (lane_mask),
    .lut_valid     (lut_valid),
    .lut_addr      (lut_addr),
    .lut_data      (lut_data)
  );

endmodule
