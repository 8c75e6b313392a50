// AHB-Lite slave that forwards every transfer to the core-side registers.
module trc_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_rst,
  input  logic        core_rst_seen,

  // AHB-LITE
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        htrans_active,      // htrans[1], NONSEQ or SEQ
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // HANDSHAKE (request side on hclk, response side on clk)
  output logic        ahb_release,
  output logic        request,
  output logic [11:2] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        responder_ready,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,     // held with acknowledge
  input  logic        response_error,     // held with acknowledge
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic [15:0] addr;
  logic        size_word;
  logic        address_phase;
  logic        mapped_register;
  logic        mapped_table;
  logic        bad_access;
  logic        acknowledge_seen;
  logic        ready_seen;
  logic        abort;

  // SYNCHRONIZERS
  trc_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  trc_sync u_ready_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (responder_ready),
    .sync_out (ready_seen)
  );

  trc_sync u_irq_sync (
    .clk      (hclk),
    .rst      (ahb_rst),
    .async_in (irq_core),
    .sync_out (irq)
  );

  // ADDRESS PHASE
  assign address_phase = hsel && hready && htrans_active && hreadyout;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      addr <= haddr;
      request_write <= hwrite;
      size_word <= hsize == 3'd2;
    end
  end

  assign request_addr = addr[11:2];

  // DECODE
  assign mapped_register = addr[15:11] == 5'd0 && addr[10:6] == 5'd0 && addr[5:2] != 4'hF;
  assign mapped_table = addr[15:12] == 4'd0 && addr[11];
  assign bad_access = !size_word || addr[1:0] != 2'd0 || !(mapped_register || (mapped_table && request_write));

  always_ff @(posedge hclk) begin
    if (state == DECODE) begin
      request_wdata <= hwdata;
    end
  end

  // A ready that falls under an open request means a core reset, perhaps one too
  // short for the reset synchronizer, and the responder then serves nothing until
  // the request falls, so the transfer ends with ERROR.
  assign abort = core_rst_seen || (request && !ready_seen);

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (address_phase) begin
            hreadyout <= 1'b0;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (bad_access || core_rst_seen) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (abort) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (request && acknowledge_seen) begin
            hrdata <= response_rdata;
            if (response_error) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // FOUR-PHASE REQUEST
  always_ff @(posedge hclk) begin
    if (ahb_rst || core_rst_seen) begin
      request <= 1'b0;
    end else if (state == WAIT) begin
      if (request) begin
        request <= !(abort || acknowledge_seen);
      end else begin
        request <= !acknowledge_seen && ready_seen && ahb_release;
      end
    end
  end

  // Hold the core side in its AHB reset until its ready has been seen low, so
  // that a ready left over from before the reset is never taken.
  always_ff @(posedge hclk) begin
    if (ahb_rst) begin
      ahb_release <= 1'b0;
    end else if (!ready_seen) begin
      ahb_release <= 1'b1;
    end
  end

endmodule
