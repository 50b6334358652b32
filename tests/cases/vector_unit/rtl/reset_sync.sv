// Two-flop reset synchronizer, asserted at once and released on the clock,
// with a copy for the domain's flops that changes only at a clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, from the pin
  output logic sync_rst_n,  // falls at once; gates the domain's ports
  output logic clear_n      // falls at a clock edge; resets every other flop
);

  logic meta_q;
  logic sync_q;
  logic clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // clear_q has no asynchronous clear, so it changes only at a clock edge and
  // every flop that it resets takes the reset at the same edge. It samples
  // meta_q, so that it rises at the same edge as sync_q.
`ifdef VECTOR_UNIT_LATE_RESET
  // Bench only: the pin's fall reaches clear_q one edge after it clears
  // meta_q, as when it falls inside clear_q's capture window.
  logic late_q;

  always_ff @(posedge clk) begin
    late_q  <= meta_q;
    clear_q <= meta_q || late_q;
  end
`else
  always_ff @(posedge clk) begin
    clear_q <= meta_q;
  end
`endif

  assign sync_rst_n = sync_q;
  assign clear_n    = clear_q;

endmodule
