// Scan shift bench

`timescale 1ns/1ps

module hje_scan_tb;

  localparam int  CHAINS     = 50;
  localparam int  MAX_CYCLES = 4096;
  localparam int  WINDOW     = 32;
  localparam real PERIOD     = 10.0;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         scan_en;
  logic [49:0]  scan_in;
  wire  [49:0]  scan_out;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire          irq;

  hje_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .paddr         (12'd0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .pwdata        (32'd0),
    .pstrb         (4'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq)
  );

  // Chain table and bit records
  integer                  chain_length [CHAINS];
  logic                    chain_on_pclk [CHAINS];
  logic [MAX_CYCLES-1:0]   pattern [CHAINS];
  logic [MAX_CYCLES-1:0]   observed [CHAINS];
  integer                  cycles;
  integer                  margin;
  integer                  seed;

  // Run pclk 3 ns after clk, because the two clocks are asynchronous
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.0;
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Read the chain table written from the database
  task automatic read_chains;
    string  path;
    integer handle;
    integer chain;
    integer length;
    integer count;
    reg [8*8-1:0] clock_name;
    for (int index = 0; index < CHAINS; index++) begin
      chain_length[index] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: FAIL no +chains=FILE given");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan: FAIL cannot open %0s", path);
      $fatal(1);
    end
    while ($fscanf(handle, "%d %s %d\n", chain, clock_name, length) == 3) begin
      if (chain < 0 || chain >= CHAINS || (clock_name != "clk" && clock_name != "pclk")) begin
        $display("scan: FAIL unreadable chain line: %0d %0s %0d", chain, clock_name, length);
        $fatal(1);
      end
      chain_length[chain]  = length;
      chain_on_pclk[chain] = (clock_name == "pclk");
    end
    $fclose(handle);
    for (int index = 0; index < CHAINS; index++) begin
      if (chain_length[index] < 0) begin
        $display("scan: FAIL chain %0d missing from %0s", index, path);
        $fatal(1);
      end
    end
  endtask

  // Fill every chain's pattern from its own generator
  task automatic make_patterns;
    logic [31:0] state;
    integer longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    cycles = longest + margin;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed ^ (32'h9e3779b9 * (chain + 1));
      if (state == 0) begin
        state = 32'h1;
      end
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = xorshift(state);
        pattern[chain][cycle] = state[0];
      end
      observed[chain] = 'x;
    end
  endtask

  // Shift the chains of one clock: drive scan_in a quarter period after the edge, sample scan_out a quarter before the next
  task automatic shift(input logic on_pclk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (on_pclk) begin
        @(posedge pclk);
      end else begin
        @(posedge clk);
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_pclk[chain] == on_pclk) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_on_pclk[chain] == on_pclk) begin
          observed[chain][cycle] = scan_out[chain];
        end
      end
      if (!on_pclk && (cycle + 1) % 100 == 0) begin
        $display("scan: %0d of %0d shift cycles", cycle + 1, cycles);
        $fflush;
      end
    end
  endtask

  // Tell whether scan_out follows scan_in through a given number of inverting flops
  function automatic logic delay_matches(input integer chain, input integer delay);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ delay[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Compare every chain with its traced length
  task automatic check_chains(output integer failures);
    integer found;
    integer expected_length;
    integer mismatches;
    integer unknowns;
    integer first_error;
    integer flops;
    logic   expected;
    logic   bit_out;
    failures = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length = chain_length[chain];
      found = -1;
      for (int delay = 0; delay <= cycles - WINDOW && found < 0; delay++) begin
        if (delay_matches(chain, delay)) begin
          found = delay;
        end
      end
      mismatches = 0;
      unknowns = 0;
      first_error = -1;
      for (int cycle = expected_length; cycle < cycles; cycle++) begin
        expected = pattern[chain][cycle - expected_length] ^ expected_length[0];
        bit_out = observed[chain][cycle];
        if (bit_out !== 1'b0 && bit_out !== 1'b1) begin
          unknowns++;
        end else if (bit_out !== expected) begin
          mismatches++;
        end
        if (bit_out !== expected && first_error < 0) begin
          first_error = cycle;
        end
      end
      if (found == expected_length && mismatches == 0 && unknowns == 0) begin
        $display("scan: chain %2d %-4s length %3d found %3d, %0d bits checked, pass", chain,
                 chain_on_pclk[chain] ? "pclk" : "clk", expected_length, found, cycles - expected_length);
      end else begin
        failures++;
        if (found < 0) begin
          $display("scan: FAIL chain %2d %-4s length %3d found none, %0d mismatches and %0d X of %0d bits, first at shift %0d (scan_out %b, expected %b)",
                   chain, chain_on_pclk[chain] ? "pclk" : "clk", expected_length, mismatches, unknowns,
                   cycles - expected_length, first_error, observed[chain][first_error],
                   pattern[chain][first_error - expected_length] ^ expected_length[0]);
        end else begin
          $display("scan: FAIL chain %2d %-4s length %3d found %3d, %0d mismatches and %0d X of %0d bits, first at shift %0d",
                   chain, chain_on_pclk[chain] ? "pclk" : "clk", expected_length, found, mismatches, unknowns,
                   cycles - expected_length, first_error);
        end
      end
      flops += expected_length;
    end
    $display("scan: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, flops, cycles, PERIOD);
  endtask

  initial begin
    integer failures;
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (margin < WINDOW) begin
      $display("scan: FAIL a margin of %0d is shorter than the %0d-bit window", margin, WINDOW);
      $fatal(1);
    end
    read_chains();
    make_patterns();

    // Release both resets early, so that the asynchronous-reset flops off the chains hold known values
    scan_en = 1'b1;
    scan_in = '0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge clk);
    #(PERIOD / 4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (2) @(posedge clk);

    $display("scan: shifting %0d cycles with seed %0d", cycles, seed);
    $fflush;
    fork
      shift(1'b0);
      shift(1'b1);
    join
    check_chains(failures);
    if (failures > 0) begin
      $display("scan: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS");
    $finish;
  end

endmodule
