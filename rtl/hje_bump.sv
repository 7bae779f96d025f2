// Count and pointer bump

module hje_bump (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Tuple from the hash register
  input  logic        build_valid,
  input  logic [8:0]  build_bucket,
  input  logic [63:0] build_tuple,

  // Bumped tuple to the scatter unit
  output logic        bump_valid,
  output logic [10:0] bump_address,
  output logic [63:0] bump_tuple,
  output logic        bump_pending,

  // Count memory access for prefix and clear
  input  logic        count_read,
  input  logic [6:0]  count_read_address,
  output logic [63:0] count_read_data,
  input  logic        count_write,
  input  logic [6:0]  count_write_address,
  input  logic [63:0] count_write_data,
  input  logic [63:0] count_write_mask
);

  // Read stage
  logic        read_valid_q;
  logic [8:0]  read_bucket_q;
  logic [63:0] read_tuple_q;
  logic        hit_write_q;
  logic        hit_previous_q;

  // Write stage
  logic        write_valid_q;
  logic [8:0]  write_bucket_q;
  logic [11:0] write_value_q;
  logic [10:0] write_address_q;
  logic [63:0] write_tuple_q;

  // Value written one edge earlier
  logic [11:0] previous_value_q;

  logic        read_clk;
  logic        write_clk;
  logic        memory_read;
  logic [6:0]  memory_read_address;
  logic [63:0] memory_read_data;
  logic        memory_write;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] field_mask;
  logic [11:0] stored_value;
  logic [11:0] old_value;
  logic [11:0] new_value;

  // Track tuples in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      read_valid_q  <= build_valid;
      write_valid_q <= read_valid_q;
    end
  end

  // Compare buckets with the two tuples ahead, one edge early
  always_ff @(posedge clk) begin
    hit_write_q    <= build_valid & read_valid_q & (build_bucket == read_bucket_q);
    hit_previous_q <= build_valid & write_valid_q & (build_bucket == write_bucket_q);
  end

  // Gate the stage registers by their valid
  hje_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (build_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  hje_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Load the read stage
  always_ff @(posedge read_clk) begin
    read_bucket_q <= build_bucket;
    read_tuple_q  <= build_tuple;
  end

  // Select the bucket's field from the memory word
  always_comb begin
    case (read_bucket_q[1:0])
      2'd0:    stored_value = memory_read_data[11:0];
      2'd1:    stored_value = memory_read_data[27:16];
      2'd2:    stored_value = memory_read_data[43:32];
      default: stored_value = memory_read_data[59:48];
    endcase
  end

  // Forward the two writes that this read cannot see. The write of the tuple one ahead lands after the read,
  // and that of the tuple two ahead lands on the read's own edge, where the memory returns the old word.
  always_comb begin
    if (hit_write_q) begin
      old_value = write_value_q;
    end else if (hit_previous_q) begin
      old_value = previous_value_q;
    end else begin
      old_value = stored_value;
    end
  end

  assign new_value = old_value + 12'd1;

  // Load the write stage
  always_ff @(posedge write_clk) begin
    write_bucket_q  <= read_bucket_q;
    write_value_q   <= new_value;
    write_address_q <= old_value[10:0];
    write_tuple_q   <= read_tuple_q;
  end

  // Keep the value of the write now landing
  always_ff @(posedge clk) begin
    previous_value_q <= write_value_q;
  end

  // Mask the field of the write stage with a shift. A part-select here comes out of Yosys as a select with a
  // negative offset, which Verilator evaluates as offset zero and so masks the wrong field.
  assign field_mask = 64'hFFFF << {write_bucket_q[1:0], 4'd0};

  // Share the memory with prefix and clear
  assign memory_read          = build_valid | count_read;
  assign memory_read_address  = build_valid ? build_bucket[8:2] : count_read_address;
  assign memory_write         = write_valid_q | count_write;
  assign memory_write_address = write_valid_q ? write_bucket_q[8:2] : count_write_address;
  assign memory_write_data    = write_valid_q ? {4{4'd0, write_value_q}} : count_write_data;
  assign memory_write_mask    = write_valid_q ? field_mask : count_write_mask;

  hje_regfile_128x64 u_count (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data),
    .write_mask    (memory_write_mask)
  );

  assign count_read_data = memory_read_data;
  assign bump_valid      = write_valid_q;
  assign bump_address    = write_address_q;
  assign bump_tuple      = write_tuple_q;
  assign bump_pending    = read_valid_q;

endmodule
