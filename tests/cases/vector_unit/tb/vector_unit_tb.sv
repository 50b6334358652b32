`timescale 1ns/1ps

// Self-checking smoke test of the vector unit against a reference model.
module vector_unit_tb;

  import vector_unit_pkg::*;

  // The drop's revision comes in as a define, which also sets the design's
  // REVISION, because sign-off builds the bench around a parameterless
  // netlist.
`ifdef VECTOR_UNIT_REVISION
  localparam int REVISION = `VECTOR_UNIT_REVISION;
`else
  localparam int REVISION = 1;
`endif

  localparam int LANES      = 8;
  localparam int WIDTH      = 32;
  localparam int ACCS       = 8;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int SCAN_PORTS = 24;
  localparam int EXP_SIZE   = 8192;
  localparam int WORKING    = 16;      // register addresses that most commands use
  localparam int RECENT     = 8;       // commands that can still be in flight at a core reset
  localparam int DROPPABLE  = 12;      // result entries that a core reset can drop
  localparam int IN_FLIGHT  = 8;       // sends that can be ahead of the crossing
  localparam int MAX_EDGES  = 200000;

  // PORTS
  real                   period_ns = 1.0;
  logic                  clk = 1'b0;
  logic                  core_rst_n = 1'b1;
  logic                  half_rst_n = 1'b1;
  logic                  scan_clk = 1'b0;
  logic                  test_mode = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;
  logic                  cmd_valid = 1'b0;
  wire                   cmd_ready;
  logic [3:0]            cmd_op = '0;
  logic [LANES-1:0]      cmd_mask = '0;
  logic [7:0]            cmd_addr = '0;
  logic [2:0]            cmd_acc = '0;
  logic [WIDTH-1:0]      cmd_data = '0;
  logic [7:0]            cmd_tag = '0;
  wire  [7:0]            core_status;
  wire                   clk_half_out;
  wire                   res_valid;
  logic                  res_ready = 1'b0;
  wire  [WIDTH-1:0]      res_data;
  wire  [LANE_BITS-1:0]  res_lane;
  wire  [7:0]            res_tag;
  wire                   res_last;
  wire  [7:0]            half_status;

  always #(period_ns / 2.0) clk = !clk;

  vector_unit dut (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .half_rst_n   (half_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_mask     (cmd_mask),
    .cmd_addr     (cmd_addr),
    .cmd_acc      (cmd_acc),
    .cmd_data     (cmd_data),
    .cmd_tag      (cmd_tag),
    .core_status  (core_status),
    .clk_half_out (clk_half_out),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_lane     (res_lane),
    .res_tag      (res_tag),
    .res_last     (res_last),
    .half_status  (half_status)
  );

  // FAILURE
  bit failed = 1'b0;

  // The calling process stops here, so that nothing after a failure can report a pass.
  task automatic fail(input string message);
    failed = 1'b1;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
    wait (!failed);
  endtask

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // REFERENCE MODEL
  logic [WIDTH-1:0] rf_model [LANES][256];
  bit               rf_known [LANES][256];
  logic [WIDTH-1:0] acc_model [LANES][ACCS];
  logic [7:0]       working [WORKING];

  logic [3:0]       recent_op [RECENT];
  logic [LANES-1:0] recent_mask [RECENT];
  logic [7:0]       recent_addr [RECENT];

  logic [WIDTH-1:0] exp_data [EXP_SIZE];
  logic [LANE_BITS-1:0] exp_lane [EXP_SIZE];
  logic [7:0]       exp_tag [EXP_SIZE];
  bit               exp_last [EXP_SIZE];
  bit               exp_optional [EXP_SIZE];
  int               exp_entry [EXP_SIZE];
  int               exp_head = 0;
  int               exp_tail = 0;

  int  accepted = 0;
  int  send_seq = 0;
  int  words_out = 0;
  int  words_dropped = 0;
  int  issued = 0;                 // commands with lanes since the last core reset
  int  sends_at_core_reset = 0;    // send_seq when the core reset was last asserted
  bit  half_drop_window = 1'b1;

  function automatic logic [WIDTH-1:0] execute(input logic [3:0] op, input logic [WIDTH-1:0] acc,
                                               input logic [WIDTH-1:0] operand,
                                               input logic [WIDTH-1:0] data);
    logic signed [WIDTH-1:0] acc_signed;
    logic signed [WIDTH-1:0] operand_signed;
    logic        [WIDTH-1:0] product;
    acc_signed     = acc;
    operand_signed = operand;
    case (op)
      OP_MOVE: return operand;
      OP_ADD:  return acc + operand;
      OP_SUB:  return acc - operand;
      OP_AND:  return acc & operand;
      OP_OR:   return acc | operand;
      OP_XOR:  return acc ^ operand;
      OP_SHL:  return acc << operand[4:0];
      OP_SRA:  return acc_signed >>> operand[4:0];
      OP_MIN:  return acc_signed < operand_signed ? acc : operand;
      OP_MAX:  return acc_signed > operand_signed ? acc : operand;
      OP_MUL: begin
        product = operand[15:0] * acc[15:0];
        return product;
      end
      OP_MAC: begin
        product = operand[15:0] * data[15:0];
        return acc + product;
      end
      default: return acc;
    endcase
  endfunction

  task automatic expect_word(input logic [WIDTH-1:0] data, input int lane, input logic [7:0] tag,
                             input bit last);
    int index;
    if (exp_tail - exp_head >= EXP_SIZE) fail("expected-result queue overflow");
    index = exp_tail % EXP_SIZE;
    exp_data[index]     = data;
    exp_lane[index]     = LANE_BITS'(lane);
    exp_tag[index]      = tag;
    exp_last[index]     = last;
    exp_optional[index] = half_drop_window;
    exp_entry[index]    = send_seq;
    exp_tail++;
  endtask

  task automatic apply_command(input logic [3:0] op, input logic [LANES-1:0] mask,
                               input logic [7:0] addr, input logic [2:0] acc,
                               input logic [WIDTH-1:0] data, input logic [7:0] tag);
    int last_lane;
    recent_op[accepted % RECENT]   = op;
    recent_mask[accepted % RECENT] = mask;
    recent_addr[accepted % RECENT] = addr;
    accepted++;
    if (mask == '0) return;
    issued++;
    last_lane = 0;
    for (int l = 0; l < LANES; l++) begin
      if (mask[l]) last_lane = l;
      if (mask[l] && reads_regfile(op) && !rf_known[l][addr])
        fail($sformatf("bench reads unknown register %0d of lane %0d", addr, l));
    end
    for (int l = 0; l < LANES; l++) begin
      if (mask[l]) begin
        case (op)
          OP_LOAD: begin
            rf_model[l][addr] = data + WIDTH'(l);
            rf_known[l][addr] = 1'b1;
          end
          OP_STORE: begin
            rf_model[l][addr] = acc_model[l][acc];
            rf_known[l][addr] = 1'b1;
          end
          OP_SENDR: expect_word(rf_model[l][addr], l, tag, l == last_lane);
          OP_SENDA: expect_word(acc_model[l][acc], l, tag, l == last_lane);
          default:  acc_model[l][acc] = execute(op, acc_model[l][acc], rf_model[l][addr], data);
        endcase
      end
    end
    if (is_send(op)) send_seq++;
  endtask

  // RESULT CHECK
  task automatic check_result();
    int index;
    index = exp_head % EXP_SIZE;
    while (exp_head < exp_tail && exp_optional[index] &&
           !(exp_data[index] == res_data && exp_lane[index] == res_lane &&
             exp_tag[index] == res_tag && exp_last[index] == res_last)) begin
      exp_head++;
      words_dropped++;
      index = exp_head % EXP_SIZE;
    end
    if (exp_head == exp_tail)
      fail($sformatf("unexpected result %08h lane %0d tag %0d", res_data, res_lane, res_tag));
    if (exp_data[index] != res_data || exp_lane[index] != res_lane ||
        exp_tag[index] != res_tag || exp_last[index] != res_last)
      fail($sformatf("result %08h lane %0d tag %0d last %0d, expected %08h lane %0d tag %0d last %0d (entry %0d of %0d)",
                     res_data, res_lane, res_tag, res_last, exp_data[index], exp_lane[index],
                     exp_tag[index], exp_last[index], exp_entry[index], send_seq));
    exp_head++;
    words_out++;
  endtask

  // COMMAND GENERATOR
  int               valid_pct = 80;
  int               script_length = 0;
  int               script_pos = 0;
  logic [3:0]       script_op [64];
  logic [LANES-1:0] script_mask [64];
  logic [7:0]       script_addr [64];
  logic [2:0]       script_acc [64];

  task automatic make_command();
    logic [3:0]       op;
    logic [LANES-1:0] mask;
    logic [7:0]       addr;
    logic [2:0]       acc;
    logic [WIDTH-1:0] data;
    int               pick;

    pick = random_below(100);
    if      (pick < 14) op = OP_LOAD;
    else if (pick < 20) op = OP_STORE;
    else if (pick < 28) op = OP_MOVE;
    else if (pick < 74) op = 4'(OP_ADD + random_below(9));
    else if (pick < 88) op = random_below(2) == 0 ? OP_MUL : OP_MAC;
    else if (pick < 94) op = OP_SENDR;
    else                op = OP_SENDA;

    pick = random_below(100);
    if      (pick < 4)  mask = '0;
    else if (pick < 20) mask = '1;
    else                mask = LANES'(random_word());

    addr = random_below(100) < 85 ? working[random_below(WORKING)] : 8'(random_word());
    acc  = 3'(random_word());
    data = random_below(4) == 0 ? WIDTH'(random_below(40)) : random_word();

    if (script_pos < script_length) begin
      op   = script_op[script_pos];
      mask = script_mask[script_pos];
      addr = script_addr[script_pos];
      acc  = script_acc[script_pos];
      script_pos++;
    end else if (reads_regfile(op)) begin
      for (int l = 0; l < LANES; l++) begin
        if (mask[l] && !rf_known[l][addr]) op = OP_LOAD;
      end
    end

    cmd_op   <= op;
    cmd_mask <= mask;
    cmd_addr <= addr;
    cmd_acc  <= acc;
    cmd_data <= data;
    cmd_tag  <= is_send(op) ? 8'(send_seq) : 8'(random_word());
  endtask

  // COMMAND DRIVER
  bit traffic_on = 1'b0;
  bit force_valid = 1'b0;
  bit regenerate = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_release_pending = 1'b0;
  int core_edges_since = 0;
  int clk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges > MAX_EDGES) fail("watchdog: the test did not finish");
    if (core_in_reset && cmd_ready) fail("cmd_ready is high while the core domain is in reset");
    if (core_release_pending) begin
      core_edges_since++;
      if (core_edges_since <= 2 && cmd_ready) fail("cmd_ready is high before the core reset has ended");
      if (core_edges_since == 3) begin
        if (!(cmd_valid && cmd_ready)) fail("no command accepted in the first cycle after a core reset");
        core_release_pending = 1'b0;
      end
    end

    if (cmd_valid && cmd_ready) apply_command(cmd_op, cmd_mask, cmd_addr, cmd_acc, cmd_data, cmd_tag);

    if (regenerate || !cmd_valid || cmd_ready) begin
      regenerate = 1'b0;
      if (force_valid || script_pos < script_length || (traffic_on && random_below(100) < valid_pct)) begin
        make_command();
        cmd_valid <= 1'b1;
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // RESULT MONITOR
  int ready_pct = 80;
  bit ready_hold = 1'b0;
  bit half_in_reset = 1'b1;
  bit half_release_pending = 1'b0;
  int half_edges_since = 0;
  int half_edges = 0;

  always @(posedge clk_half_out) begin
    half_edges++;
    if (half_in_reset && res_valid) fail("res_valid is high while the half-rate domain is in reset");
    if (half_release_pending) begin
      half_edges_since++;
      if (half_edges_since <= 2 && res_valid) fail("res_valid is high before the half-rate reset has ended");
      if (half_edges_since == 2) half_release_pending = 1'b0;
    end
    if (res_valid && res_ready) check_result();
    res_ready <= ready_hold || random_below(100) < ready_pct;
  end

  // STATUS ON THE HALF-RATE CLOCK
  // In revision 2 core_status changes only at a rising edge of the half-rate
  // clock. The check waits a tenth of a period, so that both events of that
  // edge have happened in either order. A change at time zero is the
  // netlist's power-up value reaching the port, and is not checked.
  realtime half_rise_time = 0.0;

  always @(posedge clk_half_out) half_rise_time = $realtime;

  if (REVISION == 2) begin : status_on_half_rate
    always @(core_status) begin
      if ($realtime > 0.0) begin
        #(period_ns * 0.1);
        if (!clk_half_out || $realtime - half_rise_time > period_ns * 0.2)
          fail($sformatf("core_status changed to %02h away from a rising edge of the half-rate clock", core_status));
      end
    end
  end

  // COVERAGE
  int command_stalls = 0;
  int ring_full_cycles = 0;
  int issue_waits = 0;

  always @(posedge clk) begin
    if (!core_in_reset && cmd_valid && !cmd_ready) command_stalls++;
    if (!core_in_reset && core_status[3]) issue_waits++;
    if (!half_in_reset && half_status[1]) ring_full_cycles++;
  end

  // The checks below reach into the SRAM models, which a netlist bench may
  // not, so only the smoke test defines LANE_BUFFER_ERRORS.
`ifdef LANE_BUFFER_ERRORS
  // LANE BUFFER ERRORS
  // One word is corrupted in a lane buffer's SRAM model after it is written and
  // before it is read. half_status[2] must rise on the first rising edge of the
  // half-rate clock after the SRAM reads the word, which is the edge at which the
  // word enters the output FIFO, and stay high until a half-rate reset.
  localparam int BUFFERS = LANES / 2;

  logic [BUFFERS-1:0]            buffer_write;     // a word of an enabled lane
  logic [BUFFERS-1:0]            buffer_read;
  logic [BUFFERS-1:0][7:0]       buffer_addr;
  logic [BUFFERS-1:0][WIDTH-1:0] buffer_data;

  int               inject_lane = -1;              // -1 while disarmed
  logic [WIDTH+1:0] inject_flip = '0;
  logic [7:0]       inject_addr = '0;
  bit               inject_written = 1'b0;
  bit               inject_done = 1'b0;
  bit               bad_word_read = 1'b0;
  int               edges_after_read = 0;
  bit               status_watch = 1'b0;

  for (genvar b = 0; b < BUFFERS; b++) begin : parity_watch
    assign buffer_write[b] = dut.u_result.buffer[b].u_buffer.ce_in && dut.u_result.buffer[b].u_buffer.we_in &&
                             dut.u_result.buffer[b].u_buffer.wd_in[WIDTH];
    assign buffer_read[b]  = dut.u_result.buffer[b].u_buffer.ce_in && !dut.u_result.buffer[b].u_buffer.we_in;
    assign buffer_addr[b]  = dut.u_result.buffer[b].u_buffer.addr_in;
    assign buffer_data[b]  = dut.u_result.buffer[b].u_buffer.wd_in[WIDTH-1:0];

    // The model writes at the rising edge, so the word is corrupted at the falling edge after it.
    always @(negedge dut.u_result.buffer[b].u_buffer.clk) begin
      if (inject_written && !inject_done && inject_lane / 2 == b) begin
        dut.u_result.buffer[b].u_buffer.mem[inject_addr] =
            dut.u_result.buffer[b].u_buffer.mem[inject_addr] ^ inject_flip;
        exp_data[(exp_tail - 1) % EXP_SIZE] ^= inject_flip[WIDTH-1:0];
        inject_done = 1'b1;
      end
    end
  end

  always @(posedge dut.u_result.buffer[0].u_buffer.clk) begin
    if (inject_lane >= 0) begin
      if (bad_word_read) edges_after_read++;
      if (!inject_written && buffer_write[inject_lane / 2]) begin
        if (buffer_addr[inject_lane / 2][0] != 1'(inject_lane % 2))
          fail($sformatf("lane %0d's word written at address %0d", inject_lane, buffer_addr[inject_lane / 2]));
        if (exp_tail - exp_head != 1)
          fail($sformatf("%0d result words in flight at the injection, expected 1", exp_tail - exp_head));
        if (buffer_data[inject_lane / 2] != exp_data[(exp_tail - 1) % EXP_SIZE])
          fail($sformatf("lane buffer word %08h written, expected %08h", buffer_data[inject_lane / 2],
                         exp_data[(exp_tail - 1) % EXP_SIZE]));
        inject_addr    = buffer_addr[inject_lane / 2];
        inject_written = 1'b1;
      end else if (inject_written && !bad_word_read && buffer_read[inject_lane / 2] &&
                   buffer_addr[inject_lane / 2] == inject_addr) begin
        if (!inject_done) fail("the lane buffer word was read before it was corrupted");
        bad_word_read = 1'b1;
      end
    end
  end

  always @(negedge dut.u_result.buffer[0].u_buffer.clk) begin
    if (status_watch && !bad_word_read && half_status[2])
      fail("half_status[2] is set before the bad word was read");
    if (status_watch && bad_word_read && half_status[2] != (edges_after_read >= 1))
      fail($sformatf("half_status[2] is %0d %0d rising edges after the bad word was read", half_status[2],
                     edges_after_read));
  end

  // FALLING-EDGE LAUNCH
  // In revision 2 the lane buffer inputs change only while the buffer clock is low.
  if (REVISION == 2) begin : falling_launch
    for (genvar b = 0; b < BUFFERS; b++) begin : buffer
      always @(dut.u_result.buffer[b].u_buffer.ce_in or dut.u_result.buffer[b].u_buffer.we_in or
               dut.u_result.buffer[b].u_buffer.addr_in or dut.u_result.buffer[b].u_buffer.wd_in) begin
        if (dut.u_result.buffer[b].u_buffer.clk)
          fail($sformatf("lane buffer %0d's inputs changed while its clock was high", b));
      end
    end
  end
`endif

  // RESETS
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(period_ns * 0.37);
    assert_core_reset(cycles);
  endtask

  // The pin falls at once, and cycles + 1 rising edges of clk see it low.
  task automatic assert_core_reset(input int cycles);
    int half_edges_before;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    #0.001;
    if (cmd_ready) fail("cmd_ready did not fall with the core reset");
    issued = 0;
    sends_at_core_reset = send_seq;

    // ACCs clear, commands still in flight may or may not have written the register
    // file, and results not yet taken by the half-rate domain may be lost.
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < ACCS; a++) acc_model[l][a] = '0;
    end
    for (int c = 0; c < RECENT && c < accepted; c++) begin
      if (writes_regfile(recent_op[c])) begin
        for (int l = 0; l < LANES; l++) begin
          if (recent_mask[c][l]) rf_known[l][recent_addr[c]] = 1'b0;
        end
      end
    end
    for (int i = exp_head; i < exp_tail; i++) begin
      if (exp_entry[i % EXP_SIZE] >= send_seq - DROPPABLE) exp_optional[i % EXP_SIZE] = 1'b1;
    end
    regenerate = 1'b1;
    half_edges_before = half_edges;

    repeat (cycles) @(posedge clk);
    if (half_edges - half_edges_before < cycles / 2 - 1) fail("the half-rate clock stopped during a core reset");
    release_core();
  endtask

  // A command is held on the port through the release, and must be accepted in
  // the first cycle after the synchronizer lets the core domain out of reset.
  task automatic release_core();
    force_valid = 1'b1;
    regenerate = 1'b1;
    @(posedge clk);
    #(period_ns * 0.41);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_edges_since = 0;
    core_release_pending = 1'b1;
    wait (!core_release_pending);
    force_valid = 1'b0;
  endtask

  task automatic half_reset(input int cycles);
    @(posedge clk_half_out);
    #(period_ns * 0.7);
    half_rst_n = 1'b0;
    half_in_reset = 1'b1;
    #0.001;
    if (res_valid) fail("res_valid did not fall with the half-rate reset");

    // Everything the half-rate domain holds is lost, and so is every entry that
    // reaches the crossing before it leaves reset. Only the last few sends can
    // still be in the command FIFO or the pipeline.
    while (exp_head < exp_tail && exp_entry[exp_head % EXP_SIZE] < send_seq - IN_FLIGHT) begin
      exp_head++;
      words_dropped++;
    end
    for (int i = exp_head; i < exp_tail; i++) exp_optional[i % EXP_SIZE] = 1'b1;
    half_drop_window = 1'b1;

    // In revision 2 the core sees the pin through a two-flop synchronizer and
    // then holds every SEND at the head, so a SEND accepted from the third core
    // edge on must arrive.
    if (REVISION == 2) begin
      fork
        begin
          repeat (3) @(posedge clk);
          half_drop_window = 1'b0;
        end
      join_none
    end

    repeat (cycles) @(posedge clk_half_out);
    release_half();
  endtask

  task automatic release_half();
    ready_hold = 1'b1;
    @(posedge clk_half_out);
    #(period_ns * 0.9);
    half_rst_n = 1'b1;
    half_in_reset = 1'b0;
    half_edges_since = 0;
    half_release_pending = 1'b1;
    wait (!half_release_pending);
    @(posedge clk);
    #(period_ns * 0.5);
    half_drop_window = 1'b0;
    repeat (20) @(posedge clk_half_out);
    ready_hold = 1'b0;
  endtask

  // PHASES
  task automatic run_traffic(input int cycles, input int valid, input int ready);
    valid_pct  = valid;
    ready_pct  = ready;
    traffic_on = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    int idle_cycles;
    int waited;
    traffic_on  = 1'b0;
    ready_pct   = 100;
    idle_cycles = 0;
    waited      = 0;
    while (idle_cycles < 16) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) fail("the unit did not become idle");
      if (!cmd_valid && core_status[0] && half_status[0]) idle_cycles++;
      else idle_cycles = 0;
    end
    for (int i = exp_head; i < exp_tail; i++) begin
      if (!exp_optional[i % EXP_SIZE])
        fail($sformatf("result %08h lane %0d tag %0d never arrived", exp_data[i % EXP_SIZE],
                       exp_lane[i % EXP_SIZE], exp_tag[i % EXP_SIZE]));
    end
    words_dropped += exp_tail - exp_head;
    exp_head = exp_tail;
    if (core_status[7:4] != 4'(issued))
      fail($sformatf("core_status[7:4] is %0d with the unit idle, %0d commands issued since the core reset",
                     core_status[7:4], issued));
  endtask

  task automatic read_back();
    logic [LANES-1:0] mask;
    script_length = 0;
    script_pos    = 0;
    for (int a = 0; a < ACCS; a++) begin
      script_op[script_length]   = OP_SENDA;
      script_mask[script_length] = '1;
      script_addr[script_length] = '0;
      script_acc[script_length]  = 3'(a);
      script_length++;
    end
    for (int w = 0; w < WORKING; w++) begin
      mask = '0;
      for (int l = 0; l < LANES; l++) mask[l] = rf_known[l][working[w]];
      if (mask != '0) begin
        script_op[script_length]   = OP_SENDR;
        script_mask[script_length] = mask;
        script_addr[script_length] = working[w];
        script_acc[script_length]  = '0;
        script_length++;
      end
    end
    wait (script_pos == script_length);
  endtask

  // Revision 2 only. A SENDA to every lane is offered in the middle of a long
  // half-rate reset. It must wait at the head of the command FIFO and its
  // words must arrive once the reset ends.
  task automatic send_during_half_reset();
    drain();
    fork
      half_reset(16);
      begin
        repeat (6) @(posedge clk);
        script_op[0]   = OP_SENDA;
        script_mask[0] = '1;
        script_addr[0] = '0;
        script_acc[0]  = 3'(random_word());
        script_length  = 1;
        script_pos     = 0;
        wait (script_pos == script_length);
        repeat (8) @(posedge clk);
        if (!half_in_reset) fail("the half-rate reset ended before the held SEND was checked");
        if (!core_status[3]) fail("no SEND waits at the head during a half-rate reset");
      end
    join
    drain();
    $display("SEND held through a half-rate reset and sent after it");
  endtask

  // CORE RESET AT AN IDLE CROSSING
  // Both crossing pointers stand at 5 with every word sent, and the core alone
  // is reset. The write pointer clears to 0, so a crossing register that took
  // the reset one edge later than the rest would let the result unit take
  // entry 1 again. No word may arrive twice, and half_status[2] must stay
  // low. In silicon the half-rate domain sees the core registers before their
  // shared edge and in simulation after it, so the hazard shows at the other
  // phase here, and both phases are run.
  bit clean_status_watch = 1'b0;

  always @(posedge clk_half_out) begin
    if (clean_status_watch && half_status[2]) fail("half_status[2] is set around a core reset with clean data");
  end

  task automatic core_reset_idle_crossing(input bit half_edge);
    int    sends;
    string phase;
    phase = half_edge ? "with" : "without";
    drain();
    clean_status_watch = 1'b1;

    // One-lane SENDAs up to write pointer 5, at least five of them
    sends = 5 + (8 - (send_seq - sends_at_core_reset) % 8) % 8;
    for (int s = 0; s < sends; s++) begin
      script_op[s]   = OP_SENDA;
      script_mask[s] = LANES'(1);
      script_addr[s] = '0;
      script_acc[s]  = 3'(s);
    end
    script_length = sends;
    script_pos    = 0;
    wait (script_pos == script_length);
    drain();
`ifdef LANE_BUFFER_ERRORS
    // A netlist bench cannot name the pointers, so only the smoke test checks them.
    if (dut.xfer_wr_ptr_dt_q != 3'd5 || dut.u_result.xfer_rd_ptr_dt_q != 3'd5)
      fail($sformatf("crossing pointers %0d and %0d before the core reset, expected 5", dut.xfer_wr_ptr_dt_q,
                     dut.u_result.xfer_rd_ptr_dt_q));
`endif

    // The pin falls late in a cycle. With the half-rate clock high, the next
    // rising edge of clk is not one of its rising edges.
    do begin
      @(posedge clk);
      #(period_ns * 0.8);
    end while (clk_half_out == half_edge);
    assert_core_reset(3);
    drain();
    clean_status_watch = 1'b0;
    $display("core reset at an idle crossing, first seen at a core edge %s a half-rate edge: %0d words before it, none again after it",
             phase, sends);
  endtask

`ifdef LANE_BUFFER_ERRORS
  // A SENDA from one lane while the unit is idle, so that its word is the only
  // one in flight. The word is sent as stored, flipped bits included. A clean
  // word from the next lane follows, and a half-rate reset clears the flag.
  task automatic lane_buffer_error(input logic [WIDTH+1:0] flip, input string what);
    int lane;
    lane             = random_below(LANES);
    script_op[0]     = OP_SENDA;
    script_mask[0]   = LANES'(1) << lane;
    script_addr[0]   = '0;
    script_acc[0]    = 3'(random_word());
    script_op[1]     = OP_SENDA;
    script_mask[1]   = LANES'(1) << ((lane + 1) % LANES);
    script_addr[1]   = '0;
    script_acc[1]    = 3'(random_word());
    inject_flip      = flip;
    inject_written   = 1'b0;
    inject_done      = 1'b0;
    bad_word_read    = 1'b0;
    edges_after_read = 0;
    inject_lane      = lane;
    status_watch     = 1'b1;
    script_length    = 1;
    script_pos       = 0;
    wait (script_pos == script_length);
    drain();
    if (!bad_word_read) fail("the corrupted lane buffer word was never read");

    script_length = 2;
    wait (script_pos == script_length);
    drain();
    status_watch = 1'b0;
    inject_lane  = -1;
    half_reset(2);
    if (half_status[2]) fail("half_status[2] was not cleared by the half-rate reset");
    $display("lane buffer error: %s flipped in buffer %0d word %0d (lane %0d), half_status[2] set on the first edge after the read",
             what, lane / 2, inject_addr, lane);
  endtask
`endif

  // MAIN SEQUENCE
  initial begin
    int seed;
    int data_bit;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng_state = rng_state ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == '0) rng_state = 32'h1;

    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 256; a++) rf_known[l][a] = 1'b0;
      for (int a = 0; a < ACCS; a++) acc_model[l][a] = '0;
    end
    working[0] = 8'd0;
    working[1] = 8'd255;
    for (int w = 2; w < WORKING; w++) working[w] = 8'(random_word());

    // Power-up with both resets asserted, released one after the other. The
    // half-rate clock runs only once the core domain is out of reset. The resets
    // fall after time zero so that the synchronizers see an edge.
    #(period_ns * 0.1);
    core_rst_n = 1'b0;
    half_rst_n = 1'b0;
    repeat (6) @(posedge clk);
    if (seed % 2 == 0) begin
      release_core();
      release_half();
    end else begin
      #(period_ns * 0.3);
      half_rst_n = 1'b1;
      half_in_reset = 1'b0;
      repeat (3) @(posedge clk);
      release_core();
      repeat (6) @(posedge clk);
      #(period_ns * 0.5);
      half_drop_window = 1'b0;
    end
    #(period_ns * 0.5);

    run_traffic(4000 + random_below(1000), 85, 90);
    core_reset(3 + random_below(8));
    run_traffic(2000, 80, 70);
    half_reset(2 + random_below(6));
    run_traffic(4000, 85, 12);
    core_reset(2 + random_below(3));
    run_traffic(6000, 50, 95);
    half_reset(1);
    run_traffic(3000, 70, 90);
    drain();
    read_back();
    drain();
    if (half_status[2]) fail("the result unit flagged a lane buffer parity error");
    if (REVISION == 2) send_during_half_reset();
    core_reset_idle_crossing(1'b0);
    core_reset_idle_crossing(1'b1);

`ifdef LANE_BUFFER_ERRORS
    // A single flipped bit breaks the parity. The enable bit flipped with the
    // parity bit keeps the parity, and the enable check must catch it.
    data_bit = random_below(WIDTH);
    lane_buffer_error((WIDTH + 2)'(1) << data_bit, $sformatf("data bit %0d", data_bit));
    lane_buffer_error((WIDTH + 2)'(3) << WIDTH, "enable and parity bits");
`endif

    if (command_stalls == 0) fail("the command port never pushed back");
    if (ring_full_cycles == 0) fail("the lane buffers never filled");
    if (issue_waits == 0) fail("the command FIFO head never waited");
    $display("commands %0d, result words %0d, dropped around resets %0d", accepted, words_out, words_dropped);
    $display("command stalls %0d, lane buffers full %0d, issue waits %0d", command_stalls, ring_full_cycles,
             issue_waits);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
