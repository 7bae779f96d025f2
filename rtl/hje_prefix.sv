// Prefix sum and count memory clear

module hje_prefix (
  input  logic             clk,
  input  logic             rst_n,

  // Sequencer handshake
  input  logic             clear_start,
  output logic             clear_done,
  input  logic             prefix_start,
  output logic             prefix_done,

  // Count memories of the four lanes
  output logic             count_read,
  output logic [6:0]       count_read_address,
  input  logic [3:0][63:0] count_read_data,
  output logic             count_write,
  output logic [6:0]       count_write_address,
  output logic [3:0][63:0] count_write_data,
  output logic [63:0]      count_write_mask,

  // Directory write
  output logic             dir_write,
  output logic [7:0]       dir_addr,
  output logic [63:0]      dir_wdata
);

  localparam int START_DELAY = 4;

  // Clear state
  logic             clear_busy_q;
  logic [6:0]       clear_address_q;
  logic             clear_done_q;

  // Read issue
  logic             start_busy_q;
  logic [2:0]       start_count_q;
  logic             read_busy_q;
  logic [8:0]       read_bucket_q;

  // Field select stage
  logic             select_valid_q;
  logic [8:0]       select_bucket_q;

  // Lane sum stage
  logic             sum_valid_q;
  logic [8:0]       sum_bucket_q;
  logic [3:0][11:0] sum_count_q;

  // Lane pair stage
  logic             pair_valid_q;
  logic [8:0]       pair_bucket_q;
  logic [11:0]      lane_zero_count_q;
  logic [11:0]      lane_two_count_q;
  logic [11:0]      low_pair_sum_q;
  logic [11:0]      high_pair_sum_q;

  // Pointer stage
  logic             pointer_valid_q;
  logic [8:0]       pointer_bucket_q;
  logic [11:0]      lane_one_sum_q;
  logic [11:0]      lane_two_sum_q;
  logic [11:0]      lane_three_sum_q;
  logic [11:0]      bucket_total_q;
  logic [11:0]      offset_q;

  // Write stage
  logic             write_valid_q;
  logic [8:0]       write_bucket_q;
  logic [3:0][11:0] write_pointer_q;
  logic             prefix_done_q;

  // Directory write
  logic [31:0]      even_half_q;
  logic             dir_write_q;
  logic [7:0]       dir_addr_q;
  logic [63:0]      dir_wdata_q;

  logic             idle;
  logic [3:0][11:0] field_count;
  logic [31:0]      bucket_half;
  logic [63:0]      field_mask;

  assign idle = !clear_busy_q && !start_busy_q && !read_busy_q && !select_valid_q && !sum_valid_q && !pair_valid_q
                && !pointer_valid_q && !write_valid_q;

  // Step the clear through every word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy_q    <= 1'b0;
      clear_address_q <= '0;
      clear_done_q    <= 1'b0;
    end else if (clear_start && idle) begin
      clear_busy_q    <= 1'b1;
      clear_address_q <= '0;
      clear_done_q    <= 1'b0;
    end else if (clear_busy_q) begin
      clear_address_q <= clear_address_q + 7'd1;
      if (clear_address_q == 7'd127) begin
        clear_busy_q <= 1'b0;
        clear_done_q <= 1'b1;
      end
    end
  end

  // Wait for the last bump writes to land, then read every bucket
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_busy_q  <= 1'b0;
      start_count_q <= '0;
      read_busy_q   <= 1'b0;
      read_bucket_q <= '0;
    end else if (prefix_start && idle) begin
      start_busy_q  <= 1'b1;
      start_count_q <= '0;
    end else if (start_busy_q) begin
      start_count_q <= start_count_q + 3'd1;
      if (start_count_q == 3'(START_DELAY - 1)) begin
        start_busy_q  <= 1'b0;
        read_busy_q   <= 1'b1;
        read_bucket_q <= '0;
      end
    end else if (read_busy_q) begin
      read_bucket_q <= read_bucket_q + 9'd1;
      if (read_bucket_q == 9'd511) begin
        read_busy_q <= 1'b0;
      end
    end
  end

  // Track buckets through the stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid_q  <= 1'b0;
      sum_valid_q     <= 1'b0;
      pair_valid_q    <= 1'b0;
      pointer_valid_q <= 1'b0;
      write_valid_q   <= 1'b0;
      prefix_done_q   <= 1'b0;
    end else begin
      select_valid_q  <= read_busy_q;
      sum_valid_q     <= select_valid_q;
      pair_valid_q    <= sum_valid_q;
      pointer_valid_q <= pair_valid_q;
      write_valid_q   <= pointer_valid_q;
      prefix_done_q   <= write_valid_q && (write_bucket_q == 9'd511);
    end
  end

  always_ff @(posedge clk) begin
    select_bucket_q  <= read_bucket_q;
    sum_bucket_q     <= select_bucket_q;
    pair_bucket_q    <= sum_bucket_q;
    pointer_bucket_q <= pair_bucket_q;
    write_bucket_q   <= pointer_bucket_q;
  end

  // Select each lane's count of the bucket
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      case (select_bucket_q[1:0])
        2'd0:    field_count[lane] = count_read_data[lane][11:0];
        2'd1:    field_count[lane] = count_read_data[lane][27:16];
        2'd2:    field_count[lane] = count_read_data[lane][43:32];
        default: field_count[lane] = count_read_data[lane][59:48];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sum_count_q <= field_count;
  end

  // Sum the counts of the lower lanes, one adder deep per stage
  always_ff @(posedge clk) begin
    lane_zero_count_q <= sum_count_q[0];
    lane_two_count_q  <= sum_count_q[2];
    low_pair_sum_q    <= sum_count_q[0] + sum_count_q[1];
    high_pair_sum_q   <= sum_count_q[2] + sum_count_q[3];
  end

  always_ff @(posedge clk) begin
    lane_one_sum_q   <= lane_zero_count_q;
    lane_two_sum_q   <= low_pair_sum_q;
    lane_three_sum_q <= low_pair_sum_q + lane_two_count_q;
    bucket_total_q   <= low_pair_sum_q + high_pair_sum_q;
  end

  // Add the running offset
  always_ff @(posedge clk) begin
    if (prefix_start && idle) begin
      offset_q <= '0;
    end else if (pointer_valid_q) begin
      offset_q <= offset_q + bucket_total_q;
    end
  end

  always_ff @(posedge clk) begin
    write_pointer_q[0] <= offset_q;
    write_pointer_q[1] <= offset_q + lane_one_sum_q;
    write_pointer_q[2] <= offset_q + lane_two_sum_q;
    write_pointer_q[3] <= offset_q + lane_three_sum_q;
  end

  // Pack two buckets into one directory word
  assign bucket_half = {9'd0, bucket_total_q, offset_q[10:0]};

  always_ff @(posedge clk) begin
    if (pointer_valid_q && !pointer_bucket_q[0]) begin
      even_half_q <= bucket_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_write_q <= 1'b0;
    end else begin
      dir_write_q <= pointer_valid_q && pointer_bucket_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pointer_valid_q && pointer_bucket_q[0]) begin
      dir_addr_q  <= pointer_bucket_q[8:1];
      dir_wdata_q <= {bucket_half, even_half_q};
    end
  end

  // Mask the field of the bucket being written with a shift. A part-select here comes out of Yosys as a select with a
  // negative offset, which Verilator evaluates as offset zero and so masks the wrong field.
  assign field_mask = 64'hFFFF << {write_bucket_q[1:0], 4'd0};

  // Drive the count memories from the clear or the write stage
  assign count_read          = read_busy_q;
  assign count_read_address  = read_bucket_q[8:2];
  assign count_write         = clear_busy_q | write_valid_q;
  assign count_write_address = clear_busy_q ? clear_address_q : write_bucket_q[8:2];
  assign count_write_mask    = clear_busy_q ? '1 : field_mask;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      count_write_data[lane] = clear_busy_q ? '0 : {4{4'd0, write_pointer_q[lane]}};
    end
  end

  assign clear_done  = clear_done_q;
  assign prefix_done = prefix_done_q;
  assign dir_write   = dir_write_q;
  assign dir_addr    = dir_addr_q;
  assign dir_wdata   = dir_wdata_q;

endmodule
