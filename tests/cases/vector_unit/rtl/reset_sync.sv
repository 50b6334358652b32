// Reset synchronizer with an asynchronous output for the ports and a synchronous one for the flops.
module reset_sync (
  input  logic clk,
  input  logic rst_n,       // asynchronous, from the pin
  output logic sync_rst_n,  // falls at once; gates the domain's ports
  output logic clear_n      // falls at a clock edge; resets every other flop
);

  logic meta_q;
  logic sync_q;
  logic clear_meta_q;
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

  // The clear is the pin through two plain flops, so that it changes only at
  // a clock edge and every flop that it resets takes the reset at the same
  // edge. It is released on the same edge as sync_q.
`ifdef VECTOR_UNIT_LATE_RESET
  // Bench only: the pin's fall reaches clear_meta_q one edge late, as when it
  // falls inside that flop's capture window.
  logic late_q;

  always_ff @(posedge clk) begin
    late_q       <= rst_n;
    clear_meta_q <= rst_n || late_q;
    clear_q      <= clear_meta_q;
  end
`else
  always_ff @(posedge clk) begin
    clear_meta_q <= rst_n;
    clear_q      <= clear_meta_q;
  end
`endif

  assign sync_rst_n = sync_q;
  assign clear_n    = clear_q;

endmodule
