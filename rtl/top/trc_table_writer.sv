// Tolerance table writer that pairs table words into 64-bit macro words.
module trc_table_writer #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 ahb_rst,
  input  logic                 scan_en,

  // TABLE ACCESS
  input  logic                 table_write,      // one cycle per served write
  input  logic [8:0]           table_word,
  input  logic [31:0]          table_data,
  output logic                 table_refused,

  input  logic                 swath_busy,
  input  logic [NUM_LANES-1:0] lane_mask,

  // MACRO WRITES
  output logic [NUM_LANES-1:0] lut_valid,
  output logic [7:0]           lut_addr,
  output logic [63:0]          lut_data
);

  logic [7:0]  macro_word;
  logic        odd_word;
  logic        staged_valid;
  logic [7:0]  staged_word;
  logic [31:0] staged_data;
  logic        stage;
  logic        commit;

  assign macro_word = table_word[8:1];
  assign odd_word = table_word[0];

  // ORDER CHECK
  assign table_refused = swath_busy || (odd_word && !(staged_valid && staged_word == macro_word));
  assign stage = table_write && !odd_word && !swath_busy;
  assign commit = table_write && odd_word && !table_refused;

  // STAGED EVEN WORD
  always_ff @(posedge clk) begin
    if (core_rst || ahb_rst) begin
      staged_valid <= 1'b0;
    end else if (table_write) begin
      staged_valid <= stage;
    end
  end

  trc_gated_register #(
    .WIDTH (40)
  ) u_staged (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .load     (stage),
    .data_in  ({macro_word, table_data}),
    .data_out ({staged_word, staged_data})
  );

  // MACRO WORD WRITE
  always_ff @(posedge clk) begin
    if (core_rst) begin
      lut_valid <= '0;
    end else begin
      lut_valid <= commit ? lane_mask : '0;
    end
  end

  trc_gated_register #(
    .WIDTH (72)
  ) u_lut_word (
    .clk      (clk),
    .rst      (1'b0),
    .scan_en  (scan_en),
    .load     (commit),
    .data_in  ({macro_word, table_data, staged_data}),
    .data_out ({lut_addr, lut_data})
  );

endmodule
