// Hash-join engine top level

module hje_top #(
  parameter int WQ_DEPTH = 3
) (
  // Clocks, resets and scan
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [49:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [49:0]  scan_out,

  // Stream input
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // Results
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // APB4 and interrupt
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq
);

  // Result queue depth. Ten credits cover the loop from issue to the registered transfer at the port, so a key per
  // cycle needs ten; the four more absorb one-cycle drops of m_axis_tready without a gap while it is high.
  localparam int RESULT_DEPTH   = 12;
  localparam int RESULT_CREDITS = RESULT_DEPTH + 2;

  // Resets
  logic                core_rst_n;
  logic                apb_rst_n;

  // Registers
  logic                apb_req;
  logic [11:0]         apb_addr;
  logic                apb_write;
  logic [31:0]         apb_wdata;
  logic [3:0]          apb_strb;
  logic                regs_ack;
  logic [31:0]         regs_rdata;
  logic                regs_error;
  logic                irq_level;
  logic [8:0][31:0]    h3_col;
  logic                ctrl_enable;

  // Sequencer
  logic [2:0]          phase;
  logic                phase_hist;
  logic                phase_scatter;
  logic                phase_probe;
  logic                partition_start;
  logic                stream_end;
  logic [2:0]          build_lanes;
  logic [2:0]          probe_lanes;
  logic [2:0]          error_found;
  logic [2:0]          error_cause;
  logic                done_set;
  logic                error_set;
  logic [15:0]         build_tuples;
  logic [31:0]         probe_tuples;
  logic [31:0]         match_count;

  // Hash lanes and build lanes
  logic [3:0][31:0]    hash_key;
  logic [3:0][8:0]     hash_bucket;
  logic [3:0]          build_valid;
  logic [3:0][8:0]     build_bucket;
  logic [3:0][63:0]    build_tuple;
  logic                build_ready;
  logic                build_idle;

  // Bumps, prefix and count memories
  logic [3:0]          bump_valid;
  logic [3:0][10:0]    bump_address;
  logic [3:0][63:0]    bump_tuple;
  logic [3:0]          bump_pending;
  logic                clear_start;
  logic                clear_done;
  logic                prefix_start;
  logic                prefix_done;
  logic                count_read;
  logic [6:0]          count_read_address;
  logic [3:0][63:0]    count_read_data;
  logic                count_write;
  logic [6:0]          count_write_address;
  logic [3:0][63:0]    count_write_data;
  logic [63:0]         count_write_mask;
  logic                dir_write;
  logic [7:0]          dir_addr;
  logic [63:0]         dir_wdata;

  // Bank field
  logic [7:0][3:0]     lane_valid;
  logic [3:0][63:0]    lane_tuple;
  logic [3:0][7:0]     lane_row;
  logic [7:0][3:0]     credit_return;

  // Probe path
  logic                issue_valid;
  logic [8:0]          issue_bucket;
  logic [31:0]         issue_key;
  logic [31:0]         issue_payload;
  logic                issue_ready;
  logic                issue_room;
  logic                probe_valid;
  logic [7:0][7:0]     probe_row;
  logic [7:0]          probe_cand;
  logic [31:0]         probe_key;
  logic                probe_hold;
  logic [7:0]          cmp_hit;
  logic [7:0][31:0]    cmp_payload;
  logic                probe_idle;

  // Results
  logic                result_valid;
  logic [127:0]        result_data;
  logic                result_sent;
  logic                close_sent;
  logic                close_request;
  logic                egress_empty;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Synchronize the resets
  hje_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  hje_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // APB completer and registers
  hje_apb u_apb (
    .pclk       (pclk),
    .preset_n   (apb_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .pstrb      (pstrb),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .apb_req    (apb_req),
    .apb_addr   (apb_addr),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .regs_ack   (regs_ack),
    .regs_rdata (regs_rdata),
    .regs_error (regs_error),
    .core_rst_n (core_rst_n),
    .irq_level  (irq_level)
  );

  hje_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .apb_req      (apb_req),
    .apb_addr     (apb_addr),
    .apb_write    (apb_write),
    .apb_wdata    (apb_wdata),
    .apb_strb     (apb_strb),
    .phase        (phase),
    .build_tuples (build_tuples),
    .probe_tuples (probe_tuples),
    .match_count  (match_count),
    .error_cause  (error_cause),
    .done_set     (done_set),
    .error_set    (error_set),
    .regs_ack     (regs_ack),
    .regs_rdata   (regs_rdata),
    .regs_error   (regs_error),
    .h3_col       (h3_col),
    .ctrl_enable  (ctrl_enable),
    .irq_level    (irq_level)
  );

  // Phase sequencer
  hje_seq u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .partition_start (partition_start),
    .stream_end      (stream_end),
    .build_lanes     (build_lanes),
    .probe_lanes     (probe_lanes),
    .error_found     (error_found),
    .clear_start     (clear_start),
    .clear_done      (clear_done),
    .prefix_start    (prefix_start),
    .prefix_done     (prefix_done),
    .build_idle      (build_idle),
    .probe_idle      (probe_idle),
    .egress_empty    (egress_empty),
    .result_sent     (result_sent),
    .close_sent      (close_sent),
    .close_request   (close_request),
    .phase           (phase),
    .phase_hist      (phase_hist),
    .phase_scatter   (phase_scatter),
    .phase_probe     (phase_probe),
    .error_cause     (error_cause),
    .done_set        (done_set),
    .error_set       (error_set),
    .build_tuples    (build_tuples),
    .probe_tuples    (probe_tuples),
    .match_count     (match_count)
  );

  // Stream ingress and hash lanes
  hje_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .phase           (phase),
    .ctrl_enable     (ctrl_enable),
    .build_ready     (build_ready),
    .hash_key        (hash_key),
    .hash_bucket     (hash_bucket),
    .build_valid     (build_valid),
    .build_bucket    (build_bucket),
    .build_tuple     (build_tuple),
    .issue_valid     (issue_valid),
    .issue_bucket    (issue_bucket),
    .issue_key       (issue_key),
    .issue_payload   (issue_payload),
    .issue_ready     (issue_ready),
    .issue_room      (issue_room),
    .partition_start (partition_start),
    .stream_end      (stream_end),
    .build_lanes     (build_lanes),
    .probe_lanes     (probe_lanes),
    .error_found     (error_found)
  );

  hje_hash u_hash0 (
    .key    (hash_key[0]),
    .h3_col (h3_col),
    .bucket (hash_bucket[0])
  );

  hje_hash u_hash1 (
    .key    (hash_key[1]),
    .h3_col (h3_col),
    .bucket (hash_bucket[1])
  );

  hje_hash u_hash2 (
    .key    (hash_key[2]),
    .h3_col (h3_col),
    .bucket (hash_bucket[2])
  );

  hje_hash u_hash3 (
    .key    (hash_key[3]),
    .h3_col (h3_col),
    .bucket (hash_bucket[3])
  );

  // Count and pointer bumps
  hje_bump u_bump0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .build_valid         (build_valid[0]),
    .build_bucket        (build_bucket[0]),
    .build_tuple         (build_tuple[0]),
    .bump_valid          (bump_valid[0]),
    .bump_address        (bump_address[0]),
    .bump_tuple          (bump_tuple[0]),
    .bump_pending        (bump_pending[0]),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data[0]),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data[0]),
    .count_write_mask    (count_write_mask)
  );

  hje_bump u_bump1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .build_valid         (build_valid[1]),
    .build_bucket        (build_bucket[1]),
    .build_tuple         (build_tuple[1]),
    .bump_valid          (bump_valid[1]),
    .bump_address        (bump_address[1]),
    .bump_tuple          (bump_tuple[1]),
    .bump_pending        (bump_pending[1]),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data[1]),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data[1]),
    .count_write_mask    (count_write_mask)
  );

  hje_bump u_bump2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .build_valid         (build_valid[2]),
    .build_bucket        (build_bucket[2]),
    .build_tuple         (build_tuple[2]),
    .bump_valid          (bump_valid[2]),
    .bump_address        (bump_address[2]),
    .bump_tuple          (bump_tuple[2]),
    .bump_pending        (bump_pending[2]),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data[2]),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data[2]),
    .count_write_mask    (count_write_mask)
  );

  hje_bump u_bump3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .build_valid         (build_valid[3]),
    .build_bucket        (build_bucket[3]),
    .build_tuple         (build_tuple[3]),
    .bump_valid          (bump_valid[3]),
    .bump_address        (bump_address[3]),
    .bump_tuple          (bump_tuple[3]),
    .bump_pending        (bump_pending[3]),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data[3]),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data[3]),
    .count_write_mask    (count_write_mask)
  );

  // Prefix sum, count memory clear and directory writes
  hje_prefix u_prefix (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clear_start         (clear_start),
    .clear_done          (clear_done),
    .prefix_start        (prefix_start),
    .prefix_done         (prefix_done),
    .count_read          (count_read),
    .count_read_address  (count_read_address),
    .count_read_data     (count_read_data),
    .count_write         (count_write),
    .count_write_address (count_write_address),
    .count_write_data    (count_write_data),
    .count_write_mask    (count_write_mask),
    .dir_write           (dir_write),
    .dir_addr            (dir_addr),
    .dir_wdata           (dir_wdata)
  );

  // Scatter staging and lane buses
  hje_scatter #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_scatter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .phase_hist    (phase_hist),
    .phase_scatter (phase_scatter),
    .build_valid   (build_valid),
    .build_ready   (build_ready),
    .build_idle    (build_idle),
    .bump_valid    (bump_valid),
    .bump_address  (bump_address),
    .bump_tuple    (bump_tuple),
    .bump_pending  (bump_pending),
    .lane_valid    (lane_valid),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return)
  );

  // Data banks with write queues and comparators
  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[0]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[0]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[0]),
    .probe_cand    (probe_cand[0]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[0]),
    .cmp_payload   (cmp_payload[0])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[1]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[1]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[1]),
    .probe_cand    (probe_cand[1]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[1]),
    .cmp_payload   (cmp_payload[1])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[2]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[2]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[2]),
    .probe_cand    (probe_cand[2]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[2]),
    .cmp_payload   (cmp_payload[2])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[3]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[3]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[3]),
    .probe_cand    (probe_cand[3]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[3]),
    .cmp_payload   (cmp_payload[3])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[4]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[4]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[4]),
    .probe_cand    (probe_cand[4]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[4]),
    .cmp_payload   (cmp_payload[4])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[5]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[5]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[5]),
    .probe_cand    (probe_cand[5]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[5]),
    .cmp_payload   (cmp_payload[5])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[6]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[6]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[6]),
    .probe_cand    (probe_cand[6]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[6]),
    .cmp_payload   (cmp_payload[6])
  );

  hje_bank_tile #(
    .WQ_DEPTH (WQ_DEPTH)
  ) u_bank_tile7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lane_valid    (lane_valid[7]),
    .lane_tuple    (lane_tuple),
    .lane_row      (lane_row),
    .credit_return (credit_return[7]),
    .probe_mode    (phase_probe),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row[7]),
    .probe_cand    (probe_cand[7]),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit[7]),
    .cmp_payload   (cmp_payload[7])
  );

  // Directory, row logic and match select
  hje_probe #(
    .CREDITS (RESULT_CREDITS)
  ) u_probe (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .probe_mode    (phase_probe),
    .issue_valid   (issue_valid),
    .issue_bucket  (issue_bucket),
    .issue_key     (issue_key),
    .issue_payload (issue_payload),
    .issue_ready   (issue_ready),
    .issue_room    (issue_room),
    .dir_write     (dir_write),
    .dir_addr      (dir_addr),
    .dir_wdata     (dir_wdata),
    .probe_valid   (probe_valid),
    .probe_row     (probe_row),
    .probe_cand    (probe_cand),
    .probe_key     (probe_key),
    .probe_hold    (probe_hold),
    .cmp_hit       (cmp_hit),
    .cmp_payload   (cmp_payload),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_sent   (result_sent),
    .probe_idle    (probe_idle)
  );

  // Result queue and output stage
  hje_egress #(
    .DEPTH (RESULT_DEPTH)
  ) u_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .close_request (close_request),
    .close_count   (probe_tuples),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .result_sent   (result_sent),
    .close_sent    (close_sent),
    .egress_empty  (egress_empty)
  );

endmodule
