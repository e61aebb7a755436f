// BIST start and abort commands from one source clock into core_clk over a four-phase handshake.
module tpe_cdc_command (
  input  wire src_clk,
  input  wire src_rst_n,
  input  wire src_start,                // one-cycle strobe, source domain, taken at the edge that ends it
  input  wire src_abort,                // one-cycle strobe, source domain, taken at the edge that ends it
  input  wire dst_clk,
  input  wire dst_rst_n,
  output wire dst_start,                // one-cycle strobe, destination domain
  output wire dst_abort                 // one-cycle strobe, destination domain
);

  reg dst_acknowledge;

  // SOURCE SIDE
  wire src_acknowledge;
  reg  request;
  reg  pending_start;
  reg  pending_abort;

  // Reset to 1 so that a source reset waits for the destination side to be seen idle before the hold bits change.
  tpe_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_acknowledge),
    .q     (src_acknowledge)
  );

  wire next_start = pending_start | src_start;
  wire next_abort = pending_abort | src_abort;
  wire idle       = ~request & ~src_acknowledge;
  wire load_hold  = idle & (next_start | next_abort);

  // The request rises at the edge that takes the command, so no later edge of the source clock is needed to pass it.
  // A command that comes while the handshake is busy waits in the pending bits.
  always @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request       <= 1'b0;
      pending_start <= 1'b0;
      pending_abort <= 1'b0;
    end else begin
      pending_start <= next_start & ~load_hold;
      pending_abort <= next_abort & ~load_hold;

      if (load_hold)
        request <= 1'b1;
      else if (src_acknowledge)
        request <= 1'b0;
    end
  end

  // Command bits without reset, so a source reset can never turn a request into a different command. They are loaded at
  // the edge that raises the request and hold until the handshake is idle again. The destination takes them at its third
  // edge after that one or later, which the crossing's path bound of one core_clk period covers.
  reg hold_start;
  reg hold_abort;

  always @(posedge src_clk) begin
    if (load_hold) begin
      hold_start <= next_start;
      hold_abort <= next_abort;
    end
  end

  // DESTINATION SIDE
  wire dst_request;

  // Both reset to 1, so a request left high across a destination reset is never taken a second time.
  tpe_sync #(.RESET_VALUE(1'b1)) u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (dst_request)
  );

  always @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n)
      dst_acknowledge <= 1'b1;
    else
      dst_acknowledge <= dst_request;
  end

  wire take = dst_request & ~dst_acknowledge;

  assign dst_start = take & hold_start;
  assign dst_abort = take & hold_abort;

endmodule
