// Core-side register file and responder of the AHB handshake.
module trc_reg_block #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 ahb_rst,
  input  logic                 scan_en,

  // HANDSHAKE (request side on hclk, held while request is high)
  input  logic                 request,
  input  logic                 request_table,    // TABLE window
  input  logic [3:0]           request_index,    // register word offset
  input  logic                 request_write,
  input  logic [31:0]          request_wdata,
  output logic                 responder_ready,
  output logic                 acknowledge,
  output logic [31:0]          response_rdata,
  output logic                 response_error,

  // TABLE WRITER
  output logic                 table_write,
  input  logic                 table_refused,

  // CONTROL VALUES
  output logic                 ctrl_loop_enable,
  output logic [1:0]           ctrl_gain,
  output logic [31:0]          ctrl_min_energy,
  output logic [31:0]          cfg_init_shift,
  output logic [7:0]           cfg_quant,
  output logic [5:0]           cfg_scale,
  output logic [NUM_LANES-1:0] lane_mask,
  output logic                 irq_core,

  // ENGINE EVENTS AND STATE
  input  logic                 lane0_busy,
  input  logic                 ev_record_sent,
  input  logic                 ev_trailer,
  input  logic [31:0]          ev_trailer_drops,
  input  logic                 ev_sync_error,
  input  logic                 ev_line_error,
  input  logic                 ev_skipped,
  input  logic                 shift_meas_valid,
  input  logic [31:0]          shift_meas
);

  localparam logic [3:0] ID           = 4'h0;
  localparam logic [3:0] CTRL         = 4'h1;
  localparam logic [3:0] GAIN         = 4'h2;
  localparam logic [3:0] INIT_SHIFT_T = 4'h3;
  localparam logic [3:0] INIT_SHIFT_R = 4'h4;
  localparam logic [3:0] QUANT        = 4'h5;
  localparam logic [3:0] TOL_SCALE    = 4'h6;
  localparam logic [3:0] LANE_MASK    = 4'h7;
  localparam logic [3:0] MIN_ENERGY   = 4'h8;
  localparam logic [3:0] STATUS       = 4'h9;
  localparam logic [3:0] DROP_COUNT   = 4'hA;
  localparam logic [3:0] DEFECT_COUNT = 4'hB;
  localparam logic [3:0] SHIFT_T      = 4'hC;
  localparam logic [3:0] SHIFT_R      = 4'hD;
  localparam logic [3:0] SWATH_COUNT  = 4'hE;

  localparam logic [31:0] ID_VALUE = 32'h7472_6301;

  logic [2:0]  reset_age;       // core_rst one to three cycles ago
  logic        responder_rst;
  logic        lane_events_off;
  logic        request_seen;
  logic        serve;
  logic        register_write;
  logic [1:0]  ctrl;
  logic [1:0]  gain_written;
  logic [8:0]  dx_written;
  logic [15:0] init_shift_t;
  logic [15:0] init_shift_r;
  logic [31:0] shift_latest;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [31:0] drop_count;
  logic [31:0] defect_count;
  logic [31:0] swath_count;
  logic [31:0] read_data;

  // CORE RESET AGE
  // The lanes run on their old state until the core reset reaches their own
  // registers, four cycles after this block. The responder waits that long, and
  // lane events are dropped in the two cycles in which those of beats taken
  // after rst_n fell arrive ahead of the cleared status chain.
  always_ff @(posedge clk) begin
    reset_age <= {reset_age[1:0], core_rst};
  end

  assign responder_rst = core_rst || reset_age != '0;
  assign lane_events_off = reset_age[1] || reset_age[2];

  // RESPONDER
  trc_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (request),
    .sync_out (request_seen)
  );

  // After any reset the responder waits for the request to be low once, since
  // a request still high then belongs to a transfer that was already ended.
  always_ff @(posedge clk) begin
    if (responder_rst || ahb_rst) begin
      responder_ready <= 1'b0;
    end else if (!request_seen) begin
      responder_ready <= 1'b1;
    end
  end

  assign serve = request_seen && responder_ready && !acknowledge;

  always_ff @(posedge clk) begin
    if (responder_rst || ahb_rst) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      response_rdata <= request_write ? '0 : read_data;
      response_error <= table_write && table_refused;
    end
  end

  // WRITE DECODE
  assign table_write = serve && request_write && request_table;
  assign register_write = serve && request_write && !request_table;

  // CONTROL REGISTERS
  trc_gated_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_ctrl (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == CTRL),
    .data_in  (request_wdata[1:0]),
    .data_out (ctrl)
  );

  assign ctrl_loop_enable = ctrl[0];

  // A gain of 3 would ring, so it is stored as 2.
  assign gain_written = request_wdata[1:0] == 2'd3 ? 2'd2 : request_wdata[1:0];

  trc_gated_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'd2)
  ) u_gain (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == GAIN),
    .data_in  (gain_written),
    .data_out (ctrl_gain)
  );

  // A dx beyond -192 to 191 is stored at the nearer limit. The top three bits
  // are 011 from 192 to 255 and 100 from -256 to -193.
  always_comb begin
    case (request_wdata[8:6])
      3'b011:  dx_written = 9'h0BF;
      3'b100:  dx_written = 9'h140;
      default: dx_written = request_wdata[8:0];
    endcase
  end

  trc_gated_register #(
    .WIDTH (16)
  ) u_init_shift_t (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == INIT_SHIFT_T),
    .data_in  ({request_wdata[22:16], dx_written}),
    .data_out (init_shift_t)
  );

  trc_gated_register #(
    .WIDTH (16)
  ) u_init_shift_r (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == INIT_SHIFT_R),
    .data_in  ({request_wdata[22:16], dx_written}),
    .data_out (init_shift_r)
  );

  assign cfg_init_shift = {init_shift_r, init_shift_t};

  trc_gated_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'hBB)
  ) u_quant (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == QUANT),
    .data_in  ({request_wdata[11:8], request_wdata[3:0]}),
    .data_out (cfg_quant)
  );

  trc_gated_register #(
    .WIDTH (6)
  ) u_tol_scale (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == TOL_SCALE),
    .data_in  ({request_wdata[10:8], request_wdata[2:0]}),
    .data_out (cfg_scale)
  );

  trc_gated_register #(
    .WIDTH       (NUM_LANES),
    .RESET_VALUE ('1)
  ) u_lane_mask (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == LANE_MASK),
    .data_in  (request_wdata[NUM_LANES-1:0]),
    .data_out (lane_mask)
  );

  trc_gated_register #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0000_0400)
  ) u_min_energy (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && request_index == MIN_ENERGY),
    .data_in  (request_wdata),
    .data_out (ctrl_min_energy)
  );

  // MEASURED SHIFT
  trc_gated_register #(
    .WIDTH (32)
  ) u_shift_latest (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (shift_meas_valid),
    .data_in  (shift_meas),
    .data_out (shift_latest)
  );

  // STATUS
  assign status_set[0] = table_write && table_refused;
  assign status_set[1] = ev_sync_error && !lane_events_off;
  assign status_set[2] = ev_line_error && !lane_events_off;
  assign status_set[3] = ev_trailer && ev_trailer_drops != '0;
  assign status_set[4] = ev_skipped && !lane_events_off;
  assign status_clear = register_write && request_index == STATUS ? request_wdata[4:0] : '0;

  // A bit that is set in the cycle of its clearing write stays set.
  always_ff @(posedge clk) begin
    if (ahb_rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_rst) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= ctrl[1] && status != '0;
    end
  end

  // COUNTERS
  trc_sat_counter u_drop_count (
    .clk    (clk),
    .rst    (ahb_rst),
    .clear  (register_write && request_index == DROP_COUNT),
    .add    (ev_trailer),
    .amount (ev_trailer_drops),
    .count  (drop_count)
  );

  trc_sat_counter u_defect_count (
    .clk    (clk),
    .rst    (ahb_rst),
    .clear  (register_write && request_index == DEFECT_COUNT),
    .add    (ev_record_sent),
    .amount (32'd1),
    .count  (defect_count)
  );

  trc_sat_counter u_swath_count (
    .clk    (clk),
    .rst    (ahb_rst),
    .clear  (register_write && request_index == SWATH_COUNT),
    .add    (ev_trailer),
    .amount (32'd1),
    .count  (swath_count)
  );

  // READ MUX
  always_comb begin
    case (request_index)
      ID:           read_data = ID_VALUE;
      CTRL:         read_data = {30'd0, ctrl};
      GAIN:         read_data = {30'd0, ctrl_gain};
      INIT_SHIFT_T: read_data = {9'd0, init_shift_t[15:9], 7'd0, init_shift_t[8:0]};
      INIT_SHIFT_R: read_data = {9'd0, init_shift_r[15:9], 7'd0, init_shift_r[8:0]};
      QUANT:        read_data = {20'd0, cfg_quant[7:4], 4'd0, cfg_quant[3:0]};
      TOL_SCALE:    read_data = {21'd0, cfg_scale[5:3], 5'd0, cfg_scale[2:0]};
      LANE_MASK:    read_data = 32'(lane_mask);
      MIN_ENERGY:   read_data = ctrl_min_energy;
      STATUS:       read_data = {23'd0, lane0_busy, 3'd0, status};
      DROP_COUNT:   read_data = drop_count;
      DEFECT_COUNT: read_data = defect_count;
      SHIFT_T:      read_data = {9'd0, shift_latest[15:9], 7'd0, shift_latest[8:0]};
      SHIFT_R:      read_data = {9'd0, shift_latest[31:25], 7'd0, shift_latest[24:16]};
      SWATH_COUNT:  read_data = swath_count;
      default:      read_data = '0;
    endcase
  end

endmodule
