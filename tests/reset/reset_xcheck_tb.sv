// Reset X-check testbench

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLOCK_PERIOD = 0.943ns;
  localparam int QUIET_AFTER_RELEASE = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int FIRST_BLOCKS = 5;
  localparam int GAP_CYCLES = 200;
  localparam int STRIP_BLOCKS = 360;
  localparam int BEATS_PER_STRIP = 320;
  localparam int DRAIN_CYCLES = 600;
  localparam int WAIT_LIMIT = 2000;
  localparam int REPORT_LIMIT = 10;
  localparam logic [63:0] SHAPE_WORD = 64'he4e4_9c9c_5a5a_0f0f;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  int reset_cycles;
  int edge_count;
  int reset_edge;
  int release_edge;
  int checked_cycles;
  int unknown_errors;
  int quiet_errors;
  int output_beats;
  int block_count;
  bit checking;

  celadon_fmt dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = !clk;
  end

  // Count output transfers
  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      output_beats++;
    end
  end

  // Report an unknown control output
  // Test with a reduction XOR, because $isunknown on a concatenation was seen
  // to give wrong answers in Icarus.
  task automatic check_known(string name, logic unknown);
    if (unknown) begin
      unknown_errors++;
      if (unknown_errors <= REPORT_LIMIT) begin
        $display("cycle after edge %0d: %s is unknown", edge_count, name);
      end
    end
  endtask

  // Check the control outputs in the middle of a cycle
  task automatic check_outputs();
    checked_cycles++;
    check_known("s_axis_tready", (^s_axis_tready) === 1'bx);
    check_known("m_axis_tvalid", (^m_axis_tvalid) === 1'bx);
    check_known("m_axis_tlast", (^m_axis_tlast) === 1'bx);
    check_known("m_axis_tuser", (^m_axis_tuser) === 1'bx);

    // Expect both handshakes low until the reset has left every unit
    if (edge_count < release_edge + QUIET_AFTER_RELEASE) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        quiet_errors++;
        if (quiet_errors <= REPORT_LIMIT) begin
          $display("cycle after edge %0d: s_axis_tready %b and m_axis_tvalid %b during reset", edge_count,
            s_axis_tready, m_axis_tvalid);
        end
      end
    end else if (edge_count == release_edge + QUIET_AFTER_RELEASE && s_axis_tready !== 1'b1) begin
      quiet_errors++;
      $display("cycle after edge %0d: s_axis_tready is %b, expected high", edge_count, s_axis_tready);
    end
  endtask

  // Move to the middle of the next cycle
  task automatic step();
    @(negedge clk);
    edge_count++;
    if (checking) begin
      check_outputs();
    end
  endtask

  // Offer one input beat until it is accepted
  task automatic send_beat(logic command, logic [127:0] data);
    int waited;
    logic accepted;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = command;
    s_axis_tdata = data;
    waited = 0;
    do begin
      accepted = (s_axis_tready === 1'b1);
      step();
      waited++;
      if (waited > WAIT_LIMIT) begin
        $display("RESET XCHECK FAIL: an input beat waited %0d cycles", waited);
        $finish;
      end
    end while (!accepted);
    s_axis_tvalid = 1'b0;
  endtask

  // Make a block of mode 0 or mode 1 with shape 0
  function automatic logic [127:0] make_block(int number);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (number % 2 == 0) begin
      data[1:0] = 2'b00;
      data[32:22] = '0;
    end else begin
      data[1:0] = 2'b10;
      data[7:2] = 6'd0;
      data[65:48] = '0;
    end
    return data;
  endfunction

  // Make a load of shape 0 into one plane of the shadow table
  function automatic logic [127:0] make_load(logic plane);
    logic [127:0] data;
    data = '0;
    data[3:0] = 4'd2;
    data[8] = plane;
    data[127:64] = SHAPE_WORD;
    return data;
  endfunction

  task automatic send_blocks(int count);
    repeat (count) begin
      send_beat(1'b0, make_block(block_count));
      block_count++;
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || reset_cycles < 1) begin
      reset_cycles = 1;
    end

    // Drive every input, and leave the state as the simulator starts it
    rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    edge_count = 0;
    checking = 1'b0;
    checked_cycles = 0;
    unknown_errors = 0;
    quiet_errors = 0;
    output_beats = 0;
    block_count = 0;

    // Hold rst_n low from the first edge for the given number of edges
    $display("reset x-check: rst_n low for %0d cycle(s) from an unknown state", reset_cycles);
    $fflush();
    reset_edge = 1;
    release_edge = reset_edge + reset_cycles;
    checking = 1'b1;
    repeat (reset_cycles) step();
    rst_n = 1'b1;

    // Hold the inputs idle
    repeat (IDLE_CYCLES) step();
    $display("reset x-check: %0d cycles checked after edge %0d, idle inputs", checked_cycles, reset_edge);
    $fflush();

    // Load the shapes, swap them in and offer a few blocks
    send_beat(1'b1, 128'h1);
    send_beat(1'b1, make_load(1'b0));
    send_beat(1'b1, make_load(1'b1));
    send_beat(1'b1, 128'h3);
    send_blocks(FIRST_BLOCKS);
    repeat (GAP_CYCLES) step();
    $display("reset x-check: %0d cycles checked, 4 commands and %0d blocks offered", checked_cycles, block_count);
    $fflush();

    // Complete the strip and let it drain
    send_blocks(STRIP_BLOCKS - FIRST_BLOCKS);
    repeat (DRAIN_CYCLES) step();
    $display("reset x-check: %0d cycles checked, %0d blocks in, %0d beats out", checked_cycles, block_count,
      output_beats);
    $fflush();

    if (output_beats != BEATS_PER_STRIP) begin
      $display("reset x-check: expected %0d output beats", BEATS_PER_STRIP);
    end
    if (unknown_errors == 0 && quiet_errors == 0 && output_beats == BEATS_PER_STRIP) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d unknown outputs, %0d errors in the reset window", unknown_errors,
        quiet_errors);
    end
    $finish;
  end

endmodule
