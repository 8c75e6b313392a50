`timescale 1ns/1ps

module trc_tb;

  localparam int LANES = 6;
  localparam int BEATS = 128;
  localparam int COLUMNS = 512 * LANES;
  localparam int CACHE_OFFSET = 8;
  localparam int CACHE_WIDTH = COLUMNS + 2 * CACHE_OFFSET;
  localparam int MAX_SWATHS = 128;
  localparam int MAX_LINES = 64;
  localparam int HCLK_PS = 2000;             // nominal hclk period
  localparam int CLK_PS = 714;               // nominal clk period
  localparam real EVENT_LAG_NS = 17.0;       // event to its register, snapshot handshake
  localparam real RESET_SEEN_NS = 8.0;       // rst_n fall to table writes answered at once
  localparam real RESET_CLEAR_NS = 20.0;     // rst_n rise to table writes served in full, our own margin

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  localparam int OKAY_OR_ERROR = 3;          // expected answer where the interface allows both

  localparam int EXACT = 0;
  localparam int TOLERANT = 1;
  localparam int INTERRUPTED = 2;
  localparam int EITHER = 3;

  localparam int RAMPS = 0;
  localparam int LINECODE = 1;
  localparam int CELLS = 2;
  localparam int EDGE = 3;
  localparam int BLANK = 4;
  localparam int DIAGONAL = 5;

  localparam logic [15:0] CTRL = 16'h004;
  localparam logic [15:0] MIN_ENERGY = 16'h020;
  localparam logic [15:0] STATUS = 16'h024;
  localparam logic [15:0] DROP_COUNT = 16'h028;
  localparam logic [15:0] DEFECT_COUNT = 16'h02C;
  localparam logic [15:0] SHIFT_T = 16'h030;
  localparam logic [15:0] SHIFT_R = 16'h034;
  localparam logic [15:0] SWATH_COUNT = 16'h038;
  localparam logic [15:0] TABLE = 16'h800;

  // PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   hclk;
  logic                   hresetn;
  logic [256*LANES-1:0]   s_axis_tdata;
  logic [LANES-1:0]       s_axis_tvalid;
  logic [LANES-1:0]       s_axis_tlast;
  logic [2*LANES-1:0]     s_axis_tuser;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic                   hsel;
  logic [15:0]            haddr;
  logic [1:0]             htrans;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [2:0]             hburst;
  logic [3:0]             hprot;
  logic [31:0]            hwdata;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   irq;
  logic                   scan_en;
  logic                   test_mode;
  logic [4*LANES+1:0]     scan_in;
  logic [4*LANES+1:0]     scan_out;

  // Single slave on the bus, so its own HREADYOUT is the fabric's HREADY
  trc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  // A scenario names its current step of a sweep, which every failure repeats
  int errors;
  string phase;

  function automatic void fail(input string message);
    errors++;
    if (phase.len() > 0) message = {message, " (", phase, ")"};
    $display("BENCH FAIL: %s at %0.3f ns", message, $realtime);
    $error("%s", message);
  endfunction

  // CLOCKS
  real period_ns;
  longint cycle;

  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // A run at another hclk period keeps every sweep's phase to hclk
  int hclk_ps;

  initial begin
    real hclk_ns;
    hclk_ns = HCLK_PS / 1000.0;
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    hclk_ps = int'(hclk_ns * 1000.0);
    hclk = 1'b0;
    forever #(hclk_ps / 2000.0) hclk = ~hclk;
  end

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // RESET TRACKING
  int core_reset_count;
  int reset_age;
  int core_low_cycles;
  int hreset_age;
  bit monitor_on;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_age <= 0;
      core_low_cycles <= core_low_cycles + 1;
    end else begin
      reset_age <= reset_age + 1;
      core_low_cycles <= 0;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) hreset_age <= 0;
    else hreset_age <= hreset_age + 1;
  end

  // WATCHDOG
  longint watchdog_cycles;

  always @(posedge clk) begin
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // IMAGE
  int image_kind;
  int image_param[12];
  int truth[4];
  int ref_noise;
  int test_noise;
  int noise_salt;
  int defect_line[$];
  int defect_column[$];
  int defect_channel[$];
  int defect_delta[$];
  int probe_entry[1024];

  int ref_cache[2][3][CACHE_WIDTH];
  int cache_tag[3];
  logic [15:0] line_data[4][COLUMNS];

  function automatic int unsigned mix32(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned pixel_hash(input int line, input int column, input int channel, input int salt);
    int unsigned key;
    key = (int'(line + 256) << 16) ^ int'(column + 256) ^ (channel << 30) ^ (salt * 32'h9e3779b9);
    return mix32(key);
  endfunction

  function automatic int noise_value(input int amplitude, input int unsigned hash);
    int unsigned span;
    if (amplitude == 0) return 0;
    span = 2 * amplitude + 1;
    return int'(hash % span) - amplitude;
  endfunction

  function automatic int positive_mod(input int value, input int modulus);
    return ((value % modulus) + modulus) % modulus;
  endfunction

  function automatic int triangle(input int value, input int period);
    int phase;
    phase = positive_mod(value, period);
    return (phase < period / 2) ? phase : period - phase;
  endfunction

  function automatic int clamp16(input int value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return value;
  endfunction

  function automatic int lerp(input int a, input int b, input int fraction);
    return a + (((b - a) * fraction + 32) >>> 6);
  endfunction

  function automatic int cell_of(input int column);
    return ((column >>> 2) ^ (positive_mod(column, 4) * 341)) & 1023;
  endfunction

  function automatic int ref_value(input int channel, input int line, input int column);
    int value;
    int cell_index;
    int start;
    int width;
    case (image_kind)
      RAMPS: value = image_param[0]
                   + image_param[1 + channel] * triangle(column + channel * image_param[3], image_param[4])
                   + image_param[5 + channel] * triangle(line + channel * image_param[7], image_param[8]);
      LINECODE: value = image_param[0] + image_param[1] * line + image_param[2] * positive_mod(column, 512)
                      + image_param[3] * (column >>> 9) + channel * image_param[4];
      CELLS: begin
        cell_index = cell_of(column);
        value = (channel == 0) ? ((cell_index >> 5) << 11) + 1024 : ((cell_index & 31) << 11) + 1024;
      end
      EDGE: begin
        start = image_param[2];
        width = image_param[3];
        if (column < start) value = image_param[0];
        else if (column >= start + width) value = image_param[1];
        else value = image_param[0] - ((image_param[0] - image_param[1]) * (column - start)) / width;
      end
      BLANK: value = image_param[0];
      DIAGONAL: value = image_param[0]
                      + image_param[1] * triangle(column + line * image_param[2] + channel * image_param[3], image_param[4]);
      default: value = 0;
    endcase
    if (image_kind != CELLS) value = value + noise_value(ref_noise, pixel_hash(line, column, channel, noise_salt));
    return clamp16(value);
  endfunction

  function automatic int cached_ref(input int channel, input int line, input int column);
    int slot;
    slot = positive_mod(line, 3);
    if (cache_tag[slot] != line) begin
      for (int side = 0; side < 2; side++) begin
        for (int x = 0; x < CACHE_WIDTH; x++) ref_cache[side][slot][x] = ref_value(side, line, x - CACHE_OFFSET);
      end
      cache_tag[slot] = line;
    end
    return ref_cache[channel][slot][column + CACHE_OFFSET];
  endfunction

  function automatic int test_raw(input int channel, input int line, input int column);
    int dx;
    int dy;
    int h0;
    int h1;
    int row;
    int left;
    int cell_index;
    int entry;
    int tolerance;
    int word;
    int offset;
    int unsigned sign_hash;
    if (image_kind == CELLS) begin
      cell_index = cell_of(column);
      entry = probe_entry[cell_index];
      tolerance = (channel == 0) ? (entry & 255) : ((entry >> 8) & 255);
      word = positive_mod(column, 512) >> 2;
      offset = tolerance << image_param[channel];
      if (positive_mod(word - (line - 1), image_param[2]) == 0) offset = offset + 1;
      sign_hash = pixel_hash(line, column, channel, noise_salt);
      if (sign_hash[7]) offset = -offset;
      return cached_ref(channel, line, column) + offset;
    end
    dx = truth[2 * channel];
    dy = truth[2 * channel + 1];
    row = line + (dy >>> 6);
    left = column + (dx >>> 6);
    h0 = lerp(cached_ref(channel, row, left), cached_ref(channel, row, left + 1), dx & 63);
    h1 = lerp(cached_ref(channel, row + 1, left), cached_ref(channel, row + 1, left + 1), dx & 63);
    return lerp(h0, h1, dy & 63) + noise_value(test_noise, pixel_hash(line, column, channel, noise_salt + 1));
  endfunction

  int raw[2][COLUMNS];

  function automatic void build_line(input int line);
    for (int channel = 0; channel < 2; channel++) begin
      for (int column = 0; column < COLUMNS; column++) raw[channel][column] = test_raw(channel, line, column);
    end
    foreach (defect_line[index]) begin
      if (defect_line[index] == line) begin
        raw[defect_channel[index]][defect_column[index]] += defect_delta[index];
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      line_data[0][column] = 16'(clamp16(raw[0][column]));
      line_data[1][column] = 16'(cached_ref(0, line, column));
      line_data[2][column] = 16'(clamp16(raw[1][column]));
      line_data[3][column] = 16'(cached_ref(1, line, column));
    end
  endfunction

  function automatic void new_image();
    for (int slot = 0; slot < 3; slot++) cache_tag[slot] = -1000;
  endfunction

  // EXPECTED OUTPUT
  typedef logic [63:0] record_queue[$];

  record_queue expected_records[MAX_SWATHS][LANES];
  int          slot_mode[MAX_SWATHS];
  int          slot_total[MAX_SWATHS];
  logic [63:0] slot_trailer[MAX_SWATHS];
  int          slot_received[MAX_SWATHS];
  bit          slot_closed[MAX_SWATHS];
  bit          slot_aborted[MAX_SWATHS];
  bit          slot_started[MAX_SWATHS];
  int          slot_last_line[MAX_SWATHS];
  logic [31:0] slot_shift[MAX_SWATHS][2][MAX_LINES];
  bit          settle_on[MAX_SWATHS][4];
  int          settle_target[MAX_SWATHS][4];
  int          settle_tolerance[MAX_SWATHS][4];
  int          settle_from[MAX_SWATHS][4];
  int          slot_count;
  int          out_slot;
  int          pending_slot;

  // A swath after a table write that may or may not have been written is
  // held to one of two outcomes, which the case gives in turn
  record_queue other_records[MAX_SWATHS][LANES];
  logic [63:0] other_trailer[MAX_SWATHS];
  record_queue received_records[MAX_SWATHS][LANES];
  bit          filling_other;
  int          table_answer;

  // Output tallies, checked against the counter registers
  longint defect_tally;
  longint swath_tally;
  longint drop_tally;

  // Queues in the array are replaced whole, because Verilator runs push_back
  // and pop_front on an element with a variable index against a stale copy,
  // and its slice [1:$] of a one-entry queue keeps the entry.
  function automatic void pop_expected(input int slot, input int lane);
    if (expected_records[slot][lane].size() > 1) expected_records[slot][lane] = expected_records[slot][lane][1:$];
    else expected_records[slot][lane] = {};
  endfunction

  function automatic void advance_out_slot();
    while (out_slot < slot_count && slot_closed[out_slot]) out_slot++;
  endfunction

  function automatic void close_aborted();
    for (int slot = out_slot; slot < slot_count; slot++) begin
      if (slot_aborted[slot] && !slot_closed[slot]) slot_closed[slot] = 1'b1;
    end
    advance_out_slot();
  endfunction

  function automatic bit same_records(input int slot, input bit other);
    record_queue got;
    record_queue wanted;
    for (int lane = 0; lane < LANES; lane++) begin
      got = received_records[slot][lane];
      wanted = other ? other_records[slot][lane] : expected_records[slot][lane];
      if (got.size() != wanted.size()) return 1'b0;
      for (int index = 0; index < got.size(); index++) begin
        if (got[index] !== wanted[index]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void close_either(input int slot, input logic [63:0] data);
    bit written;
    bit kept;
    written = same_records(slot, 1'b0) && data === slot_trailer[slot];
    kept = same_records(slot, 1'b1) && data === other_trailer[slot];
    if (written) $display("swath %0d matches the table with the write", slot);
    else if (kept) $display("swath %0d matches the table without the write", slot);
    else fail($sformatf("swath %0d: %0d records and trailer %h match neither table (trailer %h with the write, %h without)",
                        slot, slot_received[slot], data, slot_trailer[slot], other_trailer[slot]));
  endfunction

  bit verbose;

  function automatic void take_record(input logic [63:0] data, input logic last);
    int slot;
    int lane;
    slot = out_slot;
    if (verbose) $display("%0d: output %h last %b, swath %0d", cycle, data, last, slot);
    if (data[63]) begin
      swath_tally++;
      drop_tally += data[31:0];
      if (!last) fail($sformatf("trailer %h without tlast", data));
      if (slot >= slot_count) begin
        fail($sformatf("trailer %h with no swath expected", data));
        return;
      end
      if (slot_mode[slot] == INTERRUPTED) begin
        fail($sformatf("trailer %h of a swath cut by a core reset", data));
      end else if (slot_mode[slot] == EITHER) begin
        close_either(slot, data);
      end else if (slot_mode[slot] == EXACT) begin
        for (int index = 0; index < LANES; index++) begin
          if (expected_records[slot][index].size() != 0) begin
            fail($sformatf("swath %0d lane %0d: trailer before record %h (%0d missing)", slot, index,
                           expected_records[slot][index][0], expected_records[slot][index].size()));
          end
        end
        if (data !== slot_trailer[slot]) fail($sformatf("swath %0d trailer %h, expected %h", slot, data, slot_trailer[slot]));
      end else begin
        if (data[62:32] != 31'(slot_received[slot])) begin
          fail($sformatf("swath %0d trailer counts %0d records, %0d received", slot, data[62:32], slot_received[slot]));
        end
        if (slot_received[slot] + int'(data[31:0]) != slot_total[slot]) begin
          fail($sformatf("swath %0d: %0d received and %0d dropped, %0d expected", slot, slot_received[slot],
                         data[31:0], slot_total[slot]));
        end
      end
      slot_closed[slot] = 1'b1;
      advance_out_slot();
      return;
    end

    defect_tally++;
    if (last) fail($sformatf("tlast on defect record %h", data));
    if (slot >= slot_count) begin
      fail($sformatf("record %h with no swath expected", data));
      return;
    end
    lane = int'(data[62:60]);
    if (slot_mode[slot] == EITHER) begin
      received_records[slot][lane] = {received_records[slot][lane], data};
    end else if (slot_mode[slot] == EXACT) begin
      if (expected_records[slot][lane].size() == 0) begin
        fail($sformatf("swath %0d lane %0d: record %h not expected", slot, lane, data));
      end else begin
        if (expected_records[slot][lane][0] !== data) begin
          fail($sformatf("swath %0d lane %0d: record %h, expected %h", slot, lane, data, expected_records[slot][lane][0]));
        end
        pop_expected(slot, lane);
      end
    end else begin
      while (expected_records[slot][lane].size() != 0 && expected_records[slot][lane][0] !== data) begin
        pop_expected(slot, lane);
      end
      if (expected_records[slot][lane].size() == 0) begin
        fail($sformatf("swath %0d lane %0d: record %h out of order or not expected", slot, lane, data));
      end else begin
        pop_expected(slot, lane);
      end
    end
    slot_received[slot]++;
  endfunction

  // OUTPUT MONITOR
  // Swaths cut by a core reset are closed 12 cycles after rst_n rises, when
  // the reset has reached the merge for certain, so that records and trailers
  // sent in the cycles before it arrives are still matched to their swath.
  bit          held_valid;
  logic [63:0] held_data;
  logic        held_last;
  longint      stalled_cycles;
  realtime     last_transfer_time;

  always @(posedge clk) begin
    if (monitor_on) begin
      if (held_valid && reset_age > 12) begin
        if (!m_axis_tvalid) fail("m_axis_tvalid fell without a transfer");
        else if (m_axis_tdata !== held_data) fail("m_axis_tdata changed while m_axis_tready was low");
        else if (m_axis_tlast !== held_last) fail("m_axis_tlast changed while m_axis_tready was low");
      end
      if (core_low_cycles > 8 && m_axis_tvalid) fail("m_axis_tvalid high during a core reset");
      if (m_axis_tvalid && !m_axis_tready) stalled_cycles++;
      if (m_axis_tvalid && m_axis_tready) begin
        last_transfer_time = $realtime;
        take_record(m_axis_tdata, m_axis_tlast);
      end
      if (rst_n && reset_age == 12) close_aborted();
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
    held_last <= m_axis_tlast;
  end

  // OUTPUT BACKPRESSURE
  int          ready_low_percent;
  int unsigned ready_state;
  int          ready_run;
  int          ready_max_run;

  function automatic int unsigned xorshift(input int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // A fixed pattern holds m_axis_tready high for ready_high_cycles and then
  // low for ready_low_cycles, from the step that sets it on
  int          ready_high_cycles;
  int          ready_low_cycles;
  int          ready_count;

  always @(negedge clk) begin
    if (ready_low_percent > 0) begin
      if (ready_run > 0) begin
        ready_run <= ready_run - 1;
      end else begin
        ready_state = xorshift(ready_state);
        m_axis_tready <= (ready_state % 100) >= ready_low_percent;
        ready_run <= int'((ready_state >> 8) % ready_max_run);
      end
    end else if (ready_low_cycles > 0) begin
      m_axis_tready <= ready_count < ready_high_cycles;
      ready_count <= (ready_count + 1) % (ready_high_cycles + ready_low_cycles);
    end
  end

  // AHB MASTER
  bit  ahb_lock;
  int  ahb_waits;
  realtime last_core_reset_time;
  realtime last_core_rise_time;

  // A core reset drops every swath whose stream has started and whose
  // trailer has not left.
  always @(negedge rst_n) begin
    last_core_reset_time = $realtime;
    for (int slot = out_slot; slot < slot_count; slot++) begin
      if (slot_started[slot]) slot_aborted[slot] = 1'b1;
    end
  end

  always @(posedge rst_n) last_core_rise_time = $realtime;

  task automatic ahb_acquire();
    while (ahb_lock) @(negedge hclk);
    ahb_lock = 1'b1;
  endtask

  function automatic void ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
  endfunction

  // WAIT STATES
  function automatic bit is_table(input logic [15:0] address);
    return address >= TABLE && address <= 16'h0FFC && address[1:0] == 2'b00;
  endfunction

  function automatic bit is_register(input logic [15:0] address);
    return address <= SWATH_COUNT && address[1:0] == 2'b00;
  endfunction

  function automatic bit nominal_clocks();
    return hclk_ps == HCLK_PS && int'(period_ns * 1000.0) == CLK_PS;
  endfunction

  // Fewest and most wait states of an access, -1 where the interface leaves
  // them open: table writes that meet either reset on their way, and table
  // writes at an hclk period other than the nominal one. The first cycle of
  // an ERROR response is not a wait state. A table write whose address phase
  // lies in the last data cycle of the table write before it may take one
  // more, by the phase of the two clocks, and is left open at a clk period
  // other than the nominal one, where the interface gives no bound.
  function automatic void wait_bounds(input bit write, input logic [15:0] address, input int size,
                                      input realtime address_time, input int hreset_start, input bit back_to_back,
                                      output int fewest, output int most);
    fewest = 1;
    most = 1;
    if (size != 2 || !write || !is_table(address)) begin
      if (size == 2 && write && is_register(address) && address >= CTRL && address <= MIN_ENERGY
          && address != 16'h01C) begin
        fewest = 3;
        most = 3;
      end
      return;
    end
    if (!rst_n && address_time - last_core_reset_time >= RESET_SEEN_NS) return;
    if (rst_n && last_core_rise_time > last_core_reset_time && address_time - last_core_rise_time >= RESET_CLEAR_NS
        && hreset_start > 8 && hclk_ps == HCLK_PS && (!back_to_back || nominal_clocks())) begin
      fewest = 6;
      most = back_to_back ? 7 : 6;
      return;
    end
    fewest = -1;
    most = -1;
  endfunction

  // Inputs change at the falling edge, a full 1.0 ns input delay at the
  // nominal hclk, and outputs are sampled 0.1 ns before the rising edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input int size,
                              input bit immediate, output logic [31:0] rdata, output int response);
    realtime address_time;
    int hreset_start;
    int fewest;
    int most;
    real sample_ns;
    sample_ns = hclk_ps / 2000.0 - 0.1;
    if (!immediate) @(negedge hclk);
    hreset_start = hreset_age;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'(size);
    forever begin
      #(sample_ns);
      if (!hresetn) begin
        ahb_idle();
        response = ABORTED;
        rdata = '0;
        return;
      end
      if (hreadyout) break;
      @(negedge hclk);
    end
    address_time = $realtime + 0.1;

    @(negedge hclk);
    ahb_idle();
    hwdata = write ? data : 32'h0;
    ahb_waits = 0;
    forever begin
      #(sample_ns);
      if (!hresetn) begin
        response = ABORTED;
        rdata = '0;
        return;
      end
      if (hreadyout) break;
      if (!hresp) ahb_waits++;
      @(negedge hclk);
    end
    rdata = hrdata;
    response = hresp ? ERROR : OKAY;

    wait_bounds(write, address, size, address_time, hreset_start, 1'b0, fewest, most);
    if (fewest >= 0 && (ahb_waits < fewest || ahb_waits > most)) begin
      fail($sformatf("%s of %h took %0d wait states, expected %0d to %0d", write ? "write" : "read", address,
                     ahb_waits, fewest, most));
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input int size, output int response);
    logic [31:0] unused;
    ahb_acquire();
    ahb_transfer(1'b1, address, data, size, 1'b0, unused, response);
    ahb_lock = 1'b0;
    if (response == OKAY) begin
      if (address == DROP_COUNT) drop_tally = 0;
      if (address == DEFECT_COUNT) defect_tally = 0;
      if (address == SWATH_COUNT) swath_tally = 0;
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output int response);
    ahb_acquire();
    ahb_transfer(1'b0, address, 32'h0, 2, 1'b0, data, response);
    ahb_lock = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      OKAY_OR_ERROR: return "OKAY or ERROR";
      default: return "ABORTED";
    endcase
  endfunction

  function automatic void check_response(input string what, input int response, input int expected);
    if (expected == OKAY_OR_ERROR ? response == ABORTED : response != expected) begin
      fail($sformatf("%s answered %s, expected %s", what, response_name(response), response_name(expected)));
    end
  endfunction

  // BACK-TO-BACK TABLE WRITES
  // Consecutive back_to_back steps are queued and sent as one pipelined
  // sequence. Each address phase is driven through the whole data phase of
  // the write before it, so the slave takes it at the edge that ends that
  // write, ERROR responses included. The first write has an idle cycle before
  // it.
  logic [15:0] queued_address[$];
  logic [31:0] queued_data[$];
  int          queued_expected[$];
  int          back_to_back_count;
  int          back_to_back_six;
  int          back_to_back_seven;

  task automatic ahb_back_to_back();
    realtime address_time;
    int hreset_start;
    int fewest;
    int most;
    int response;
    int count;
    bit aborted;
    real sample_ns;
    sample_ns = hclk_ps / 2000.0 - 0.1;
    count = queued_address.size();
    aborted = 1'b0;
    ahb_acquire();

    // first address phase
    @(negedge hclk);
    hreset_start = hreset_age;
    hsel = 1'b1;
    haddr = queued_address[0];
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    forever begin
      #(sample_ns);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (hreadyout) break;
      @(negedge hclk);
    end
    address_time = $realtime + 0.1;

    // each data phase carries the next address phase
    for (int index = 0; index < count; index++) begin
      response = ABORTED;
      if (!aborted) begin
        @(negedge hclk);
        hwdata = queued_data[index];
        if (index + 1 < count) haddr = queued_address[index + 1];
        else ahb_idle();
        ahb_waits = 0;
        forever begin
          #(sample_ns);
          if (!hresetn) begin
            aborted = 1'b1;
            break;
          end
          if (hreadyout) break;
          if (!hresp) ahb_waits++;
          @(negedge hclk);
        end
      end
      if (!aborted) begin
        response = hresp ? ERROR : OKAY;
        wait_bounds(1'b1, queued_address[index], 2, address_time, hreset_start, index > 0, fewest, most);
        if (fewest >= 0 && (ahb_waits < fewest || ahb_waits > most)) begin
          fail($sformatf("write %0d of %0d back to back, to %h, took %0d wait states, expected %0d to %0d", index + 1,
                         count, queued_address[index], ahb_waits, fewest, most));
        end
        if (index > 0) begin
          back_to_back_count++;
          if (ahb_waits == 6) back_to_back_six++;
          if (ahb_waits == 7) back_to_back_seven++;
        end
        address_time = $realtime + 0.1;
        hreset_start = hreset_age;
      end
      check_response($sformatf("write %0d of %0d back to back, %h to %h", index + 1, count, queued_data[index],
                               queued_address[index]), response, queued_expected[index]);
    end
    if (aborted) ahb_idle();
    ahb_lock = 1'b0;
    queued_address = {};
    queued_data = {};
    queued_expected = {};
  endtask

  // Two-cycle ERROR response
  logic prev_hresp;
  logic prev_hreadyout;

  always @(posedge hclk) begin
    if (hresetn && hreset_age > 2) begin
      if (hresp && hreadyout && !(prev_hresp && !prev_hreadyout)) fail("ERROR response without its first cycle");
      if (prev_hresp && !prev_hreadyout && !(hresp && hreadyout)) fail("ERROR response not completed in its second cycle");
    end
    prev_hresp <= hresp;
    prev_hreadyout <= hreadyout;
  end

  // Background reads of STATUS
  bit traffic_on;

  task automatic traffic_loop();
    logic [31:0] value;
    int response;
    while (traffic_on) begin
      ahb_read(STATUS, value, response);
      repeat (2) @(negedge hclk);
    end
  endtask

  // STREAM DRIVER
  bit stream_active;
  int stream_line;
  int stream_beat;
  int stream_generation;
  longint measure_first;
  longint measure_last;
  longint measure_beats;

  function automatic void drive_idle();
    s_axis_tvalid = '0;
    s_axis_tlast = '0;
    s_axis_tuser = '0;
  endfunction

  function automatic void drive_beat(input int word, input bit first, input bit last);
    int column;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        column = 512 * lane + 4 * word + pixel;
        s_axis_tdata[256 * lane + 16 * pixel +: 16] = line_data[0][column];
        s_axis_tdata[256 * lane + 64 + 16 * pixel +: 16] = line_data[1][column];
        s_axis_tdata[256 * lane + 128 + 16 * pixel +: 16] = line_data[2][column];
        s_axis_tdata[256 * lane + 192 + 16 * pixel +: 16] = line_data[3][column];
      end
    end
    s_axis_tvalid = '1;
    s_axis_tlast = {LANES{word == BEATS - 1}};
    s_axis_tuser = {LANES{last, first}};
  endfunction

  // A stream that a core reset or a newer stream cuts stops at its next
  // falling edge. It leaves the stream ports alone if a newer stream has
  // started in the meantime.
  function automatic bit stream_cut(input int resets, input int generation);
    if (core_reset_count == resets && generation == stream_generation) return 1'b0;
    if (generation == stream_generation) begin
      drive_idle();
      stream_active = 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic stream_swath(input int lines, input int bubble_percent, input int seed, input int gap_max,
                              input int long_gap_line, input int long_gap, input bit chain, input bit marked,
                              input bit measure, input int generation, input bit immediate);
    int unsigned state;
    int gap;
    int resets;
    resets = core_reset_count;
    state = 32'(seed) | 32'h1;
    new_image();
    for (int line = 0; line < lines; line++) begin
      build_line(line);
      stream_line = line;
      stream_beat = -1;
      gap = 0;
      if (line > 0 && gap_max > 0) begin
        state = xorshift(state);
        gap = int'(state % (gap_max + 1));
      end
      if (line == long_gap_line) gap += long_gap;
      repeat (gap) begin
        @(negedge clk);
        if (stream_cut(resets, generation)) return;
        drive_idle();
      end
      for (int word = 0; word < BEATS; word++) begin
        if (bubble_percent > 0) begin
          forever begin
            state = xorshift(state);
            if ((state % 100) >= bubble_percent) break;
            @(negedge clk);
            if (stream_cut(resets, generation)) return;
            drive_idle();
          end
        end
        if (!(immediate && line == 0 && word == 0)) begin
          @(negedge clk);
          if (stream_cut(resets, generation)) return;
        end
        stream_beat = word;
        drive_beat(word, marked && line == 0 && word == 0, marked && line == lines - 1 && word == BEATS - 1);
        if (measure) begin
          if (measure_beats == 0) measure_first = cycle + 1;
          measure_last = cycle + 1;
          measure_beats++;
        end
      end
    end
    if (!chain) begin
      @(negedge clk);
      if (stream_cut(resets, generation)) return;
      drive_idle();
    end
    stream_active = 1'b0;
  endtask

  // SHIFT POLLING
  function automatic int field_dx(input logic [31:0] value);
    return int'($signed(value[8:0]));
  endfunction

  function automatic int field_dy(input logic [31:0] value);
    return int'($signed(value[22:16]));
  endfunction

  function automatic int abs_int(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int check_polled(input int slot, input int channel, input logic [31:0] value, input int pointer);
    int line;
    int axis;
    int field;
    for (line = pointer; line <= slot_last_line[slot]; line++) begin
      if (slot_shift[slot][channel][line] == value) break;
    end
    if (line > slot_last_line[slot]) begin
      fail($sformatf("swath %0d: SHIFT_%s read %h, not a later line's shift (from line %0d)", slot,
                     channel == 0 ? "T" : "R", value, pointer));
      return pointer;
    end
    for (int component = 0; component < 2; component++) begin
      axis = 2 * channel + component;
      field = component == 0 ? field_dx(value) : field_dy(value);
      if (settle_on[slot][axis] && line >= settle_from[slot][axis]
          && abs_int(field - settle_target[slot][axis]) > settle_tolerance[slot][axis]) begin
        fail($sformatf("swath %0d axis %0d: shift %0d on line %0d, outside %0d +- %0d", slot, axis, field, line,
                       settle_target[slot][axis], settle_tolerance[slot][axis]));
      end
    end
    return line;
  endfunction

  // An AHB reset clears SHIFT_T and SHIFT_R until the lanes report their next
  // line, so a read that it cuts and the reads of the next three lines are
  // not checked.
  int ahb_reset_count;
  int ahb_reset_line;

  task automatic poll_shifts(input int slot, input int lines);
    int pointer[2];
    logic [31:0] value;
    int response;
    int resets;
    resets = ahb_reset_count;
    pointer[0] = 0;
    pointer[1] = 0;
    for (int line = 2; line < lines; line++) begin
      while (stream_active && (stream_line < line || (stream_line == line && stream_beat < 64))) @(negedge clk);
      if (!stream_active) break;
      for (int channel = 0; channel < 2; channel++) begin
        ahb_read(channel == 0 ? SHIFT_T : SHIFT_R, value, response);
        if (ahb_reset_count != resets && (response == ABORTED || line <= ahb_reset_line + 3)) continue;
        check_response("SHIFT read", response, OKAY);
        pointer[channel] = check_polled(slot, channel, value, pointer[channel]);
      end
    end
  endtask

  // SCENARIO
  string  test_name;

  function automatic void open_slot(input int mode, input int last_line);
    int slot;
    slot = slot_count;
    if (slot >= MAX_SWATHS) begin
      fail("too many swaths in one run");
      return;
    end
    slot_mode[slot] = mode;
    slot_total[slot] = 0;
    slot_received[slot] = 0;
    slot_closed[slot] = 1'b0;
    slot_aborted[slot] = 1'b0;
    slot_started[slot] = 1'b0;
    slot_last_line[slot] = last_line;
    slot_trailer[slot] = 64'h0;
    for (int axis = 0; axis < 4; axis++) settle_on[slot][axis] = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      expected_records[slot][lane] = {};
      other_records[slot][lane] = {};
      received_records[slot][lane] = {};
    end
    other_trailer[slot] = 64'h0;
    filling_other = 1'b0;
    slot_count++;
    pending_slot = slot;
  endfunction

  // Counters, status bits and the measured shift reach their registers up to
  // EVENT_LAG_NS after the transfer that ends the swath.
  task automatic settle_events();
    while ($realtime < last_transfer_time + EVENT_LAG_NS) @(negedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;
    wait (!stream_active);
    waited = 0;
    while (out_slot < slot_count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (out_slot < slot_count) fail($sformatf("swath %0d still open after %0d cycles", out_slot, limit));
    settle_events();
  endtask

  task automatic check_counters(input int mask);
    logic [31:0] value;
    int response;
    settle_events();
    if (mask[0]) begin
      ahb_read(DROP_COUNT, value, response);
      check_response("DROP_COUNT read", response, OKAY);
      if (longint'(value) != drop_tally) fail($sformatf("DROP_COUNT %0d, dropped %0d", value, drop_tally));
    end
    if (mask[1]) begin
      ahb_read(DEFECT_COUNT, value, response);
      check_response("DEFECT_COUNT read", response, OKAY);
      if (longint'(value) != defect_tally) fail($sformatf("DEFECT_COUNT %0d, received %0d", value, defect_tally));
    end
    if (mask[2]) begin
      ahb_read(SWATH_COUNT, value, response);
      check_response("SWATH_COUNT read", response, OKAY);
      if (longint'(value) != swath_tally) fail($sformatf("SWATH_COUNT %0d, trailers %0d", value, swath_tally));
    end
  endtask

  task automatic start_swath(input int lines, input int bubble_percent, input int seed, input int gap_max,
                             input int long_gap_line, input int long_gap, input bit chain, input bit poll,
                             input bit measure, input int reset_edge, input int reset_low, input bit marked);
    int slot;
    int generation;
    slot = pending_slot;
    pending_slot = -1;

    // rst_n rises between edges 0 and 1 and the first beat is sampled at edge
    // reset_edge. A stream still running is cut at the falling edge of rst_n.
    if (reset_edge >= 0) begin
      @(negedge clk);
      rst_n = 1'b0;
      core_reset_count++;
      drive_idle();
      fork
        begin
          repeat (reset_low) @(negedge clk);
          rst_n = 1'b1;
        end
      join_none
      repeat (reset_low + reset_edge - 2) @(negedge clk);
    end else begin
      wait (!stream_active);
    end

    stream_generation++;
    generation = stream_generation;
    if (slot >= 0) slot_started[slot] = 1'b1;
    stream_active = 1'b1;
    stream_line = 0;
    stream_beat = -1;
    fork
      stream_swath(lines, bubble_percent, seed, gap_max, long_gap_line, long_gap, chain, marked, measure,
                   generation, 1'b0);
    join_none
    if (poll && slot >= 0) begin
      fork
        poll_shifts(slot, lines);
      join_none
    end
  endtask

  // The running stream is abandoned after its beat of line `line` and word
  // `word`, sampled at edge 0, and a new swath has its first beat sampled at
  // edge 1. With reset_low above 0, rst_n falls for reset_low cycles at the
  // falling edge between them, or with lead above 0 a quarter period after
  // the edge that samples the beat lead words earlier. The old stream still
  // sends its last beats, since the count of core resets that cuts it is
  // raised only as the new swath starts. The new swath has no expectation.
  // Its first beat is driven after the old stream's last, whichever of the
  // two threads wakes first on that falling edge.
  task automatic restart_swath(input int lines, input int line, input int word, input int reset_low, input int lead);
    int generation;
    pending_slot = -1;
    do @(posedge clk);
    while (stream_active && !(stream_line == line && stream_beat == word - lead));
    if (!stream_active) begin
      fail($sformatf("stream ended before line %0d word %0d", line, word - lead));
      return;
    end

    if (reset_low > 0 && lead > 0) begin
      #(period_ns / 4.0);
      rst_n = 1'b0;
      fork
        begin
          repeat (reset_low) @(negedge clk);
          rst_n = 1'b1;
        end
      join_none
      repeat (lead) @(negedge clk);
    end

    @(negedge clk);
    if (reset_low > 0) begin
      if (lead == 0) begin
        rst_n = 1'b0;
        fork
          begin
            repeat (reset_low) @(negedge clk);
            rst_n = 1'b1;
          end
        join_none
      end
      core_reset_count++;
    end

    stream_generation++;
    generation = stream_generation;
    stream_active = 1'b1;
    stream_line = 0;
    stream_beat = -1;
    fork
      stream_swath(lines, 0, 1, 0, -1, 0, 1'b0, 1'b1, 1'b0, generation, 1'b1);
    join_none
  endtask

  // Records leave until the trailer stands at the output, which is then held
  task automatic hold_trailer(input int limit);
    int waited;
    ready_low_percent = 0;
    ready_low_cycles = 0;
    waited = 0;
    forever begin
      @(negedge clk);
      if (m_axis_tvalid && m_axis_tdata[63]) begin
        m_axis_tready = 1'b0;
        break;
      end
      m_axis_tready = 1'b1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("no trailer at the output after %0d cycles", limit));
        break;
      end
    end
  endtask

  // Core reset of low_cycles with m_axis_tready raised offset cycles after
  // rst_n falls, or before it for a negative offset
  task automatic reset_ready(input int low_cycles, input int offset);
    ready_low_percent = 0;
    ready_low_cycles = 0;
    if (offset < 0) begin
      @(negedge clk);
      m_axis_tready = 1'b1;
      repeat (-offset - 1) @(negedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_count++;
    fork
      begin
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join_none
    if (offset >= 0) begin
      repeat (offset) @(negedge clk);
      m_axis_tready = 1'b1;
    end
  endtask

  // Core reset delay_ps after the address phase starts, or before it for a
  // negative delay
  task automatic access_under_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input int delay_ps, input int low_cycles, output logic [31:0] rdata,
                                    output int response);
    logic [31:0] value;
    int answer;
    int lead;
    lead = delay_ps < 0 ? (hclk_ps - 1 - delay_ps) / hclk_ps : 0;
    ahb_acquire();
    @(negedge hclk);
    fork
      begin
        repeat (lead) @(negedge hclk);
        ahb_transfer(write, address, data, 2, 1'b1, value, answer);
      end
      begin
        #((delay_ps + lead * hclk_ps) / 1000.0);
        rst_n = 1'b0;
        core_reset_count++;
        repeat (low_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    ahb_lock = 1'b0;
    rdata = value;
    response = answer;
  endtask

  // A negative expected response leaves the answer free
  task automatic write_under_reset(input logic [15:0] address, input logic [31:0] data, input int delay_ps,
                                   input int low_cycles, input int expected);
    logic [31:0] unused;
    int response;
    access_under_reset(1'b1, address, data, delay_ps, low_cycles, unused, response);
    $display("write %h to %h under a core reset at %0d ps: %s", data, address, delay_ps, response_name(response));
    if (expected >= 0) begin
      check_response($sformatf("write %h to %h under a core reset at %0d ps", data, address, delay_ps), response,
                     expected);
    end
  endtask

  task automatic read_under_reset(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input int delay_ps, input int low_cycles);
    logic [31:0] value;
    int response;
    access_under_reset(1'b0, address, 32'h0, delay_ps, low_cycles, value, response);
    $display("read %h under a core reset at %0d ps: %s %h", address, delay_ps, response_name(response), value);
    check_response($sformatf("read of %h under a core reset at %0d ps", address, delay_ps), response, OKAY);
    if (response == OKAY && (value & mask) !== (expected & mask)) begin
      fail($sformatf("register %h read %h under a core reset at %0d ps, expected %h under mask %h", address, value,
                     delay_ps, expected, mask));
    end
  endtask

  // RESET AT A FIXED PHASE
  // Times are kept in whole picoseconds, so that the core reset can be placed
  // at the same phase to both clocks on every run.
  longint clk_edge_ps;

  // $realtime is copied into a real first, since the sign-off simulator
  // rounds it to whole nanoseconds inside a larger expression.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  always @(posedge clk) clk_edge_ps = now_ps();

  function automatic longint common_factor(input longint a, input longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Write whose address phase is sampled at hclk edge address_edge, with
  // rst_n falling fall_ps after hclk edge 0 and the first clk edge after the
  // fall first_ps later. The reset is sampled by low_cycles clk edges. At
  // another hclk period the fall is scaled with it, and the first clk edge
  // moves by the few picoseconds that the two periods cannot place.
  task automatic reset_write(input logic [15:0] address, input logic [31:0] data, input int address_edge,
                             input int fall_ps, input int first_ps, input int low_cycles, output int response);
    localparam int LEAD = 8;
    longint clk_ps;
    longint fall;
    longint first;
    longint step;
    longint lag;
    longint target;
    longint offset;
    int searched;
    logic [31:0] unused;
    clk_ps = 2 * longint'(period_ns * 500.0);
    response = ABORTED;
    if (address_edge < 1 - LEAD || fall_ps <= 0 || fall_ps >= HCLK_PS || first_ps <= 0 || first_ps > clk_ps
        || low_cycles < 1) begin
      fail($sformatf("reset_write at edge %0d, fall %0d ps, first clk edge %0d ps, %0d cycles cannot be placed",
                     address_edge, fall_ps, first_ps, low_cycles));
      return;
    end
    fall = longint'(fall_ps) * hclk_ps / HCLK_PS;
    first = first_ps;

    // hclk edge 0 is found LEAD edges ahead, by the time from the last clk
    // edge that it will have
    ahb_acquire();
    step = common_factor(clk_ps, hclk_ps);
    searched = 0;
    forever begin
      @(posedge hclk);
      lag = (now_ps() - clk_edge_ps + LEAD * hclk_ps) % clk_ps;
      if (searched == 0) begin
        offset = positive_mod(int'(lag - (clk_ps - (fall + first) % clk_ps)), int'(step));
        if (offset != 0) first = first > offset ? first - offset : first + step - offset;
        target = (clk_ps - (fall + first) % clk_ps) % clk_ps;
      end
      if (lag == target) break;
      searched++;
      if (searched > clk_ps) begin
        fail($sformatf("no hclk edge lies %0d ps after a clk edge", target));
        ahb_lock = 1'b0;
        return;
      end
    end
    if (fall != fall_ps || first != first_ps) begin
      $display("rst_n falls %0d ps after hclk edge 0 and is sampled %0d ps later", fall, first);
    end

    fork
      begin
        repeat (LEAD + address_edge) @(negedge hclk);
        ahb_transfer(1'b1, address, data, 2, 1'b1, unused, response);
      end
      begin
        #((LEAD * hclk_ps + fall) / 1000.0);
        rst_n = 1'b0;
        core_reset_count++;
        repeat (low_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    ahb_lock = 1'b0;
  endtask

  // AHB reset with an access in the first hclk cycle after it. A read must
  // return data, and a register write must read back as data.
  task automatic ahb_reset_access(input int low_cycles, input bit write, input logic [15:0] address,
                                  input logic [31:0] data);
    logic [31:0] value;
    int response;
    traffic_on = 1'b0;
    @(negedge hclk);
    hresetn = 1'b0;
    ahb_reset_count++;
    ahb_reset_line = stream_line;
    defect_tally = 0;
    swath_tally = 0;
    drop_tally = 0;
    ahb_acquire();
    ahb_idle();
    repeat (low_cycles) @(negedge hclk);

    // Release and the address phase share one falling edge
    hresetn = 1'b1;
    ahb_transfer(write, address, data, 2, 1'b1, value, response);
    check_response($sformatf("%s of %h in the first cycle after hresetn", write ? "write" : "read", address), response,
                   OKAY);
    if (!write && value !== data) fail($sformatf("register %h read %h in the first cycle after hresetn, expected %h",
                                                 address, value, data));
    if (write && !is_table(address)) begin
      ahb_transfer(1'b0, address, 32'h0, 2, 1'b0, value, response);
      check_response("read after hresetn", response, OKAY);
      if (value !== data) fail($sformatf("register %h read %h after hresetn, written %h", address, value, data));
    end
    ahb_lock = 1'b0;
  endtask

  task automatic run_scenario(input string path);
    int    file;
    string text;
    string key;
    int    count;
    int    values[14];
    logic [63:0] word;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] data;
    int    response;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") continue;
      count = $sscanf(text, "%s", key);
      if (count < 1) continue;
      if (key != "back_to_back" && queued_address.size() > 0) ahb_back_to_back();

      case (key)
        "watchdog": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          watchdog_cycles = cycle + values[0];
        end
        "phase": begin
          phase = text.substr(6, text.len() - 2);
        end

        // Register access
        "write": begin
          void'($sscanf(text, "%s %h %h %d %d", key, first, second, values[0], values[1]));
          ahb_write(first[15:0], second, values[0], response);
          check_response($sformatf("write %h to %h", second, first[15:0]), response, values[1]);
        end
        "back_to_back": begin
          void'($sscanf(text, "%s %h %h %d", key, first, second, values[0]));
          queued_address.push_back(first[15:0]);
          queued_data.push_back(second);
          queued_expected.push_back(values[0]);
        end
        "read": begin
          void'($sscanf(text, "%s %h %h %h %d", key, first, second, third, values[0]));
          ahb_read(first[15:0], data, response);
          check_response($sformatf("read of %h", first[15:0]), response, values[0]);
          if (values[0] == OKAY && response == OKAY && (data & third) !== (second & third)) begin
            fail($sformatf("register %h read %h, expected %h under mask %h", first[15:0], data, second, third));
          end
        end
        "size": begin
          void'($sscanf(text, "%s %h %d %d %d", key, first, values[0], values[1], values[2]));
          ahb_acquire();
          ahb_transfer(values[1] != 0, first[15:0], 32'h0, values[0], 1'b0, data, response);
          ahb_lock = 1'b0;
          check_response($sformatf("size %0d access to %h", values[0], first[15:0]), response, values[2]);
        end
        "interrupt": begin
          void'($sscanf(text, "%s %h %h %d %d %d", key, first, second, values[0], values[1], values[2]));
          write_under_reset(first[15:0], second, values[0], values[1], values[2]);
        end
        "read_interrupt": begin
          void'($sscanf(text, "%s %h %h %h %d %d", key, first, second, third, values[0], values[1]));
          read_under_reset(first[15:0], second, third, values[0], values[1]);
        end
        "reset_write": begin
          void'($sscanf(text, "%s %h %h %d %d %d %d %d", key, first, second, values[0], values[1], values[2], values[3],
                        values[4]));
          reset_write(first[15:0], second, values[0], values[1], values[2], values[3], response);
          $display("write %h to %h at hclk edge %0d, rst_n falling %0d ps after edge 0: %s", second, first[15:0],
                   values[0], values[1], response_name(response));
          if (is_table(first[15:0])) table_answer = response;
          check_response($sformatf("write %h to %h at hclk edge %0d of a core reset", second, first[15:0], values[0]),
                         response, values[4]);
        end
        "stalled": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          if (stalled_cycles < values[0]) begin
            fail($sformatf("m_axis stalled in %0d cycles, fewer than %0d", stalled_cycles, values[0]));
          end
          $display("m_axis stalled in %0d cycles", stalled_cycles);
          stalled_cycles = 0;
        end
        "hreset": begin
          void'($sscanf(text, "%s %d %d %h %h", key, values[0], values[1], first, second));
          ahb_reset_access(values[0], values[1] != 0, first[15:0], second);
        end
        "traffic": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          traffic_on = values[0] != 0;
          if (traffic_on) begin
            fork
              traffic_loop();
            join_none
          end
        end
        "counters": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          check_counters(values[0]);
        end
        "irq": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          repeat (24) @(negedge hclk);
          if (irq !== values[0][0]) fail($sformatf("irq is %b, expected %0d", irq, values[0]));
        end

        // Image
        "image": begin
          void'($sscanf(text, "%s %d %d %d %d %d %d %d %d %d %d %d %d %d", key, values[0], values[1], values[2],
                        values[3], values[4], values[5], values[6], values[7], values[8], values[9], values[10],
                        values[11], values[12]));
          image_kind = values[0];
          for (int index = 0; index < 12; index++) image_param[index] = values[index + 1];
        end
        "truth": begin
          void'($sscanf(text, "%s %d %d %d %d", key, truth[0], truth[1], truth[2], truth[3]));
        end
        "noise": begin
          void'($sscanf(text, "%s %d %d %d", key, ref_noise, test_noise, noise_salt));
        end
        "defects": begin
          defect_line.delete();
          defect_column.delete();
          defect_channel.delete();
          defect_delta.delete();
        end
        "defect": begin
          void'($sscanf(text, "%s %d %d %d %d", key, values[0], values[1], values[2], values[3]));
          defect_line.push_back(values[0]);
          defect_column.push_back(values[1]);
          defect_channel.push_back(values[2]);
          defect_delta.push_back(values[3]);
        end
        "probe": begin
          void'($sscanf(text, "%s %d %h", key, values[0], first));
          probe_entry[values[0] & 1023] = int'(first[15:0]);
        end

        // Expected results
        "expect": begin
          void'($sscanf(text, "%s %d %d", key, values[0], values[1]));
          open_slot(values[0], values[1]);
        end
        "expect_either": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          open_slot(EXACT, values[0]);
          if (table_answer != OKAY) slot_mode[slot_count - 1] = EITHER;
        end
        "otherwise": begin
          filling_other = 1'b1;
        end
        "rec": begin
          void'($sscanf(text, "%s %d %h", key, values[0], word));
          if (filling_other) begin
            other_records[slot_count - 1][values[0]] = {other_records[slot_count - 1][values[0]], word};
          end else begin
            expected_records[slot_count - 1][values[0]] = {expected_records[slot_count - 1][values[0]], word};
            slot_total[slot_count - 1]++;
          end
        end
        "trailer": begin
          void'($sscanf(text, "%s %h", key, word));
          if (filling_other) other_trailer[slot_count - 1] = word;
          else slot_trailer[slot_count - 1] = word;
        end
        "shift": begin
          void'($sscanf(text, "%s %d %h %h", key, values[0], first, second));
          slot_shift[slot_count - 1][0][values[0]] = first;
          slot_shift[slot_count - 1][1][values[0]] = second;
        end
        "settle": begin
          void'($sscanf(text, "%s %d %d %d %d", key, values[0], values[1], values[2], values[3]));
          settle_on[slot_count - 1][values[0]] = 1'b1;
          settle_target[slot_count - 1][values[0]] = values[1];
          settle_tolerance[slot_count - 1][values[0]] = values[2];
          settle_from[slot_count - 1][values[0]] = values[3];
        end
        "near": begin
          void'($sscanf(text, "%s %h %d %d %d", key, first, values[0], values[1], values[2]));
          ahb_read(first[15:0], data, response);
          check_response("shift read", response, OKAY);
          if (abs_int(field_dx(data) - values[0]) > values[2] || abs_int(field_dy(data) - values[1]) > values[2]) begin
            fail($sformatf("register %h reads dx %0d dy %0d, expected %0d %0d +- %0d", first[15:0], field_dx(data),
                           field_dy(data), values[0], values[1], values[2]));
          end
        end

        // Stream and output
        "swath": begin
          void'($sscanf(text, "%s %d %d %d %d %d %d %d %d %d %d %d", key, values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7], values[8], values[9], values[10]));
          start_swath(values[0], values[1], values[2], values[3], values[4], values[5], values[6] != 0,
                      values[7] != 0, values[8] != 0, values[9], values[10], 1'b1);
        end
        "restart": begin
          values[4] = 0;
          void'($sscanf(text, "%s %d %d %d %d %d", key, values[0], values[1], values[2], values[3], values[4]));
          restart_swath(values[0], values[1], values[2], values[3], values[4]);
        end
        "junk": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          pending_slot = -1;
          start_swath(values[0], 0, 1, 0, -1, 0, 1'b0, 1'b0, 1'b0, -1, 0, 1'b0);
        end
        "wait": begin
          void'($sscanf(text, "%s %d %d", key, values[0], values[1]));
          while (stream_active && (stream_line < values[0] || (stream_line == values[0] && stream_beat < values[1]))) begin
            @(negedge clk);
          end
        end
        "join": begin
          wait (!stream_active);
        end
        "idle": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          repeat (values[0]) @(negedge clk);
        end
        "ready": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          @(negedge clk);
          ready_low_percent = 0;
          ready_low_cycles = 0;
          m_axis_tready = values[0][0];
        end
        "ready_random": begin
          void'($sscanf(text, "%s %d %d %d", key, values[0], values[1], values[2]));
          ready_state = 32'(values[1]) | 32'h1;
          ready_max_run = values[2] > 0 ? values[2] : 1;
          ready_run = 0;
          ready_low_percent = values[0];
          ready_low_cycles = 0;
        end
        "ready_pattern": begin
          void'($sscanf(text, "%s %d %d", key, values[0], values[1]));
          if (values[0] < 1 || values[1] < 1) begin
            fail($sformatf("ready_pattern %0d %0d needs runs of one cycle or more", values[0], values[1]));
          end else begin
            ready_low_percent = 0;
            ready_high_cycles = values[0];
            ready_low_cycles = values[1];
            ready_count = 0;
          end
        end
        "rst": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          @(negedge clk);
          rst_n = values[0][0];
          if (!rst_n) core_reset_count++;
        end
        "hold_trailer": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          hold_trailer(values[0]);
        end
        "reset_ready": begin
          void'($sscanf(text, "%s %d %d", key, values[0], values[1]));
          reset_ready(values[0], values[1]);
        end
        "drain": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          drain(values[0]);
        end
        "dropped": begin
          void'($sscanf(text, "%s %d", key, values[0]));
          if (values[0] != 0 && drop_tally == 0) fail("no record was dropped");
          ahb_read(STATUS, data, response);
          check_response("STATUS read", response, OKAY);
          if (data[3] !== (drop_tally != 0)) fail($sformatf("STATUS %h with %0d records dropped", data, drop_tally));
        end
        "figure": begin
          if (measure_beats == 0) begin
            fail("throughput window holds no beat");
          end else begin
            if ((measure_beats * 4 * LANES) % (measure_last - measure_first + 1) == 0) begin
              $display("FIGURE pixels_per_clock %0d", (measure_beats * 4 * LANES) / (measure_last - measure_first + 1));
            end else begin
              $display("FIGURE pixels_per_clock %0.2f",
                       real'(measure_beats * 4 * LANES) / real'(measure_last - measure_first + 1));
            end
            $display("FIGURE measured_cycles %0d", measure_last - measure_first + 1);
          end
        end
        default: fail($sformatf("unknown step '%s' in %s", key, path));
      endcase
    end
    if (queued_address.size() > 0) ahb_back_to_back();
    $fclose(file);
  endtask

  // MAIN
  initial begin
    // The design's own checks wait until the first reset has acted, since a
    // two-state run starts from a random state.
    $assertoff(0, dut);
    errors = 0;
    phase = "";
    rst_n = 1'b0;
    hresetn = 1'b0;
    monitor_on = 1'b0;
    m_axis_tready = 1'b1;
    ready_low_percent = 0;
    ready_low_cycles = 0;
    ready_high_cycles = 1;
    ready_count = 0;
    stalled_cycles = 0;
    clk_edge_ps = 0;
    ready_state = 32'h1;
    ready_run = 0;
    ready_max_run = 1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    drive_idle();
    ahb_idle();
    haddr = '0;
    hwdata = '0;
    hburst = 3'd0;
    hprot = 4'b0011;
    ahb_lock = 1'b0;
    traffic_on = 1'b0;
    stream_active = 1'b0;
    stream_line = 0;
    stream_beat = -1;
    stream_generation = 0;
    slot_count = 0;
    out_slot = 0;
    pending_slot = -1;
    filling_other = 1'b0;
    table_answer = ABORTED;
    back_to_back_count = 0;
    back_to_back_six = 0;
    back_to_back_seven = 0;
    defect_tally = 0;
    swath_tally = 0;
    drop_tally = 0;
    measure_first = 0;
    measure_last = 0;
    measure_beats = 0;
    core_reset_count = 0;
    ahb_reset_count = 0;
    ahb_reset_line = 0;
    reset_age = 0;
    core_low_cycles = 0;
    hreset_age = 0;
    held_valid = 1'b0;
    last_transfer_time = 0;
    last_core_reset_time = 0;
    last_core_rise_time = 0;
    watchdog_cycles = 200000;
    image_kind = RAMPS;
    foreach (image_param[index]) image_param[index] = 1;
    foreach (truth[index]) truth[index] = 0;
    ref_noise = 0;
    test_noise = 0;
    noise_salt = 0;
    foreach (probe_entry[index]) probe_entry[index] = 0;
    new_image();

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // Both resets asserted, hresetn released on a falling hclk edge
    repeat (20) @(negedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $asserton(0, dut);
    repeat (16) @(negedge clk);
    monitor_on = 1'b1;

    run_scenario({"tests/cases/", test_name, ".txt"});

    wait (!stream_active);
    traffic_on = 1'b0;
    drain(4000);
    repeat (50) @(negedge clk);
    if (out_slot != slot_count) fail("swaths left without a trailer");
    if (back_to_back_count > 0) begin
      $display("back-to-back table writes: %0d, %0d with 6 wait states, %0d with 7 and %0d with other counts",
               back_to_back_count, back_to_back_six, back_to_back_seven,
               back_to_back_count - back_to_back_six - back_to_back_seven);
      if (nominal_clocks() && back_to_back_seven == 0) fail("no back-to-back table write took 7 wait states");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
