// AHB-Lite slave that serves the registers on hclk and sends table writes to the core.
module trc_ahb_slave #(
  parameter int NUM_LANES = 8
) (
  input  logic                 hclk,
  input  logic                 ahb_rst,
  input  logic                 ahb_link_rst,
  input  logic                 core_rst_seen,

  // AHB-LITE
  input  logic                 hsel,
  input  logic [15:0]          haddr,
  input  logic                 htrans_active,      // htrans[1], NONSEQ or SEQ
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic [31:0]          hrdata,
  output logic                 hreadyout,
  output logic                 hresp,

  // REGISTERS
  output logic                 register_write,     // one cycle, with hwdata
  output logic [3:0]           register_index,
  input  logic [31:0]          register_rdata,
  input  logic [NUM_LANES-1:0] lane_mask,
  output logic                 table_refused,      // one cycle

  // TABLE WRITE HANDSHAKE (request side on hclk, response side on clk)
  output logic                 table_request,
  output logic [8:0]           table_word,
  output logic [31:0]          table_data,
  output logic [NUM_LANES-1:0] table_lanes,
  input  logic                 table_acknowledge,
  input  logic                 table_response_refused    // held with table_acknowledge
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SETTLE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic [15:0] addr;
  logic        write;
  logic        size_word;
  logic        address_phase;
  logic        mapped_register;
  logic        mapped_table;
  logic        bad_access;
  logic        table_access;
  logic        control_access;
  logic        settle_count;
  logic        acknowledge_seen;
  logic        answered;

  // SYNCHRONIZER
  trc_sync u_acknowledge_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .async_in (table_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ADDRESS PHASE
  assign address_phase = hsel && hready && htrans_active && hreadyout;

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      addr <= haddr;
      write <= hwrite;
      size_word <= hsize == 3'd2;
    end
  end

  // DECODE
  assign mapped_register = addr[15:11] == 5'd0 && addr[10:6] == 5'd0 && addr[5:2] != 4'hF;
  assign mapped_table = addr[15:12] == 4'd0 && addr[11];
  assign bad_access = !size_word || addr[1:0] != 2'd0 || !(mapped_register || (mapped_table && write));
  assign table_access = mapped_table && write;
  // A control write is held for two more cycles, so that the shadows in the
  // core domain hold its value when it completes.
  assign control_access = write && (addr[5:2] inside {4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h8});

  assign register_index = addr[5:2];
  assign register_write = state == DECODE && !bad_access && !table_access && write;

  assign table_word = addr[10:2];
  assign table_lanes = lane_mask;

  always_ff @(posedge hclk) begin
    if (state == DECODE && table_access) begin
      table_data <= hwdata;
    end
  end

  // An acknowledge that is seen wins over a core reset seen in the same
  // cycle, since the core served the write before its reset.
  assign answered = table_request && acknowledge_seen;
  assign table_refused = state == WAIT && answered && table_response_refused;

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
          if (bad_access || (table_access && core_rst_seen)) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (table_access) begin
            state <= WAIT;
          end else if (control_access) begin
            hrdata <= '0;
            settle_count <= 1'b1;
            state <= SETTLE;
          end else begin
            hrdata <= write ? '0 : register_rdata;
            hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        SETTLE: begin
          settle_count <= 1'b0;
          if (!settle_count) begin
            hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
        WAIT: begin
          if (answered) begin
            hrdata <= '0;
            if (table_response_refused) begin
              hresp <= 1'b1;
              state <= ERROR;
            end else begin
              hreadyout <= 1'b1;
              state <= IDLE;
            end
          end else if (core_rst_seen) begin
            hresp <= 1'b1;
            state <= ERROR;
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
  // A new request waits until the last acknowledge has fallen and the core
  // side has followed any AHB reset.
  always_ff @(posedge hclk) begin
    if (ahb_link_rst || core_rst_seen) begin
      table_request <= 1'b0;
    end else if (table_request) begin
      table_request <= !acknowledge_seen;
    end else begin
      table_request <= state == WAIT && !acknowledge_seen;
    end
  end

endmodule
