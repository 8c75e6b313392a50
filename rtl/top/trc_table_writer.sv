// Tolerance table writer that answers the table handshake and pairs table words into 64-bit macro words.
module trc_table_writer #(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 core_rst,
  input  logic                 core_link_rst,
  input  logic [2:0]           core_reset_age,
  input  logic                 ahb_rst,          // AHB reset in the core domain
  input  logic                 scan_en,

  // TABLE WRITE HANDSHAKE (request side on hclk, held while the request is high)
  input  logic                 table_request,
  input  logic [8:0]           table_word,
  input  logic [31:0]          table_data,
  input  logic [NUM_LANES-1:0] table_lanes,
  output logic                 table_acknowledge,
  output logic                 table_response_refused,

  input  logic                 swath_busy,

  // MACRO WRITES
  output logic [NUM_LANES-1:0] lut_valid,
  output logic [7:0]           lut_addr,
  output logic [63:0]          lut_data
);

  logic        responder_rst;
  logic        request_seen;
  logic        table_write;
  logic        table_taken;
  logic        table_refused;
  logic [7:0]  macro_word;
  logic        odd_word;
  logic        staged_valid;
  logic [7:0]  staged_word;
  logic [31:0] staged_data;
  logic        stage;
  logic        commit;

  // RESPONDER
  // The lanes run on their old state until the core reset reaches their own
  // registers, four cycles after the reset controller, so the responder
  // waits that long and never refuses a write for a swath from before it.
  assign responder_rst = core_link_rst || core_reset_age != '0 || ahb_rst;

  trc_sync u_request_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (table_request),
    .sync_out (request_seen)
  );

  assign table_write = !responder_rst && request_seen && !table_taken && !table_acknowledge;

  // The macro word and the lane reset run to the lanes in step, so a reset that
  // rises at the edge that takes the write drops it there. The acknowledge
  // waits one cycle and is never given if the core reset has begun, so a
  // write answered OKAY is written.
  always_ff @(posedge clk) begin
    if (responder_rst) begin
      table_taken <= 1'b0;
    end else begin
      table_taken <= table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (responder_rst) begin
      table_acknowledge <= 1'b0;
    end else if (table_taken) begin
      table_acknowledge <= 1'b1;
    end else if (!request_seen) begin
      table_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_response_refused <= table_refused;
    end
  end

  // ORDER CHECK
  assign macro_word = table_word[8:1];
  assign odd_word = table_word[0];

  assign table_refused = swath_busy || (odd_word && !(staged_valid && staged_word == macro_word));
  assign stage = table_write && !odd_word && !swath_busy;
  assign commit = table_write && odd_word && !table_refused;

  // STAGED EVEN WORD
  always_ff @(posedge clk) begin
    if (responder_rst) begin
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
      lut_valid <= commit ? table_lanes : '0;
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
