// Vector unit with a core-clock command port and a half-rate result port.
module vector_unit
  import vector_unit_pkg::*;
#(
  parameter int LANES      = 8,
  parameter int WIDTH      = 32,
  parameter int SCAN_PORTS = 24,
  parameter int REVISION   = `ifdef VECTOR_UNIT_REVISION `VECTOR_UNIT_REVISION `else 1 `endif
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     half_rst_n,
  input  logic                     scan_clk,
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_PORTS-1:0]    scan_in,
  output logic [SCAN_PORTS-1:0]    scan_out,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [3:0]               cmd_op,
  input  logic [LANES-1:0]         cmd_mask,
  input  logic [7:0]               cmd_addr,
  input  logic [2:0]               cmd_acc,
  input  logic [WIDTH-1:0]         cmd_data,
  input  logic [7:0]               cmd_tag,
  output logic [7:0]               core_status,

  output logic                     clk_half_out,
  output logic                     res_valid,
  input  logic                     res_ready,
  output logic [WIDTH-1:0]         res_data,
  output logic [$clog2(LANES)-1:0] res_lane,
  output logic [7:0]               res_tag,
  output logic                     res_last,
  output logic [7:0]               half_status
);

  localparam int ACCS       = 8;
  localparam int ACC_BITS   = $clog2(ACCS);
  localparam int HALF       = WIDTH / 2;
  localparam int CMD_DEPTH  = 4;
  localparam int CMD_PTR    = $clog2(CMD_DEPTH);
  localparam int XFER_DEPTH = 4;
  localparam int XFER_PTR   = $clog2(XFER_DEPTH);

  // SCAN PORTS
  // The stitcher drives scan_out and loads scan_in and scan_en after placement.
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^{scan_in, scan_en};

  // CLOCKS
  logic test_mode_n;
  logic clk_core;
  logic clk_half;
  logic div2_q;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clkmux_core (
    .A1 (test_mode),
    .A2 (scan_clk),
    .B1 (test_mode_n),
    .B2 (clk),
    .Y  (clk_core)
  );

  // The AOI inverts. The divider therefore holds the complement of the half-rate
  // clock, and in test mode the half-rate registers see scan_clk inverted.
  AOI22xp5_ASAP7_75t_R u_clkmux_half (
    .A1 (test_mode),
    .A2 (scan_clk),
    .B1 (test_mode_n),
    .B2 (div2_q),
    .Y  (clk_half)
  );

  BUFx2_ASAP7_75t_R u_clk_half_buf (
    .A (clk_half),
    .Y (clk_half_out)
  );

  // RESETS
  // The synchronizer outputs fall at once and gate only the ports. Every flop
  // resets from its domain's clear, which changes only at an edge of its own
  // clock, so the registers that the other domain reads all take the reset at
  // the same edge. A port opens only once both are released.
  logic core_rst_sync_n;
  logic core_clear_n;
  logic half_rst_sync_n;
  logic half_clear_n;

  reset_sync u_core_rst_sync (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .sync_rst_n (core_rst_sync_n),
    .clear_n    (core_clear_n)
  );

  reset_sync u_half_rst_sync (
    .clk        (clk_half),
    .rst_n      (half_rst_n),
    .sync_rst_n (half_rst_sync_n),
    .clear_n    (half_clear_n)
  );

  // The divider stops only while both domains are in reset, so that the half-rate
  // domain keeps running through a core reset and the reverse.
  always_ff @(posedge clk_core) begin
    if (!core_clear_n && !half_clear_n) div2_q <= 1'b0;
    else                                      div2_q <= !div2_q;
  end

  // COMMAND FIFO
  localparam int CMD_BITS = 4 + LANES + 8 + ACC_BITS + WIDTH + 8;

  logic [CMD_DEPTH-1:0][CMD_BITS-1:0] cmd_fifo_q;
  logic [CMD_PTR:0]                   cmd_wr_ptr_q;
  logic [CMD_PTR:0]                   cmd_rd_ptr_q;
  logic [CMD_PTR:0]                   cmd_count;
  logic [CMD_PTR:0]                   cmd_count_next;
  logic                               cmd_ready_q;
  logic                               cmd_push;
  logic                               cmd_pop;

  assign cmd_ready      = cmd_ready_q && core_rst_sync_n && core_clear_n;
  assign cmd_push       = cmd_valid && cmd_ready;
  assign cmd_count      = cmd_wr_ptr_q - cmd_rd_ptr_q;
  assign cmd_count_next = cmd_count + (CMD_PTR+1)'(cmd_push) - (CMD_PTR+1)'(cmd_pop);

  always_ff @(posedge clk_core) begin
    if (!core_clear_n) begin
      cmd_fifo_q   <= '0;
      cmd_wr_ptr_q <= '0;
      cmd_rd_ptr_q <= '0;
      cmd_ready_q  <= 1'b1;
    end else begin
      if (cmd_push) begin
        cmd_fifo_q[cmd_wr_ptr_q[CMD_PTR-1:0]] <= {cmd_op, cmd_mask, cmd_addr, cmd_acc, cmd_data, cmd_tag};
        cmd_wr_ptr_q <= cmd_wr_ptr_q + 1'b1;
      end
      if (cmd_pop) cmd_rd_ptr_q <= cmd_rd_ptr_q + 1'b1;
      cmd_ready_q <= cmd_count_next != (CMD_PTR+1)'(CMD_DEPTH);
    end
  end

  // ISSUE
  logic                head_valid;
  logic [3:0]          head_op;
  logic [LANES-1:0]    head_mask;
  logic [7:0]          head_addr;
  logic [ACC_BITS-1:0] head_acc;
  logic [WIDTH-1:0]    head_data;
  logic [7:0]          head_tag;

  assign head_valid = cmd_count != '0;
  assign {head_op, head_mask, head_addr, head_acc, head_data, head_tag} =
      cmd_fifo_q[cmd_rd_ptr_q[CMD_PTR-1:0]];

  logic                s1_valid_q, s2_valid_q, s3_valid_q;
  logic [3:0]          s1_op_q,    s2_op_q,    s3_op_q;
  logic [ACC_BITS-1:0] s1_acc_q,   s2_acc_q,   s3_acc_q;
  logic [LANES-1:0]    s1_mask_q,  s2_mask_q,  s3_mask_q;
  logic [7:0]          s1_tag_q,   s2_tag_q,   s3_tag_q;
  logic [7:0]          s1_addr_q,  s2_addr_q,  s3_addr_q;
  logic [HALF-1:0]     s1_scale_q, s2_scale_q, s3_scale_q;

  logic [XFER_PTR:0] xfer_wr_ptr_dt_q;
  logic [XFER_PTR:0] xfer_rd_ptr;
  logic [XFER_PTR:0] xfer_used;
  logic [2:0]        sends_in_flight;
  logic              xfer_room;
  logic              store_hazard;
  logic              issue;

  // A STORE writes the register file from the execute stage. Register file
  // commands on its lanes wait until it has left the pipeline, which keeps the
  // port free for it and the accesses in order.
  assign store_hazard = (reads_regfile(head_op) || writes_regfile(head_op)) &&
      ((s1_valid_q && s1_op_q == OP_STORE && (s1_mask_q & head_mask) != '0) ||
       (s2_valid_q && s2_op_q == OP_STORE && (s2_mask_q & head_mask) != '0) ||
       (s3_valid_q && s3_op_q == OP_STORE && (s3_mask_q & head_mask) != '0));

  assign xfer_used       = xfer_wr_ptr_dt_q - xfer_rd_ptr;
  assign sends_in_flight = 3'(s1_valid_q && is_send(s1_op_q)) +
                           3'(s2_valid_q && is_send(s2_op_q)) +
                           3'(s3_valid_q && is_send(s3_op_q));
  assign xfer_room       = 4'(xfer_used) + 4'(sends_in_flight) < 4'(XFER_DEPTH);
  assign issue   = head_valid && head_mask != '0 && !store_hazard &&
                   (!is_send(head_op) || (REVISION == 2 ? revision_2.send_room : xfer_room));
  assign cmd_pop = head_valid && (issue || head_mask == '0);

  always_ff @(posedge clk_core) begin
    if (!core_clear_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      {s1_op_q, s1_addr_q, s1_acc_q, s1_mask_q, s1_tag_q, s1_scale_q} <= '0;
      {s2_op_q, s2_addr_q, s2_acc_q, s2_mask_q, s2_tag_q, s2_scale_q} <= '0;
      {s3_op_q, s3_addr_q, s3_acc_q, s3_mask_q, s3_tag_q, s3_scale_q} <= '0;
    end else begin
      s1_valid_q <= issue;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      if (issue) begin
        {s1_op_q, s1_addr_q, s1_acc_q, s1_mask_q, s1_tag_q, s1_scale_q} <=
            {head_op, head_addr, head_acc, head_mask, head_tag, head_data[HALF-1:0]};
      end
      {s2_op_q, s2_addr_q, s2_acc_q, s2_mask_q, s2_tag_q, s2_scale_q} <=
          {s1_op_q, s1_addr_q, s1_acc_q, s1_mask_q, s1_tag_q, s1_scale_q};
      {s3_op_q, s3_addr_q, s3_acc_q, s3_mask_q, s3_tag_q, s3_scale_q} <=
          {s2_op_q, s2_addr_q, s2_acc_q, s2_mask_q, s2_tag_q, s2_scale_q};
    end
  end

  // LANES
  logic [LANES-1:0][WIDTH-1:0] send_words;

  for (genvar l = 0; l < LANES; l++) begin : lane
    vector_lane #(
      .LANE       (l),
      .WIDTH      (WIDTH),
      .ACCS       (ACCS),
      .CLOCK_GATE (l == 0)
    ) u_lane (
      .clk        (clk_core),
      .rst_n      (core_clear_n),
      .test_mode  (test_mode),
      .issue      (issue),
      .issue_lane (head_mask[l]),
      .issue_op   (head_op),
      .issue_addr (head_addr),
      .issue_data (head_data),
      .s2_lane    (s2_valid_q && s2_mask_q[l]),
      .s2_op      (s2_op_q),
      .s3_lane    (s3_valid_q && s3_mask_q[l]),
      .s3_op      (s3_op_q),
      .s3_addr    (s3_addr_q),
      .s3_acc     (s3_acc_q),
      .s3_scale   (s3_scale_q),
      .send_word  (send_words[l])
    );
  end

  // CROSSING FIFO
  // Entries are written here on the core clock and read by the result unit on the
  // half-rate clock. The clocks are related, so the pointers cross without synchronizers.
  logic [XFER_DEPTH-1:0][LANES-1:0][WIDTH-1:0] xfer_data_q;
  logic [XFER_DEPTH-1:0][LANES-1:0]            xfer_mask_q;
  logic [XFER_DEPTH-1:0][7:0]                  xfer_tag_q;
  logic [1:0]                                  xfer_flush_q;
  logic                                        xfer_push;

  assign xfer_push = s3_valid_q && is_send(s3_op_q);

  always_ff @(posedge clk_core) begin
    if (!core_clear_n) begin
      xfer_data_q      <= '0;
      xfer_mask_q      <= '0;
      xfer_tag_q       <= '0;
      xfer_wr_ptr_dt_q <= '0;
      xfer_flush_q     <= 2'b11;
    end else begin
      xfer_flush_q <= {xfer_flush_q[0], 1'b0};
      if (xfer_push) begin
        xfer_data_q[xfer_wr_ptr_dt_q[XFER_PTR-1:0]] <= send_words;
        xfer_mask_q[xfer_wr_ptr_dt_q[XFER_PTR-1:0]] <= s3_mask_q;
        xfer_tag_q[xfer_wr_ptr_dt_q[XFER_PTR-1:0]]  <= s3_tag_q;
        xfer_wr_ptr_dt_q <= xfer_wr_ptr_dt_q + 1'b1;
      end
    end
  end

  // CORE STATUS
  logic [7:0] core_status_q;

  always_ff @(posedge (REVISION == 2 ? clk_half : clk_core)) begin
    if (!core_clear_n) begin
      core_status_q <= '0;
    end else begin
      core_status_q[0]   <= !head_valid && !s1_valid_q && !s2_valid_q && !s3_valid_q;
      core_status_q[1]   <= cmd_count == (CMD_PTR+1)'(CMD_DEPTH);
      core_status_q[2]   <= xfer_used == (XFER_PTR+1)'(XFER_DEPTH);
      core_status_q[3]   <= head_valid && !cmd_pop;
      core_status_q[7:4] <= REVISION == 2 ? revision_2.issue_count_q : core_status_q[7:4] + 4'(issue);
    end
  end

  assign core_status = core_status_q;

  // RESULT UNIT
  result_unit #(
    .LANES      (LANES),
    .WIDTH      (WIDTH),
    .XFER_DEPTH (XFER_DEPTH),
    .REVISION   (REVISION)
  ) u_result (
    .clk         (clk_half),
    .rst_n       (half_clear_n),
    .port_rst_n  (half_rst_sync_n && half_clear_n),
    .xfer_data   (xfer_data_q),
    .xfer_mask   (xfer_mask_q),
    .xfer_tag    (xfer_tag_q),
    .xfer_wr_ptr (xfer_wr_ptr_dt_q),
    .xfer_flush  (xfer_flush_q[1]),
    .xfer_rd_ptr (xfer_rd_ptr),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_lane    (res_lane),
    .res_tag     (res_tag),
    .res_last    (res_last),
    .half_status (half_status)
  );

  // REVISION 2
  // Revision 1 must elaborate to exactly the release 1.0 netlist, and a signal
  // declared for revision 2 alone, even an unused one, reorders its synthesis.
  // The names that the shared code reads are therefore constants there.
  if (REVISION == 2) begin : revision_2
    logic       half_reset_meta_q;
    logic       half_reset_sync_q;    // dont-touch
    logic       send_room;
    logic [3:0] issue_count_q;

    // A SEND waits at the head while half_rst_n is asserted, seen through two
    // plain flops, so that the result unit cannot drop it.
    always_ff @(posedge clk_core) begin
      half_reset_meta_q <= half_rst_n;
      half_reset_sync_q <= half_reset_meta_q;
    end

    assign send_room = xfer_room && half_reset_sync_q;

    // core_status is registered on the half-rate clock, so the issue count is
    // kept here and sampled.
    always_ff @(posedge clk_core) begin
      if (!core_clear_n) issue_count_q <= '0;
      else                  issue_count_q <= issue_count_q + 4'(issue);
    end
  end else begin : revision_2
    localparam bit       send_room     = 1'b0;
    localparam bit [3:0] issue_count_q = '0;
  end

endmodule
