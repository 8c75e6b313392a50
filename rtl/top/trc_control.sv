// Reset links, AHB-Lite slave and registers on hclk, shadows, event snapshot and table writer on clk.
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

  // CONTROL VALUES (core domain shadows)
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

  logic [2:0]           core_reset_age;
  logic                 core_link_rst;
  logic                 core_ahb_rst;
  logic                 ahb_rst;
  logic                 ahb_link_rst;
  logic                 core_rst_seen;
  logic                 register_write;
  logic [3:0]           register_index;
  logic [31:0]          register_rdata;
  logic [NUM_LANES-1:0] lane_mask;
  logic                 table_refused;
  logic                 table_request;
  logic [8:0]           table_word;
  logic [31:0]          table_data;
  logic [NUM_LANES-1:0] table_lanes;
  logic                 table_acknowledge;
  logic                 table_response_refused;
  logic                 control_toggle;
  logic [80:0]          control_data;
  logic                 snapshot_toggle;
  logic [84:0]          snapshot_data;
  logic                 snapshot_acknowledge;
  logic                 busy;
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
    .core_rst       (core_rst),
    .core_reset_age (core_reset_age),
    .core_link_rst  (core_link_rst),
    .core_ahb_rst   (core_ahb_rst),
    .ahb_rst        (ahb_rst),
    .ahb_link_rst   (ahb_link_rst),
    .core_rst_seen  (core_rst_seen)
  );

  // HCLK SIDE
  trc_ahb_slave #(
    .NUM_LANES (NUM_LANES)
  ) u_ahb_slave (
    .hclk                   (hclk),
    .ahb_rst                (ahb_rst),
    .ahb_link_rst           (ahb_link_rst),
    .core_rst_seen          (core_rst_seen),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans_active          (htrans[1]),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hrdata                 (hrdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .register_write         (register_write),
    .register_index         (register_index),
    .register_rdata         (register_rdata),
    .lane_mask              (lane_mask),
    .table_refused          (table_refused),
    .table_request          (table_request),
    .table_word             (table_word),
    .table_data             (table_data),
    .table_lanes            (table_lanes),
    .table_acknowledge      (table_acknowledge),
    .table_response_refused (table_response_refused)
  );

  trc_reg_block #(
    .NUM_LANES (NUM_LANES)
  ) u_reg_block (
    .hclk                 (hclk),
    .ahb_rst              (ahb_rst),
    .ahb_link_rst         (ahb_link_rst),
    .scan_en              (scan_en),
    .register_write       (register_write),
    .register_index       (register_index),
    .write_data           (hwdata),
    .read_data            (register_rdata),
    .table_refused        (table_refused),
    .lane_mask            (lane_mask),
    .irq                  (irq),
    .control_toggle       (control_toggle),
    .control_data         (control_data),
    .snapshot_toggle      (snapshot_toggle),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .lane0_busy           (busy)
  );

  // CORE SIDE
  trc_shadow_regs u_shadow_regs (
    .clk                 (clk),
    .ahb_rst             (core_ahb_rst),
    .scan_en             (scan_en),
    .control_toggle      (control_toggle),
    .control_data        (control_data),
    .ctrl_loop_enable    (ctrl_loop_enable),
    .ctrl_gain           (ctrl_gain),
    .ctrl_min_energy     (ctrl_min_energy),
    .cfg_init_shift      (cfg_init_shift),
    .cfg_quant           (cfg_quant),
    .cfg_scale           (cfg_scale)
  );

  trc_event_snapshot u_event_snapshot (
    .clk                  (clk),
    .ahb_rst              (core_ahb_rst),
    .core_reset_age       (core_reset_age),
    .scan_en              (scan_en),
    .lane0_busy           (lane0_busy),
    .ev_record_sent       (ev_record_sent),
    .ev_trailer           (ev_trailer),
    .ev_trailer_drops     (ev_trailer_drops),
    .ev_sync_error        (ev_sync_error),
    .ev_line_error        (ev_line_error),
    .ev_skipped           (ev_skipped),
    .shift_meas_valid     (shift_meas_valid),
    .shift_meas           (shift_meas),
    .snapshot_toggle      (snapshot_toggle),
    .snapshot_data        (snapshot_data),
    .snapshot_acknowledge (snapshot_acknowledge),
    .busy                 (busy)
  );

  trc_table_writer #(
    .NUM_LANES (NUM_LANES)
  ) u_table_writer (
    .clk                    (clk),
    .core_rst               (core_rst),
    .core_link_rst          (core_link_rst),
    .core_reset_age         (core_reset_age),
    .ahb_rst                (core_ahb_rst),
    .scan_en                (scan_en),
    .table_request          (table_request),
    .table_word             (table_word),
    .table_data             (table_data),
    .table_lanes            (table_lanes),
    .table_acknowledge      (table_acknowledge),
    .table_response_refused (table_response_refused),
    .swath_busy             (swath_busy),
    .lut_valid              (lut_valid),
    .lut_addr               (lut_addr),
    .lut_data               (lut_data)
  );

endmodule
