// Hash-join engine testbench

`timescale 1ns / 1ps

module hje_tb;

  localparam int STIMULUS_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int PARTITIONS = 16;
  localparam int BEATS = 40000;
  localparam int SEQUENCES = 8192;
  localparam int LATENCY_LIMIT = 11;
  localparam int INIT_CYCLES = 128;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int ERROR_LIMIT = 20;

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_STATUS = 12'h008;
  localparam logic [11:0] INT_ENABLE = 12'h00C;
  localparam logic [11:0] ERROR_CAUSE = 12'h010;
  localparam logic [11:0] BUILD_TUPLES = 12'h014;
  localparam logic [11:0] PROBE_TUPLES = 12'h018;
  localparam logic [11:0] MATCHES = 12'h01C;
  localparam logic [11:0] H3_COL = 12'h100;
  localparam logic [11:0] H3_COL4 = 12'h110;
  localparam logic [11:0] H3_COL5 = 12'h114;

  // Phases
  localparam logic [31:0] INIT = 0;
  localparam logic [31:0] IDLE = 1;
  localparam logic [31:0] HIST = 2;
  localparam logic [31:0] PREFIX = 3;
  localparam logic [31:0] SCATTER = 4;
  localparam logic [31:0] PROBE = 6;
  localparam logic [31:0] END = 7;

  // Core reset races
  localparam logic [31:0] COLUMN4_FIRST = 32'h4C1D_07A3;
  localparam logic [31:0] COLUMN4_SECOND = 32'hFE8B_BD21;
  localparam logic [31:0] COLUMN5_VALUE = 32'h9E37_79B9;
  localparam int COLUMN_WRITE = 0;
  localparam int ENABLE_WRITE = 1;
  localparam int COLUMN_READS = 2;
  localparam int STATUS_READ = 3;
  localparam int ENABLE_PAIR = 4;
  localparam int SHOWN_VIOLATIONS = 3;

  // Partition flags
  localparam int PAUSE = 'h01;
  localparam int REHASH = 'h02;
  localparam int FULL_RATE = 'h04;
  localparam int LATENCY = 'h08;
  localparam int STALL = 'h10;
  localparam int MEASURE = 'h20;

  // Ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic [49:0] scan_in;
  logic [49:0] scan_out;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  hje_top dut (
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

  // Run settings
  string test_name;
  string case_name;
  int seed;
  longint trace_first;
  longint trace_last;
  real clk_period;
  real pclk_period;
  real pclk_phase;

  // Case data
  logic [295:0] stimulus [STIMULUS_DEPTH];
  logic [135:0] expected [EXPECTED_DEPTH];
  logic [31:0] first_columns [9];
  logic [31:0] partition_columns [PARTITIONS][9];
  int partition_count;
  int partition_flags [PARTITIONS];
  int partition_ready_mode [PARTITIONS];
  int partition_valid_mode [PARTITIONS];
  int partition_first_beat [PARTITIONS];
  int partition_end_beat [PARTITIONS];
  int build_first_beat [PARTITIONS];
  int build_beat_count [PARTITIONS];
  int beat_count;
  int beat_line [BEATS];
  int beat_pass [BEATS];
  int beat_partition [BEATS];
  logic [31:0] expected_cause [PARTITIONS];
  logic [31:0] expected_build [PARTITIONS];
  logic [31:0] expected_probe [PARTITIONS];
  int expected_mandatory [PARTITIONS];
  int expected_optional [PARTITIONS];
  int least_cycles [PARTITIONS][4];
  int error_pass [PARTITIONS];
  int error_beat [PARTITIONS];
  int latency_base [PARTITIONS];
  int expected_first [PARTITIONS];
  int expected_end [PARTITIONS];
  logic [127:0] expected_closing [PARTITIONS];

  // Run state
  longint cycle;
  longint progress_cycle;
  int error_count;
  bit checking;
  bit enable_shadow;
  bit enable_write_pending;
  logic [31:0] int_enable_shadow;
  bit error_since_clear;

  // Source state
  int source_index;
  int source_limit;
  bit source_offering;
  int jump_request;
  int jump_seen;
  int jump_target;
  int probe_sequence;
  bit tlast_taken;
  int pass_beats [PARTITIONS][4];
  int pass_tuples [PARTITIONS][4];
  int pass_last_tuples [PARTITIONS][4];
  longint pass_first [PARTITIONS][4];
  longint pass_last [PARTITIONS][4];
  int scatter_stalls [PARTITIONS];
  longint beat_cycle [BEATS];
  int beat_index [BEATS];
  longint sequence_cycle [SEQUENCES];
  bit sequence_full [SEQUENCES];
  int sequence_rank [SEQUENCES];
  int valid_gap;
  logic [31:0] source_random;

  // Sink state
  int sink_partition;
  int sink_results;
  int sink_next;
  int sink_last_sequence;
  bit sink_seen_result;
  bit received [EXPECTED_DEPTH];
  int abort_request;
  int abort_seen;
  bit hold_valid;
  logic [144:0] hold_beat;
  int ready_run;
  int ready_submode;
  int gap_run;
  bit hold_closing;
  logic [31:0] sink_random;
  bit partition_closed [PARTITIONS];
  int partition_results [PARTITIONS];
  int partition_latency [PARTITIONS];
  int latency_failures;
  int rate_failures;

  // Result port reset state
  int core_reset_edges;
  bit result_port_quiet;

  // APB monitor state
  int apb_reset_edges;
  bit pready_previous;
  logic [31:0] columns_now [9];

  // Core reset race state
  bit race_test;
  string sweep_name;
  int sweep_accesses;
  int sweep_okay;
  int sweep_refused;
  int sweep_violations;
  int ready_cycles;
  bit access_phase;
  realtime access_seen;
  realtime access_edge;
  realtime reset_fall;
  realtime reset_rise;
  bit pair_write [2];
  logic [11:0] pair_address [2];
  logic [31:0] pair_data [2];
  logic [31:0] pair_read [2];
  bit pair_error [2];
  realtime pair_end [2];

  // Report one failed check
  function automatic void fail(string message);
    error_count++;
    if (error_count > ERROR_LIMIT) begin
      return;
    end
    $display("ERROR [cycle %0d] %s", cycle, message);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int lane_tuples(logic [31:0] keep);
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[8 * lane +: 8] == 8'hFF) begin
        count++;
      end
    end
    return count;
  endfunction

  // Clocks
  initial begin
    clk = 0;
    clk_period = 1.0;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("core clock period %0.3f ns", clk_period);
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Move the APB clock's phase with the seed to vary the crossings
  initial begin
    int phase_seed;

    pclk = 0;
    pclk_period = 10.0;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase = 2.76 + 0.61 * real'(phase_seed % 11);
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    #(pclk_phase);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // Count core cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watch for a stuck run
  always @(posedge clk) begin
    if (checking && cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

`ifdef HJE_RTL_CHECKS
  // Check that the closing beat enters the output stage in its first pending cycle
  // The sequencer pulses close_request for one cycle, so a beat that waits longer is held by the hold term of
  // close_pending_q alone. Only tb/run.sh defines HJE_RTL_CHECKS, because a netlist has no u_egress to reach.
  always @(posedge clk) begin
    if (dut.u_egress.rst_n) begin
      closing_beat_taken: assert (!dut.u_egress.close_pending_q || dut.u_egress.close_request
                                  || (dut.u_egress.stage_in && dut.u_egress.stage_close))
        else $error("egress: closing beat held pending with close_request low at cycle %0d", cycle);
    end
  end

  // Keep the closing beat out of the output stage for one cycle on +close_stall
  initial begin
    if ($test$plusargs("close_stall")) begin
      @(negedge clk iff dut.u_egress.close_pending_q);
      force dut.u_egress.stage_in = 1'b0;
      @(negedge clk);
      release dut.u_egress.stage_in;
    end
  end
`endif

  // Append one beat to the list the source sends
  function automatic void add_beat(int line, int pass, int partition);
    if (beat_count >= BEATS) begin
      fail("case has more beats than the bench holds");
      return;
    end
    if (pass == 1) begin
      if (build_beat_count[partition] == 0) begin
        build_first_beat[partition] = beat_count;
      end
      build_beat_count[partition]++;
    end
    beat_line[beat_count] = line;
    beat_pass[beat_count] = pass;
    beat_partition[beat_count] = partition;
    beat_count++;
  endfunction

  // Load and index the case files
  task automatic load_case();
    string stimulus_file;
    string expected_file;
    int line;
    int partition;
    logic [7:0] kind;
    logic [31:0] flags;
    logic [255:0] value;

    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = '0;
    end
    for (int index = 0; index < EXPECTED_DEPTH; index++) begin
      expected[index] = '0;
      received[index] = 0;
    end
    stimulus_file = {"tests/cases/", case_name, ".stim.hex"};
    expected_file = {"tests/cases/", case_name, ".expect.hex"};
    $readmemh(stimulus_file, stimulus);
    $readmemh(expected_file, expected);

    // Index the stimulus
    partition = -1;
    beat_count = 0;
    line = 0;
    forever begin
      if (line >= STIMULUS_DEPTH) begin
        fail({"stimulus file has no end record: ", stimulus_file});
        break;
      end
      kind = stimulus[line][295:288];
      flags = stimulus[line][287:256];
      value = stimulus[line][255:0];
      if (kind == 8'hFF) begin
        break;
      end
      if (kind == 8'h01) begin
        if (partition < 0) begin
          first_columns[flags] = value[31:0];
        end else begin
          partition_columns[partition][flags] = value[31:0];
        end
      end else if (kind == 8'h02) begin
        partition++;
        partition_flags[partition] = int'(flags);
        partition_ready_mode[partition] = int'(value[7:0]);
        partition_valid_mode[partition] = int'(value[15:8]);
        partition_first_beat[partition] = beat_count;
        build_beat_count[partition] = 0;
      end else if (kind == 8'h04) begin
        for (int index = 0; index < build_beat_count[int'(value[47:16])]; index++) begin
          add_beat(beat_line[build_first_beat[int'(value[47:16])] + index], int'(value[1:0]), partition);
        end
      end else if (kind == 8'h05) begin
        for (int copy = 0; copy < int'(value[63:32]); copy++) begin
          for (int index = 0; index < int'(value[31:0]); index++) begin
            add_beat(beat_line[beat_count - int'(value[31:0])], beat_pass[beat_count - int'(value[31:0])],
                     partition);
          end
        end
      end else if (kind[7:4] == 4'h1) begin
        add_beat(line, int'(kind[1:0]), partition);
      end else if (kind == 8'h03) begin
        partition_end_beat[partition] = beat_count;
      end else begin
        fail($sformatf("stimulus line %0d has unknown kind %h", line, kind));
        break;
      end
      line++;
    end
    partition_count = partition + 1;

    // Index the expected results
    partition = -1;
    line = 0;
    forever begin
      if (line >= EXPECTED_DEPTH) begin
        fail({"expected file has no end record: ", expected_file});
        break;
      end
      kind = expected[line][135:128];
      if (kind == 8'hFF) begin
        break;
      end
      if (kind == 8'h60) begin
        partition++;
        expected_cause[partition] = expected[line][31:0];
        expected_build[partition] = expected[line][63:32];
        expected_probe[partition] = expected[line][95:64];
        expected_mandatory[partition] = int'(expected[line][127:96]);
        expected_first[partition] = line + 3;
      end else if (kind == 8'h61) begin
        least_cycles[partition][1] = int'(expected[line][31:0]);
        least_cycles[partition][2] = int'(expected[line][63:32]);
        least_cycles[partition][3] = int'(expected[line][95:64]);
        expected_optional[partition] = int'(expected[line][127:96]);
      end else if (kind == 8'h62) begin
        error_pass[partition] = int'(expected[line][31:0]);
        error_beat[partition] = int'(expected[line][63:32]);
        latency_base[partition] = int'(expected[line][95:64]);
      end else if (kind == 8'h50) begin
        expected_end[partition] = line;
        expected_closing[partition] = expected[line][127:0];
      end else if (kind != 8'h40 && kind != 8'h41 && kind != 8'h03) begin
        fail($sformatf("expected line %0d has unknown kind %h", line, kind));
        break;
      end
      line++;
    end
    if (partition + 1 != partition_count || partition_count == 0) begin
      fail($sformatf("case files disagree: %0d partitions of stimulus, %0d of results", partition_count,
                     partition + 1));
    end
    note($sformatf("case %s: %0d partitions, %0d beats", case_name, partition_count, beat_count));
  endtask

  // Offer beats on s_axis
  always @(posedge clk) begin
    logic [295:0] line;
    int partition;
    int pass;
    int tuples;
    bit taken;
    bit offer;

    taken = 0;
    if (checking) begin

      // Check the port during core reset
      if (!rst_n && s_axis_tready) begin
        fail("s_axis_tready high while rst_n is low");
      end

      // Check that tready fell right after a pass's last beat
      if (tlast_taken && rst_n && s_axis_tready) begin
        fail("s_axis_tready still high in the cycle after a beat with s_axis_tlast");
      end
      tlast_taken = 0;

      // Record a transfer
      if (s_axis_tvalid && s_axis_tready && rst_n) begin
        taken = 1;
        progress_cycle = cycle;
        line = stimulus[beat_line[source_index]];
        partition = beat_partition[source_index];
        pass = beat_pass[source_index];
        tuples = lane_tuples(line[287:256]);
        if (source_index == partition_first_beat[partition]) begin
          if (!enable_shadow && !enable_write_pending) begin
            fail($sformatf("partition %0d started while CTRL.ENABLE was 0", partition));
          end
          note($sformatf("partition %0d: first beat taken", partition));
        end
        if (pass_beats[partition][pass] == 0) begin
          pass_first[partition][pass] = cycle;
          if (pass == 3) begin
            probe_sequence = 0;
          end
        end
        pass_last[partition][pass] = cycle;
        beat_cycle[source_index] = cycle;
        beat_index[source_index] = pass_beats[partition][pass];
        pass_beats[partition][pass]++;
        pass_tuples[partition][pass] += tuples;
        pass_last_tuples[partition][pass] = tuples;
        if (pass == 3) begin
          for (int lane = 0, rank = 0; lane < 4; lane++) begin
            if (line[256 + 8 * lane +: 8] == 8'hFF) begin
              sequence_cycle[probe_sequence] = cycle;
              sequence_full[probe_sequence] = tuples == 4;
              sequence_rank[probe_sequence] = rank;
              probe_sequence++;
              rank++;
            end
          end
        end
        if (line[291]) begin
          tlast_taken = 1;
          note($sformatf("partition %0d: pass %0d ends, %0d beats, %0d tuples, cycles %0d to %0d", partition, pass,
                         pass_beats[partition][pass], pass_tuples[partition][pass], pass_first[partition][pass],
                         cycle));
        end
        source_index++;
      end

      // Count scatter stalls
      if (s_axis_tvalid && !s_axis_tready && rst_n && source_index < beat_count) begin
        if (beat_pass[source_index] == 2 && pass_beats[beat_partition[source_index]][2] > 0) begin
          scatter_stalls[beat_partition[source_index]]++;
        end
      end
    end

    // Move to another partition after a core reset
    if (jump_request != jump_seen) begin
      jump_seen = jump_request;
      source_index = jump_target;
      taken = 1;
    end

    // Hold an offered beat until it is taken
    if (source_offering && !taken) begin
      offer = 1;
    end else if (source_index < source_limit && source_index < beat_count) begin
      offer = 1;
      source_random = next_random(source_random);
      if (valid_gap > 0) begin
        valid_gap--;
        offer = 0;
      end else if (partition_valid_mode[beat_partition[source_index]] == 1) begin
        if (source_random[7:0] < 64) begin
          offer = 0;
        end
        if (source_random[15:8] == 0) begin
          valid_gap = 10 + int'(source_random[20:16]);
        end
      end
    end else begin
      offer = 0;
    end

    source_offering = offer;
    if (offer) begin
      line = stimulus[beat_line[source_index]];
      s_axis_tvalid <= 1;
      s_axis_tdata <= line[255:0];
      s_axis_tkeep <= line[287:256];
      s_axis_tlast <= line[291];
    end else begin
      s_axis_tvalid <= 0;
    end
  end

  // Check one result or closing beat against the model
  task automatic take_beat();
    int partition;
    int key_sequence;
    int found;
    int latency;

    partition = sink_partition;
    if (partition >= partition_count) begin
      fail($sformatf("m_axis beat %h after the last partition", m_axis_tdata));
      return;
    end

    // Check the closing beat
    if (m_axis_tlast) begin
      if (m_axis_tkeep != 16'h0000) begin
        fail($sformatf("closing beat has tkeep %h", m_axis_tkeep));
      end
      if (m_axis_tdata != expected_closing[partition]) begin
        fail($sformatf("partition %0d closing beat %h, expected %h", partition, m_axis_tdata,
                       expected_closing[partition]));
      end
      for (int index = sink_next; index < expected_end[partition]; index++) begin
        if (expected[index][135:128] == 8'h40 && !received[index]) begin
          fail($sformatf("partition %0d result %h never sent", partition, expected[index][127:0]));
        end
      end
      partition_results[partition] = sink_results;
      partition_closed[partition] = 1;
      if (expected_cause[partition] != 0) begin
        error_since_clear = 1;
      end
      note($sformatf("partition %0d: closing beat, %0d result beats (model %0d, %0d optional), latency %0d",
                     partition, sink_results, expected_mandatory[partition], expected_optional[partition],
                     partition_latency[partition]));
      sink_partition++;
      sink_results = 0;
      sink_seen_result = 0;
      sink_last_sequence = 0;
      if (sink_partition < partition_count) begin
        sink_next = expected_first[sink_partition];
      end
      return;
    end

    // Check a result beat
    if (m_axis_tkeep != 16'hFFFF) begin
      fail($sformatf("result beat has tkeep %h", m_axis_tkeep));
    end
    key_sequence = int'(m_axis_tdata[127:96]);
    if (sink_seen_result && key_sequence < sink_last_sequence) begin
      fail($sformatf("result sequence %0d after %0d", key_sequence, sink_last_sequence));
    end

    // Pass the results of earlier sequences
    while (sink_next < expected_end[partition] && int'(expected[sink_next][127:96]) < key_sequence) begin
      if (expected[sink_next][135:128] == 8'h40 && !received[sink_next]) begin
        fail($sformatf("partition %0d result %h missing before sequence %0d", partition,
                       expected[sink_next][127:0], key_sequence));
      end
      sink_next++;
    end

    // Find the beat among the matches of its key_sequence
    found = -1;
    for (int index = sink_next; index < expected_end[partition]; index++) begin
      if (int'(expected[index][127:96]) != key_sequence) begin
        break;
      end
      if (!received[index] && expected[index][127:0] == m_axis_tdata) begin
        found = index;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("partition %0d unexpected or repeated result %h", partition, m_axis_tdata));
    end else begin
      received[found] = 1;
    end

    // Measure the latency of the first match of a key
    if (!sink_seen_result || key_sequence != sink_last_sequence) begin
      latency = int'(cycle - sequence_cycle[key_sequence]);
      if (sequence_full[key_sequence] && latency > partition_latency[partition]) begin
        partition_latency[partition] = latency;
      end
      if ((partition_flags[partition] & LATENCY) != 0 && latency > LATENCY_LIMIT) begin
        latency_failures++;
        if (latency_failures <= 5) begin
          fail($sformatf("partition %0d sequence %0d latency %0d cycles, limit %0d", partition, key_sequence,
                         latency, LATENCY_LIMIT));
        end
      end

      // Hold the key to the latency the specification gives for its lane
      if ((partition_flags[partition] & LATENCY) != 0 &&
          latency != latency_base[partition] + sequence_rank[key_sequence]) begin
        latency_failures++;
        if (latency_failures <= 5) begin
          fail($sformatf("partition %0d sequence %0d latency %0d cycles, specified %0d + %0d", partition, key_sequence,
                         latency, latency_base[partition], sequence_rank[key_sequence]));
        end
      end
    end
    sink_seen_result = 1;
    sink_last_sequence = key_sequence;
    sink_results++;
  endtask

  // Choose m_axis_tready for the next cycle
  function automatic bit ready_choice(int mode);
    sink_random = next_random(sink_random);
    if (mode == 4) begin
      if (ready_run <= 0) begin
        ready_submode = int'(sink_random[1:0]);
        ready_run = 64;
      end
      ready_run--;
      mode = ready_submode == 0 ? 5 : ready_submode;
    end
    case (mode)
      0: return 1;
      1: return !m_axis_tready || sink_random[9:8] != 0;
      2: return !m_axis_tready;
      3: begin
        if (gap_run <= 0) begin
          gap_run = m_axis_tready ? 20 + int'(sink_random[15:8]) : 5 + int'(sink_random[13:8]);
          return !m_axis_tready;
        end
        gap_run--;
        return m_axis_tready;
      end
      default: return sink_random[10];
    endcase
  endfunction

  // Receive m_axis and score it
  always @(posedge clk) begin
    int mode;

    if (checking) begin

      // Drop the partition lost in a core reset
      if (abort_request != abort_seen) begin
        abort_seen = abort_request;
        if (sink_partition < partition_count) begin
          note($sformatf("partition %0d: lost in core reset after %0d result beats", sink_partition, sink_results));
          sink_partition++;
          sink_results = 0;
          sink_seen_result = 0;
          sink_last_sequence = 0;
          if (sink_partition < partition_count) begin
            sink_next = expected_first[sink_partition];
          end
        end
      end

      // Check the port during core reset
      if (!rst_n && m_axis_tvalid) begin
        fail("m_axis_tvalid high while rst_n is low");
      end

      // Check that a waiting beat stays
      if (hold_valid && rst_n) begin
        if (!m_axis_tvalid || {m_axis_tlast, m_axis_tkeep, m_axis_tdata} != hold_beat) begin
          fail("m_axis beat withdrawn or changed while m_axis_tready was low");
        end
      end
      hold_valid = m_axis_tvalid && !m_axis_tready && rst_n;
      hold_beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};

      // Check the rate while ready is high
      if (sink_partition < partition_count && rst_n) begin
        if ((partition_flags[sink_partition] & FULL_RATE) != 0 && sink_results > 0 &&
            sink_results < expected_mandatory[sink_partition] && m_axis_tready && !m_axis_tvalid) begin
          rate_failures++;
          if (rate_failures <= 5) begin
            fail($sformatf("partition %0d: no result beat with m_axis_tready high after %0d of %0d",
                           sink_partition, sink_results, expected_mandatory[sink_partition]));
          end
        end
      end

      // Print the ports in the window asked for
      if (cycle >= trace_first && cycle <= trace_last) begin
        note($sformatf("trace s_axis valid %b ready %b last %b keep %h | m_axis valid %b ready %b last %b sequence %0d",
                       s_axis_tvalid, s_axis_tready, s_axis_tlast, s_axis_tkeep, m_axis_tvalid, m_axis_tready,
                       m_axis_tlast, m_axis_tdata[127:96]));
      end

      // Take a beat
      if (m_axis_tvalid && m_axis_tready && rst_n) begin
        progress_cycle = cycle;
        take_beat();
      end
    end

    mode = sink_partition < partition_count ? partition_ready_mode[sink_partition] : 0;
    if (hold_closing && sink_partition < partition_count && sink_results >= expected_mandatory[sink_partition]) begin
      m_axis_tready <= 0;
    end else begin
      m_axis_tready <= ready_choice(mode);
    end
  end

  // Check that m_axis_tkeep and m_axis_tlast stay at their reset value of 0 until the first beat
  always @(posedge clk) begin
    if (m_axis_tvalid && rst_n) begin
      result_port_quiet = 0;
    end
    if (checking && result_port_quiet && core_reset_edges > 0 && !m_axis_tvalid &&
        (m_axis_tkeep !== 16'h0000 || m_axis_tlast !== 1'b0)) begin
      fail($sformatf("m_axis_tkeep %h m_axis_tlast %b before the first beat after a core reset", m_axis_tkeep,
                     m_axis_tlast));
    end
    if (!rst_n) begin
      core_reset_edges++;
      result_port_quiet = 1;
    end else if (!result_port_quiet) begin
      core_reset_edges = 0;
    end
  end

  // Watch the APB port
  always @(posedge pclk) begin
    if (checking) begin
      if (!presetn) begin
        apb_reset_edges++;
        if (pready) begin
          fail("pready high while presetn is low");
        end
        if (apb_reset_edges >= 2 && irq) begin
          fail("irq high during the APB reset");
        end
      end else begin
        apb_reset_edges = 0;
        if (pready && !(psel && penable)) begin
          fail("pready high without an access");
        end
        if (pready && pready_previous) begin
          fail("pready high for two cycles");
        end
      end
    end
    pready_previous = pready && presetn;
  end

  // Count cycles with s_axis_tready high
  always @(posedge clk) begin
    if (s_axis_tready) begin
      ready_cycles++;
    end
  end

  // Note the edge at which the completer first samples an access phase
  always @(posedge pclk) begin
    if (psel && penable && !access_phase) begin
      access_seen = $realtime;
    end
    access_phase = psel && penable;
  end

  function automatic string response_name(bit error);
    if (error) begin
      return "PSLVERR";
    end
    return "OKAY";
  endfunction

  // Run one APB access, starting at once or at the next falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit now, output logic [31:0] read_data,
                            output bit error, output bit aborted);
    int waited;

    read_data = '0;
    error = 0;
    aborted = 0;
    if (!now) begin
      @(negedge pclk);
    end
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = write ? strobe : 4'h0;
    @(negedge pclk);
    penable = 1;
    waited = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("APB access to %h never completed", address));
        aborted = 1;
        break;
      end
    end
    if (!aborted) begin
      @(negedge pclk);
    end
    psel = 0;
    penable = 0;
    pwrite = 0;
    progress_cycle = cycle;
  endtask

  // Write a register and check the response
  task automatic check_write(string name, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;

    if (address == CTRL && strobe[0] && data[0]) begin
      enable_write_pending = 1;
    end
    apb_access(1, address, data, strobe, 0, read_data, error, aborted);
    enable_write_pending = 0;
    if (!error && address == CTRL && strobe[0]) begin
      enable_shadow = data[0];
    end
    if (!error && address == INT_ENABLE && strobe[0]) begin
      int_enable_shadow = data & 32'h3;
    end
    if (error != expect_error) begin
      fail($sformatf("write %s (%h) <= %h strobe %b: PSLVERR %0d, expected %0d", name, address, data, strobe,
                     error, expect_error));
    end else begin
      note($sformatf("write %s <= %h strobe %b: %s as expected", name, data, strobe, response_name(error)));
    end
  endtask

  // Read a register and compare it
  task automatic check_read(string name, logic [11:0] address, logic [31:0] value, bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;

    apb_access(0, address, 0, 0, 0, read_data, error, aborted);
    if (error != expect_error || read_data != value) begin
      fail($sformatf("read %s (%h): %h PSLVERR %0d, expected %h PSLVERR %0d", name, address, read_data, error,
                     value, expect_error));
    end else begin
      note($sformatf("read %s: %h %s as expected", name, read_data, response_name(error)));
    end
  endtask

  // Read at an address that must be refused, whatever the data
  task automatic check_refused_read(string name, logic [11:0] address);
    logic [31:0] read_data;
    bit error;
    bit aborted;

    apb_access(0, address, 0, 0, 0, read_data, error, aborted);
    if (!error) begin
      fail($sformatf("read %s (%h): OKAY, expected PSLVERR", name, address));
    end else begin
      note($sformatf("read %s: PSLVERR as expected", name));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value, output bit error);
    bit aborted;

    apb_access(0, address, 0, 0, 0, value, error, aborted);
  endtask

  // Load the hash matrix and read it back
  task automatic load_matrix(logic [31:0] columns [9]);
    for (int index = 0; index < 9; index++) begin
      check_write($sformatf("H3_COL%0d", index), H3_COL + 12'(4 * index), columns[index], 4'hF, 0);
      columns_now[index] = columns[index];
    end
    check_matrix();
  endtask

  task automatic check_matrix();
    for (int index = 0; index < 9; index++) begin
      check_read($sformatf("H3_COL%0d", index), H3_COL + 12'(4 * index), columns_now[index], 0);
    end
  endtask

  task automatic set_enable(bit enable);
    check_write("CTRL", CTRL, {31'b0, enable}, 4'hF, 0);
  endtask

  // Wait for a number of APB clock cycles
  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Wait until the engine reports IDLE
  task automatic wait_idle();
    logic [31:0] value;
    bit error;

    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(STATUS, value, error);
      if (!error && value == IDLE) begin
        note("STATUS reads IDLE");
        return;
      end
    end
    fail("engine never reached IDLE");
  endtask

  // Check irq against the interrupt registers
  task automatic check_irq(bit expected_level);
    pclk_cycles(8);
    if (irq !== expected_level) begin
      fail($sformatf("irq %b, expected %0d", irq, expected_level));
    end else begin
      note($sformatf("irq %0d as expected", expected_level));
    end
  endtask

  // Apply both resets as at power-up
  task automatic power_up();
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_in = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    repeat (3) @(posedge pclk);
    checking = 1;
    progress_cycle = cycle;
    note("resets applied, checking starts");
    repeat (2) @(posedge pclk);
    #1.3;
    presetn = 1;
    @(posedge clk);
    #0.4;
    rst_n = 1;
    note("resets released");
  endtask

  // Wait until the source has sent the beats before an index
  task automatic wait_source(int beat);
    while (source_index < beat) begin
      @(posedge clk);
    end
  endtask

  function automatic int pass_first_beat(int partition, int pass);
    for (int beat = partition_first_beat[partition]; beat < partition_end_beat[partition]; beat++) begin
      if (beat_pass[beat] == pass) begin
        return beat;
      end
    end
    return partition_end_beat[partition];
  endfunction

  task automatic wait_closed(int partition);
    while (!partition_closed[partition]) begin
      @(posedge clk);
    end
  endtask

  // Check the registers after a partition
  task automatic check_partition_registers(int partition, bit clear);
    logic [31:0] status;

    note($sformatf("partition %0d: checking registers", partition));
    check_drop_rate(partition);
    check_read("ERROR_CAUSE", ERROR_CAUSE, expected_cause[partition], 0);
    check_read("BUILD_TUPLES", BUILD_TUPLES, expected_build[partition], 0);
    check_read("PROBE_TUPLES", PROBE_TUPLES, expected_probe[partition], 0);
    check_read("MATCHES", MATCHES, partition_results[partition], 0);
    check_read("STATUS", STATUS, IDLE, 0);
    status = {30'b0, error_since_clear, 1'b1};
    check_read("INT_STATUS", INT_STATUS, status, 0);
    check_irq((status & int_enable_shadow) != 0);
    if (clear) begin
      check_write("INT_STATUS", INT_STATUS, 32'h3, 4'hF, 0);
      error_since_clear = 0;
      check_read("INT_STATUS", INT_STATUS, 0, 0);
      check_irq(0);
    end
  endtask

  // Check that the beats after an error were taken one per cycle
  task automatic check_drop_rate(int partition);
    int slow;

    if (error_pass[partition] == 0 || partition_valid_mode[partition] != 0) begin
      return;
    end
    slow = 0;
    for (int beat = partition_first_beat[partition] + 1; beat < partition_end_beat[partition]; beat++) begin
      if (beat_pass[beat] > error_pass[partition] ||
          (beat_pass[beat] == error_pass[partition] && beat_index[beat] >= error_beat[partition] + 2)) begin
        if (beat_index[beat] > 0 && beat_cycle[beat] != beat_cycle[beat - 1] + 1) begin
          slow++;
        end
      end
    end
    if (slow > 0) begin
      fail($sformatf("partition %0d: %0d beats after the error were not taken at one beat per cycle", partition,
                     slow));
    end else begin
      note($sformatf("partition %0d: beats after the error taken at one beat per cycle", partition));
    end
  endtask

  // Send partitions with the pauses and matrix loads the case asks for
  task automatic run_partitions(int first, int last);
    for (int partition = first; partition <= last; partition++) begin
      if (partition > first && (partition_flags[partition] & (PAUSE | REHASH)) != 0) begin
        wait_closed(partition - 1);
        check_partition_registers(partition - 1, 1);
      end
      if ((partition_flags[partition] & REHASH) != 0) begin
        set_enable(0);
        load_matrix(partition_columns[partition]);
        set_enable(1);
      end
      source_limit = partition_end_beat[partition];
      note($sformatf("partition %0d: released to the source", partition));
    end
    wait_closed(last);
    check_partition_registers(last, 1);
  endtask

  // Compute one pass's rate over its beats
  function automatic real pass_rate(int partition, int pass);
    longint span;

    span = pass_last[partition][pass] - pass_first[partition][pass];
    if (span <= 0) begin
      return 0.0;
    end
    return real'(pass_tuples[partition][pass] - pass_last_tuples[partition][pass]) / real'(span);
  endfunction

  // Print the workload figures
  task automatic report_figures();
    real hist;
    real scatter;
    real probe;
    int latency;
    bit first;

    first = 1;
    latency = 0;
    for (int partition = 0; partition < partition_count; partition++) begin
      if ((partition_flags[partition] & MEASURE) != 0) begin
        note($sformatf("partition %0d: hist %0.3f scatter %0.3f probe %0.3f tuples per cycle, latency %0d",
                       partition, pass_rate(partition, 1), pass_rate(partition, 2), pass_rate(partition, 3),
                       partition_latency[partition]));
        note($sformatf("partition %0d: cycles hist %0d scatter %0d probe %0d, model least %0d %0d %0d", partition,
                       pass_last[partition][1] - pass_first[partition][1] + 1,
                       pass_last[partition][2] - pass_first[partition][2] + 1,
                       pass_last[partition][3] - pass_first[partition][3] + 4, least_cycles[partition][1],
                       least_cycles[partition][2], least_cycles[partition][3]));
        if (first || pass_rate(partition, 1) < hist) begin
          hist = pass_rate(partition, 1);
        end
        if (first || pass_rate(partition, 2) < scatter) begin
          scatter = pass_rate(partition, 2);
        end
        if (first || pass_rate(partition, 3) < probe) begin
          probe = pass_rate(partition, 3);
        end
        if (partition_latency[partition] > latency) begin
          latency = partition_latency[partition];
        end
        first = 0;
      end
    end
    $display("FIGURE hist_tuples_per_cycle %0.3f", hist);
    $display("FIGURE scatter_tuples_per_cycle %0.3f", scatter);
    $display("FIGURE probe_keys_per_cycle %0.3f", probe);
    $display("FIGURE probe_latency_cycles %0d", latency);
  endtask

  // Check the scatter stall of partitions that must fill a write queue
  task automatic check_stalls();
    for (int partition = 0; partition < partition_count; partition++) begin
      if ((partition_flags[partition] & STALL) != 0) begin
        if (scatter_stalls[partition] == 0) begin
          fail($sformatf("partition %0d: pass 2 never stalled on a full write queue", partition));
        end else begin
          note($sformatf("partition %0d: pass 2 stalled %0d cycles on full write queues", partition,
                         scatter_stalls[partition]));
        end
      end
    end
  endtask

  // Run the case as written
  task automatic run_standard();
    power_up();
    wait_idle();
    load_matrix(first_columns);

    // Let only errors raise irq in the error run
    if (test_name == "errors") begin
      check_write("INT_ENABLE", INT_ENABLE, 32'h2, 4'hF, 0);
    end else begin
      check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'hF, 0);
    end
    set_enable(1);
    run_partitions(0, partition_count - 1);
    check_stalls();
  endtask

  // Assert the core reset between edges and check the ports
  task automatic core_reset_begin(int next_partition);
    rst_n = 0;
    abort_request++;
    jump_target = partition_first_beat[next_partition];
    jump_request++;
    source_limit = partition_end_beat[next_partition];
    #(clk_period * 0.2);
    if (s_axis_tready || m_axis_tvalid) begin
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b did not fall at once with rst_n", s_axis_tready,
                     m_axis_tvalid));
    end else begin
      note("core reset: s_axis_tready and m_axis_tvalid fell at once");
    end
    enable_shadow = 0;
    int_enable_shadow = 0;
    error_since_clear = 0;
  endtask

  // Release the core reset and access APB in the first cycle
  task automatic core_reset_end();
    logic [31:0] value;
    bit error;
    bit aborted;
    realtime released;

    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    released = $realtime;
    note("core reset released with a beat offered and m_axis_tready driven");
    apb_access(0, STATUS, 0, 0, 1, value, error, aborted);
    note($sformatf("first APB read after core reset: %h PSLVERR %0d", value, error));
    for (int attempt = 0; attempt < 20 && error; attempt++) begin
      if (value != 0) begin
        fail($sformatf("read with PSLVERR returned %h", value));
      end
      apb_access(0, STATUS, 0, 0, 0, value, error, aborted);
    end
    if ($realtime - released < clk_period * INIT_CYCLES && value != INIT) begin
      fail($sformatf("STATUS %h %0.1f ns after core reset, expected INIT", value, $realtime - released));
    end else begin
      note($sformatf("STATUS %0d %0.1f ns after core reset", value, $realtime - released));
    end
  endtask

  // Check the registers that a core reset clears
  task automatic check_reset_values();
    check_read("CTRL", CTRL, 0, 0);
    check_read("INT_STATUS", INT_STATUS, 0, 0);
    check_read("INT_ENABLE", INT_ENABLE, 0, 0);
    check_read("ERROR_CAUSE", ERROR_CAUSE, 0, 0);
    check_read("BUILD_TUPLES", BUILD_TUPLES, 0, 0);
    check_read("PROBE_TUPLES", PROBE_TUPLES, 0, 0);
    check_read("MATCHES", MATCHES, 0, 0);
  endtask

  // Reset the core alone in pass 2 and in the probe side
  task automatic run_core_reset();
    int held_beat;
    logic [31:0] value;
    bit error;
    bit aborted;

    power_up();
    wait_idle();
    load_matrix(first_columns);
    check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'hF, 0);
    set_enable(1);

    // Reset in pass 2 while write queues are full, right after a taken beat
    source_limit = partition_end_beat[0];
    while (scatter_stalls[0] == 0 && source_index < pass_first_beat(0, 3)) begin
      @(posedge clk);
    end
    if (scatter_stalls[0] == 0) begin
      fail("partition 0: pass 2 never stalled on a full write queue before the core reset");
    end
    do begin
      @(posedge clk);
      #(clk_period * 0.3);
    end while (!(s_axis_tvalid && s_axis_tready));
    note($sformatf("core reset in pass 2 after %0d beats and a write-queue stall, beat offered, s_axis_tready high",
                   pass_beats[0][2]));
    core_reset_begin(1);
    check_read("CTRL during core reset", CTRL, 0, 1);
    check_write("INT_ENABLE during core reset", INT_ENABLE, 32'h3, 4'hF, 1);
    check_write("H3_COL4 during core reset", H3_COL + 12'h10, ~first_columns[4], 4'hF, 1);
    core_reset_end();
    wait_idle();
    check_reset_values();
    check_matrix();

    // Check that the offered beat waits for ENABLE
    held_beat = source_index;
    repeat (50) @(posedge clk);
    if (source_index != held_beat || !s_axis_tvalid) begin
      fail("beat offered since the core reset was taken with CTRL.ENABLE at 0");
    end else begin
      note("beat offered since the first cycle after core reset waits for CTRL.ENABLE");
    end
    check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'hF, 0);
    set_enable(1);
    wait_closed(1);
    check_partition_registers(1, 1);

    // Reset the core in IDLE while an APB read waits for the core
    fork
      apb_access(0, STATUS, 0, 0, 0, value, error, aborted);
      begin
        do begin
          @(posedge pclk);
        end while (!(psel && penable));
        #(clk_period * 0.2);
        rst_n = 0;
        enable_shadow = 0;
        int_enable_shadow = 0;
        error_since_clear = 0;
        note("core reset in IDLE with an APB read just started");
      end
    join
    if (!error || aborted || value != 0) begin
      fail($sformatf("APB read pending at core reset: %h PSLVERR %0d, expected 0 with PSLVERR", value, error));
    end else begin
      note("APB read pending at core reset ended with PSLVERR and 0");
    end
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1;
    wait_idle();
    check_reset_values();
    check_matrix();
    check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'hF, 0);
    set_enable(1);

    // Reset in the probe side with a result waiting
    source_limit = partition_end_beat[2];
    while (sink_partition < 2 || sink_results < 40) begin
      @(posedge clk);
    end
    do begin
      @(posedge clk);
      #(clk_period * 0.3);
    end while (!(m_axis_tvalid && !m_axis_tready));
    note($sformatf("core reset in the probe side after %0d results, one waiting", sink_results));
    core_reset_begin(3);
    check_read("STATUS during core reset", STATUS, 0, 1);
    core_reset_end();
    wait_idle();
    check_reset_values();
    check_matrix();
    check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'hF, 0);
    set_enable(1);
    wait_closed(3);
    check_partition_registers(3, 1);
  endtask

  // Reset the APB side alone while the core works
  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    bit aborted;

    power_up();
    wait_idle();
    load_matrix(first_columns);
    check_write("INT_ENABLE", INT_ENABLE, 32'h1, 4'hF, 0);
    set_enable(1);
    source_limit = partition_end_beat[0];
    wait_closed(0);
    check_partition_registers(0, 0);

    // Reset APB in the probe side with an access in flight
    source_limit = partition_end_beat[1];
    while (sink_partition < 1 || sink_results < 30) begin
      @(posedge clk);
    end
    fork
      apb_access(0, STATUS, 0, 0, 0, value, error, aborted);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #(pclk_period * 0.3);
        presetn = 0;
        #(clk_period * 0.2);
        if (pready) begin
          fail("pready did not fall at once with presetn");
        end else begin
          note($sformatf("APB reset with an access in flight, %0d results so far", sink_results));
        end
      end
    join
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    #(pclk_period * 0.2);
    presetn = 1;
    apb_access(0, CTRL, 0, 0, 1, value, error, aborted);
    if (error || aborted || value != 1) begin
      fail($sformatf("first access after APB reset: %h PSLVERR %0d", value, error));
    end else begin
      note("access in the first cycle after APB reset completed");
    end
    check_irq(1);
    if (partition_closed[1]) begin
      fail("partition 1 closed before the APB reset ended; the reset was not in mid-traffic");
    end

    // Reset APB with a write in flight
    fork
      apb_access(1, INT_ENABLE, 32'h3, 4'hF, 0, value, error, aborted);
      begin
        @(negedge pclk);
        @(negedge pclk);
        @(negedge pclk);
        #(pclk_period * 0.6);
        presetn = 0;
      end
    join
    check_irq(0);
    @(negedge pclk);
    #(pclk_period * 0.2);
    presetn = 1;
    apb_access(0, INT_ENABLE, 0, 0, 1, value, error, aborted);
    if (error || (value != 1 && value != 3)) begin
      fail($sformatf("INT_ENABLE %h PSLVERR %0d after a write cut by APB reset", value, error));
    end else begin
      note($sformatf("INT_ENABLE %h after a write cut by APB reset", value));
    end
    check_write("INT_ENABLE", INT_ENABLE, 32'h1, 4'hF, 0);
    check_irq(1);

    // Reset APB just after the edge that raised pready
    fork
      apb_access(0, STATUS, 0, 0, 0, value, error, aborted);
      begin
        do begin
          @(posedge pclk);
          #(clk_period * 0.3);
        end while (!pready);
        presetn = 0;
        #(clk_period * 0.2);
        if (pready) begin
          fail("pready did not fall at once with presetn");
        end else begin
          note("APB reset while pready was high: pready fell at once");
        end
      end
    join
    if (!aborted) begin
      fail("access completed although presetn fell with pready high");
    end
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    #(pclk_period * 0.2);
    presetn = 1;
    apb_access(0, INT_ENABLE, 0, 0, 1, value, error, aborted);
    if (error || aborted || value != 1) begin
      fail($sformatf("first access after APB reset: %h PSLVERR %0d", value, error));
    end else begin
      note("access in the first cycle after APB reset completed");
    end
    wait_closed(1);
    check_partition_registers(1, 1);
    source_limit = partition_end_beat[2];
    wait_closed(2);
    check_partition_registers(2, 1);
  endtask

  // Check the register file and the H3 write rule
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] columns [9];
    bit error;
    bit aborted;
    realtime released;
    int held_beat;
    int results_before;

    // Write H3 during INIT
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_in = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    repeat (3) @(posedge pclk);
    checking = 1;
    progress_cycle = cycle;
    @(negedge pclk);
    presetn = 1;
    repeat (3) @(posedge pclk);
    #1.3;
    rst_n = 1;
    released = $realtime;
    note("resets released");
    pclk_cycles(3);
    do begin
      apb_access(1, H3_COL, first_columns[0], 4'hF, 0, value, error, aborted);
    end while (error && $realtime - released < 200.0);
    read_register(STATUS, value, error);
    if (error || value != INIT) begin
      fail($sformatf("STATUS %h PSLVERR %0d after the H3 write, expected INIT", value, error));
    end else begin
      note("H3_COL0 written while STATUS reads INIT");
    end
    columns_now[0] = first_columns[0];
    check_read("H3_COL0", H3_COL, first_columns[0], 0);

    // Check reset values
    wait_idle();
    check_reset_values();
    check_read("STATUS", STATUS, IDLE, 0);
    load_matrix(first_columns);

    // Check misaligned, unmapped and read-only accesses
    check_write("CTRL+1", CTRL + 12'h1, 32'h1, 4'hF, 1);
    check_read("CTRL", CTRL, 0, 0);
    check_refused_read("STATUS+2", STATUS + 12'h2);
    check_write("INT_ENABLE+3", INT_ENABLE + 12'h3, 32'h3, 4'hF, 1);
    check_read("INT_ENABLE", INT_ENABLE, 0, 0);
    check_write("H3_COL2+2", H3_COL + 12'h8 + 12'h2, 32'hFFFF_FFFF, 4'hF, 1);
    check_read("H3_COL2", H3_COL + 12'h8, first_columns[2], 0);
    check_read("unmapped 0x020", 12'h020, 0, 1);
    check_read("unmapped 0x0FC", 12'h0FC, 0, 1);
    check_read("unmapped 0x124", 12'h124, 0, 1);
    check_read("unmapped 0xFFC", 12'hFFC, 0, 1);
    check_write("unmapped 0x020", 12'h020, 32'h1, 4'hF, 1);
    check_write("STATUS", STATUS, 32'hFFFF_FFFF, 4'hF, 1);
    check_read("STATUS", STATUS, IDLE, 0);
    check_write("ERROR_CAUSE", ERROR_CAUSE, 32'h7, 4'hF, 1);
    check_write("BUILD_TUPLES", BUILD_TUPLES, 32'h1234, 4'hF, 1);
    check_write("PROBE_TUPLES", PROBE_TUPLES, 32'h1234, 4'hF, 1);
    check_write("MATCHES", MATCHES, 32'h1234, 4'hF, 1);
    check_reset_values();

    // Check byte strobes and unused bits
    check_write("H3_COL3", H3_COL + 12'hC, 32'hA5A5_A5A5, 4'hF, 0);
    check_write("H3_COL3", H3_COL + 12'hC, 32'h1234_5678, 4'b0101, 0);
    check_read("H3_COL3", H3_COL + 12'hC, 32'hA534_A578, 0);
    check_write("H3_COL3", H3_COL + 12'hC, 32'h0, 4'b0000, 0);
    check_read("H3_COL3", H3_COL + 12'hC, 32'hA534_A578, 0);
    check_write("H3_COL3", H3_COL + 12'hC, first_columns[3], 4'hF, 0);
    check_write("CTRL", CTRL, 32'h1, 4'b1110, 0);
    check_read("CTRL", CTRL, 0, 0);
    check_write("INT_ENABLE", INT_ENABLE, 32'h3, 4'b0010, 0);
    check_read("INT_ENABLE", INT_ENABLE, 0, 0);
    check_write("INT_ENABLE", INT_ENABLE, 32'hFFFF_FFFF, 4'hF, 0);
    check_read("INT_ENABLE", INT_ENABLE, 32'h3, 0);
    check_write("INT_ENABLE", INT_ENABLE, 32'h1, 4'hF, 0);
    check_write("CTRL", CTRL, 32'hFFFF_FFFE, 4'hF, 0);
    check_read("CTRL", CTRL, 0, 0);
    check_matrix();

    // Refuse H3 writes while ENABLE is 1
    set_enable(1);
    check_read("CTRL", CTRL, 32'h1, 0);
    check_write("H3_COL5 with ENABLE 1", H3_COL + 12'h14, ~first_columns[5], 4'hF, 1);
    check_read("H3_COL5", H3_COL + 12'h14, first_columns[5], 0);
    check_irq(0);

    // Clear ENABLE in the probe side and refuse an H3 write there
    source_limit = pass_first_beat(0, 3) + 16;
    wait_source(source_limit);
    check_read("STATUS in the probe side", STATUS, PROBE, 0);
    set_enable(0);
    check_write("H3_COL0 in PROBE with ENABLE 0", H3_COL, ~first_columns[0], 4'hF, 1);
    check_read("STATUS after the refused write", STATUS, PROBE, 0);
    check_read("H3_COL0", H3_COL, first_columns[0], 0);
    results_before = sink_results;
    note($sformatf("partition 0: %0d result beats before the refused write, %0d probe beats to come", results_before,
                   partition_end_beat[0] - source_index));

    // Check that every match after the refused write arrives
    source_limit = partition_end_beat[0];
    wait_closed(0);
    if (partition_results[0] <= results_before) begin
      fail("partition 0: no result beat after the refused H3 write");
    end else begin
      note($sformatf("partition 0: %0d result beats after the refused H3 write, every match arrived",
                     partition_results[0] - results_before));
    end
    check_partition_registers(0, 0);

    // Hold the next beat while ENABLE is 0
    source_limit = partition_end_beat[1];
    held_beat = source_index;
    repeat (200) @(posedge clk);
    if (source_index != held_beat) begin
      fail("beat taken in IDLE with CTRL.ENABLE at 0");
    end else begin
      note("beat held in IDLE while CTRL.ENABLE is 0");
    end
    check_read("STATUS", STATUS, IDLE, 0);

    // Clear INT_STATUS by byte strobe
    check_write("INT_STATUS", INT_STATUS, 32'h1, 4'b1110, 0);
    check_read("INT_STATUS", INT_STATUS, 32'h1, 0);
    check_write("INT_STATUS", INT_STATUS, 32'h2, 4'hF, 0);
    check_read("INT_STATUS", INT_STATUS, 32'h1, 0);
    check_irq(1);
    check_write("INT_ENABLE", INT_ENABLE, 32'h2, 4'hF, 0);
    check_irq(0);
    check_write("INT_ENABLE", INT_ENABLE, 32'h1, 4'hF, 0);
    check_irq(1);
    check_write("INT_STATUS", INT_STATUS, 32'h1, 4'b0001, 0);
    check_read("INT_STATUS", INT_STATUS, 32'h0, 0);
    check_irq(0);

    // Load a new matrix in IDLE and run the next partition
    for (int index = 0; index < 9; index++) begin
      columns[index] = partition_columns[1][index];
    end
    load_matrix(columns);

    // Walk the next partition through its phases and read each
    source_limit = partition_first_beat[1] + 8;
    set_enable(1);
    wait_source(source_limit);
    check_read("STATUS in pass 1", STATUS, HIST, 0);
    source_limit = pass_first_beat(1, 2);
    wait_source(source_limit);

    // Refuse an H3 write between the build passes with ENABLE 0
    set_enable(0);
    check_write("H3_COL0 after pass 1 with ENABLE 0", H3_COL, ~columns[0], 4'hF, 1);
    check_read("STATUS after the refused write", STATUS, PREFIX, 0);
    check_read("H3_COL0", H3_COL, columns[0], 0);
    source_limit = pass_first_beat(1, 2) + 8;
    wait_source(source_limit);
    check_read("STATUS in pass 2", STATUS, SCATTER, 0);
    source_limit = pass_first_beat(1, 3) + 2;
    wait_source(source_limit);
    check_read("STATUS in the probe side", STATUS, PROBE, 0);
    hold_closing = 1;
    source_limit = partition_end_beat[1];
    wait_source(source_limit);
    while (sink_results < expected_mandatory[1]) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    check_read("STATUS with the closing beat held", STATUS, END, 0);
    hold_closing = 0;
    wait_closed(1);
    check_partition_registers(1, 0);
    check_write("INT_ENABLE", INT_ENABLE, 32'h0, 4'hF, 0);
    check_irq(0);
    check_read("INT_STATUS", INT_STATUS, 32'h1, 0);
  endtask

  // Give a time against E0, the edge at which the completer first samples the first access phase of a race
  function automatic string edge_offset(realtime moment);
    realtime offset;

    offset = moment - access_edge;
    if (offset < 0) begin
      return $sformatf("E0-%0.2f", -offset);
    end
    return $sformatf("E0+%0.2f", offset);
  endfunction

  function automatic string reset_window();
    return $sformatf("rst_n low %s to %s ns", edge_offset(reset_fall), edge_offset(reset_rise));
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      H3_COL4: return "H3_COL4";
      H3_COL5: return "H3_COL5";
      default: return $sformatf("%h", address);
    endcase
  endfunction

  function automatic string access_text(int index);
    if (pair_write[index]) begin
      return $sformatf("write %s <= %h %s", register_name(pair_address[index]), pair_data[index],
                       response_name(pair_error[index]));
    end
    return $sformatf("read %s %h %s", register_name(pair_address[index]), pair_read[index],
                     response_name(pair_error[index]));
  endfunction

  function automatic void sweep_begin(string name);
    sweep_name = name;
    sweep_accesses = 0;
    sweep_okay = 0;
    sweep_refused = 0;
    sweep_violations = 0;
    note({name, ": sweep starts"});
  endfunction

  function automatic void count_outcome(bit error);
    sweep_accesses++;
    if (error) begin
      sweep_refused++;
    end else begin
      sweep_okay++;
    end
  endfunction

  // Report a broken rule, the first few in full
  function automatic void violation(string message);
    sweep_violations++;
    if (sweep_violations <= SHOWN_VIOLATIONS) begin
      fail({sweep_name, ", ", reset_window(), ": ", message});
    end
  endfunction

  function automatic void sweep_end();
    note($sformatf("%s: %0d accesses, %0d OKAY, %0d PSLVERR, %0d violations", sweep_name, sweep_accesses,
                   sweep_okay, sweep_refused, sweep_violations));
    if (sweep_violations > SHOWN_VIOLATIONS) begin
      fail($sformatf("%s: %0d violations, the first %0d listed", sweep_name, sweep_violations, SHOWN_VIOLATIONS));
    end
  endfunction

  function automatic void plan_access(int index, bit write, logic [11:0] address, logic [31:0] data);
    pair_write[index] = write;
    pair_address[index] = address;
    pair_data[index] = data;
    pair_read[index] = '0;
    pair_error[index] = 0;
  endfunction

  // Move a reset edge that lands on a clk edge by 20 ps, because the order of two events in one time step is the
  // simulator's choice
  function automatic realtime clear_of_clock(realtime moment);
    real phase;

    phase = moment / (clk_period / 2.0);
    phase = phase - $floor(phase);
    if (phase * clk_period / 2.0 < 0.01 || (1.0 - phase) * clk_period / 2.0 < 0.01) begin
      return moment + 0.02;
    end
    return moment;
  endfunction

  // Run the planned accesses back to back with one core reset pulse, its edges given against E0
  task automatic race_access(int count, realtime fall, realtime rise);
    int lead;
    int delay;
    bit aborted;
    realtime sampled;

    // Start early enough to place the fall
    lead = 0;
    while (fall < -(1.5 + lead) * pclk_period) begin
      lead++;
    end
    @(negedge pclk);
    access_edge = $realtime + (1.5 + lead) * pclk_period;
    reset_fall = clear_of_clock(access_edge + fall);
    reset_rise = clear_of_clock(access_edge + rise);

    fork
      begin
        repeat (lead) @(negedge pclk);
        for (int index = 0; index < count; index++) begin
          apb_access(pair_write[index], pair_address[index], pair_data[index], 4'hF, 1, pair_read[index],
                     pair_error[index], aborted);
          pair_end[index] = $realtime;
          if (index == 0 && (access_seen < access_edge - 0.01 || access_seen > access_edge + 0.01)) begin
            fail($sformatf("first access phase sampled at %0.3f ns, E0 planned at %0.3f ns", access_seen,
                           access_edge));
          end

          // Check when pready rose, three pclk cycles after the access phase is sampled or four back to back
          sampled = index == 0 ? access_edge : pair_end[0] + 1.5 * pclk_period;
          delay = int'((pair_end[index] - sampled) / pclk_period - 1.5);
          if (!aborted && delay > 3 + index) begin
            violation($sformatf("%s: pready rose %0d pclk cycles after its access phase", access_text(index), delay));
          end
        end
      end
      begin
        #(reset_fall - $realtime);
        rst_n = 0;
        #(reset_rise - reset_fall);
        rst_n = 1;
      end
    join
  endtask

  // Wait for IDLE after the core reset
  task automatic settle_idle();
    logic [31:0] value;
    bit error;

    for (int attempt = 0; attempt < 100; attempt++) begin
      read_register(STATUS, value, error);
      if (!error && value == IDLE) begin
        return;
      end
    end
    fail("engine never reached IDLE after the core reset");
  endtask

  task automatic read_back(logic [11:0] address, output logic [31:0] value);
    bit error;

    read_register(address, value, error);
    if (error) begin
      fail($sformatf("read of %s in IDLE ended with PSLVERR", register_name(address)));
    end
  endtask

  // Run one race, check each outcome and restore CTRL
  task automatic race(int kind, bit pair, realtime fall, realtime rise);
    logic [31:0] other;
    logic [31:0] column;
    logic [31:0] expected;
    logic [31:0] value;
    logic [31:0] discard;
    bit known;
    bit error;
    bit aborted;
    int ready_before;
    int count;
    string report;

    // Plan the accesses
    other = columns_now[4] == COLUMN4_SECOND ? COLUMN4_FIRST : COLUMN4_SECOND;
    case (kind)
      COLUMN_WRITE: begin
        plan_access(0, 1, H3_COL4, other);
        plan_access(1, 0, H3_COL4, 0);
      end
      ENABLE_WRITE: begin
        plan_access(0, 1, CTRL, 32'h1);
        plan_access(1, 0, H3_COL5, 0);
      end
      COLUMN_READS: begin
        plan_access(0, 0, H3_COL4, 0);
        plan_access(1, 0, H3_COL5, 0);
      end
      STATUS_READ: begin
        plan_access(0, 0, STATUS, 0);
        plan_access(1, 1, H3_COL4, other);
      end
      default: begin
        plan_access(0, 1, CTRL, 32'h1);
        plan_access(1, 1, CTRL, 32'h0);
      end
    endcase
    count = pair ? 2 : 1;

    // Race the accesses and wait for IDLE
    ready_before = ready_cycles;
    race_access(count, fall, rise);
    settle_idle();
    report = access_text(0);
    if (pair) begin
      report = {report, ", then ", access_text(1)};
    end

    // Check reads, following H3_COL4 through the writes
    column = columns_now[4];
    for (int index = 0; index < count; index++) begin
      count_outcome(pair_error[index]);
      if (pair_write[index]) begin
        if (pair_address[index] == H3_COL4 && !pair_error[index]) begin
          column = pair_data[index];
        end
        continue;
      end
      if (pair_error[index]) begin
        if (pair_read[index] != 0) begin
          violation($sformatf("%s: a read with PSLVERR must return 0", report));
        end
        continue;
      end
      known = 1;
      case (pair_address[index])
        H3_COL4: expected = column;
        H3_COL5: expected = COLUMN5_VALUE;
        default: known = 0;
      endcase
      if (known && pair_read[index] != expected) begin
        violation($sformatf("%s: read %0d returned %h with OKAY, expected %h", report, index + 1, pair_read[index],
                            expected));
      end else if (!known && pair_read[index] != INIT && pair_read[index] != IDLE) begin
        violation($sformatf("%s: STATUS %h with OKAY, expected INIT or IDLE", report, pair_read[index]));
      end
    end

    // Check H3_COL4 after its write
    if (kind == COLUMN_WRITE || (kind == STATUS_READ && pair)) begin
      read_back(H3_COL4, value);
      report = $sformatf("%s, H3_COL4 reads %h", report, value);
      if (value != column && column == columns_now[4]) begin
        violation($sformatf("%s, expected %h unchanged", report, column));
      end else if (value != column) begin
        violation($sformatf("%s, expected the new value %h", report, column));
      end
      columns_now[4] = value;
    end

    // Check CTRL after its write. With an OKAY write and a reset that fell before E0 the write came after the
    // reset, so ENABLE is 1. With a reset that fell after the write ended, ENABLE is 0 again, and a 1 shows the
    // write performed a second time.
    if (kind == ENABLE_WRITE || kind == ENABLE_PAIR) begin
      read_back(CTRL, value);
      report = $sformatf("%s, CTRL reads %h", report, value);
      known = 1;
      if (kind == ENABLE_PAIR && pair && !pair_error[1]) begin
        expected = 0;
      end else if (pair_error[0]) begin
        expected = 0;
      end else if (reset_fall < access_edge) begin
        expected = 1;
      end else if (reset_fall >= pair_end[0]) begin
        expected = 0;
      end else begin
        known = 0;
      end
      if (known && value != expected) begin
        violation($sformatf("%s, expected %h", report, expected));
      end
      if (pair_error[0] && ready_cycles != ready_before) begin
        violation($sformatf("%s: s_axis_tready rose %0d cycles although the enable ended with PSLVERR", report,
                            ready_cycles - ready_before));
      end
      if (value[0] && ready_cycles == ready_before) begin
        violation($sformatf("%s: s_axis_tready stayed low in IDLE", report));
      end

      // Clear ENABLE for the next race
      if (value != 0) begin
        apb_access(1, CTRL, 32'h0, 4'hF, 0, discard, error, aborted);
        if (error) begin
          fail("CTRL write of 0 in IDLE ended with PSLVERR");
        end
      end
    end
    note({sweep_name, ", ", reset_window(), ": ", report});
  endtask

  // Bring the engine to IDLE with the columns under test loaded
  task automatic race_start();
    power_up();
    wait_idle();
    check_write("H3_COL4", H3_COL4, COLUMN4_FIRST, 4'hF, 0);
    check_write("H3_COL5", H3_COL5, COLUMN5_VALUE, 4'hF, 0);
    columns_now[4] = COLUMN4_FIRST;
    columns_now[5] = COLUMN5_VALUE;
    check_read("CTRL", CTRL, 0, 0);
  endtask

  // Reset the core around the start of single accesses
  task automatic run_reset_window();
    realtime fall;

    race_start();

    // Reset ending near E0
    sweep_begin("reset ending near E0, H3_COL4 writes");
    for (int fall_step = 0; fall_step < 12; fall_step++) begin
      for (int rise_step = 0; rise_step < 7; rise_step++) begin
        race(COLUMN_WRITE, 0, -8.5 - 0.5 * fall_step, -1.0 + 0.5 * rise_step);
      end
    end
    sweep_end();
    sweep_begin("reset ending near E0, CTRL writes");
    for (int fall_step = 0; fall_step < 12; fall_step++) begin
      for (int rise_step = 0; rise_step < 7; rise_step++) begin
        race(ENABLE_WRITE, 0, -8.5 - 0.5 * fall_step, -1.0 + 0.5 * rise_step);
      end
    end
    sweep_end();

    // Long reset as the core acts and just after
    sweep_begin("reset of 500 ns from E0 to E0+10, H3_COL4 writes");
    for (int fall_step = 0; fall_step <= 40; fall_step++) begin
      fall = 0.25 * fall_step;
      race(COLUMN_WRITE, 0, fall, fall + 500.0);
    end
    sweep_end();
  endtask

  // Reset the core with short pulses across two accesses and release it just before an access
  task automatic run_reset_pulses();
    realtime short_widths [3] = '{0.3, 0.6, 0.9};
    realtime medium_widths [3] = '{2.5, 5.5, 8.5};
    realtime fall;
    realtime rise;
    int kind;

    race_start();

    // Pulses shorter than a clk cycle
    sweep_begin("pulses of 0.3 to 0.9 ns from E0-16 to E0+49");
    for (int width = 0; width < 3; width++) begin
      for (int step = 0; step <= 50; step++) begin
        fall = -16.0 + 1.3 * step;
        race((step + 2 * width) % 5, 1, fall, fall + short_widths[width]);
      end
    end
    sweep_end();

    // Pulses shorter than a pclk cycle
    sweep_begin("pulses of 2.5 to 8.5 ns from E0-16 to E0+48");
    for (int width = 0; width < 3; width++) begin
      for (int step = 0; step <= 38; step++) begin
        fall = -16.0 + 1.7 * step;
        race((step + 2 * width) % 5, 1, fall, fall + medium_widths[width]);
      end
    end
    sweep_end();

    // Release from E0-40 to E0+1, so that some accesses start in the first cycle after the reset. An access taken at
    // the fourth pclk edge after the release or later must end OKAY.
    sweep_begin("release of a 100 ns reset from E0-40 to E0+1");
    for (int step = 0; step <= 82; step++) begin
      rise = -40.0 + 0.5 * step;
      kind = step % 3;
      race(kind, 0, rise - 100.0, rise);
      if (reset_rise < access_edge - 3.0 * pclk_period && pair_error[0]) begin
        violation($sformatf("%s, taken at the fourth pclk edge after the release or later", access_text(0)));
      end
    end
    sweep_end();
  endtask

  // Start and finish the run
  initial begin
    cycle = 0;
    progress_cycle = 0;
    error_count = 0;
    checking = 0;
    enable_shadow = 0;
    enable_write_pending = 0;
    int_enable_shadow = 0;
    error_since_clear = 0;
    source_index = 0;
    source_limit = 0;
    source_offering = 0;
    jump_request = 0;
    jump_seen = 0;
    jump_target = 0;
    probe_sequence = 0;
    tlast_taken = 0;
    valid_gap = 0;
    sink_partition = 0;
    sink_results = 0;
    sink_last_sequence = 0;
    sink_seen_result = 0;
    abort_request = 0;
    abort_seen = 0;
    hold_valid = 0;
    hold_beat = '0;
    ready_run = 0;
    ready_submode = 0;
    gap_run = 0;
    hold_closing = 0;
    latency_failures = 0;
    rate_failures = 0;
    core_reset_edges = 0;
    result_port_quiet = 0;
    apb_reset_edges = 0;
    pready_previous = 0;
    rst_n = 0;
    presetn = 0;
    scan_en = 0;
    scan_in = '0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      partition_closed[partition] = 0;
      partition_results[partition] = 0;
      partition_latency[partition] = 0;
      scatter_stalls[partition] = 0;
      for (int pass = 0; pass < 4; pass++) begin
        pass_beats[partition][pass] = 0;
        pass_tuples[partition][pass] = 0;
        pass_last_tuples[partition][pass] = 0;
        pass_first[partition][pass] = 0;
        pass_last[partition][pass] = 0;
      end
    end
    for (int index = 0; index < BEATS; index++) begin
      beat_cycle[index] = 0;
      beat_index[index] = 0;
    end
    for (int index = 0; index < SEQUENCES; index++) begin
      sequence_cycle[index] = 0;
      sequence_full[index] = 0;
      sequence_rank[index] = 0;
    end

    // Read the run settings
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    race_test = test_name == "reset_window" || test_name == "reset_pulses";
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = race_test ? "none" : test_name;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace_first = 1;
    trace_last = 0;
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    source_random = 32'h1234_5678 ^ 32'(seed);
    sink_random = 32'h8765_4321 ^ 32'(seed * 7919);
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);

    // Run the core reset races without a case
    if (!race_test) begin
      load_case();
      sink_next = expected_first[0];
    end
    if (error_count == 0) begin
      case (test_name)
        "workload", "drops", "gaps", "latency", "banks", "errors", "random": run_standard();
        "registers": run_registers();
        "core_reset": run_core_reset();
        "apb_reset": run_apb_reset();
        "reset_window": run_reset_window();
        "reset_pulses": run_reset_pulses();
        default: fail({"unknown test ", test_name});
      endcase
    end
    if (test_name == "workload") begin
      report_figures();
    end

    // Check that every partition closed
    for (int partition = 0; partition < partition_count; partition++) begin
      if (!partition_closed[partition] && !(test_name == "core_reset" && (partition == 0 || partition == 2))) begin
        fail($sformatf("partition %0d never closed", partition));
      end
    end
    repeat (20) @(posedge clk);
    $display("test %s finished at cycle %0d with %0d errors", test_name, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
