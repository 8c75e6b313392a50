// One 128 x 64 line store on the kit's 1R1W register file macro.
module trc_line_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

  // The macro's read data is undefined when both ports meet on one address
  same_address_read_write: assert property (
    @(posedge clk) (write_enable && read_enable) |-> (write_addr != read_addr)
  );

endmodule
