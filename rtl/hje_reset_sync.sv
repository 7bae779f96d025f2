// Reset synchronizer

module hje_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_q;

  // The output clears the port handshake flops asynchronously and the control state that takes a reset synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic sync_q;
  /* verilator lint_on SYNCASYNCNET */

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign sync_rst_n = sync_q;

endmodule
