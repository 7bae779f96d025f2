// Scatter staging, credits and lane buses

module hje_scatter #(
  parameter int WQ_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Phase and ingress flow control
  input  logic             phase_hist,
  input  logic             phase_scatter,
  input  logic [3:0]       build_valid,
  output logic             build_ready,
  output logic             build_idle,

  // Bumped tuples of the four lanes
  input  logic [3:0]       bump_valid,
  input  logic [3:0][10:0] bump_address,
  input  logic [3:0][63:0] bump_tuple,
  input  logic [3:0]       bump_pending,

  // Lane buses to the bank tiles, valid by bank and lane
  output logic [7:0][3:0]  lane_valid,
  output logic [3:0][63:0] lane_tuple,
  output logic [3:0][7:0]  lane_row,

  // Credit returns by bank and lane
  input  logic [7:0][3:0]  credit_return
);

  // Keep room for one more beat while build_ready is high and three after it falls
  localparam int STAGING_DEPTH = 8;
  localparam int LATE_BEATS    = 4;
  localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);
  localparam int COUNT_WIDTH   = $clog2(STAGING_DEPTH + 1);
  localparam int CREDIT_WIDTH  = $clog2(WQ_DEPTH + 1);

  logic                     scatter_pass_q;

  // Staging queue of beats
  logic [3:0]               stage_lanes [STAGING_DEPTH];
  logic [3:0][2:0]          stage_bank  [STAGING_DEPTH];
  logic [3:0][7:0]          stage_row   [STAGING_DEPTH];
  logic [3:0][63:0]         stage_tuple [STAGING_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   stage_count_q;

  // One-hot copy of the read pointer for each lane, so that no select drives the whole beat
  logic [3:0][STAGING_DEPTH-1:0] read_select_q;

  // Head of the staging queue and its dispatch decision
  logic [3:0]               head_lanes_q;
  logic [3:0][2:0]          head_bank_q;
  logic                     dispatch_q;

  // Credits by lane and bank
  logic [3:0][7:0][CREDIT_WIDTH-1:0] credit_q;

  // Lane buses
  logic [7:0][3:0]          lane_valid_q;

  logic                     build_ready_q;
  logic                     build_idle_q;

  logic                     push;
  logic [COUNT_WIDTH-1:0]   stage_count_next;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [3:0]               next_lanes;
  logic [3:0][2:0]          next_bank;
  logic [3:0][7:0]          take;
  logic [3:0][7:0]          credit_kept;
  logic [3:0][7:0]          credit_spent;
  logic [3:0][2:0]          incoming_bank;
  logic [3:0]               held_lanes;
  logic [3:0][2:0]          held_bank;
  logic [3:0]               held_ready;
  logic [3:0]               moved_lanes;
  logic [3:0][2:0]          moved_bank;
  logic [3:0]               moved_ready;
  logic                     dispatch_next;
  logic [2:0]               late_beats;
  logic                     credits_home;
  logic [STAGING_DEPTH-1:0] stage_clk;
  logic [3:0]               lane_clk;

  // Remember the pass past the end of its phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_pass_q <= 1'b0;
    end else if (phase_scatter) begin
      scatter_pass_q <= 1'b1;
    end else if (phase_hist) begin
      scatter_pass_q <= 1'b0;
    end
  end

  assign push = scatter_pass_q && (bump_valid != 4'd0);

  // Write one staging entry per beat
  for (genvar entry = 0; entry < STAGING_DEPTH; entry++) begin : g_stage
    logic [3:0]       lanes_q;
    logic [3:0][2:0]  bank_q;
    logic [3:0][7:0]  row_q;
    logic [3:0][63:0] tuple_q;

    hje_clock_gate u_stage_gate (
      .clk       (clk),
      .enable    (push && (write_pointer_q == POINTER_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[entry])
    );

    always_ff @(posedge stage_clk[entry]) begin
      lanes_q <= bump_valid;
      for (int lane = 0; lane < 4; lane++) begin
        bank_q[lane]  <= bump_address[lane][2:0];
        row_q[lane]   <= bump_address[lane][10:3];
        tuple_q[lane] <= bump_tuple[lane];
      end
    end

    assign stage_lanes[entry] = lanes_q;
    assign stage_bank[entry]  = bank_q;
    assign stage_row[entry]   = row_q;
    assign stage_tuple[entry] = tuple_q;
  end

  // Move the staging pointers
  assign stage_count_next = stage_count_q - COUNT_WIDTH'(dispatch_q) + COUNT_WIDTH'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stage_count_q   <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_WIDTH'(push);
      read_pointer_q  <= read_pointer_q + POINTER_WIDTH'(dispatch_q);
      stage_count_q   <= stage_count_next;
    end
  end

  // Take one credit for each tuple of the dispatched head
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        take[lane][bank] = dispatch_q && head_lanes_q[lane] && (head_bank_q[lane] == 3'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (!rst_n) begin
          credit_q[lane][bank] <= CREDIT_WIDTH'(WQ_DEPTH);
        end else begin
          credit_q[lane][bank] <= credit_q[lane][bank] + CREDIT_WIDTH'(credit_return[bank][lane]) - CREDIT_WIDTH'(take[lane][bank]);
        end
      end
    end
  end

  // Find which queues have a credit after this edge, with and without the head dispatched
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        credit_kept[lane][bank]  = credit_return[bank][lane] || (credit_q[lane][bank] != '0);
        credit_spent[lane][bank] = credit_return[bank][lane] || (credit_q[lane][bank] > CREDIT_WIDTH'(1))
                                   || ((credit_q[lane][bank] == CREDIT_WIDTH'(1)) && !(head_lanes_q[lane] && (head_bank_q[lane] == 3'(bank))));
      end
    end
  end

  // Choose the head after this edge, for a held and for a dispatched head
  assign second_pointer = read_pointer_q + POINTER_WIDTH'(1);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      incoming_bank[lane] = bump_address[lane][2:0];
    end
  end

  always_comb begin
    if (stage_count_q != '0) begin
      held_lanes = head_lanes_q;
      held_bank  = head_bank_q;
    end else begin
      held_lanes = push ? bump_valid : 4'd0;
      held_bank  = incoming_bank;
    end
  end

  always_comb begin
    if (stage_count_q > COUNT_WIDTH'(1)) begin
      moved_lanes = stage_lanes[second_pointer];
      moved_bank  = stage_bank[second_pointer];
    end else begin
      moved_lanes = push ? bump_valid : 4'd0;
      moved_bank  = incoming_bank;
    end
  end

  // Dispatch the next head when each of its tuples has a credit
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      held_ready[lane]  = !held_lanes[lane] || credit_kept[lane][held_bank[lane]];
      moved_ready[lane] = !moved_lanes[lane] || credit_spent[lane][moved_bank[lane]];
    end
  end

  assign next_lanes    = dispatch_q ? moved_lanes : held_lanes;
  assign next_bank     = dispatch_q ? moved_bank : held_bank;
  assign dispatch_next = dispatch_q ? ((moved_lanes != 4'd0) && (moved_ready == 4'hF)) : ((held_lanes != 4'd0) && (held_ready == 4'hF));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lanes_q <= '0;
      dispatch_q   <= 1'b0;
    end else begin
      head_lanes_q <= next_lanes;
      dispatch_q   <= dispatch_next;
    end
  end

  always_ff @(posedge clk) begin
    head_bank_q <= next_bank;
  end

  // Load the lane buses from the head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int lane = 0; lane < 4; lane++) begin
          lane_valid_q[bank][lane] <= take[lane][bank];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] tuple_q;
    logic [7:0]  row_q;
    logic [63:0] head_tuple;
    logic [7:0]  head_row;

    // Move the lane's read select with the read pointer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select_q[lane] <= STAGING_DEPTH'(1);
      end else if (dispatch_q) begin
        read_select_q[lane] <= {read_select_q[lane][STAGING_DEPTH-2:0], read_select_q[lane][STAGING_DEPTH-1]};
      end
    end

    // Select the head entry
    always_comb begin
      head_tuple = '0;
      head_row   = '0;
      for (int entry = 0; entry < STAGING_DEPTH; entry++) begin
        head_tuple = head_tuple | ({64{read_select_q[lane][entry]}} & stage_tuple[entry][lane]);
        head_row   = head_row | ({8{read_select_q[lane][entry]}} & stage_row[entry][lane]);
      end
    end

    // Load the lane only when it carries a tuple
    hje_clock_gate u_lane_gate (
      .clk       (clk),
      .enable    (dispatch_q && head_lanes_q[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      tuple_q <= head_tuple;
      row_q   <= head_row;
    end

    assign lane_tuple[lane] = tuple_q;
    assign lane_row[lane]   = row_q;
  end

  // Hold ingress while staging could not take every beat still coming
  assign late_beats = 3'(bump_pending != 4'd0) + 3'(build_valid != 4'd0) + 3'(LATE_BEATS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_ready_q <= 1'b0;
    end else begin
      build_ready_q <= (32'(stage_count_next) + 32'(late_beats)) <= STAGING_DEPTH;
    end
  end

  // Report idle when no tuple is left and every credit is home
  always_comb begin
    credits_home = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (credit_q[lane][bank] != CREDIT_WIDTH'(WQ_DEPTH)) begin
          credits_home = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      build_idle_q <= 1'b0;
    end else begin
      build_idle_q <= (build_valid == 4'd0) && (bump_pending == 4'd0) && (bump_valid == 4'd0) && (stage_count_q == '0)
                      && credits_home;
    end
  end

  assign build_ready = build_ready_q;
  assign build_idle  = build_idle_q;
  assign lane_valid  = lane_valid_q;

endmodule
