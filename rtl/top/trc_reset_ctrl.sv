// Reset synchronizers and reset links between the core and AHB sides.
module trc_reset_ctrl (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       core_rst,          // before the top's distribution registers
  output logic [2:0] core_reset_age,    // core_rst one to three cycles ago
  output logic       core_link_rst,     // core reset until the hclk side has followed
  output logic       core_ahb_rst,      // AHB reset in the core domain
  output logic       ahb_rst,
  output logic       ahb_link_rst,      // AHB reset until the core side has followed
  output logic       core_rst_seen      // core reset in the hclk domain
);

  logic rst_n_sync;

  // CORE RESET
  trc_sync u_rst_n_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign core_rst = !rst_n_sync;

  always_ff @(posedge clk) begin
    core_reset_age <= {core_reset_age[1:0], core_rst};
  end

  trc_reset_link u_core_link (
    .clk      (clk),
    .rst      (core_rst),
    .far_clk  (hclk),
    .link_rst (core_link_rst),
    .far_rst  (core_rst_seen)
  );

  // AHB RESET
  assign ahb_rst = !hresetn;

  trc_reset_link u_ahb_link (
    .clk      (hclk),
    .rst      (ahb_rst),
    .far_clk  (clk),
    .link_rst (ahb_link_rst),
    .far_rst  (core_ahb_rst)
  );

endmodule
