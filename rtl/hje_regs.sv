// Core register block

module hje_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_req,
  input  logic [11:0]  apb_addr,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  input  logic [3:0]   apb_strb,
  input  logic [2:0]   phase,
  input  logic [15:0]  build_tuples,
  input  logic [31:0]  probe_tuples,
  input  logic [31:0]  match_count,
  input  logic [2:0]   error_cause,
  input  logic         done_set,
  input  logic         error_set,
  output logic         regs_ack,
  output logic [31:0]  regs_rdata,
  output logic         regs_error,
  output logic [287:0] h3_col,
  output logic         ctrl_enable,
  output logic         irq_level
);

  // Phase codes
  localparam logic [2:0] PHASE_INIT = 3'd0;
  localparam logic [2:0] PHASE_IDLE = 3'd1;

  // Word offsets
  localparam logic [9:0] WORD_CTRL         = 10'h000;
  localparam logic [9:0] WORD_STATUS       = 10'h001;
  localparam logic [9:0] WORD_INT_STATUS   = 10'h002;
  localparam logic [9:0] WORD_INT_ENABLE   = 10'h003;
  localparam logic [9:0] WORD_ERROR_CAUSE  = 10'h004;
  localparam logic [9:0] WORD_BUILD_TUPLES = 10'h005;
  localparam logic [9:0] WORD_PROBE_TUPLES = 10'h006;
  localparam logic [9:0] WORD_MATCHES      = 10'h007;

  // H3 columns sit at words 0x040 to 0x048
  localparam logic [5:0] H3_BLOCK      = 6'b000100;
  localparam logic [3:0] H3_LAST_INDEX = 4'd8;

  // Handshake
  logic        request_sync;
  logic        capture;
  logic        access_pending;
  logic        access_refused;

  // Captured access
  logic [11:0] access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  // Decode
  logic [9:0]  word;
  logic [3:0]  h3_index;
  logic        misaligned;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_int_status;
  logic        hit_int_enable;
  logic        hit_error_cause;
  logic        hit_build_tuples;
  logic        hit_probe_tuples;
  logic        hit_matches;
  logic        hit_h3;
  logic        read_only_hit;
  logic        mapped;
  logic        h3_open;
  logic        access_error;
  logic        write_accept;
  logic [31:0] byte_mask;
  logic [31:0] read_value;

  // Register state
  logic [1:0]  int_status;
  logic [1:0]  int_enable;
  logic [1:0]  int_clear;
  logic [1:0]  int_set;
  logic [8:0][31:0] h3_word;

  // Synchronize the request
  hje_sync u_request_sync (
    .clk      (clk),
    .async_in (apb_req),
    .sync_out (request_sync)
  );

  // Take each request once
  assign capture = request_sync & ~access_pending & ~regs_ack;

  // Capture the held request and whether the core is in reset. This one flop decides the outcome of the access, so
  // the write and the error flag that the completer returns always agree.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_addr <= apb_addr;
      access_write <= apb_write;
      access_wdata <= apb_wdata;
      access_strb <= apb_strb;
      access_refused <= ~rst_n;
    end
  end

  // Sequence capture, access and acknowledge. The core reset leaves these two flops alone, so a request is answered
  // exactly once whatever a core reset does around it. They clear themselves within three cycles of apb_req falling,
  // which the APB reset holds low.
  always_ff @(posedge clk) begin
    access_pending <= capture;
    if (access_pending) begin
      regs_ack <= 1'b1;
    end else if (!request_sync) begin
      regs_ack <= 1'b0;
    end
  end

  // Decode the address
  assign word = access_addr[11:2];
  assign h3_index = access_addr[5:2];
  assign misaligned = access_addr[1:0] != 2'b00;
  assign hit_ctrl = word == WORD_CTRL;
  assign hit_status = word == WORD_STATUS;
  assign hit_int_status = word == WORD_INT_STATUS;
  assign hit_int_enable = word == WORD_INT_ENABLE;
  assign hit_error_cause = word == WORD_ERROR_CAUSE;
  assign hit_build_tuples = word == WORD_BUILD_TUPLES;
  assign hit_probe_tuples = word == WORD_PROBE_TUPLES;
  assign hit_matches = word == WORD_MATCHES;
  assign hit_h3 = (access_addr[11:6] == H3_BLOCK) & (h3_index <= H3_LAST_INDEX);

  // Classify the access
  assign read_only_hit = hit_status | hit_error_cause | hit_build_tuples | hit_probe_tuples | hit_matches;
  assign mapped = read_only_hit | hit_ctrl | hit_int_status | hit_int_enable | hit_h3;
  assign h3_open = ~ctrl_enable & ((phase == PHASE_INIT) | (phase == PHASE_IDLE));
  assign access_error = access_refused | misaligned | ~mapped | (access_write & read_only_hit) |
                        (access_write & hit_h3 & ~h3_open);
  assign write_accept = access_pending & access_write & ~access_error;

  // Expand byte strobes
  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // Select read data
  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value[0] = ctrl_enable;
    end
    if (hit_status) begin
      read_value[2:0] = phase;
    end
    if (hit_int_status) begin
      read_value[1:0] = int_status;
    end
    if (hit_int_enable) begin
      read_value[1:0] = int_enable;
    end
    if (hit_error_cause) begin
      read_value[2:0] = error_cause;
    end
    if (hit_build_tuples) begin
      read_value[15:0] = build_tuples;
    end
    if (hit_probe_tuples) begin
      read_value = probe_tuples;
    end
    if (hit_matches) begin
      read_value = match_count;
    end
    if (hit_h3) begin
      read_value = h3_word[h3_index];
    end
  end

  // Return data and error with the acknowledge
  always_ff @(posedge clk) begin
    if (access_pending) begin
      regs_rdata <= (access_write | access_error) ? 32'd0 : read_value;
      regs_error <= access_error;
    end
  end

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_accept & hit_ctrl & access_strb[0]) begin
      ctrl_enable <= access_wdata[0];
    end
  end

  // Clear by write of one, set by event
  assign int_clear = (write_accept & hit_int_status & access_strb[0]) ? access_wdata[1:0] : 2'b00;
  assign int_set = {error_set, done_set};

  // Interrupt status and enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      int_status <= 2'b00;
      int_enable <= 2'b00;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
      if (write_accept & hit_int_enable & access_strb[0]) begin
        int_enable <= access_wdata[1:0];
      end
    end
  end

  // Register the interrupt level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(int_status & int_enable);
    end
  end

  // H3 matrix has no reset and survives a core reset
  for (genvar column = 0; column < 9; column++) begin : g_h3
    always_ff @(posedge clk) begin
      if (write_accept & hit_h3 & (h3_index == column)) begin
        h3_word[column] <= (h3_word[column] & ~byte_mask) | (access_wdata & byte_mask);
      end
    end

    assign h3_col[32*column +: 32] = h3_word[column];
  end

endmodule
