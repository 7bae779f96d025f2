// Stream ingress and hash register

module hje_ingress (
  input  logic             clk,
  input  logic             rst_n,

  // Stream input port
  input  logic [255:0]     s_axis_tdata,
  input  logic [31:0]      s_axis_tkeep,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // Phase and flow control
  input  logic [2:0]       phase,
  input  logic             ctrl_enable,
  input  logic             build_ready,

  // Hash units, one per lane
  output logic [3:0][31:0] hash_key,
  input  logic [3:0][8:0]  hash_bucket,

  // Build lanes to the bumps
  output logic [3:0]       build_valid,
  output logic [3:0][8:0]  build_bucket,
  output logic [3:0][63:0] build_tuple,

  // Probe key issue
  output logic             issue_valid,
  output logic [8:0]       issue_bucket,
  output logic [31:0]      issue_key,
  output logic [31:0]      issue_payload,
  input  logic             issue_ready,
  input  logic             issue_room,

  // Sequencer
  output logic             partition_start,
  output logic             stream_end,
  output logic [2:0]       build_lanes,
  output logic [2:0]       probe_lanes,
  output logic [2:0]       error_found
);

  // Phase codes
  localparam logic [2:0] PHASE_IDLE    = 3'd1;
  localparam logic [2:0] PHASE_HIST    = 3'd2;
  localparam logic [2:0] PHASE_SCATTER = 3'd4;
  localparam logic [2:0] PHASE_PROBE   = 3'd6;

  // Pass 1 holds at most this many tuples
  localparam logic [12:0] CAPACITY = 13'd2048;

  // Reflected CRC-32 polynomial
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;

  // Fold one key into a CRC, low byte first. Row i (bits 64*i+63 to 64*i) selects the {key, crc} bits whose parity
  // gives bit i of the new CRC.
  function automatic logic [2047:0] crc_matrix();
    logic [2047:0] matrix;
    logic [31:0]   value;
    logic [31:0]   data;
    matrix = '0;
    for (int j = 0; j < 64; j++) begin
      value = (j < 32) ? (32'd1 << j) : 32'd0;
      data  = (j < 32) ? 32'd0 : (32'd1 << (j - 32));
      for (int b = 0; b < 32; b++) begin
        value = (value >> 1) ^ (CRC_POLYNOMIAL & {32{value[0] ^ data[b]}});
      end
      for (int i = 0; i < 32; i++) begin
        matrix[64*i+j] = value[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [2047:0] CRC_MATRIX = crc_matrix();

  // Port register
  logic [3:0][63:0] port_tuple_q;
  logic [3:0][7:0]  port_keep_q;
  logic             port_last_q;
  logic             port_valid_q;
  logic             port_ready_q;
  logic             held_q;

  // Hash register
  logic [3:0][8:0]  hash_bucket_q;
  logic [3:0][63:0] hash_tuple_q;
  logic [3:0]       build_valid_q;
  logic [3:0]       hash_full_q;
  logic             hash_second_q;
  logic             hash_last_q;
  logic [3:0]       remain_q;

  // Pass checks
  logic [11:0]      total_q;
  logic             over_q;
  logic [3:0][11:0] first_count_q;
  logic [3:0][11:0] second_count_q;
  logic [3:0][31:0] first_crc_q;
  logic [3:0][31:0] second_crc_q;
  logic             check_q;
  logic             drop_q;
  logic             last_seen_q;

  // Sequencer outputs
  logic             stream_end_q;
  logic [2:0]       build_lanes_q;
  logic [2:0]       probe_lanes_q;
  logic [2:0]       error_found_q;

  logic             in_idle;
  logic             in_hist;
  logic             in_scatter;
  logic             in_probe;
  logic             first_pass;
  logic             build_pass;
  logic             stream_phase;
  logic             beat_fresh;
  logic             beat_pending;
  logic             dropping;
  logic [3:0]       lane_full;
  logic [3:0]       lane_partial;
  logic             keep_error;
  logic [2:0]       lane_count;
  logic [11:0]      total_base;
  logic             over_base;
  logic [12:0]      total_sum;
  logic             overflow_found;
  logic             keep_found;
  logic             mismatch_found;
  logic             lanes_differ;
  logic [3:0][31:0] port_key;
  logic [3:0][31:0] port_payload;
  logic [3:0][31:0] held_key;
  logic [3:0][31:0] held_payload;
  logic [3:0]       build_take;
  logic [3:0]       probe_take;
  logic [3:0]       first_lane;
  logic [3:0]       next_lane;
  logic [3:0]       pick_port;
  logic             hash_busy;
  logic             hash_take;
  logic             first_done;
  logic             consume;
  logic             held_d;
  logic [3:0]       remain_d;
  logic             remain_small;
  logic             stream_end_d;
  logic             accept_now;
  logic             last_now;
  logic             open_build;
  logic             open_probe;
  logic             ready_d;

  // Decode the phase
  assign in_idle      = phase == PHASE_IDLE;
  assign in_hist      = phase == PHASE_HIST;
  assign in_scatter   = phase == PHASE_SCATTER;
  assign in_probe     = phase == PHASE_PROBE;
  assign first_pass   = in_idle | in_hist;
  assign build_pass   = first_pass | in_scatter;
  assign stream_phase = build_pass | in_probe;

  // Capture the stream port, holding the beat while the port is closed
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      port_tuple_q <= s_axis_tdata;
      port_keep_q  <= s_axis_tkeep;
      port_last_q  <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      port_ready_q <= 1'b0;
      held_q       <= 1'b0;
    end else begin
      port_valid_q <= s_axis_tvalid;
      port_ready_q <= s_axis_tready;
      held_q       <= held_d;
    end
  end

  assign beat_fresh      = port_valid_q & port_ready_q;
  assign beat_pending    = beat_fresh | held_q;
  assign partition_start = in_idle & beat_fresh;

  // Ignore the last partition's drop while idle
  assign dropping = drop_q & !in_idle;

  // Decode the lanes
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_full[l]    = &port_keep_q[l];
      lane_partial[l] = |port_keep_q[l] & !lane_full[l];
    end
  end

  assign keep_error = |lane_partial;
  assign lane_count = 3'(lane_full[0]) + 3'(lane_full[1]) + 3'(lane_full[2]) + 3'(lane_full[3]);

  // Count pass 1 against the capacity
  assign total_base     = in_idle ? 12'd0 : total_q;
  assign over_base      = over_q & !in_idle;
  assign total_sum      = {1'b0, total_base} + 13'(lane_count);
  assign overflow_found = beat_pending & first_pass & !over_base & (total_sum > CAPACITY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_q <= '0;
      over_q  <= 1'b0;
    end else if (beat_pending & first_pass) begin
      total_q <= total_sum[11:0];
      over_q  <= over_base | (total_sum > CAPACITY);
    end
  end

  // Select the lanes that do bucket work
  assign build_take = lane_full & ~{4{dropping | keep_error | overflow_found}};
  assign probe_take = lane_full & ~{4{dropping | keep_error}};

  // Find the first probe key of the port beat and the next one of the hash register
  assign first_lane[0] = probe_take[0];
  assign first_lane[1] = probe_take[1] & !probe_take[0];
  assign first_lane[2] = probe_take[2] & !(|probe_take[1:0]);
  assign first_lane[3] = probe_take[3] & !(|probe_take[2:0]);

  assign next_lane[0] = remain_q[0];
  assign next_lane[1] = remain_q[1] & !remain_q[0];
  assign next_lane[2] = remain_q[2] & !(|remain_q[1:0]);
  assign next_lane[3] = remain_q[3] & !(|remain_q[2:0]);

  assign hash_busy = |remain_q;
  assign pick_port = first_lane & {4{!hash_busy}};

  // Split the tuples of both registers into keys and payloads
  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign port_key[l]     = port_tuple_q[l][31:0];
    assign port_payload[l] = port_tuple_q[l][63:32];
    assign held_key[l]     = hash_tuple_q[l][31:0];
    assign held_payload[l] = hash_tuple_q[l][63:32];
  end

  // Issue the first key from the hash units and the others from the hash register
  always_comb begin
    issue_bucket  = '0;
    issue_key     = '0;
    issue_payload = '0;
    for (int l = 0; l < 4; l++) begin
      if (pick_port[l]) begin
        issue_bucket  = issue_bucket | hash_bucket[l];
        issue_key     = issue_key | port_key[l];
        issue_payload = issue_payload | port_payload[l];
      end
      if (next_lane[l]) begin
        issue_bucket  = issue_bucket | hash_bucket_q[l];
        issue_key     = issue_key | held_key[l];
        issue_payload = issue_payload | held_payload[l];
      end
    end
  end

  assign issue_valid = in_probe & !dropping & (hash_busy | (beat_pending & (|probe_take)));

  // Consume key slots; a dropped partition discards them at once
  assign hash_take  = hash_busy & (issue_ready | dropping);
  assign first_done = beat_pending & (dropping | (!hash_busy & (!(|probe_take) | issue_ready)));
  assign consume    = !in_probe | first_done;
  assign held_d     = beat_pending & !consume;

  always_comb begin
    if (dropping) begin
      remain_d = '0;
    end else if (hash_busy) begin
      remain_d = remain_q & ~(next_lane & {4{hash_take}});
    end else if (in_probe & first_done) begin
      remain_d = probe_take & ~first_lane;
    end else begin
      remain_d = remain_q;
    end
  end

  assign remain_small = (remain_d & (remain_d - 4'd1)) == 4'd0;

  // Load the hash register
  always_ff @(posedge clk) begin
    if (beat_pending & consume) begin
      hash_bucket_q <= hash_bucket;
      hash_tuple_q  <= port_tuple_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_valid_q <= '0;
      hash_full_q   <= '0;
      hash_second_q <= 1'b0;
      hash_last_q   <= 1'b0;
      remain_q      <= '0;
    end else begin
      build_valid_q <= build_take & {4{beat_pending & build_pass}};
      hash_full_q   <= lane_full & {4{beat_pending & build_pass}};
      hash_second_q <= beat_pending & in_scatter;
      remain_q      <= remain_d;
      if (beat_pending & consume) begin
        hash_last_q <= port_last_q;
      end
    end
  end

  // Mark the end of a pass once its last beat has left the port register
  always_comb begin
    if (in_probe) begin
      stream_end_d = (first_done & port_last_q & (!hash_busy | dropping) & (remain_d == 4'd0))
                   | (hash_take & hash_last_q & (remain_d == 4'd0));
    end else begin
      stream_end_d = beat_pending & build_pass & port_last_q;
    end
  end

  // Keep the per-lane count and key CRC of both build passes
  for (genvar l = 0; l < 4; l++) begin : g_check
    logic [31:0] lane_crc;
    logic [31:0] lane_crc_next;

    // Fold the lane's key into the CRC of its pass
    assign lane_crc = hash_second_q ? second_crc_q[l] : first_crc_q[l];

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        lane_crc_next[i] = ^(CRC_MATRIX[64*i +: 64] & {held_key[l], lane_crc});
      end
    end

    always_ff @(posedge clk) begin
      if (partition_start) begin
        first_count_q[l]  <= '0;
        second_count_q[l] <= '0;
        first_crc_q[l]    <= '1;
        second_crc_q[l]   <= '1;
      end else if (hash_full_q[l] & hash_second_q) begin
        second_count_q[l] <= second_count_q[l] + 12'(second_count_q[l] != 12'hFFF);
        second_crc_q[l]   <= lane_crc_next;
      end else if (hash_full_q[l]) begin
        first_count_q[l] <= first_count_q[l] + 12'(first_count_q[l] != 12'hFFF);
        first_crc_q[l]   <= lane_crc_next;
      end
    end
  end

  // Compare the passes once pass 2's last beat is folded in
  always_comb begin
    lanes_differ = 1'b0;
    for (int l = 0; l < 4; l++) begin
      lanes_differ = lanes_differ | (first_count_q[l] != second_count_q[l]) | (first_crc_q[l] != second_crc_q[l]);
    end
  end

  assign keep_found     = beat_pending & consume & keep_error;
  assign mismatch_found = check_q & lanes_differ;

  // Track errors and the end of each pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q       <= 1'b0;
      drop_q        <= 1'b0;
      last_seen_q   <= 1'b0;
      stream_end_q  <= 1'b0;
      build_lanes_q <= '0;
      probe_lanes_q <= '0;
      error_found_q <= '0;
    end else begin
      check_q       <= stream_end_q & hash_second_q;
      drop_q        <= dropping | overflow_found | mismatch_found | keep_found;
      last_seen_q   <= stream_phase & (last_seen_q | last_now);
      stream_end_q  <= stream_end_d;
      build_lanes_q <= lane_count & {3{beat_pending & first_pass}};
      probe_lanes_q <= lane_count & {3{beat_pending & in_probe & first_done}};
      error_found_q <= {keep_found, mismatch_found, overflow_found};
    end
  end

  // Open the port by phase; it closes right after a pass's last beat
  assign accept_now = s_axis_tvalid & s_axis_tready;
  assign last_now   = accept_now & s_axis_tlast;
  assign open_build = !last_seen_q & !last_now & (dropping | build_ready);

  // Take a probe beat only when its first key can issue at the next edge
  assign open_probe = !last_seen_q & !last_now & (dropping | (!accept_now & !held_d & remain_small & issue_room));

  always_comb begin
    if (in_idle) begin
      ready_d = (ctrl_enable | beat_fresh) & open_build;
    end else if (in_hist | in_scatter) begin
      ready_d = open_build;
    end else if (in_probe) begin
      ready_d = open_probe;
    end else begin
      ready_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_d;
    end
  end

  // Drive the hash units and the bumps
  assign hash_key        = port_key;
  assign build_valid     = build_valid_q;
  assign build_bucket    = hash_bucket_q;
  assign build_tuple     = hash_tuple_q;
  assign stream_end      = stream_end_q;
  assign build_lanes     = build_lanes_q;
  assign probe_lanes     = probe_lanes_q;
  assign error_found     = error_found_q;

endmodule
