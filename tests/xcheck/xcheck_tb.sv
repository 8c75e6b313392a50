`timescale 1ns/1ps

module xcheck_tb;

  localparam int LANES = 6;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   hclk = 1'b0;
  logic                   hresetn = 1'b0;
  logic [256*LANES-1:0]   s_axis_tdata;
  logic [LANES-1:0]       s_axis_tvalid = '0;
  logic [LANES-1:0]       s_axis_tlast = '0;
  logic [2*LANES-1:0]     s_axis_tuser = '0;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready = 1'b1;
  logic                   hsel = 1'b0;
  logic [15:0]            haddr;
  logic [1:0]             htrans = 2'b00;
  logic                   hwrite;
  logic [2:0]             hsize;
  logic [2:0]             hburst;
  logic [3:0]             hprot;
  logic [31:0]            hwdata;
  logic                   hready = 1'b1;
  logic [31:0]            hrdata;
  logic                   hreadyout;
  logic                   hresp;
  logic                   irq;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [4*LANES+1:0]     scan_in = '0;
  logic [4*LANES+1:0]     scan_out;

  // Payloads that no valid, select or transfer type qualifies stay unknown
  // throughout, so that any of them reaching a control output shows.
  initial begin
    s_axis_tdata = 'x;
    haddr = 'x;
    hwrite = 1'bx;
    hsize = 'x;
    hburst = 'x;
    hprot = 'x;
    hwdata = 'x;
  end

  trc_top #(.NUM_LANES(LANES)) dut (.*);

  // CLOCKS
  initial forever #0.357 clk = ~clk;
  initial forever #1.0 hclk = ~hclk;

  // RESETS
  int core_reset_cycles = 16;
  int ahb_reset_cycles = 8;
  int check_cycles = 400;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("core reset %0d cycles, AHB reset %0d cycles, %0d cycles checked", core_reset_cycles,
             ahb_reset_cycles, check_cycles);
  end

  initial begin
    repeat (core_reset_cycles) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (ahb_reset_cycles) @(posedge hclk);
    #0.1 hresetn = 1'b1;
  end

  // CHECKS
  int core_checked = 0;
  int core_unknown = 0;
  int ahb_checked = 0;
  int ahb_unknown = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      core_checked <= core_checked + 1;
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        core_unknown <= core_unknown + 1;
        if (core_unknown < 5) $display("XCHECK clk cycle %0d: m_axis_tvalid %b, m_axis_tlast %b", core_checked,
                                       m_axis_tvalid, m_axis_tlast);
      end
    end
  end

  always @(negedge hclk) begin
    if (hresetn) begin
      ahb_checked <= ahb_checked + 1;
      if ($isunknown({hreadyout, hresp, irq})) begin
        ahb_unknown <= ahb_unknown + 1;
        if (ahb_unknown < 5) $display("XCHECK hclk cycle %0d: hreadyout %b, hresp %b, irq %b", ahb_checked,
                                      hreadyout, hresp, irq);
      end
    end
  end

  initial begin
    wait (rst_n && hresetn);
    repeat (check_cycles) @(posedge clk);
    $display("XCHECK %0d clk cycles checked, %0d with an unknown output", core_checked, core_unknown);
    $display("XCHECK %0d hclk cycles checked, %0d with an unknown output", ahb_checked, ahb_unknown);
    if (core_unknown == 0 && ahb_unknown == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
