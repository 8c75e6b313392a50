// Defect merge hop: one lane's records joined round-robin with the passing stream.
module trc_merge_hop #(
  parameter bit UPSTREAM = 1'b1   // a hop further out feeds this one
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [2:0]  lane_index,

  // OWN LANE
  input  logic        flag_valid,
  input  logic [47:0] flag_data,
  output logic        flag_ready,

  // PASSING STREAM
  input  logic        up_valid,
  input  logic [50:0] up_data,
  output logic        up_ready,
  output logic        down_valid,
  output logic [50:0] down_data,
  input  logic        down_ready
);

  // A stream word is m_axis_tdata[63:13] of the record. A lane's marker
  // keeps bit 50 set and its drop count in [15:0].

  logic        reset_tail;
  logic        record_valid;
  logic [47:0] record_data;
  logic        own_valid;
  logic [47:0] own_data;
  logic        pass_valid;
  logic [50:0] pass_data;
  logic        own_turn;
  logic        take_own;
  logic        take_pass;

  // LANE PORT
  // The lane leaves reset one cycle after the hop, so its port is ignored
  // for one more cycle to keep a record sent before its reset out of the queue.
  always_ff @(posedge clk) begin
    reset_tail <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || reset_tail) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= flag_data;
  end

  // OWN QUEUE
  // The credit falls with six entries still free: one record in the port
  // register and up to five more from the lane.
  trc_queue #(
    .DEPTH (8),
    .WIDTH (48),
    .SLACK (6)
  ) u_own (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (record_valid),
    .push_data  (record_data),
    .pop        (take_own),
    .head_valid (own_valid),
    .head_data  (own_data),
    .credit     (flag_ready)
  );

  // PASS QUEUE
  if (UPSTREAM) begin : g_pass
    trc_queue #(
      .DEPTH (4),
      .WIDTH (51),
      .SLACK (2)
    ) u_pass (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .push       (up_valid),
      .push_data  (up_data),
      .pop        (take_pass),
      .head_valid (pass_valid),
      .head_data  (pass_data),
      .credit     (up_ready)
    );
  end else begin : g_end
    assign pass_valid = 1'b0;
    assign pass_data = '0;
    assign up_ready = 1'b0;
  end

  // ROUND ROBIN
  assign take_own = down_ready && own_valid && (!pass_valid || own_turn);
  assign take_pass = down_ready && pass_valid && !take_own;

  always_ff @(posedge clk) begin
    if (rst) begin
      down_valid <= 1'b0;
      own_turn <= 1'b0;
    end else begin
      down_valid <= take_own || take_pass;
      if (take_own) begin
        own_turn <= 1'b0;
      end else if (take_pass) begin
        own_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    down_data <= take_own ? {own_data[47], lane_index, own_data[46:0]} : pass_data;
  end

endmodule
