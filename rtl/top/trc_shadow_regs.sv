// Core-side shadows of the control registers, loaded by the control transfer.
module trc_shadow_regs (
  input  logic        clk,
  input  logic        ahb_rst,            // AHB reset in the core domain
  input  logic        scan_en,

  // CONTROL TRANSFER (toggle and held data on hclk)
  input  logic        control_toggle,
  input  logic [80:0] control_data,

  // CONTROL VALUES
  output logic        ctrl_loop_enable,
  output logic [1:0]  ctrl_gain,
  output logic [31:0] ctrl_min_energy,
  output logic [31:0] cfg_init_shift,
  output logic [7:0]  cfg_quant,
  output logic [5:0]  cfg_scale
);

  localparam logic [80:0] RESET_VALUE = {1'b1, 2'd2, 32'h0000_0400, 32'd0, 8'hBB, 6'd0};

  logic toggle_seen;
  logic toggle_taken;
  logic load;

  trc_sync u_toggle_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (control_toggle),
    .sync_out (toggle_seen)
  );

  // The core reset leaves the shadows alone, so it has no part in this
  // transfer either. A write made while the AHB reset still holds this side
  // is copied once the reset ends, since the toggle then differs.
  always_ff @(posedge clk) begin
    if (ahb_rst) begin
      toggle_taken <= 1'b0;
    end else begin
      toggle_taken <= toggle_seen;
    end
  end

  assign load = !ahb_rst && toggle_seen != toggle_taken;

  // SHADOWS
  trc_gated_register #(
    .WIDTH       (81),
    .RESET_VALUE (RESET_VALUE)
  ) u_shadows (
    .clk      (clk),
    .rst      (ahb_rst),
    .scan_en  (scan_en),
    .load     (load),
    .data_in  (control_data),
    .data_out ({ctrl_loop_enable, ctrl_gain, ctrl_min_energy, cfg_init_shift, cfg_quant, cfg_scale})
  );

endmodule
