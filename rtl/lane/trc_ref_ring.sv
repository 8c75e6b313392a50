// Reference ring: four line stores per channel and the read capture registers.
module trc_ref_ring (
  input  logic         clk,
  input  logic         scan_en,

  // WRITE, on the beat
  input  logic         write_valid,
  input  logic [1:0]   write_store,       // line mod 4
  input  logic [6:0]   write_addr,
  input  logic [63:0]  write_data_t,
  input  logic [63:0]  write_data_r,

  // READ, one word ahead of the window
  input  logic [3:0]   read_enable,
  input  logic [6:0]   read_addr,
  input  logic         read_done,

  // CAPTURE, store s at bits 64s
  output logic [255:0] capture_t,
  output logic [255:0] capture_r
);

  logic [255:0] read_data_t;
  logic [255:0] read_data_r;

  // READ AGAINST A RESTART
  // A swath start right after beat 5 of a line writes word 0 of store 0 in the cycle where
  // that beat reads word 0 of the next rows. The read belongs to the abandoned swath, so it is
  // withheld and the capture keeps its old words.
  logic [3:0] read_meets_write;
  logic       read_withheld;

  for (genvar store = 0; store < 4; store++) begin : g_meet
    assign read_meets_write[store] = read_enable[store] & write_valid & (write_store == store) & (write_addr == read_addr);
  end

  always_ff @(posedge clk) begin
    read_withheld <= |read_meets_write;
  end

  // LINE STORES
  for (genvar store = 0; store < 4; store++) begin : g_store
    logic write_enable;

    assign write_enable = write_valid & (write_store == store);

    trc_line_store u_store_t (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data_t),
      .read_enable  (read_enable[store] & ~read_meets_write[store]),
      .read_addr    (read_addr),
      .read_data    (read_data_t[64*store +: 64])
    );

    trc_line_store u_store_r (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data_r),
      .read_enable  (read_enable[store] & ~read_meets_write[store]),
      .read_addr    (read_addr),
      .read_data    (read_data_r[64*store +: 64])
    );
  end

  // CAPTURE
  // The macro outputs go straight into these registers, with no logic in between, because
  // the derated read leaves little of the cycle.
  logic capture_clk;

  trc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done & ~read_withheld),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_t <= read_data_t;
    capture_r <= read_data_r;
  end

endmodule
