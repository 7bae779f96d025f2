// Bank tile

module hje_bank_tile #(
  parameter int WQ_DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane buses for this bank
  input  logic [3:0]       lane_valid,
  input  logic [3:0][63:0] lane_tuple,
  input  logic [3:0][7:0]  lane_row,
  output logic [3:0]       credit_return,

  // Probe row and key
  input  logic             probe_mode,
  input  logic             probe_valid,
  input  logic [7:0]       probe_row,
  input  logic             probe_cand,
  input  logic [31:0]      probe_key,
  input  logic             probe_hold,

  // Compare result
  output logic             cmp_hit,
  output logic [31:0]      cmp_payload
);

  localparam int COUNT_WIDTH = $clog2(WQ_DEPTH + 1);

  // Number the six lane pairs of the upper triangle
  function automatic int pair(input int lower, input int upper);
    return lower * (7 - lower) / 2 + upper - lower - 1;
  endfunction

  // Lane bus registers
  logic [3:0]             arrival_valid_q;
  logic [3:0][63:0]       arrival_tuple_q;
  logic [3:0][7:0]        arrival_row_q;

  // Write queues, one per lane, with one-hot write and read selects
  logic [WQ_DEPTH-1:0][63:0] queue_tuple [4];
  logic [WQ_DEPTH-1:0][7:0]  queue_row   [4];
  logic [3:0][WQ_DEPTH-1:0]    queue_write_q;
  logic [3:0][WQ_DEPTH-1:0]    queue_read_q;
  logic [3:0][COUNT_WIDTH-1:0] queue_count_q;

  // Arbiter priority by lane pair, bit set when the lower lane wins
  logic [5:0]             priority_q;

  logic [3:0]             credit_return_q;

  // Probe stages
  logic                   row_candidate_q;
  logic [7:0]             row_q;
  logic [31:0]            row_key_q;
  logic                   read_candidate_q;
  logic [7:0]             read_row_q;
  logic [31:0]            read_key_q;
  logic                   cmp_hit_q;
  logic [31:0]            cmp_payload_q;

  logic [3:0]             arrival_clk;
  logic [3:0]             request;
  logic [3:0]             grant;
  logic [3:0]             dequeue;
  logic [3:0][63:0]       head_tuple;
  logic [3:0][7:0]        head_row;
  logic [63:0]            write_tuple;
  logic [7:0]             write_row;
  logic                   write;
  logic                   probe_load;
  logic                   probe_clk;
  logic                   bank_enable;
  logic [7:0]             bank_address;
  logic [63:0]            bank_data;

  // Capture the lane buses after the field crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= '0;
    end else begin
      arrival_valid_q <= lane_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [WQ_DEPTH-1:0] entry_clk;

    hje_clock_gate u_arrival_gate (
      .clk       (clk),
      .enable    (lane_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (arrival_clk[lane])
    );

    always_ff @(posedge arrival_clk[lane]) begin
      arrival_tuple_q[lane] <= lane_tuple[lane];
      arrival_row_q[lane]   <= lane_row[lane];
    end

    // Write the arriving tuple into the lane's queue
    for (genvar entry = 0; entry < WQ_DEPTH; entry++) begin : g_entry
      logic [63:0] entry_tuple_q;
      logic [7:0]  entry_row_q;

      hje_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (arrival_valid_q[lane] && queue_write_q[lane][entry]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[entry])
      );

      always_ff @(posedge entry_clk[entry]) begin
        entry_tuple_q <= arrival_tuple_q[lane];
        entry_row_q   <= arrival_row_q[lane];
      end

      assign queue_tuple[lane][entry] = entry_tuple_q;
      assign queue_row[lane][entry]   = entry_row_q;
    end

    // Move the queue pointers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write_q[lane] <= WQ_DEPTH'(1);
        queue_read_q[lane]  <= WQ_DEPTH'(1);
        queue_count_q[lane] <= '0;
      end else begin
        if (arrival_valid_q[lane]) begin
          queue_write_q[lane] <= {queue_write_q[lane][WQ_DEPTH-2:0], queue_write_q[lane][WQ_DEPTH-1]};
        end
        if (dequeue[lane]) begin
          queue_read_q[lane] <= {queue_read_q[lane][WQ_DEPTH-2:0], queue_read_q[lane][WQ_DEPTH-1]};
        end
        queue_count_q[lane] <= queue_count_q[lane] + COUNT_WIDTH'(arrival_valid_q[lane]) - COUNT_WIDTH'(dequeue[lane]);
      end
    end

    assign request[lane] = (queue_count_q[lane] != '0) && !probe_mode;

    // Select the queue head
    always_comb begin
      head_tuple[lane] = '0;
      head_row[lane]   = '0;
      for (int entry = 0; entry < WQ_DEPTH; entry++) begin
        head_tuple[lane] = head_tuple[lane] | ({64{queue_read_q[lane][entry]}} & queue_tuple[lane][entry]);
        head_row[lane]   = head_row[lane] | ({8{queue_read_q[lane][entry]}} & queue_row[lane][entry]);
      end
    end
  end

  // Grant one queue with a matrix arbiter (Design of Grouped and Mixed Parallel Arbiter for NoC, section 2.1)
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      grant[lane] = request[lane];
      for (int other = 0; other < 4; other++) begin
        if (other < lane && request[other] && priority_q[pair(other, lane)]) begin
          grant[lane] = 1'b0;
        end
        if (other > lane && request[other] && !priority_q[pair(lane, other)]) begin
          grant[lane] = 1'b0;
        end
      end
    end
  end

  // Give the granted lane the lowest priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= '1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int other = 0; other < 4; other++) begin
          if (other > lane && grant[lane]) begin
            priority_q[pair(lane, other)] <= 1'b0;
          end
          if (other > lane && grant[other]) begin
            priority_q[pair(lane, other)] <= 1'b1;
          end
        end
      end
    end
  end

  assign dequeue = grant;
  assign write   = request != 4'd0;

  // Select the granted head
  always_comb begin
    write_tuple = '0;
    write_row   = '0;
    for (int lane = 0; lane < 4; lane++) begin
      write_tuple = write_tuple | ({64{grant[lane]}} & head_tuple[lane]);
      write_row   = write_row | ({8{grant[lane]}} & head_row[lane]);
    end
  end

  // Return a credit for each tuple written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
    end else begin
      credit_return_q <= grant;
    end
  end

  // Hold every probe register while probe_hold is set
  assign probe_load = !probe_hold;

  hje_clock_gate u_probe_gate (
    .clk       (clk),
    .enable    (probe_mode && probe_load),
    .scan_en   (scan_en),
    .gated_clk (probe_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_candidate_q  <= 1'b0;
      read_candidate_q <= 1'b0;
      cmp_hit_q        <= 1'b0;
    end else if (probe_load) begin
      row_candidate_q  <= probe_valid && probe_cand;
      read_candidate_q <= row_candidate_q;
      cmp_hit_q        <= read_candidate_q && (bank_data[31:0] == read_key_q);
    end
  end

  always_ff @(posedge probe_clk) begin
    row_q         <= probe_row;
    row_key_q     <= probe_key;
    read_row_q    <= row_q;
    read_key_q    <= row_key_q;
    cmp_payload_q <= bank_data[63:32];
  end

  // Read the held row again while probe_hold is set
  assign bank_enable  = probe_mode || write;
  assign bank_address = write ? write_row : (probe_hold ? read_row_q : row_q);

  hje_ram_256x64 u_bank (
    .clk          (clk),
    .enable       (bank_enable),
    .write_enable (write),
    .address      (bank_address),
    .write_data   (write_tuple),
    .read_data    (bank_data)
  );

  assign credit_return = credit_return_q;
  assign cmp_hit       = cmp_hit_q;
  assign cmp_payload   = cmp_payload_q;

endmodule
