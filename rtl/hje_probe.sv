// Probe pipeline and match select

module hje_probe #(
  parameter int CREDITS = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             probe_mode,

  // Key issue from ingress
  input  logic             issue_valid,
  input  logic [8:0]       issue_bucket,
  input  logic [31:0]      issue_key,
  input  logic [31:0]      issue_payload,
  output logic             issue_ready,
  output logic             issue_room,

  // Directory writes from the prefix unit
  input  logic             dir_write,
  input  logic [7:0]       dir_addr,
  input  logic [63:0]      dir_wdata,

  // Rows to the bank tiles
  output logic             probe_valid,
  output logic [7:0][7:0]  probe_row,
  output logic [7:0]       probe_cand,
  output logic [31:0]      probe_key,
  output logic             probe_hold,

  // Compare registers of the bank tiles
  input  logic [7:0]       cmp_hit,
  input  logic [7:0][31:0] cmp_payload,

  // Result beats to egress
  output logic             result_valid,
  output logic [127:0]     result_data,
  input  logic             result_sent,

  output logic             probe_idle
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Free credits a probe beat needs to start: the two keys ahead of its first and the first itself
  localparam logic [CREDIT_BITS-1:0] ROOM = CREDIT_BITS'(3);

  // Directory stage
  logic                   dir_valid_q;
  logic                   dir_half_q;
  logic [7:0]             dir_address_q;
  logic [31:0]            dir_key_q;
  logic [31:0]            dir_payload_q;

  // Launch stage, driving the rows across the bank field
  logic                   launch_valid_q;
  logic [7:0][7:0]        launch_row_q;
  logic [7:0]             launch_cand_q;
  logic                   launch_last_q;
  logic [31:0]            launch_key_q;
  logic [31:0]            launch_payload_q;

  // Refetch of a long bucket
  logic                   refetch_q;
  logic [10:0]            refetch_offset_q;
  logic [11:0]            refetch_length_q;

  // Row, fetch and compare stages beside the tiles' own
  logic                   row_valid_q;
  logic                   row_last_q;
  logic [31:0]            row_key_q;
  logic [31:0]            row_payload_q;
  logic                   fetch_valid_q;
  logic                   fetch_last_q;
  logic [31:0]            fetch_key_q;
  logic [31:0]            fetch_payload_q;
  logic                   compare_valid_q;
  logic                   compare_last_q;
  logic [31:0]            compare_key_q;
  logic [31:0]            compare_payload_q;
  logic [31:0]            compare_sequence_q;
  logic [2:0]             sequence_ones_q;

  // Select hold for a key with further beats
  logic                   hold_q;
  logic [7:0]             hold_hits_q;
  logic [7:0][31:0]       hold_build_q;
  logic                   hold_last_q;
  logic [31:0]            hold_key_q;
  logic [31:0]            hold_payload_q;
  logic [31:0]            hold_sequence_q;

  // Select state
  logic                   served_q;
  logic [CREDIT_BITS-1:0] credit_q;

  logic                   dir_open;
  logic                   dir_advance;
  logic                   issue_fire;
  logic [7:0]             read_address;
  // Bits 31:23 of each directory half are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            dir_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0]            dir_entry;
  logic                   source_valid;
  logic [10:0]            source_offset;
  logic [11:0]            source_length;
  logic [31:0]            source_key;
  logic [31:0]            source_payload;
  logic                   source_last;
  logic [7:0]             row_base;
  logic [7:0]             row_next;
  logic [2:0]             candidate;
  logic [7:0][7:0]        source_row;
  logic [7:0]             source_cand;
  logic                   select_valid;
  logic [7:0]             select_hits;
  logic [7:0][31:0]       select_build;
  logic                   select_last;
  logic [31:0]            select_key;
  logic [31:0]            select_payload;
  logic [31:0]            select_sequence;
  logic [7:0]             first_hit;
  logic                   credit_ok;
  logic                   emit;
  logic [7:0]             hits_left;
  logic                   item_done;
  logic                   key_done;
  logic [31:0]            build_payload;
  logic                   take_select;
  logic                   give_select;
  logic [CREDIT_BITS-1:0] credit_d;
  logic                   sequence_step;
  logic [31:0]            sequence_next;
  logic [3:0]             sequence_carry;

  // Open the directory stage when it is empty or moves on
  assign dir_advance = !hold_q & !refetch_q;
  assign dir_open    = !dir_valid_q | dir_advance;
  assign issue_ready = probe_mode & dir_open & (credit_q != '0);
  assign issue_fire  = issue_valid & issue_ready;
  assign issue_room  = credit_q >= ROOM;

  // Read the new key's word, or the held key's word again
  assign read_address = dir_open ? issue_bucket[8:1] : dir_address_q;

  hje_ram_256x64 u_directory (
    .clk          (clk),
    .enable       (probe_mode | dir_write),
    .write_enable (dir_write & !probe_mode),
    .address      (probe_mode ? read_address : dir_addr),
    .write_data   (dir_wdata),
    .read_data    (dir_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dir_valid_q <= 1'b0;
    end else if (dir_open) begin
      dir_valid_q <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    dir_address_q <= read_address;
    if (dir_open) begin
      dir_half_q    <= issue_bucket[0];
      dir_key_q     <= issue_key;
      dir_payload_q <= issue_payload;
    end
  end

  // Take the next slot from the refetch or the directory
  assign dir_entry      = dir_half_q ? dir_word[54:32] : dir_word[22:0];
  assign source_valid   = refetch_q | dir_valid_q;
  assign source_offset  = refetch_q ? refetch_offset_q : dir_entry[10:0];
  assign source_length  = refetch_q ? refetch_length_q : dir_entry[22:11];
  assign source_key     = refetch_q ? launch_key_q : dir_key_q;
  assign source_payload = refetch_q ? launch_payload_q : dir_payload_q;
  assign source_last    = source_length <= 12'd8;

  // Compute each bank's row and candidate valid
  assign row_base = source_offset[10:3];
  assign row_next = row_base + 8'd1;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      candidate      = 3'(j) - source_offset[2:0];
      source_row[j]  = (3'(j) < source_offset[2:0]) ? row_next : row_base;
      source_cand[j] = source_valid & ((source_length[11:3] != '0) | (source_length[2:0] > candidate));
    end
  end

  // Register the rows before they cross the bank field
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid_q <= 1'b0;
      launch_cand_q  <= '0;
      refetch_q      <= 1'b0;
    end else if (!hold_q) begin
      launch_valid_q <= source_valid;
      launch_cand_q  <= source_cand;
      refetch_q      <= source_valid & !source_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q) begin
      launch_row_q     <= source_row;
      launch_last_q    <= source_last;
      launch_key_q     <= source_key;
      launch_payload_q <= source_payload;
      refetch_offset_q <= {row_next, source_offset[2:0]};
      refetch_length_q <= {source_length[11:3] - 9'd1, source_length[2:0]};
    end
  end

  assign probe_valid = launch_valid_q;
  assign probe_row   = launch_row_q;
  assign probe_cand  = launch_cand_q;
  assign probe_key   = launch_key_q;
  assign probe_hold  = hold_q;

  // Move the row, fetch and compare stages together with the tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_q     <= 1'b0;
      fetch_valid_q   <= 1'b0;
      compare_valid_q <= 1'b0;
    end else if (!hold_q) begin
      row_valid_q     <= launch_valid_q;
      fetch_valid_q   <= row_valid_q;
      compare_valid_q <= fetch_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q) begin
      row_last_q        <= launch_last_q;
      row_key_q         <= launch_key_q;
      row_payload_q     <= launch_payload_q;
      fetch_last_q      <= row_last_q;
      fetch_key_q       <= row_key_q;
      fetch_payload_q   <= row_payload_q;
      compare_last_q    <= fetch_last_q;
      compare_key_q     <= fetch_key_q;
      compare_payload_q <= fetch_payload_q;
    end
  end

  // Number the keys as they enter the compare stage. Each byte steps on its own, and a flag per byte marks it all
  // ones, so no carry runs across the word.
  assign sequence_step    = !hold_q & compare_valid_q & compare_last_q;
  assign sequence_next    = {compare_sequence_q[31:24] + 8'd1, compare_sequence_q[23:16] + 8'd1,
                             compare_sequence_q[15:8] + 8'd1, compare_sequence_q[7:0] + 8'd1};
  assign sequence_carry[0] = 1'b1;
  assign sequence_carry[1] = sequence_ones_q[0];
  assign sequence_carry[2] = &sequence_ones_q[1:0];
  assign sequence_carry[3] = &sequence_ones_q[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n | !probe_mode) begin
      compare_sequence_q <= '0;
      sequence_ones_q    <= '0;
    end else if (sequence_step) begin
      for (int b = 0; b < 4; b++) begin
        if (sequence_carry[b]) begin
          compare_sequence_q[8*b +: 8] <= sequence_next[8*b +: 8];
        end
      end
      for (int b = 0; b < 3; b++) begin
        if (sequence_carry[b]) begin
          sequence_ones_q[b] <= &sequence_next[8*b +: 8];
        end
      end
    end
  end

  // Select from the held key, else from the compare registers
  assign select_valid    = hold_q | compare_valid_q;
  assign select_hits     = hold_q ? hold_hits_q : (cmp_hit & {8{compare_valid_q}});
  assign select_build    = hold_q ? hold_build_q : cmp_payload;
  assign select_last     = hold_q ? hold_last_q : compare_last_q;
  assign select_key      = hold_q ? hold_key_q : compare_key_q;
  assign select_payload  = hold_q ? hold_payload_q : compare_payload_q;
  assign select_sequence = hold_q ? hold_sequence_q : compare_sequence_q;

  // Send the lowest hit; a key's first beat uses the credit taken at issue
  assign first_hit = select_hits & ~(select_hits - 8'd1);
  assign credit_ok = !served_q | (credit_q >= CREDIT_BITS'(2));
  assign emit      = (|select_hits) & credit_ok;
  assign hits_left = select_hits & ~(first_hit & {8{emit}});
  assign item_done = hits_left == '0;
  assign key_done  = select_valid & item_done & select_last;

  always_comb begin
    build_payload = '0;
    for (int j = 0; j < 8; j++) begin
      if (first_hit[j]) begin
        build_payload = build_payload | select_build[j];
      end
    end
  end

  assign result_valid = emit;
  assign result_data  = {select_sequence, select_payload, build_payload, select_key};

  // Hold the tiles while a key still has beats to send
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q      <= 1'b0;
      hold_hits_q <= '0;
    end else begin
      hold_q      <= select_valid & !item_done;
      hold_hits_q <= hits_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q) begin
      hold_build_q    <= cmp_payload;
      hold_last_q     <= compare_last_q;
      hold_key_q      <= compare_key_q;
      hold_payload_q  <= compare_payload_q;
      hold_sequence_q <= compare_sequence_q;
    end
  end

  // Account result credits
  assign take_select = emit & served_q;
  assign give_select = key_done & !served_q & !emit;
  assign credit_d    = credit_q
                     + CREDIT_BITS'(give_select)
                     + CREDIT_BITS'(result_sent)
                     - CREDIT_BITS'(issue_fire)
                     - CREDIT_BITS'(take_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served_q <= 1'b0;
      credit_q <= CREDIT_BITS'(CREDITS);
    end else begin
      served_q <= (served_q | emit) & !key_done;
      credit_q <= credit_d;
    end
  end

  // Report an empty pipeline for the end of the probe pass
  assign probe_idle = !(dir_valid_q | launch_valid_q | refetch_q | row_valid_q | fetch_valid_q | compare_valid_q
                        | hold_q);

endmodule
