// Result queue and output stage

module hje_egress #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // Result beats from the match select
  input  logic         result_valid,
  input  logic [127:0] result_data,

  // Closing beat
  input  logic         close_request,
  input  logic [31:0]  close_count,

  // Result stream port
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Transfers seen at the port
  output logic         result_sent,
  output logic         close_sent,
  output logic         egress_empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Result queue
  logic [DEPTH-1:0][127:0]  queue_q;
  logic [POINTER_BITS-1:0]  write_pointer_q;
  logic [POINTER_BITS-1:0]  read_pointer_q;
  logic [POINTER_BITS:0]    queue_count_q;
  logic                     close_pending_q;

  // Output stage: the port register and one spare entry
  logic [1:0]               stage_count_q;
  logic [127:0]             spare_data_q;
  logic                     spare_close_q;

  // Port capture
  logic                     ready_q;
  logic                     shown_q;
  logic                     shown_last_q;

  logic                     queue_empty;
  logic                     stage_open;
  logic                     stage_in;
  logic [127:0]             stage_data;
  logic                     stage_close;
  logic                     queue_read;
  logic                     queue_write;
  logic                     stage_full;
  logic                     stage_one;
  logic                     stage_empty;
  logic                     load_port;
  logic                     load_spare;
  logic [127:0]             port_data;
  logic                     port_close;
  logic [1:0]               stage_count_d;
  logic                     port_keep_q;

  // Feed the output stage from the queue, else straight from the select, else the closing beat
  assign queue_empty = queue_count_q == '0;
  assign stage_open  = stage_count_q != 2'd2;
  assign stage_in    = stage_open & (!queue_empty | result_valid | close_pending_q);
  assign stage_close = queue_empty & close_pending_q;
  assign queue_read  = stage_open & !queue_empty;
  assign queue_write = result_valid & !(stage_open & queue_empty);

  always_comb begin
    if (!queue_empty) begin
      stage_data = queue_q[read_pointer_q];
    end else if (close_pending_q) begin
      stage_data = {close_count, 96'd0};
    end else begin
      stage_data = result_data;
    end
  end

  // Store results that find the output stage busy
  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_q[write_pointer_q] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      queue_count_q   <= '0;
      close_pending_q <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= (write_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (queue_read) begin
        read_pointer_q <= (read_pointer_q == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      queue_count_q   <= queue_count_q + (POINTER_BITS + 1)'(queue_write) - (POINTER_BITS + 1)'(queue_read);
      close_pending_q <= close_request | (close_pending_q & !(stage_in & stage_close));
    end
  end

  // Move the output stage on the live ready, so a one-cycle drop loses nothing
  assign stage_full  = stage_count_q == 2'd2;
  assign stage_one   = stage_count_q == 2'd1;
  assign stage_empty = stage_count_q == 2'd0;
  assign load_port   = m_axis_tready ? (stage_full | stage_in) : (stage_empty & stage_in);
  assign port_data   = stage_full ? spare_data_q : stage_data;
  assign port_close  = stage_full ? spare_close_q : stage_close;

  // Fill the spare entry whether or not the port moves, which keeps ready off its enables
  assign load_spare  = stage_one & stage_in;

  // The port register is full whenever the stage holds a beat, so ready alone decides a transfer
  always_comb begin
    if (m_axis_tready) begin
      stage_count_d = (stage_full | stage_in) ? 2'd1 : 2'd0;
    end else if (stage_in) begin
      stage_count_d = stage_count_q + 2'd1;
    end else begin
      stage_count_d = stage_count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (load_port) begin
      m_axis_tdata <= port_data;
    end
    if (load_spare) begin
      spare_data_q <= stage_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count_q <= '0;
      spare_close_q <= 1'b0;
      m_axis_tlast  <= 1'b0;
      port_keep_q   <= 1'b0;
    end else begin
      stage_count_q <= stage_count_d;
      if (load_spare) begin
        spare_close_q <= stage_close;
      end
      if (load_port) begin
        m_axis_tlast <= port_close;
        port_keep_q  <= !port_close;
      end
    end
  end

  // Every byte of a result beat is valid and none of the closing beat: one register drives all 16 bits
  assign m_axis_tkeep = {16{port_keep_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= stage_count_d != 2'd0;
    end
  end

  // Capture the port handshake for the credit return and the counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      shown_q      <= 1'b0;
      shown_last_q <= 1'b0;
    end else begin
      ready_q      <= m_axis_tready;
      shown_q      <= m_axis_tvalid;
      shown_last_q <= m_axis_tlast;
    end
  end

  assign result_sent  = ready_q & shown_q & !shown_last_q;
  assign close_sent   = ready_q & shown_q & shown_last_q;
  assign egress_empty = queue_empty & (stage_count_q == 2'd0) & !close_pending_q;

endmodule
