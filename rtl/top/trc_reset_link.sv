// Reset of one clock domain held until the other domain has seen it come and go.
module trc_reset_link (
  input  logic clk,
  input  logic rst,              // own reset, synchronous to clk
  input  logic far_clk,
  output logic link_rst,         // own side of the handshakes
  output logic far_rst           // the reset as the far domain sees it
);

  typedef enum logic [1:0] {
    RUN,
    HOLD,
    RELEASE,
    PENDING
  } state_t;

  state_t state;
  state_t next;
  logic   hold;                  // sent to the far domain
  logic   echo;

  // SYNCHRONIZERS
  trc_sync u_hold_sync (
    .clk      (far_clk),
    .rst      (1'b0),
    .async_in (hold),
    .sync_out (far_rst)
  );

  // The echo is cleared by the own reset, so a reset that meets a stale echo
  // waits for a fresh one. This also gives the loop a known state at power-up.
  trc_sync u_echo_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (far_rst),
    .sync_out (echo)
  );

  // HOLD AND RELEASE
  // A reset that comes while the far domain has not yet seen the last hold
  // fall waits in PENDING, because a hold raised again at once could merge
  // with the last one there.
  always_comb begin
    next = state;
    case (state)
      RUN: begin
        if (rst) next = HOLD;
      end
      HOLD: begin
        if (echo && !rst) next = RELEASE;
      end
      RELEASE: begin
        if (rst) begin
          next = PENDING;
        end else if (!echo) begin
          next = RUN;
        end
      end
      default: begin
        if (!echo) next = HOLD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state <= next;
    hold <= next == HOLD;
  end

  assign link_rst = rst || state != RUN;

endmodule
