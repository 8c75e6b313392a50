// Reset synchronizers for the core and AHB sides of the control block.
module trc_reset_ctrl (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic ahb_release,        // hclk register, low during and after an AHB reset
  output logic core_rst,           // before the top's distribution registers
  output logic core_ahb_rst,
  output logic ahb_rst,
  output logic core_rst_seen       // core reset on hclk
);

  logic rst_n_sync;
  logic release_sync;
  logic core_run_hclk;

  // CORE RESET
  trc_sync u_rst_n_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  assign core_rst = !rst_n_sync;

  // CORE RESET SEEN ON HCLK
  trc_sync u_core_rst_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (rst_n_sync),
    .sync_out (core_run_hclk)
  );

  assign core_rst_seen = !core_run_hclk;

  // AHB RESET
  assign ahb_rst = !hresetn;

  trc_sync u_release_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (ahb_release),
    .sync_out (release_sync)
  );

  assign core_ahb_rst = !release_sync;

endmodule
