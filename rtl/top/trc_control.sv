// Reset synchronizers, AHB-Lite slave, core-side registers and table writer.
module trc_control #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 scan_en,
  input  logic                 test_mode,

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

endmodule
