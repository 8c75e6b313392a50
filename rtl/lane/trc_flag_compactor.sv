// Lane record queue with end-of-swath markers, release wait and swath skip.
module trc_flag_compactor (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SWATH EVENTS
  input  logic        swath_start,
  input  logic        swath_start_id,

  // RECORD FROM THE COMPARE
  input  logic        rec_valid,
  input  logic        rec_eos,
  input  logic        rec_swath_id,
  input  logic [15:0] rec_line,
  input  logic [6:0]  rec_word,
  input  logic [7:0]  rec_mask,
  input  logic [15:0] rec_max,

  // TOP, registered at the lane boundary
  input  logic        flag_ready,
  input  logic        flag_release,
  output logic        flag_valid,
  output logic [47:0] flag_data,

  // STATUS
  output logic        stat_busy,
  output logic        stat_skipped
);

  localparam int RECORD_DEPTH = 16;
  localparam int MARKER_DEPTH = 2;

  // SWATH STATE
  logic [1:0] skip;       // per swath id
  logic [1:0] busy;       // per swath id
  logic [1:0] busy_next;
  logic [1:0] waiting;    // swaths started and not yet released
  logic       hold;       // marker sent, release outstanding
  logic       skip_next;
  logic       record_in;
  logic       marker_in;

  assign skip_next = waiting >= 2'd2;
  assign record_in = rec_valid && !skip[rec_swath_id];
  assign marker_in = rec_eos && !skip[rec_swath_id];

  always_comb begin
    busy_next = busy;
    if (rec_eos) begin
      busy_next[rec_swath_id] = 1'b0;
    end
    if (swath_start) begin
      busy_next[swath_start_id] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skip <= '0;
      busy <= '0;
      stat_busy <= 1'b0;
      stat_skipped <= 1'b0;
    end else begin
      if (swath_start) begin
        skip[swath_start_id] <= skip_next;
      end
      busy <= busy_next;
      stat_busy <= busy_next != 0;
      stat_skipped <= swath_start && skip_next;
    end
  end

  // SEND ORDER
  // A marker leaves once every record queued ahead of it has left, and
  // nothing leaves after it until the release.
  logic [4:0]  record_count;
  logic [3:0]  record_read_ptr;
  logic [3:0]  record_write_ptr;
  logic [1:0]  marker_count;
  logic [15:0] marker_drops [MARKER_DEPTH];
  logic [4:0]  marker_ahead [MARKER_DEPTH];
  logic        marker_first;
  logic        send_open;
  logic        send_marker;
  logic        send_record;
  logic        record_full;
  logic        record_push;
  logic        record_drop;

  assign marker_first = (marker_count != 0) && (marker_ahead[0] == 0);
  assign send_open = flag_ready && !hold;
  assign send_marker = send_open && marker_first;
  assign send_record = send_open && !marker_first && (record_count != 0);
  assign record_full = record_count == 5'(RECORD_DEPTH);
  assign record_push = record_in && (!record_full || send_record);
  assign record_drop = record_in && record_full && !send_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      hold <= 1'b0;
    end else begin
      waiting <= waiting + 2'(swath_start && !skip_next) - 2'(flag_release);
      if (send_marker) begin
        hold <= 1'b1;
      end else if (flag_release) begin
        hold <= 1'b0;
      end
    end
  end

  // RECORD QUEUE
  logic [46:0] record_entry [RECORD_DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
      record_read_ptr <= '0;
      record_write_ptr <= '0;
    end else begin
      record_count <= record_count + 5'(record_push) - 5'(send_record);
      if (send_record) begin
        record_read_ptr <= record_read_ptr + 4'd1;
      end
      if (record_push) begin
        record_write_ptr <= record_write_ptr + 4'd1;
      end
    end
  end

  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [46:0] entry;

    trc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_push && (record_write_ptr == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {rec_line, rec_word, rec_mask, rec_max};
    end

    assign record_entry[i] = entry;
  end

  // DROP COUNT
  logic [15:0] drop_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
    end else if (marker_in) begin
      drop_count <= '0;
    end else if (record_drop && (drop_count != 16'hFFFF)) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // MARKER QUEUE
  // Three entries are kept because a swath can start while the one before it
  // still drains and has no marker yet. Three markers can then wait while the
  // first is held back by records without credit.
  logic [1:0] marker_slot;

  assign marker_slot = marker_count - 2'(send_marker);

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count <= '0;
    end else begin
      marker_count <= marker_count + 2'(marker_in) - 2'(send_marker);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MARKER_DEPTH; i++) begin
      if (marker_in && (marker_slot == 2'(i))) begin
        marker_drops[i] <= drop_count;
        marker_ahead[i] <= record_count - 5'(send_record);
      end else if (send_marker && (i < MARKER_DEPTH - 1)) begin
        marker_drops[i] <= marker_drops[i + 1];
        marker_ahead[i] <= marker_ahead[i + 1];
      end else if (send_record && (marker_ahead[i] != 0)) begin
        marker_ahead[i] <= marker_ahead[i] - 5'd1;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= send_marker || send_record;
    end
  end

  always_ff @(posedge clk) begin
    flag_data <= send_marker ? {1'b1, 31'd0, marker_drops[0]} : {1'b0, record_entry[record_read_ptr]};
  end

  // CHECKS
  marker_queue_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(marker_in && !send_marker && marker_count == 2'(MARKER_DEPTH))
  );

  release_without_marker: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(flag_release && waiting == 0)
  );

  record_and_eos_in_one_slot: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(rec_valid && rec_eos)
  );

endmodule
