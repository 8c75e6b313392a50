// Window step sequencer: ring read addresses, swath drain and the per-line shift.
module trc_step_control (
  input  logic        clk,
  input  logic        rst,

  // TAKEN BEAT
  input  logic        beat_valid,
  input  logic        beat_end,
  input  logic [6:0]  beat_word,
  input  logic [15:0] beat_line,
  input  logic [2:0]  beat_line_mod5,
  input  logic        beat_swath_id,
  input  logic [31:0] staged_shift,

  // RING READ
  output logic [3:0]  read_enable,       // per store, shared by both channels
  output logic [6:0]  read_addr,
  output logic        read_done,         // read data is at the macro outputs

  // STEP AT THE RING CAPTURE
  output logic        step_shift,        // the window takes the captured words
  output logic        step_valid,        // the step makes an output word
  output logic        step_eos,
  output logic        step_first,        // word 0
  output logic        step_last,         // word 127
  output logic [6:0]  step_word,
  output logic        step_swath_id,
  output logic [5:0]  step_row_store,    // store of window rows c-1, c, c+1 (2 bits each)
  output logic [8:0]  step_halo_slot,    // halo slot of rows c-1, c, c+1 (3 bits each)
  output logic [47:0] step_halo_line,    // lines c-1, c, c+1

  // LINE VALUES, held from word 0 of the line to word 0 of the next
  output logic [31:0] line_shift,
  output logic [15:0] line_number,

  output logic        east_write_hold
);

  // SWATH DRAIN
  // After the tuser[1] beat, six slots step words 122 to 127 of the last compared line as
  // beats 0 to 5 of a line that never comes, and a seventh carries the end of swath.
  logic        drain_active;
  logic [2:0]  drain_count;
  logic [15:0] drain_line;
  logic [2:0]  drain_line_mod5;
  logic        drain_swath_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_count <= 3'd0;
    end else if (beat_valid & beat_end) begin
      drain_active <= 1'b1;
      drain_count <= 3'd0;
    end else if (drain_active) begin
      drain_active <= (drain_count != 3'd6);
      drain_count <= drain_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid & beat_end) begin
      drain_line <= beat_line + 16'd1;
      drain_line_mod5 <= (beat_line_mod5 == 3'd4) ? 3'd0 : beat_line_mod5 + 3'd1;
      drain_swath_id <= beat_swath_id;
    end
  end

  // SLOT SOURCE
  logic        slot_beat;
  logic        slot_eos;
  logic [6:0]  slot_word;
  logic [15:0] slot_line;
  logic [2:0]  slot_line_mod5;
  logic        slot_swath_id;

  // The next swath makes no step in its first three lines, so a drain slot never meets one
  always_comb begin
    if (drain_active) begin
      slot_beat = (drain_count != 3'd6);
      slot_eos = (drain_count == 3'd6);
      slot_word = {4'd0, drain_count};
      slot_line = drain_line;
      slot_line_mod5 = drain_line_mod5;
      slot_swath_id = drain_swath_id;
    end else begin
      slot_beat = beat_valid;
      slot_eos = 1'b0;
      slot_word = beat_word;
      slot_line = beat_line;
      slot_line_mod5 = beat_line_mod5;
      slot_swath_id = beat_swath_id;
    end
  end

  // STEP OF THE SLOT
  // Beat w of line n steps word w - 6 of line c = n - 2, and beats 0 to 5 step words 122 to
  // 127 of the line before. Line 0 is never compared, but beat 5 of line 3 primes the
  // window with word 0 of rows 0 to 2.
  logic        early;
  logic [6:0]  word;
  logic [15:0] line;
  logic [1:0]  line_mod4;
  logic [2:0]  line_mod5;
  logic        compared;
  logic        prime;
  logic        last;
  logic [1:0]  skipped_store;

  assign early = (slot_word < 7'd6);
  assign word = slot_word - 7'd6;
  assign line = slot_line - (early ? 16'd3 : 16'd2);
  assign line_mod4 = line[1:0];
  assign compared = slot_beat & ((|slot_line[15:2]) | ((slot_line[1:0] == 2'd3) & ~early));
  assign prime = slot_beat & (slot_line == 16'd3) & (slot_word == 7'd5);
  assign last = (slot_word == 7'd5);

  always_comb begin
    case (slot_line_mod5)
      3'd0: line_mod5 = early ? 3'd2 : 3'd3;
      3'd1: line_mod5 = early ? 3'd3 : 3'd4;
      3'd2: line_mod5 = early ? 3'd4 : 3'd0;
      3'd3: line_mod5 = early ? 3'd0 : 3'd1;
      default: line_mod5 = early ? 3'd1 : 3'd2;
    endcase
  end

  // Word 127 reads word 0 of rows c to c + 2, so only the store of row c - 1 is left out;
  // every other step leaves out the store of row c + 2. The drain skips that read, because
  // the next swath may be writing word 0 of store 0.
  assign skipped_store = last ? line_mod4 - 2'd1 : line_mod4 + 2'd2;

  // S1: READ ADDRESS
  logic        s1_shift;
  logic        s1_valid;
  logic        s1_eos;
  logic        s1_drain;
  logic        s1_first;
  logic        s1_last;
  logic [6:0]  s1_word;
  logic        s1_swath_id;
  logic [15:0] s1_line;
  logic [1:0]  s1_row_base;
  logic [2:0]  s1_line_mod5;
  logic        s1_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_shift <= 1'b0;
      s1_valid <= 1'b0;
      s1_eos <= 1'b0;
      s1_drain <= 1'b0;
      s1_read <= 1'b0;
      read_enable <= 4'd0;
    end else begin
      s1_shift <= compared | prime;
      s1_valid <= compared;
      s1_eos <= slot_eos;
      s1_drain <= drain_active;
      s1_read <= (compared | prime) & ~(drain_active & last);
      for (int store = 0; store < 4; store++) begin
        read_enable[store] <= (compared | prime) & ~(drain_active & last) & (skipped_store != store[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compared | prime | slot_eos) begin
      read_addr <= slot_word - 7'd5;
      s1_first <= (slot_word == 7'd6);
      s1_last <= last;
      s1_word <= word;
      s1_swath_id <= slot_swath_id;
      s1_line <= line;
      s1_row_base <= last ? line_mod4 : line_mod4 - 2'd1;
      s1_line_mod5 <= line_mod5;
    end
  end

  // LINE VALUES
  always_ff @(posedge clk) begin
    if (rst) begin
      line_shift <= 32'd0;
      line_number <= 16'd0;
    end else if (compared & (slot_word == 7'd6)) begin
      line_shift <= staged_shift;
      line_number <= line;
    end
  end

  // S2: MACRO READ
  logic        s2_shift;
  logic        s2_valid;
  logic        s2_eos;
  logic        s2_drain;
  logic        s2_first;
  logic        s2_last;
  logic [6:0]  s2_word;
  logic        s2_swath_id;
  logic [5:0]  s2_row_store;
  logic [8:0]  s2_halo_slot;
  logic [47:0] s2_halo_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_shift <= 1'b0;
      s2_valid <= 1'b0;
      s2_eos <= 1'b0;
      s2_drain <= 1'b0;
      read_done <= 1'b0;
    end else begin
      s2_shift <= s1_shift;
      s2_valid <= s1_valid;
      s2_eos <= s1_eos;
      s2_drain <= s1_drain;
      read_done <= s1_read;
    end
  end

  function automatic logic [2:0] next_mod5(input logic [2:0] value);
    return (value == 3'd4) ? 3'd0 : value + 3'd1;
  endfunction

  function automatic logic [2:0] previous_mod5(input logic [2:0] value);
    return (value == 3'd0) ? 3'd4 : value - 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (s1_shift | s1_eos) begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_word <= s1_word;
      s2_swath_id <= s1_swath_id;
      s2_row_store <= {s1_row_base + 2'd2, s1_row_base + 2'd1, s1_row_base};
      s2_halo_slot <= {next_mod5(s1_line_mod5), s1_line_mod5, previous_mod5(s1_line_mod5)};
      s2_halo_line <= {s1_line + 16'd1, s1_line, s1_line - 16'd1};
    end
  end

  // C: RING CAPTURE
  always_ff @(posedge clk) begin
    if (rst) begin
      step_shift <= 1'b0;
      step_valid <= 1'b0;
      step_eos <= 1'b0;
    end else begin
      step_shift <= s2_shift;
      step_valid <= s2_valid;
      step_eos <= s2_eos;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_shift | s2_eos) begin
      step_first <= s2_first;
      step_last <= s2_last;
      step_word <= s2_word;
      step_swath_id <= s2_swath_id;
      step_row_store <= s2_row_store;
      step_halo_slot <= s2_halo_slot;
      step_halo_line <= s2_halo_line;
    end
  end

  // The next swath's line 0 from the east neighbour lands in a slot that the drain may still
  // read, so its write waits until the drain has passed the halo read
  assign east_write_hold = drain_active | s1_drain | s2_drain;

endmodule
