// Phase sequencer

module hje_seq (
  input  logic        clk,
  input  logic        rst_n,

  // Ingress
  input  logic        partition_start,
  input  logic        stream_end,
  input  logic [2:0]  build_lanes,
  input  logic [2:0]  probe_lanes,
  input  logic [2:0]  error_found,

  // Build datapath
  output logic        clear_start,
  input  logic        clear_done,
  output logic        prefix_start,
  input  logic        prefix_done,
  input  logic        build_idle,

  // Probe and egress
  input  logic        probe_idle,
  input  logic        egress_empty,
  input  logic        result_sent,
  input  logic        close_sent,
  output logic        close_request,

  // Phase levels
  output logic [2:0]  phase,
  output logic        phase_hist,
  output logic        phase_scatter,
  output logic        phase_probe,

  // Status to the registers
  output logic [2:0]  error_cause,
  output logic        done_set,
  output logic        error_set,
  output logic [15:0] build_tuples,
  output logic [31:0] probe_tuples,
  output logic [31:0] match_count
);

  // Phase codes
  localparam logic [2:0] PHASE_INIT    = 3'd0;
  localparam logic [2:0] PHASE_IDLE    = 3'd1;
  localparam logic [2:0] PHASE_HIST    = 3'd2;
  localparam logic [2:0] PHASE_PREFIX  = 3'd3;
  localparam logic [2:0] PHASE_SCATTER = 3'd4;
  localparam logic [2:0] PHASE_DRAIN   = 3'd5;
  localparam logic [2:0] PHASE_PROBE   = 3'd6;
  localparam logic [2:0] PHASE_END     = 3'd7;

  // Phase state
  logic [2:0]  phase_q;
  logic        entry_q;
  logic        mark_q;
  logic        clear_busy_q;
  logic        phase_hist_q;
  logic        phase_scatter_q;
  logic        phase_probe_q;

  // Pulses
  logic        clear_start_q;
  logic        prefix_start_q;
  logic        close_request_q;
  logic        done_set_q;
  logic        error_set_q;

  // Status
  logic [2:0]  error_cause_q;
  logic [15:0] build_tuples_q;
  logic [31:0] probe_tuples_q;
  logic [31:0] match_count_q;
  logic [2:1]  probe_ones_q;
  logic [2:0]  match_ones_q;

  logic [2:0]  phase_d;
  logic        mark_d;
  logic        clear_start_d;
  logic        prefix_start_d;
  logic        close_request_d;
  logic        clear_finished;
  logic [16:0] build_sum;
  logic [8:0]  probe_low;
  logic [31:0] probe_next;
  logic [3:0]  probe_step;
  logic [31:0] match_next;
  logic [3:0]  match_step;

  // The clear's done level is stale in the cycle of its start pulse
  assign clear_finished = clear_busy_q & !clear_start_q & clear_done;

  // Choose the next phase
  always_comb begin
    phase_d         = phase_q;
    mark_d          = mark_q;
    clear_start_d   = 1'b0;
    prefix_start_d  = 1'b0;
    close_request_d = 1'b0;
    case (phase_q)
      PHASE_INIT: begin
        if (entry_q) begin
          clear_start_d = 1'b1;
        end else if (!clear_busy_q) begin
          phase_d = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (partition_start) begin
          phase_d = PHASE_HIST;
        end
      end
      PHASE_HIST: begin
        if (stream_end) begin
          phase_d = PHASE_PREFIX;
        end
      end
      PHASE_PREFIX: begin
        if (entry_q & (|error_cause_q)) begin
          phase_d = PHASE_SCATTER;
        end else if (entry_q) begin
          prefix_start_d = 1'b1;
        end else if (prefix_done) begin
          phase_d = PHASE_SCATTER;
        end
      end
      PHASE_SCATTER: begin
        if (stream_end) begin
          phase_d = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (!entry_q & build_idle) begin
          phase_d = PHASE_PROBE;
        end
      end
      PHASE_PROBE: begin
        if (entry_q) begin
          clear_start_d = 1'b1;
        end
        if (stream_end) begin
          mark_d = 1'b1;
        end
        if (mark_q & probe_idle & egress_empty) begin
          phase_d = PHASE_END;
        end
      end
      default: begin
        if (!mark_q & !clear_busy_q) begin
          close_request_d = 1'b1;
          mark_d          = 1'b1;
        end
        if (close_sent) begin
          phase_d = PHASE_IDLE;
        end
      end
    endcase
    if (phase_d != phase_q) begin
      mark_d = 1'b0;
    end
  end

  // Step the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q         <= PHASE_INIT;
      entry_q         <= 1'b1;
      mark_q          <= 1'b0;
      clear_busy_q    <= 1'b0;
      phase_hist_q    <= 1'b0;
      phase_scatter_q <= 1'b0;
      phase_probe_q   <= 1'b0;
      clear_start_q   <= 1'b0;
      prefix_start_q  <= 1'b0;
      close_request_q <= 1'b0;
    end else begin
      phase_q         <= phase_d;
      entry_q         <= phase_d != phase_q;
      mark_q          <= mark_d;
      clear_busy_q    <= clear_start_d | (clear_busy_q & !clear_finished);
      phase_hist_q    <= phase_d == PHASE_HIST;
      phase_scatter_q <= phase_d == PHASE_SCATTER;
      phase_probe_q   <= phase_d == PHASE_PROBE;
      clear_start_q   <= clear_start_d;
      prefix_start_q  <= prefix_start_d;
      close_request_q <= close_request_d;
    end
  end

  // Step the wide counters a byte at a time. A flag per byte marks it all ones, so no carry runs across the word.
  assign build_sum   = 17'(build_tuples_q) + 17'(build_lanes);
  assign probe_low   = 9'(probe_tuples_q[7:0]) + 9'(probe_lanes);
  assign probe_next  = {probe_tuples_q[31:24] + 8'd1, probe_tuples_q[23:16] + 8'd1, probe_tuples_q[15:8] + 8'd1,
                        probe_low[7:0]};
  assign match_next  = {match_count_q[31:24] + 8'd1, match_count_q[23:16] + 8'd1, match_count_q[15:8] + 8'd1,
                        match_count_q[7:0] + 8'd1};

  assign probe_step[0] = |probe_lanes;
  assign probe_step[1] = probe_low[8];
  assign probe_step[2] = probe_low[8] & probe_ones_q[1];
  assign probe_step[3] = probe_low[8] & (&probe_ones_q[2:1]);
  assign match_step[0] = result_sent;
  assign match_step[1] = result_sent & match_ones_q[0];
  assign match_step[2] = result_sent & (&match_ones_q[1:0]);
  assign match_step[3] = result_sent & (&match_ones_q[2:0]);

  // Count tuples and results, restarting with each partition
  always_ff @(posedge clk) begin
    if (!rst_n | partition_start) begin
      error_cause_q  <= '0;
      build_tuples_q <= '0;
      probe_tuples_q <= '0;
      probe_ones_q   <= '0;
      match_count_q  <= '0;
      match_ones_q   <= '0;
    end else begin
      error_cause_q  <= error_cause_q | error_found;
      build_tuples_q <= build_sum[16] ? 16'hFFFF : build_sum[15:0];
      for (int b = 0; b < 4; b++) begin
        if (probe_step[b]) begin
          probe_tuples_q[8*b +: 8] <= probe_next[8*b +: 8];
        end
        if (match_step[b]) begin
          match_count_q[8*b +: 8] <= match_next[8*b +: 8];
        end
      end
      for (int b = 1; b < 3; b++) begin
        if (probe_step[b]) begin
          probe_ones_q[b] <= &probe_next[8*b +: 8];
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (match_step[b]) begin
          match_ones_q[b] <= &match_next[8*b +: 8];
        end
      end
    end
  end

  // Raise the interrupt causes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_set_q  <= 1'b0;
      error_set_q <= 1'b0;
    end else begin
      done_set_q  <= close_sent;
      error_set_q <= |error_found;
    end
  end

  assign phase         = phase_q;
  assign phase_hist    = phase_hist_q;
  assign phase_scatter = phase_scatter_q;
  assign phase_probe   = phase_probe_q;
  assign clear_start   = clear_start_q;
  assign prefix_start  = prefix_start_q;
  assign close_request = close_request_q;
  assign error_cause   = error_cause_q;
  assign done_set      = done_set_q;
  assign error_set     = error_set_q;
  assign build_tuples  = build_tuples_q;
  assign probe_tuples  = probe_tuples_q;
  assign match_count   = match_count_q;

endmodule
