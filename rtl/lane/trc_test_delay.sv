// Test delay: two line stores per channel and the queue that holds test words for the window.
module trc_test_delay #(
  parameter int DEPTH = 9
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // TAKEN BEAT
  input  logic         beat_valid,
  input  logic [6:0]   beat_word,
  input  logic [15:0]  beat_line,
  input  logic [63:0]  beat_test_t,
  input  logic [63:0]  beat_test_r,

  // WINDOW STEP
  input  logic         pop,
  output logic [63:0]  test_t,
  output logic [63:0]  test_r
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  // WRITE ONE CYCLE LATER
  logic         write_valid;
  logic         write_store;
  logic [6:0]   write_addr;
  logic [63:0]  write_data_t;
  logic [63:0]  write_data_r;
  logic         push;

  // READ ON THE BEAT
  // Test line n goes to store n mod 2, where line n - 2 is read, and each write follows its read
  // by one cycle. A swath start in mid-line restarts at line 0, word 0, and can then meet the
  // pending write of an even line's word 0. Such a read belongs to lines 0 to 2, whose data is
  // never pushed, so it is withheld.
  logic [1:0] read_enable;
  logic       read_meets_write;

  assign read_meets_write = write_valid & (write_store == beat_line[0]) & (write_addr == beat_word);
  assign read_enable[0] = beat_valid & ~beat_line[0] & ~read_meets_write;
  assign read_enable[1] = beat_valid & beat_line[0] & ~read_meets_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      push <= 1'b0;
    end else begin
      write_valid <= beat_valid;
      push <= beat_valid & ((|beat_line[15:2]) | (beat_line[1:0] == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      write_store <= beat_line[0];
      write_addr <= beat_word;
      write_data_t <= beat_test_t;
      write_data_r <= beat_test_r;
    end
  end

  // LINE STORES
  logic [63:0] read_data_t [2];
  logic [63:0] read_data_r [2];

  for (genvar store = 0; store < 2; store++) begin : g_store
    logic write_enable;

    assign write_enable = write_valid & (write_store == store);

    trc_line_store u_store_t (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data_t),
      .read_enable  (read_enable[store]),
      .read_addr    (beat_word),
      .read_data    (read_data_t[store])
    );

    trc_line_store u_store_r (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data_r),
      .read_enable  (read_enable[store]),
      .read_addr    (beat_word),
      .read_data    (read_data_r[store])
    );
  end

  // QUEUE
  // A word waits six beats for its step, and the pop trails the push by three more cycles, so
  // nine entries hold the full beat rate
  // Read data arrives in the cycle of its write, so the write store also selects the read data
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [63:0]              entry_t [DEPTH];
  logic [63:0]              entry_r [DEPTH];
  logic                     queue_clk;
  logic                     pop_clk;
  logic                     queue_clear;

  // A swath start in mid-line leaves words that no step will take. The queue
  // is emptied at the first beat of line 1, where no push or pop is pending.
  assign queue_clear = beat_valid & (beat_line == 16'd1) & (beat_word == 7'd0);

  always_ff @(posedge clk) begin
    if (rst | queue_clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  trc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write_pointer == POINTER_WIDTH'(index)) begin
        entry_t[index] <= read_data_t[write_store];
        entry_r[index] <= read_data_r[write_store];
      end
    end
  end

  // POP
  trc_clock_gate u_pop_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (pop_clk)
  );

  logic [63:0] head_t;
  logic [63:0] head_r;

  always_comb begin
    head_t = 64'd0;
    head_r = 64'd0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == POINTER_WIDTH'(index)) begin
        head_t = entry_t[index];
        head_r = entry_r[index];
      end
    end
  end

  always_ff @(posedge pop_clk) begin
    test_t <= head_t;
    test_r <= head_r;
  end

  queue_overflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && count == (POINTER_WIDTH + 1)'(DEPTH))
  );

  queue_underflow: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !(pop && count == '0)
  );

endmodule
