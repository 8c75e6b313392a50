// Defect merge centre: both streams, swath trailers and the m_axis output.
module trc_merge_centre #(
  parameter int NUM_LANES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // STREAMS FROM BOTH HALVES
  input  logic        west_valid,
  input  logic [50:0] west_data,
  output logic        west_ready,
  input  logic        east_valid,
  input  logic [50:0] east_data,
  output logic        east_ready,

  // DEFECT OUTPUT
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // SWATH END AND EVENTS
  output logic        flag_release,
  output logic        ev_record_sent,
  output logic        ev_trailer,
  output logic [31:0] ev_trailer_drops
);

  localparam int MARKER_BITS = $clog2(NUM_LANES);

  logic        west_head_valid;
  logic [50:0] west_head;
  logic        east_head_valid;
  logic [50:0] east_head;
  logic        fifo_credit;
  logic        west_turn;
  logic        pick_west;
  logic        pick_east;
  logic        pick_valid;
  logic [50:0] pick_data;

  logic        record;
  logic        marker;
  logic        last_marker;
  logic [MARKER_BITS-1:0] marker_count;
  logic [30:0] record_count;
  logic [31:0] drop_count;
  logic [31:0] drop_total;
  logic        fifo_push;
  logic [63:0] fifo_data;
  logic        fifo_head_valid;
  logic [63:0] fifo_head;
  logic        load_output;
  logic        fifo_pop;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        transfer;

  // INPUT QUEUES
  trc_queue #(
    .DEPTH (4),
    .WIDTH (51),
    .SLACK (2)
  ) u_west (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (west_valid),
    .push_data  (west_data),
    .pop        (pick_west),
    .head_valid (west_head_valid),
    .head_data  (west_head),
    .credit     (west_ready)
  );

  trc_queue #(
    .DEPTH (4),
    .WIDTH (51),
    .SLACK (2)
  ) u_east (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (east_valid),
    .push_data  (east_data),
    .pop        (pick_east),
    .head_valid (east_head_valid),
    .head_data  (east_head),
    .credit     (east_ready)
  );

  // PICK
  assign pick_west = fifo_credit && west_head_valid && (!east_head_valid || west_turn);
  assign pick_east = fifo_credit && east_head_valid && !pick_west;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      west_turn <= 1'b0;
    end else begin
      pick_valid <= pick_west || pick_east;
      if (pick_west) begin
        west_turn <= 1'b0;
      end else if (pick_east) begin
        west_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_data <= pick_west ? west_head : east_head;
  end

  // SWATH COUNTS
  // Markers are not sent. The last marker of a swath is replaced by the
  // trailer, which follows every record of the swath because each lane
  // sends nothing after its marker until the release.
  assign record = pick_valid && !pick_data[50];
  assign marker = pick_valid && pick_data[50];
  assign last_marker = marker && marker_count == MARKER_BITS'(NUM_LANES - 1);
  assign drop_total = drop_count + {16'b0, pick_data[15:0]};

  always_ff @(posedge clk) begin
    if (rst || last_marker) begin
      marker_count <= '0;
      record_count <= '0;
      drop_count <= '0;
    end else if (marker) begin
      marker_count <= marker_count + 1'b1;
      drop_count <= drop_total;
    end else if (record) begin
      record_count <= record_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_release <= 1'b0;
    end else begin
      flag_release <= last_marker;
    end
  end

  // OUTPUT QUEUE
  assign fifo_push = record || last_marker;
  assign fifo_data = last_marker ? {1'b1, record_count, drop_total} : {pick_data, 13'b0};

  trc_queue #(
    .DEPTH (32),
    .WIDTH (64),
    .SLACK (2)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_data  (fifo_data),
    .pop        (fifo_pop),
    .head_valid (fifo_head_valid),
    .head_data  (fifo_head),
    .credit     (fifo_credit)
  );

  // M_AXIS REGISTER SLICE
  // m_axis_tready reaches only the load enable of the output and skid
  // registers. The queue is popped while the skid entry is empty, and a
  // record popped in a stalled cycle waits in the skid entry.
  assign fifo_pop = !skid_valid && fifo_head_valid;
  assign load_output = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (load_output) begin
      skid_valid <= 1'b0;
    end else if (fifo_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= fifo_head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_output) begin
      m_axis_tvalid <= skid_valid || fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      m_axis_tdata <= skid_valid ? skid_data : fifo_head;
    end
  end

  // tlast has a register of its own with a reset, so that it is never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
    end else if (load_output) begin
      m_axis_tlast <= skid_valid ? skid_data[63] : fifo_pop && fifo_head[63];
    end
  end

  // EVENTS
  assign transfer = m_axis_tvalid && m_axis_tready;

  // No reset here, so that a transfer in the last cycle before a core reset
  // is still counted. The valid output is low in reset, so these clear too.
  always_ff @(posedge clk) begin
    ev_record_sent <= transfer && !m_axis_tdata[63];
    ev_trailer <= transfer && m_axis_tdata[63];
  end

  always_ff @(posedge clk) begin
    if (transfer && m_axis_tdata[63]) begin
      ev_trailer_drops <= m_axis_tdata[31:0];
    end
  end

endmodule
