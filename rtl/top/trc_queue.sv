// Queue with clock-gated storage and a registered credit toward its sender.
module trc_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 51,
  parameter int SLACK = 2   // entries that may still arrive after credit falls
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR-1:0]   write_ptr;
  logic [PTR-1:0]   read_ptr;
  logic [PTR:0]     count;
  logic [PTR:0]     count_next;
  logic [WIDTH-1:0] entries [DEPTH];

  // STORAGE
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == PTR'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[e] = value;
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_ptr];

  // POINTERS
  assign count_next = count + (PTR+1)'(push) - (PTR+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count_next;
      credit <= count_next <= (PTR+1)'(DEPTH - SLACK);
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop && count == (PTR+1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pop && count == '0));

endmodule
