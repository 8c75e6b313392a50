// Halo store of one side: the neighbour's three outer reference columns of the last five lines.
module trc_halo_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         has_neighbour,

  // NEIGHBOUR PORT (raw)
  input  logic         in_valid,
  input  logic [15:0]  in_line,
  input  logic [95:0]  in_data,

  input  logic [15:0]  own_line,          // line the arriving columns must carry
  input  logic         write_hold,

  // WINDOW READ, rows c-1, c, c+1
  input  logic         read_enable,
  input  logic [8:0]   read_slot,
  input  logic [47:0]  read_line,
  output logic [287:0] read_data,

  output logic         sync_error
);

  // BOUNDARY REGISTER
  // The data holds until the next line's columns, at least 128 cycles later, so it is written
  // into its slot from here.
  logic        arrived;
  logic [15:0] arrived_line;
  logic [95:0] arrived_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
    end else begin
      arrived <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      arrived_line <= in_line;
      arrived_data <= in_data;
    end
  end

  // SLOT INDEX
  // line mod 5 is the sum of the line's hex digits mod 5, because 16 mod 5 is 1
  function automatic logic [2:0] line_mod5(input logic [15:0] line);
    logic [5:0] digits;
    logic [4:0] folded;
    digits = {2'd0, line[3:0]} + {2'd0, line[7:4]} + {2'd0, line[11:8]} + {2'd0, line[15:12]};
    folded = {3'd0, digits[5:4]} + {1'd0, digits[3:0]};
    if (folded >= 5'd15) return 3'(folded - 5'd15);
    else if (folded >= 5'd10) return 3'(folded - 5'd10);
    else if (folded >= 5'd5) return 3'(folded - 5'd5);
    else return folded[2:0];
  endfunction

  logic       write_pending;
  logic [2:0] write_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (arrived) begin
      write_pending <= 1'b1;
    end else if (~write_hold) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrived) begin
      write_slot <= line_mod5(arrived_line);
    end
  end

  // SLOTS
  logic        write;
  logic        slot_clk;
  logic [95:0] slot_data [5];
  logic [15:0] slot_line [5];
  logic [4:0]  slot_full;

  assign write = write_pending & ~write_hold;

  trc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    for (int slot = 0; slot < 5; slot++) begin
      if (write_slot == 3'(slot)) begin
        slot_data[slot] <= arrived_data;
        slot_line[slot] <= arrived_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 5'd0;
    end else if (write) begin
      slot_full[write_slot] <= 1'b1;
    end
  end

  // READ AND LINE CHECK
  logic [2:0] read_mismatch;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      read_data[96*row +: 96] = 96'd0;
      read_mismatch[row] = 1'b1;
      for (int slot = 0; slot < 5; slot++) begin
        if (read_slot[3*row +: 3] == 3'(slot)) begin
          read_data[96*row +: 96] = slot_data[slot];
          read_mismatch[row] = ~slot_full[slot] | (slot_line[slot] != read_line[16*row +: 16]);
        end
      end
    end
  end

  logic arrival_error;
  logic read_error;

  assign arrival_error = has_neighbour & arrived & (arrived_line != own_line);
  assign read_error = has_neighbour & read_enable & (|read_mismatch);

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_error <= 1'b0;
    end else begin
      sync_error <= arrival_error | read_error;
    end
  end

  halo_line_ready: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) !read_error
  );

endmodule
