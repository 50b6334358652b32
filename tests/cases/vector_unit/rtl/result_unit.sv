// Half-rate result unit that queues result entries in the lane buffers and sends them word by word.
module result_unit #(
  parameter int LANES      = 8,
  parameter int WIDTH      = 32,
  parameter int XFER_DEPTH = 4,
  parameter int REVISION   = 1
) (
  input  logic                                        clk,
  input  logic                                        rst_n,       // the domain's clear
  input  logic                                        port_rst_n,  // gates res_valid, falls at once
  input  logic [XFER_DEPTH-1:0][LANES-1:0][WIDTH-1:0] xfer_data,
  input  logic [XFER_DEPTH-1:0][LANES-1:0]            xfer_mask,
  input  logic [XFER_DEPTH-1:0][7:0]                  xfer_tag,
  input  logic [$clog2(XFER_DEPTH):0]                 xfer_wr_ptr,
  input  logic                                        xfer_flush,
  output logic [$clog2(XFER_DEPTH):0]                 xfer_rd_ptr,

  output logic                                        res_valid,
  input  logic                                        res_ready,
  output logic [WIDTH-1:0]                            res_data,
  output logic [$clog2(LANES)-1:0]                    res_lane,
  output logic [7:0]                                  res_tag,
  output logic                                        res_last,
  output logic [7:0]                                  half_status
);

  localparam int XFER_PTR  = $clog2(XFER_DEPTH);
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BUFFERS   = LANES / 2;
  localparam int BUF_BITS  = BUFFERS > 1 ? $clog2(BUFFERS) : 1;
  localparam int SLOTS     = 128;          // two words of every 256-word buffer
  localparam int SLOT_BITS = 7;
  localparam int WORD_BITS = WIDTH + 2;    // parity, lane enable, data
  localparam int OUT_DEPTH = REVISION == 2 ? 4 : 8;
  localparam int OUT_PTR   = $clog2(OUT_DEPTH);
  localparam int OUT_BITS  = WIDTH + LANE_BITS + 8 + 1;

  // TAKE FROM THE CROSSING FIFO
  // An entry is copied whole into the stage register, so that a core reset
  // cannot change it while its two buffer writes are under way.
  logic [XFER_PTR:0]             xfer_rd_ptr_dt_q;
  logic                          head_valid;
  logic                          stage_valid_q;
  logic                          stage_phase_q;
  logic [LANES-1:0][WIDTH-1:0]   stage_data_q;
  logic [LANES-1:0]              stage_mask_q;
  logic [7:0]                    stage_tag_q;
  logic [SLOT_BITS:0]            slot_wr_q;
  logic [SLOT_BITS:0]            slot_rd_q;
  logic                          ring_full;
  logic                          ring_empty;
  logic                          write_now;
  logic                          write_done;
  logic                          take;

  assign xfer_rd_ptr = xfer_rd_ptr_dt_q;
  assign head_valid  = !xfer_flush && xfer_rd_ptr_dt_q != xfer_wr_ptr;
  assign ring_full   = slot_wr_q - slot_rd_q == (SLOT_BITS+1)'(SLOTS);
  assign ring_empty  = slot_wr_q == slot_rd_q;
  assign write_now   = stage_valid_q && (stage_phase_q || !ring_full);
  assign write_done  = stage_valid_q && stage_phase_q;
  assign take        = head_valid && (!stage_valid_q || write_done);

  always_ff @(posedge clk) begin
    if (!rst_n || xfer_flush) begin
      // Entries not yet taken are dropped. The core holds its write pointer at
      // zero while it flushes, so one load serves both cases.
      xfer_rd_ptr_dt_q <= xfer_wr_ptr;
    end else if (take) begin
      xfer_rd_ptr_dt_q <= xfer_rd_ptr_dt_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_phase_q <= 1'b0;
      stage_data_q  <= '0;
      stage_mask_q  <= '0;
      stage_tag_q   <= '0;
    end else begin
      stage_valid_q <= take || (stage_valid_q && !write_done);
      if (write_now) stage_phase_q <= !stage_phase_q;
      if (take) begin
        stage_data_q <= xfer_data[xfer_rd_ptr_dt_q[XFER_PTR-1:0]];
        stage_mask_q <= xfer_mask[xfer_rd_ptr_dt_q[XFER_PTR-1:0]];
        stage_tag_q  <= xfer_tag[xfer_rd_ptr_dt_q[XFER_PTR-1:0]];
      end
    end
  end

  // SLOT DESCRIPTORS
  logic [SLOTS-1:0][LANES-1:0] slot_mask_q;
  logic [SLOTS-1:0][7:0]       slot_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_mask_q <= '0;
      slot_tag_q  <= '0;
      slot_wr_q   <= '0;
    end else if (write_done) begin
      slot_mask_q[slot_wr_q[SLOT_BITS-1:0]] <= stage_mask_q;
      slot_tag_q[slot_wr_q[SLOT_BITS-1:0]]  <= stage_tag_q;
      slot_wr_q <= slot_wr_q + 1'b1;
    end
  end

  // READER
  logic                  rd1_valid_q, rd2_valid_q;
  logic [LANE_BITS-1:0]  rd1_lane_q,  rd2_lane_q;
  logic [7:0]            rd1_tag_q,   rd2_tag_q;
  logic                  rd1_last_q,  rd2_last_q;
  logic [BUF_BITS-1:0]   pick_buffer;
  logic [BUF_BITS-1:0]   rd2_buffer;
  logic [LANES-1:0]      reader_mask_q;
  logic                  reader_busy_q;
  logic [LANES-1:0]      lanes_left;
  logic [LANES-1:0]      lanes_after;
  logic [LANE_BITS-1:0]  pick_lane;
  logic                  pick_last;
  logic [OUT_PTR:0]      out_count;
  logic                  credit;
  logic                  read_now;

  assign lanes_left = reader_busy_q ? reader_mask_q : slot_mask_q[slot_rd_q[SLOT_BITS-1:0]];

  always_comb begin
    pick_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lanes_left[l]) pick_lane = LANE_BITS'(l);
    end
  end

  assign lanes_after = lanes_left & ~(LANES'(1) << pick_lane);
  assign pick_buffer = BUF_BITS'(pick_lane >> 1);
  assign rd2_buffer  = BUF_BITS'(rd2_lane_q >> 1);
  assign pick_last   = lanes_after == '0;
  assign credit      = 4'(out_count) + 4'(REVISION == 2 ? 1'b0 : rd1_valid_q) + 4'(rd2_valid_q) < 4'(OUT_DEPTH);
  assign read_now    = !write_now && !ring_empty && credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_rd_q     <= '0;
      reader_mask_q <= '0;
      reader_busy_q <= 1'b0;
      rd1_valid_q   <= 1'b0;
      rd1_lane_q    <= '0;
      rd1_tag_q     <= '0;
      rd1_last_q    <= 1'b0;
      rd2_valid_q   <= 1'b0;
      rd2_lane_q    <= '0;
      rd2_tag_q     <= '0;
      rd2_last_q    <= 1'b0;
    end else begin
      if (read_now) begin
        reader_mask_q <= lanes_after;
        reader_busy_q <= !pick_last;
        if (pick_last) slot_rd_q <= slot_rd_q + 1'b1;
        rd1_lane_q <= pick_lane;
        rd1_tag_q  <= slot_tag_q[slot_rd_q[SLOT_BITS-1:0]];
        rd1_last_q <= pick_last;
      end
      rd1_valid_q <= read_now;
      rd2_valid_q <= REVISION == 2 ? read_now : rd1_valid_q;
      rd2_lane_q  <= REVISION == 2 ? pick_lane : rd1_lane_q;
      rd2_tag_q   <= REVISION == 2 ? revision_2.pick_tag : rd1_tag_q;
      rd2_last_q  <= REVISION == 2 ? pick_last : rd1_last_q;
    end
  end

  // LANE BUFFERS
  // Buffer b holds lanes 2b and 2b+1 of every slot, at addresses {slot, lane[0]}.
  logic [BUFFERS-1:0]                buf_ce_q;
  logic [BUFFERS-1:0]                buf_we_q;
  logic [BUFFERS-1:0][7:0]           buf_addr_q;
  logic [BUFFERS-1:0][WORD_BITS-1:0] buf_wd_q;
  logic [BUFFERS-1:0][WORD_BITS-1:0] buf_rd;
  logic [BUFFERS-1:0][WORD_BITS-1:0] capture_q;
  logic [BUFFERS-1:0]                parity_fall_q;

  for (genvar b = 0; b < BUFFERS; b++) begin : buffer
    logic             lane_enable;
    logic [WIDTH-1:0] lane_word;
    logic             read_here;
    logic             capture_here;

    assign lane_enable  = stage_mask_q[2*b + int'(stage_phase_q)];
    assign lane_word    = stage_data_q[2*b + int'(stage_phase_q)];
    assign read_here    = read_now && pick_buffer == BUF_BITS'(b);
    assign capture_here = rd2_valid_q && rd2_buffer == BUF_BITS'(b);

    always_ff @(posedge (REVISION == 2 ? revision_2.buffer_clock : clk)) begin
      if (!rst_n) begin
        buf_ce_q[b]   <= 1'b0;
        buf_we_q[b]   <= 1'b0;
        buf_addr_q[b] <= '0;
        buf_wd_q[b]   <= '0;
      end else begin
        buf_ce_q[b] <= write_now || read_here;
        buf_we_q[b] <= write_now;
        if (write_now) begin
          buf_addr_q[b] <= {slot_wr_q[SLOT_BITS-1:0], stage_phase_q};
          buf_wd_q[b]   <= {^{lane_enable, lane_word}, lane_enable, lane_word};
        end else if (read_here) begin
          buf_addr_q[b] <= {slot_rd_q[SLOT_BITS-1:0], pick_lane[0]};
        end
      end
    end

    fakeram7_256x34 u_buffer (
      .clk     (clk),
      .ce_in   (buf_ce_q[b]),
      .we_in   (buf_we_q[b]),
      .addr_in (buf_addr_q[b]),
      .wd_in   (buf_wd_q[b]),
      .rd_out  (buf_rd[b])
    );

    // Read data and its parity are taken on the falling edge.
    always_ff @(negedge clk) begin
      if (!rst_n) begin
        capture_q[b]     <= '0;
        parity_fall_q[b] <= 1'b0;
      end else if (capture_here) begin
        capture_q[b]     <= buf_rd[b];
        parity_fall_q[b] <= ^buf_rd[b];
      end
    end
  end

  // OUTPUT FIFO
  logic [OUT_DEPTH-1:0][OUT_BITS-1:0] out_fifo_q;
  logic [OUT_PTR:0]                   out_wr_q;
  logic [OUT_PTR:0]                   out_rd_q;
  logic [WORD_BITS-1:0]               read_word;
  logic                               read_error;
  logic                               out_pop;
  logic                               res_valid_q;

  assign read_word  = capture_q[rd2_buffer];
  assign read_error = parity_fall_q[rd2_buffer] || !read_word[WIDTH];
  assign out_count  = out_wr_q - out_rd_q;
  assign out_pop    = out_count != '0 && (!res_valid_q || res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_fifo_q  <= '0;
      out_wr_q    <= '0;
      out_rd_q    <= '0;
      res_valid_q <= 1'b0;
      res_data    <= '0;
      res_lane    <= '0;
      res_tag     <= '0;
      res_last    <= 1'b0;
    end else begin
      if (rd2_valid_q) begin
        out_fifo_q[out_wr_q[OUT_PTR-1:0]] <= {read_word[WIDTH-1:0], rd2_lane_q, rd2_tag_q, rd2_last_q};
        out_wr_q <= out_wr_q + 1'b1;
      end
      if (out_pop) begin
        {res_data, res_lane, res_tag, res_last} <= out_fifo_q[out_rd_q[OUT_PTR-1:0]];
        out_rd_q    <= out_rd_q + 1'b1;
        res_valid_q <= 1'b1;
      end else if (res_ready) begin
        res_valid_q <= 1'b0;
      end
    end
  end

  // The port drops valid as soon as the reset pin is asserted, not at the next edge.
  assign res_valid = res_valid_q && port_rst_n;

  // HALF STATUS
  logic [7:0] half_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_status_q <= '0;
    end else begin
      half_status_q[0]   <= !head_valid && !stage_valid_q && ring_empty &&
                            (REVISION == 2 ? 1'b1 : !rd1_valid_q) &&
                            !rd2_valid_q && out_count == '0 && !res_valid_q;
      half_status_q[1]   <= ring_full;
      half_status_q[2]   <= half_status_q[2] || (rd2_valid_q && read_error);
      half_status_q[3]   <= res_valid_q && !res_ready;
      half_status_q[7:4] <= half_status_q[7:4] + 4'(res_valid_q && res_ready);
    end
  end

  assign half_status = half_status_q;

  // REVISION 2
  // The lane buffer inputs are launched on the falling edge, through an
  // inverter rather than falling-edge flops so that they keep their names. The
  // SRAM then reads half a cycle after they change, and one reader stage
  // (rd2_*, loaded straight from the pick) is enough. Revision 1 must
  // elaborate to exactly the release 1.0 netlist, so its names here are
  // constants, as in vector_unit.
  if (REVISION == 2) begin : revision_2
    logic       buffer_clock;
    logic [7:0] pick_tag;

    assign pick_tag = slot_tag_q[slot_rd_q[SLOT_BITS-1:0]];

    INVx1_ASAP7_75t_R u_buffer_clock_inv (
      .A (clk),
      .Y (buffer_clock)
    );
  end else begin : revision_2
    localparam bit       buffer_clock = 1'b0;
    localparam bit [7:0] pick_tag     = '0;
  end

endmodule
