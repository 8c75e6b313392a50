// Register file on hclk, with the control transfer to the core and the event snapshot from it.
module trc_reg_block #(
  parameter int NUM_LANES = 8
) (
  input  logic                 hclk,
  input  logic                 ahb_rst,
  input  logic                 ahb_link_rst,
  input  logic                 scan_en,

  // ACCESS
  input  logic                 register_write,
  input  logic [3:0]           register_index,
  input  logic [31:0]          write_data,
  output logic [31:0]          read_data,
  input  logic                 table_refused,
  output logic [NUM_LANES-1:0] lane_mask,
  output logic                 irq,

  // CONTROL TRANSFER (toggle and held data on hclk, shadows on clk)
  output logic                 control_toggle,
  output logic [80:0]          control_data,

  // EVENT SNAPSHOT (toggle and held data on clk)
  input  logic                 snapshot_toggle,
  input  logic [84:0]          snapshot_data,
  output logic                 snapshot_acknowledge,
  input  logic                 lane0_busy           // core register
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

  logic [1:0]  ctrl;
  logic [1:0]  gain;
  logic [1:0]  gain_written;
  logic [8:0]  dx_written;
  logic [15:0] init_shift_t;
  logic [15:0] init_shift_r;
  logic [7:0]  quant;
  logic [5:0]  scale;
  logic [31:0] min_energy;
  logic        control_write;
  logic        snapshot_seen;
  logic        snapshot_take;
  logic [3:0]  snapshot_flags;
  logic [7:0]  snapshot_defects;
  logic [7:0]  snapshot_swaths;
  logic [31:0] snapshot_drops;
  logic        snapshot_shift_valid;
  logic [31:0] snapshot_shift;
  logic [31:0] shift_latest;
  logic        busy;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic [31:0] drop_count;
  logic [31:0] defect_count;
  logic [31:0] swath_count;

  // CONTROL REGISTERS
  trc_gated_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_ctrl (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == CTRL),
    .data_in  (write_data[1:0]),
    .data_out (ctrl)
  );

  // A gain of 3 would ring, so it is stored as 2.
  assign gain_written = write_data[1:0] == 2'd3 ? 2'd2 : write_data[1:0];

  trc_gated_register #(
    .WIDTH       (2),
    .RESET_VALUE (2'd2)
  ) u_gain (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == GAIN),
    .data_in  (gain_written),
    .data_out (gain)
  );

  // A dx beyond -192 to 191 is stored at the nearer limit. The top three bits
  // are 011 from 192 to 255 and 100 from -256 to -193.
  always_comb begin
    case (write_data[8:6])
      3'b011:  dx_written = 9'h0BF;
      3'b100:  dx_written = 9'h140;
      default: dx_written = write_data[8:0];
    endcase
  end

  trc_gated_register #(
    .WIDTH (16)
  ) u_init_shift_t (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == INIT_SHIFT_T),
    .data_in  ({write_data[22:16], dx_written}),
    .data_out (init_shift_t)
  );

  trc_gated_register #(
    .WIDTH (16)
  ) u_init_shift_r (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == INIT_SHIFT_R),
    .data_in  ({write_data[22:16], dx_written}),
    .data_out (init_shift_r)
  );

  trc_gated_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'hBB)
  ) u_quant (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == QUANT),
    .data_in  ({write_data[11:8], write_data[3:0]}),
    .data_out (quant)
  );

  trc_gated_register #(
    .WIDTH (6)
  ) u_tol_scale (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == TOL_SCALE),
    .data_in  ({write_data[10:8], write_data[2:0]}),
    .data_out (scale)
  );

  trc_gated_register #(
    .WIDTH       (NUM_LANES),
    .RESET_VALUE ('1)
  ) u_lane_mask (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == LANE_MASK),
    .data_in  (write_data[NUM_LANES-1:0]),
    .data_out (lane_mask)
  );

  trc_gated_register #(
    .WIDTH       (32),
    .RESET_VALUE (32'h0000_0400)
  ) u_min_energy (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (register_write && register_index == MIN_ENERGY),
    .data_in  (write_data),
    .data_out (min_energy)
  );

  // CONTROL TRANSFER
  // The registers themselves are the held data. Each write of a value that
  // the engine uses flips the toggle, and the shadows copy every value once
  // they see the flip. The copy is taken within three clk cycles, well before
  // the next write can change a register, since the slave keeps control
  // writes at least four hclk cycles apart.
  assign control_write = register_write && (register_index == CTRL || register_index == GAIN
                         || register_index == INIT_SHIFT_T || register_index == INIT_SHIFT_R
                         || register_index == QUANT || register_index == TOL_SCALE
                         || register_index == MIN_ENERGY);

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      control_toggle <= 1'b0;
    end else if (control_write) begin
      control_toggle <= !control_toggle;
    end
  end

  assign control_data = {ctrl[0], gain, min_energy, init_shift_r, init_shift_t, quant, scale};

  // EVENT SNAPSHOT
  trc_sync u_snapshot_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (snapshot_toggle),
    .sync_out (snapshot_seen)
  );

  // A snapshot that stands on the toggle is taken once, and the acknowledge
  // toggle follows it.
  assign snapshot_take = !ahb_link_rst && snapshot_seen != snapshot_acknowledge;

  always_ff @(posedge hclk) begin
    if (ahb_link_rst) begin
      snapshot_acknowledge <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_acknowledge <= snapshot_seen;
    end
  end

  assign {snapshot_shift_valid, snapshot_shift, snapshot_drops, snapshot_swaths, snapshot_defects, snapshot_flags}
         = snapshot_data;

  // MEASURED SHIFT
  trc_gated_register #(
    .WIDTH (32)
  ) u_shift_latest (
    .clk      (hclk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (snapshot_take && snapshot_shift_valid),
    .data_in  (snapshot_shift),
    .data_out (shift_latest)
  );

  // STATUS
  trc_sync u_busy_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (lane0_busy),
    .sync_out (busy)
  );

  assign status_set = {snapshot_take ? snapshot_flags : 4'd0, table_refused};
  assign status_clear = register_write && register_index == STATUS ? write_data[4:0] : '0;

  // A bit that is set in the cycle of its clearing write stays set.
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= ctrl[1] && status != '0;
    end
  end

  // COUNTERS
  trc_sat_counter u_drop_count (
    .clk    (hclk),
    .rst    (ahb_rst),
    .clear  (register_write && register_index == DROP_COUNT),
    .add    (snapshot_take),
    .amount (snapshot_drops),
    .count  (drop_count)
  );

  trc_sat_counter u_defect_count (
    .clk    (hclk),
    .rst    (ahb_rst),
    .clear  (register_write && register_index == DEFECT_COUNT),
    .add    (snapshot_take),
    .amount ({24'd0, snapshot_defects}),
    .count  (defect_count)
  );

  trc_sat_counter u_swath_count (
    .clk    (hclk),
    .rst    (ahb_rst),
    .clear  (register_write && register_index == SWATH_COUNT),
    .add    (snapshot_take),
    .amount ({24'd0, snapshot_swaths}),
    .count  (swath_count)
  );

  // READ MUX
  always_comb begin
    case (register_index)
      ID:           read_data = ID_VALUE;
      CTRL:         read_data = {30'd0, ctrl};
      GAIN:         read_data = {30'd0, gain};
      INIT_SHIFT_T: read_data = {9'd0, init_shift_t[15:9], 7'd0, init_shift_t[8:0]};
      INIT_SHIFT_R: read_data = {9'd0, init_shift_r[15:9], 7'd0, init_shift_r[8:0]};
      QUANT:        read_data = {20'd0, quant[7:4], 4'd0, quant[3:0]};
      TOL_SCALE:    read_data = {21'd0, scale[5:3], 5'd0, scale[2:0]};
      LANE_MASK:    read_data = 32'(lane_mask);
      MIN_ENERGY:   read_data = min_energy;
      STATUS:       read_data = {23'd0, busy, 3'd0, status};
      DROP_COUNT:   read_data = drop_count;
      DEFECT_COUNT: read_data = defect_count;
      SHIFT_T:      read_data = {9'd0, shift_latest[15:9], 7'd0, shift_latest[8:0]};
      SHIFT_R:      read_data = {9'd0, shift_latest[31:25], 7'd0, shift_latest[24:16]};
      SWATH_COUNT:  read_data = swath_count;
      default:      read_data = '0;
    endcase
  end

endmodule
