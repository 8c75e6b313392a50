// Tolerance lookup in four table copies, one per pixel position of the beat.
module trc_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ALIGNED PIXEL STREAM
  input  logic        pix_valid,
  input  logic [63:0] pix_aref_t,
  input  logic [63:0] pix_aref_r,
  input  logic [7:0]  pix_quant,      // {R, T} right shifts

  // TABLE WRITE, registered at the lane boundary
  input  logic        table_write,
  input  logic [7:0]  table_addr,
  input  logic [63:0] table_data,

  // TOLERANCES, three cycles after the pixels
  output logic [31:0] tol_t,
  output logic [31:0] tol_r
);

  function automatic logic [4:0] quantize(input logic [15:0] value, input logic [3:0] shift);
    logic [15:0] shifted;
    shifted = value >> shift;
    return (shifted[15:5] != 0) ? 5'd31 : shifted[4:0];
  endfunction

  // ADDRESS STAGE
  logic address_clk;
  logic valid1;
  logic valid2;

  trc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (pix_valid || table_write),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // CAPTURE STAGE
  logic capture_clk;

  trc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= pix_valid;
      valid2 <= valid1;
    end
  end

  // TABLE COPIES
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [4:0]  level_t;
    logic [4:0]  level_r;
    logic [7:0]  bank_addr;
    logic        bank_enable;
    logic        bank_write;
    logic [1:0]  field1;
    logic [1:0]  field2;
    logic [63:0] read_data;
    logic [15:0] entry;
    logic [15:0] tolerance;

    assign level_t = quantize(pix_aref_t[16*k +: 16], pix_quant[3:0]);
    assign level_r = quantize(pix_aref_r[16*k +: 16], pix_quant[7:4]);

    // address register on the macro pins
    always_ff @(posedge address_clk) begin
      bank_addr <= table_write ? table_addr : {level_t, level_r[4:2]};
      field1 <= level_r[1:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= pix_valid || table_write;
        bank_write <= table_write;
      end
    end

    always_ff @(posedge clk) begin
      field2 <= field1;
    end

    trc_lut_bank u_bank (
      .clk          (clk),
      .enable       (bank_enable),
      .write_enable (bank_write),
      .addr         (bank_addr),
      .write_data   (table_data),
      .read_data    (read_data)
    );

    // read, field select and capture in one cycle
    assign entry = read_data[16*field2 +: 16];

    always_ff @(posedge capture_clk) begin
      tolerance <= entry;
    end

    assign tol_t[8*k +: 8] = tolerance[7:0];
    assign tol_r[8*k +: 8] = tolerance[15:8];
  end

endmodule
