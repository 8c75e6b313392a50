// Drift loop: sums of both halves, four shift dividers and the new shift.
module trc_drift_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // CONTROL
  input  logic        ctrl_loop_enable,
  input  logic [1:0]  ctrl_gain,
  input  logic [31:0] ctrl_min_energy,

  // HALF SUMS
  input  logic        west_valid,
  input  logic [47:0] west_data,
  input  logic        east_valid,
  input  logic [47:0] east_data,

  // BROADCAST
  output logic [3:0]  shift_valid,
  output logic [31:0] shift_data,

  // MEASURED SHIFT
  output logic        shift_meas_valid,
  output logic [31:0] shift_meas
);

  logic        sum_valid;
  logic [47:0] sum_data;
  logic [3:0]  position;
  logic        message_end;

  // CENTRE SUM
  trc_grad_hop #(
    .DELAY (0)
  ) u_centre (
    .clk        (clk),
    .rst        (rst),
    .grad_valid (east_valid),
    .grad_data  ({16'b0, east_data}),
    .in_valid   (west_valid),
    .in_data    (west_data),
    .out_valid  (sum_valid),
    .out_data   (sum_data)
  );

  // WORD POSITION
  always_ff @(posedge clk) begin
    if (rst || !sum_valid) begin
      position <= '0;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign message_end = sum_valid && position == 4'd8;

  // APPLIED SHIFT
  always_ff @(posedge clk) begin
    if (rst) begin
      shift_meas_valid <= 1'b0;
    end else begin
      shift_meas_valid <= message_end;
    end
  end

  always_ff @(posedge clk) begin
    if (message_end) begin
      shift_meas <= sum_data[31:0];
    end
  end

  // AXES
  // Axis a takes its numerator from word 2a and its denominator from word
  // 2a+1, and its field in the shift word is T dx, T dy, R dx, R dy.
  for (genvar a = 0; a < 4; a++) begin : g_axis
    localparam int WIDTH = (a % 2 == 0) ? 9 : 7;
    localparam int LSB = 16 * (a / 2) + ((a % 2 == 0) ? 0 : 9);
    localparam logic signed [11:0] LOW = (a % 2 == 0) ? -12'sd192 : -12'sd64;
    localparam logic signed [11:0] HIGH = (a % 2 == 0) ? 12'sd191 : 12'sd63;

    logic                      done;
    logic                      enable;
    logic                      negative;
    logic [8:0]                magnitude;
    logic                      round;
    logic                      raw_valid;
    logic                      raw_enable;
    logic signed [11:0]        applied;
    logic        [11:0]        addend;
    logic                      addend_carry;
    logic signed [11:0]        raw;
    logic                      updated;
    logic        [WIDTH-1:0]   value;

    trc_divider u_divider (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .load_numerator   (sum_valid && position == 4'(2 * a)),
      .load_denominator (sum_valid && position == 4'(2 * a + 1)),
      .data             (sum_data),
      .start            (message_end),
      .loop_enable      (ctrl_loop_enable),
      .gain             (ctrl_gain),
      .min_energy       (ctrl_min_energy),
      .done             (done),
      .enable           (enable),
      .negative         (negative),
      .magnitude        (magnitude),
      .round            (round)
    );

    // UPDATE
    // applied - (m + r) is applied + ~m + (1 - r), so one adder with a carry
    // in serves both signs.
    assign applied = 12'(signed'(shift_meas[LSB +: WIDTH]));
    assign addend = negative ? ~{3'b0, magnitude} : {3'b0, magnitude};
    assign addend_carry = negative ? !round : round;

    always_ff @(posedge clk) begin
      if (rst) begin
        raw_valid <= 1'b0;
      end else begin
        raw_valid <= done;
      end
    end

    always_ff @(posedge clk) begin
      if (done) begin
        raw <= applied + signed'(addend) + 12'(addend_carry);
        raw_enable <= enable;
      end
    end

    // CLAMP
    always_ff @(posedge clk) begin
      if (rst) begin
        updated <= 1'b0;
      end else begin
        updated <= raw_valid && raw_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (raw_valid) begin
        if (raw < LOW) begin
          value <= LOW[WIDTH-1:0];
        end else if (raw > HIGH) begin
          value <= HIGH[WIDTH-1:0];
        end else begin
          value <= raw[WIDTH-1:0];
        end
      end
    end
  end

  assign shift_valid = {g_axis[3].updated, g_axis[2].updated, g_axis[1].updated, g_axis[0].updated};
  assign shift_data = {g_axis[3].value, g_axis[2].value, g_axis[1].value, g_axis[0].value};

endmodule
