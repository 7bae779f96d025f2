// Four-state reset bench

`timescale 1ns/1ps

module hje_xprop_tb;

  // Run length
  localparam int RESET_PCLK_CYCLES = 5;
  localparam int RUN_CLK_CYCLES    = 600;
  localparam int REPORT_INTERVAL   = 100;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic [49:0]  scan_in;
  logic [49:0]  scan_out;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [3:0]   pstrb;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  // Checking windows per domain
  logic         core_checked;
  logic         apb_checked;
  int           failures;
  int           clk_cycle;
  int           first_checked_cycle;

  hje_top u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq)
  );

  // Run the two clocks out of phase, 1.0 ns and 10.07 ns
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.23;
    forever #5.035 pclk = ~pclk;
  end

  // Report an unknown control output
  task automatic report(input string domain, input string name, input logic [15:0] value);
    failures++;
    if (failures <= 20) begin
      $display("xprop: FAIL at %0.3f ns (clk cycle %0d), %s output %s = %b", $realtime, clk_cycle, domain, name, value);
    end
  endtask

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) begin
        report("clk", "s_axis_tready", 16'(s_axis_tready));
      end
      if ($isunknown(m_axis_tvalid)) begin
        report("clk", "m_axis_tvalid", 16'(m_axis_tvalid));
      end
      if ($isunknown(m_axis_tlast)) begin
        report("clk", "m_axis_tlast", 16'(m_axis_tlast));
      end
      if ($isunknown(m_axis_tkeep)) begin
        report("clk", "m_axis_tkeep", m_axis_tkeep);
      end
    end
  end

  // Check the APB outputs in the middle of every pclk cycle
  always @(negedge pclk) begin
    if (apb_checked) begin
      if ($isunknown(pready)) begin
        report("pclk", "pready", 16'(pready));
      end
      if ($isunknown(pslverr)) begin
        report("pclk", "pslverr", 16'(pslverr));
      end
      if ($isunknown(irq)) begin
        report("pclk", "irq", 16'(irq));
      end
    end
  end

  // Count core cycles and report progress
  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    if (clk_cycle % REPORT_INTERVAL == 0) begin
      $display("xprop: clk cycle %0d, s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tkeep %h pready %b pslverr %b irq %b",
               clk_cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, pready, pslverr, irq);
    end
  end

  initial begin
    failures = 0;
    clk_cycle = 0;
    core_checked = 1'b0;
    apb_checked = 1'b0;

    // Hold both resets, idle handshakes and unknown data from time zero
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 'x;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    paddr = 'x;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 'x;
    pwdata = 'x;
    pstrb = 'x;
    $display("xprop: both resets asserted, every register unknown");

    // Start checking once each synchronous reset has had three edges
    repeat (3) @(posedge pclk);
    #1;
    core_checked = 1'b1;
    apb_checked = 1'b1;
    first_checked_cycle = clk_cycle;
    $display("xprop: checking control outputs from clk cycle %0d", clk_cycle);

    // Release the resets a few cycles later, apart from each other
    repeat (RESET_PCLK_CYCLES - 3) @(posedge pclk);
    #2.3;
    rst_n = 1'b1;
    $display("xprop: rst_n released at clk cycle %0d", clk_cycle);
    @(posedge pclk);
    #3.1;
    presetn = 1'b1;
    $display("xprop: presetn released at clk cycle %0d", clk_cycle);

    // Run with idle inputs
    repeat (RUN_CLK_CYCLES) @(posedge clk);
    @(negedge pclk);
    #1;

    if (failures != 0) begin
      $display("xprop: FAIL, %0d unknown control output samples", failures);
      $fatal(1);
    end
    $display("xprop: PASS, no unknown control output from clk cycle %0d to %0d", first_checked_cycle, clk_cycle);
    $finish;
  end

endmodule
