// Core-side event accumulators and the snapshot that carries them to hclk.
module trc_event_snapshot (
  input  logic        clk,
  input  logic        ahb_rst,            // AHB reset in the core domain
  input  logic [2:0]  core_reset_age,
  input  logic        scan_en,

  // ENGINE EVENTS AND STATE
  input  logic        lane0_busy,
  input  logic        ev_record_sent,     // a defect record left on m_axis
  input  logic        ev_trailer,         // a trailer left on m_axis
  input  logic [31:0] ev_trailer_drops,
  input  logic        ev_sync_error,
  input  logic        ev_line_error,
  input  logic        ev_skipped,
  input  logic        shift_meas_valid,
  input  logic [31:0] shift_meas,

  // SNAPSHOT (toggle and held data on clk, acknowledge toggle on hclk)
  output logic        snapshot_toggle,
  output logic [84:0] snapshot_data,
  input  logic        snapshot_acknowledge,
  output logic        busy                // lane 0 in a swath, for hclk
);

  logic        lane_events_off;
  logic [3:0]  event_flags;
  logic [3:0]  pending_flags;
  logic [7:0]  pending_defects;
  logic [7:0]  pending_swaths;
  logic [31:0] pending_drops;
  logic [8:0]  defects_sum;
  logic [8:0]  swaths_sum;
  logic [32:0] drops_sum;
  logic        shift_new;
  logic [31:0] shift_latest;
  logic        pending_any;
  logic        acknowledge_seen;
  logic        take;

  // BUSY
  always_ff @(posedge clk) begin
    busy <= lane0_busy;
  end

  // EVENTS
  // The lanes run on their old state until the core reset reaches their own
  // registers, four cycles after the reset controller. Lane events are
  // dropped in the two cycles in which those of beats taken after rst_n fell
  // arrive ahead of the cleared status chain.
  assign lane_events_off = core_reset_age[1] || core_reset_age[2];

  assign event_flags[0] = ev_sync_error && !lane_events_off;
  assign event_flags[1] = ev_line_error && !lane_events_off;
  assign event_flags[2] = ev_trailer && ev_trailer_drops != '0;
  assign event_flags[3] = ev_skipped && !lane_events_off;

  // ACCUMULATORS
  // A snapshot handshake takes at most 12 cycles at the nominal clocks, so
  // the 8-bit counts never saturate. The core reset leaves them alone, so that
  // every transfer made before it is counted.
  assign defects_sum = {1'b0, pending_defects} + 9'(ev_record_sent);
  assign swaths_sum = {1'b0, pending_swaths} + 9'(ev_trailer);
  assign drops_sum = {1'b0, pending_drops} + {1'b0, ev_trailer ? ev_trailer_drops : 32'd0};

  assign pending_any = pending_flags != '0 || pending_defects != '0 || pending_swaths != '0 || shift_new;

  trc_sync u_acknowledge_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (snapshot_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // A new snapshot waits until the acknowledge toggle has followed the last.
  assign take = !ahb_rst && pending_any && snapshot_toggle == acknowledge_seen;

  always_ff @(posedge clk) begin
    if (ahb_rst) begin
      pending_flags <= '0;
      pending_defects <= '0;
      pending_swaths <= '0;
      pending_drops <= '0;
      shift_new <= 1'b0;
    end else if (take) begin
      pending_flags <= event_flags;
      pending_defects <= 8'(ev_record_sent);
      pending_swaths <= 8'(ev_trailer);
      pending_drops <= ev_trailer ? ev_trailer_drops : 32'd0;
      shift_new <= shift_meas_valid;
    end else begin
      pending_flags <= pending_flags | event_flags;
      pending_defects <= defects_sum[8] ? 8'hFF : defects_sum[7:0];
      pending_swaths <= swaths_sum[8] ? 8'hFF : swaths_sum[7:0];
      pending_drops <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];
      shift_new <= shift_new || shift_meas_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_meas_valid) begin
      shift_latest <= shift_meas;
    end
  end

  // SNAPSHOT
  always_ff @(posedge clk) begin
    if (ahb_rst) begin
      snapshot_toggle <= 1'b0;
    end else if (take) begin
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  trc_gated_register #(
    .WIDTH (85)
  ) u_snapshot (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .load     (take),
    .data_in  ({shift_new, shift_latest, pending_drops, pending_swaths, pending_defects, pending_flags}),
    .data_out (snapshot_data)
  );

endmodule
