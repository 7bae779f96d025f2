// APB4 completer

module hje_apb (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        apb_req,
  output logic [11:0] apb_addr,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  input  logic        regs_ack,
  input  logic [31:0] regs_rdata,
  input  logic        regs_error,
  input  logic        core_rst_n,
  input  logic        irq_level
);

  // Handshake states
  typedef enum logic [1:0] {
    STATE_IDLE    = 2'd0,
    STATE_REQUEST = 2'd1,
    STATE_RELEASE = 2'd2
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        core_running;
  logic        irq_sync;
  logic        transfer;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        complete;

  // Synchronize the acknowledge
  hje_sync u_ack_sync (
    .clk      (pclk),
    .async_in (regs_ack),
    .sync_out (ack_sync)
  );

  // Synchronize the core reset state
  hje_sync u_core_running_sync (
    .clk      (pclk),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  // Synchronize the interrupt level
  hje_sync u_irq_sync (
    .clk      (pclk),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  // Take an access phase that is not completing now
  assign transfer = psel & penable & ~pready & (state == STATE_IDLE);

  // Forward to the core or refuse while it is in reset
  assign start = transfer & core_running;
  assign refuse = transfer & ~core_running;

  // End a forwarded request only on its acknowledge. The core answers it with an error while it is in reset, so the
  // outcome is decided in one place.
  assign finish = (state == STATE_REQUEST) & ack_sync;
  assign complete = refuse | finish;

  // Sequence the request handshake. A request dropped by an APB reset may still be acknowledged, but that acknowledge
  // falls within a few clk cycles of the request falling, well inside the two pclk cycles of the reset synchronizer, so
  // it is gone before the next request can sample it.
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state <= STATE_RELEASE;
      apb_req <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_REQUEST;
            apb_req <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (finish) begin
            state <= STATE_RELEASE;
            apb_req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request fields from start to release
  always_ff @(posedge pclk) begin
    if (start) begin
      apb_addr <= paddr;
      apb_write <= pwrite;
      apb_wdata <= pwdata;
      apb_strb <= pstrb;
    end
  end

  // Complete for one cycle. Only pready takes preset_n on its asynchronous pin, so no access completes in the cycle the
  // reset asserts. The rest of the completer resets synchronously.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      pready <= 1'b0;
    end else begin
      pready <= complete;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Flag errors with the completion
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      pslverr <= 1'b0;
    end else begin
      pslverr <= refuse | (finish & regs_error);
    end
  end

  // Return read data, zero when refused
  always_ff @(posedge pclk) begin
    if (complete) begin
      prdata <= finish ? regs_rdata : 32'd0;
    end
  end

  // Drive the interrupt
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
