// Celadon-FMT testbench

module celadon_fmt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fmt_pkg::LANES;

  localparam int CASE_MIXED = 0;
  localparam int CASE_CONFIG = 1;
  localparam int CASE_KEEP_LOAD = 2;
  localparam int CASE_KEEP_PLAY = 3;
  localparam int CASES = 4;
  localparam int INPUT_DEPTH = 8192;
  localparam int OUTPUT_DEPTH = 4096;
  localparam int STRIP_DEPTH = 8;
  localparam int SEGMENT_DEPTH = 10;
  localparam int GAP_DEPTH = 4;
  localparam int BEATS_PER_LINE = 40;
  localparam int BEATS_PER_STRIP = 320;
  localparam int TURNAROUND_LIMIT = 14;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 40000;
  localparam int FINAL_IDLE = 64;
  localparam int ERROR_LIMIT = 20;
  localparam int NEVER = 1 << 30;
  localparam int SCAN_PERIOD_PS = 5000;
  localparam int SCAN_WINDOW_PS = 1000;
  localparam int SCAN_CYCLES = 640;
  localparam int SCAN_RESET_CYCLES = 6;

  // Ports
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

  // Vectors from the reference model
  logic [131:0] input_memory [0:INPUT_DEPTH-1];
  logic [515:0] output_memory [0:OUTPUT_DEPTH-1];
  logic [15:0]  params_memory [0:STRIP_DEPTH+1];
  int           case_input_base [0:CASES-1];
  int           case_input_count [0:CASES-1];
  int           case_output_base [0:CASES-1];
  int           case_strips [0:CASES-1];
  int           case_last_block [0:CASES-1][0:STRIP_DEPTH-1];
  string        case_name [0:CASES-1];

  // Run settings
  string        test_name;
  int           seed;
  real          period_ns;
  int           high_ps;
  int           low_ps;
  int unsigned  random_state;
  int           errors;

  // Segments: each one plays a case from reset
  int           segment_count;
  int           segment_case [0:SEGMENT_DEPTH-1];
  int           segment_reset_offset [0:SEGMENT_DEPTH-1];
  int           segment_reset_length [0:SEGMENT_DEPTH-1];
  int           segment_idle_reset [0:SEGMENT_DEPTH-1];
  int           segment_marker_beat [0:SEGMENT_DEPTH-1];
  int           segment_marker_cycles [0:SEGMENT_DEPTH-1];

  // Segment state
  int           segment;
  int           segment_start_edge;
  int           input_index;
  int           output_index;
  int           input_total;
  int           output_total;
  int           strip_total;
  int           strip_last_edge [0:STRIP_DEPTH-1];
  int           previous_output_edge;
  int           done_edge;
  bit           dma_stalled;
  bit           unexpected_seen;
  bit           segment_done;

  // Reset state
  bit           rst_n_level;
  int           reset_remaining;
  int           reset_assert_edge;
  int           reset_release_edge;
  int           pending_reset_edge;
  int           pending_reset_length;
  bit           pending_switch;
  int           marker_reset_edge;

  // Output hold state
  bit           hold_valid;
  bit           hold_taken;
  logic [515:0] hold_beat;

  // Policies
  int           gap_count;
  int           gap_after [0:GAP_DEPTH-1];
  int           gap_cycles [0:GAP_DEPTH-1];
  int           gap_until_edge;
  int           idle_start_edge;
  int           idle_end_edge;
  realtime      idle_start_time;
  realtime      idle_end_time;
  int           stall_after_beats;
  int           stall_cycles;
  int           stall_until_edge;
  bit           stall_done;
  bit           stall_ready_fell;
  int           input_percent;
  int           output_percent;
  int           phase_until_edge;

  // Measurements
  int           edge_count;
  realtime      edge_time;
  int           last_progress_edge;
  int           blocks_accepted;
  int           first_block_edge;
  int           last_block_edge;
  realtime      first_block_time;
  realtime      last_block_time;
  int           turnaround_max;
  int           turnaround_count;
  int           strips_seen;
  bit           finished;

  // Scan shift state
  bit           scan_watch;
  int           scan_changes;
  logic [532:0] scan_ports;
  logic [532:0] scan_ports_before;

  // Clocks
  initial begin
    clk = 1'b0;
    scan_clk = 1'b0;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    high_ps = $rtoi(period_ns * 500.0 + 0.5);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    // Hold clk low and run scan_clk alone in the scan run
    if ($test$plusargs("test=scan")) begin
      forever begin
        #(SCAN_PERIOD_PS / 2 * 1ps);
        scan_clk = 1'b1;
        #(SCAN_PERIOD_PS / 2 * 1ps);
        scan_clk = 1'b0;
      end
    end
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    edge_time <= $realtime;
  end

  // Failure report
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR edge %0d segment %0d: %s", edge_count, segment, message);
    end
  endtask

  // Generator
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Read one case
  task automatic load_case(input int number, input string name, input int input_base, input int output_base);
    string folder;
    int input_last;
    int output_last;
    folder = {"tests/cases/", name};
    case_name[number] = name;
    for (int k = 0; k < STRIP_DEPTH + 2; k++) begin
      params_memory[k] = '0;
    end
    $readmemh({folder, "/params.hex"}, params_memory);
    case_input_base[number] = input_base;
    case_output_base[number] = output_base;
    case_input_count[number] = int'(params_memory[0]);
    case_strips[number] = int'(params_memory[1]);
    if (case_input_count[number] == 0 || input_base + case_input_count[number] > INPUT_DEPTH ||
        case_strips[number] == 0 || case_strips[number] > STRIP_DEPTH ||
        output_base + BEATS_PER_STRIP * case_strips[number] > OUTPUT_DEPTH) begin
      fail({"bad parameters in ", folder});
      return;
    end
    for (int k = 0; k < case_strips[number]; k++) begin
      case_last_block[number][k] = int'(params_memory[2 + k]);
    end

    // Mark both ends so that a short or missing file shows
    input_last = input_base + case_input_count[number] - 1;
    output_last = output_base + BEATS_PER_STRIP * case_strips[number] - 1;
    input_memory[input_base] = '1;
    input_memory[input_last] = '1;
    output_memory[output_base] = '1;
    output_memory[output_last] = '1;
    $readmemh({folder, "/input.hex"}, input_memory, input_base, input_last);
    $readmemh({folder, "/output.hex"}, output_memory, output_base, output_last);
    if (input_memory[input_base][131:129] != 0 || input_memory[input_last][131:129] != 0 ||
        output_memory[output_base][515] != 0 || output_memory[output_last][515] != 0) begin
      fail({"short or missing vector files in ", folder});
    end
    $display("case %s: %0d input beats, %0d strips", name, case_input_count[number], case_strips[number]);
  endtask

  // Derive two cases from mixed for the table retention check
  // keep-load ends with an inverted copy of a shape that mixed reads, loaded into table A while table B is
  // active. keep-play swaps and plays the blocks of mixed without loading, so after a reset it must decode
  // from the table B that keep-load left, and a stray write of that load into table B in reset shows.
  task automatic build_keep_cases(input int input_base);
    int mixed_base;
    int mixed_count;
    int swap_index;
    int block_index;
    int block_number;
    int load_index;
    logic [127:0] data;
    logic [6:0] address;
    logic [127:0] load;
    mixed_base = case_input_base[CASE_MIXED];
    mixed_count = case_input_count[CASE_MIXED];

    // Find the swap of mixed
    swap_index = -1;
    for (int k = 0; k < mixed_count && swap_index < 0; k++) begin
      if (input_memory[mixed_base + k][128] && input_memory[mixed_base + k][3:0] == 4'd3) begin
        swap_index = k;
      end
    end

    // Find the first block after it that reads a shape
    block_index = -1;
    block_number = 0;
    address = '0;
    for (int k = swap_index + 1; k < mixed_count && swap_index >= 0 && block_index < 0; k++) begin
      data = input_memory[mixed_base + k][127:0];
      if (!input_memory[mixed_base + k][128]) begin
        if (data[1:0] != 2'b00) begin
          block_index = k;
          address = {block_number >= 240, data[0] ? data[6:1] : data[7:2]};
        end
        block_number = (block_number + 1) % 360;
      end
    end

    // Find the last load of that address before the swap
    load_index = -1;
    for (int k = 0; k < swap_index; k++) begin
      data = input_memory[mixed_base + k][127:0];
      if (input_memory[mixed_base + k][128] && data[3:0] == 4'd2 && {data[8], data[21:16]} == address) begin
        load_index = k;
      end
    end
    if (swap_index < 0 || block_index < 0 || load_index < 0) begin
      fail("case mixed has no swap, no shaped block after it, or no load of that block's shape");
      return;
    end

    // Write keep-load
    case_name[CASE_KEEP_LOAD] = "keep-load";
    case_input_base[CASE_KEEP_LOAD] = input_base;
    case_input_count[CASE_KEEP_LOAD] = swap_index + 2;
    case_output_base[CASE_KEEP_LOAD] = 0;
    case_strips[CASE_KEEP_LOAD] = 0;
    for (int k = 0; k <= swap_index; k++) begin
      input_memory[input_base + k] = input_memory[mixed_base + k];
    end
    load = '0;
    load[3:0] = 4'd2;
    load[8] = address[6];
    load[21:16] = address[5:0];
    load[127:64] = ~input_memory[mixed_base + load_index][127:64];
    input_memory[input_base + swap_index + 1] = {3'b000, 1'b1, load};

    // Write keep-play
    case_name[CASE_KEEP_PLAY] = "keep-play";
    case_input_base[CASE_KEEP_PLAY] = input_base + swap_index + 2;
    case_input_count[CASE_KEEP_PLAY] = mixed_count - swap_index;
    case_output_base[CASE_KEEP_PLAY] = case_output_base[CASE_MIXED];
    case_strips[CASE_KEEP_PLAY] = case_strips[CASE_MIXED];
    for (int k = 0; k < case_strips[CASE_MIXED]; k++) begin
      case_last_block[CASE_KEEP_PLAY][k] = case_last_block[CASE_MIXED][k] - swap_index;
    end
    input_memory[case_input_base[CASE_KEEP_PLAY]] = {3'b000, 1'b1, 128'd3};
    for (int k = 1; k < case_input_count[CASE_KEEP_PLAY]; k++) begin
      input_memory[case_input_base[CASE_KEEP_PLAY] + k] = input_memory[mixed_base + swap_index + k];
    end
    $display("cases keep-load and keep-play: shape %0d of plane %0d inverted in table A, read by beat %0d",
             address[5:0], address[6], block_index - swap_index);
  endtask

  // Plan the run
  task automatic plan_segment(input int number, input int case_number, input int reset_offset,
                              input int reset_length, input int idle_reset);
    segment_case[number] = case_number;
    segment_reset_offset[number] = reset_offset;
    segment_reset_length[number] = reset_length;
    segment_idle_reset[number] = idle_reset;
    segment_marker_beat[number] = -1;
    segment_marker_cycles[number] = 0;
  endtask

  task automatic plan_marker_hold(input int number, input int beat, input int cycles);
    segment_marker_beat[number] = beat;
    segment_marker_cycles[number] = cycles;
  endtask

  task automatic plan_run();
    segment_count = 1;
    plan_segment(0, CASE_MIXED, -1, 0, -1);
    if (test_name == "workload") begin
    end else if (test_name == "config") begin
      plan_segment(0, CASE_CONFIG, -1, 0, -1);
    end else if (test_name == "bursts") begin

      // Gaps after the swap, after strip 0, inside strip 1 and after strip 1
      gap_count = 4;
      gap_after[0] = case_last_block[CASE_MIXED][0] - 360;
      gap_cycles[0] = 300;
      gap_after[1] = case_last_block[CASE_MIXED][0];
      gap_cycles[1] = 500;
      gap_after[2] = case_last_block[CASE_MIXED][1] - 150;
      gap_cycles[2] = 40;
      gap_after[3] = case_last_block[CASE_MIXED][1];
      gap_cycles[3] = 1600;
    end else if (test_name == "stall") begin
      stall_after_beats = 20;
      stall_cycles = 1200;
    end else if (test_name == "backpressure") begin
      plan_segment(0, (seed % 2 == 1) ? CASE_MIXED : CASE_CONFIG, -1, 0, -1);
    end else if (test_name == "scan") begin
    end else if (test_name == "reset") begin

      // Mid-traffic resets, a reset while idle, and one on the first acceptance
      segment_count = 9;
      plan_segment(0, CASE_MIXED, pick(300, 1300), 1, -1);
      plan_segment(1, CASE_CONFIG, pick(1150, 1900), pick(1, 4), -1);
      plan_segment(2, CASE_MIXED, -1, 1, pick(20, 80));
      plan_segment(3, CASE_CONFIG, 1, pick(1, 3), -1);

      // Hold an end-of-line beat, then a start-of-strip beat, and assert rst_n during the hold, because
      // m_axis_tuser and m_axis_tlast must fall in reset even while such a beat is still waiting.
      plan_segment(4, CASE_MIXED, -1, pick(1, 3), -1);
      plan_marker_hold(4, BEATS_PER_LINE * pick(0, 7) + BEATS_PER_LINE - 1, pick(0, 3));
      plan_segment(5, CASE_MIXED, -1, pick(1, 3), -1);
      plan_marker_hold(5, BEATS_PER_STRIP * pick(0, 1), pick(0, 3));

      // Keep the tables across a reset with a load left in the input register. The reset lasts two cycles
      // or more, because only then is the front end clocked in reset after table A has become active.
      plan_segment(6, CASE_KEEP_LOAD, -1, pick(2, 4), pick(20, 80));
      plan_segment(7, CASE_KEEP_PLAY, -1, 1, pick(20, 80));
      plan_segment(8, pick(0, 1), -1, 0, -1);
    end else begin
      fail({"unknown test ", test_name});
    end
  endtask

  // Segment start
  task automatic start_segment(input int number);
    int case_number;
    segment = number;
    case_number = segment_case[number];
    input_index = 0;
    output_index = 0;
    input_total = case_input_count[case_number];
    strip_total = case_strips[case_number];
    output_total = BEATS_PER_STRIP * strip_total;
    for (int k = 0; k < STRIP_DEPTH; k++) begin
      strip_last_edge[k] = -1;
    end
    previous_output_edge = -1;
    done_edge = -1;
    dma_stalled = 1'b0;
    unexpected_seen = 1'b0;
    segment_done = 1'b0;
    gap_until_edge = -1;
    marker_reset_edge = -1;
    $display("segment %0d: case %s offered from edge %0d", number, case_name[case_number], edge_count + 2);
  endtask

  // Reset window at the ports
  function automatic bit in_quiet(input int edge_number);
    return edge_number >= reset_assert_edge && edge_number <= reset_release_edge + 2;
  endfunction

  task automatic check_reset_window(input int edge_number, input bit ready_now, input bit valid_now,
                                    input logic [515:0] beat_now);
    if (in_quiet(edge_number)) begin
      if (ready_now) begin
        fail($sformatf("s_axis_tready high in reset (first low sample at edge %0d, release at edge %0d)",
                       reset_assert_edge, reset_release_edge));
      end
      if (valid_now) begin
        fail($sformatf("m_axis_tvalid high in reset (first low sample at edge %0d, release at edge %0d)",
                       reset_assert_edge, reset_release_edge));
      end
      if (beat_now[513:512] !== 2'b00) begin
        fail($sformatf("m_axis_tuser %b in reset (first low sample at edge %0d, release at edge %0d)",
                       beat_now[513:512], reset_assert_edge, reset_release_edge));
      end
      if (beat_now[514] !== 1'b0) begin
        fail($sformatf("m_axis_tlast %b in reset (first low sample at edge %0d, release at edge %0d)",
                       beat_now[514], reset_assert_edge, reset_release_edge));
      end
    end else if (edge_number == reset_release_edge + 3 && !ready_now) begin
      fail("s_axis_tready low in the cycle after the third edge past reset release");
    end else if (!dma_stalled && !ready_now) begin
      fail("s_axis_tready low while the output keeps up");
    end
  endtask

  // Output rules
  task automatic check_output(input int edge_number, input bit valid_now, input logic [515:0] beat_now);
    int strip;
    if (hold_valid && !hold_taken && rst_n_level) begin
      if (!valid_now) begin
        fail("m_axis_tvalid fell without a transfer");
      end else if (beat_now !== hold_beat) begin
        fail("m_axis_tdata, m_axis_tuser or m_axis_tlast changed without a transfer");
      end
    end
    if (valid_now && !in_quiet(edge_number)) begin
      if (output_index >= output_total) begin
        if (!unexpected_seen) begin
          fail($sformatf("beat offered after all %0d expected beats", output_total));
        end
        unexpected_seen = 1'b1;
      end else begin
        strip = output_index / BEATS_PER_STRIP;
        if (strip_last_edge[strip] < 0) begin
          fail($sformatf("beat %0d offered before the last block of strip %0d was accepted",
                         output_index, strip));
        end
      end
    end
  endtask

  task automatic compare_beat(input logic [515:0] beat_now);
    logic [515:0] expected;
    int strip;
    int line;
    int column;
    int word;
    strip = output_index / BEATS_PER_STRIP;
    line = (output_index % BEATS_PER_STRIP) / BEATS_PER_LINE;
    column = output_index % BEATS_PER_LINE;
    expected = output_memory[case_output_base[segment_case[segment]] + output_index];
    if (beat_now !== expected) begin
      fail($sformatf("beat %0d (strip %0d line %0d beat %0d) differs", output_index, strip, line, column));
      if (errors <= ERROR_LIMIT) begin
        $display("  expected tuser %b tlast %b, seen tuser %b tlast %b", expected[513:512], expected[514],
                 beat_now[513:512], beat_now[514]);
        for (word = 0; word < 16; word++) begin
          if (beat_now[32*word +: 32] !== expected[32*word +: 32]) begin
            $display("  group %0d word %0d: expected %08h seen %08h", word / 4, word % 4,
                     expected[32*word +: 32], beat_now[32*word +: 32]);
          end
        end
      end
    end
  endtask

  task automatic take_output(input int edge_number, input logic [515:0] beat_now);
    int strip;
    int turnaround;
    string note;
    if (output_index >= output_total) begin
      return;
    end
    compare_beat(beat_now);
    strip = output_index / BEATS_PER_STRIP;
    if (output_index % BEATS_PER_STRIP == 0) begin
      turnaround = edge_number - strip_last_edge[strip];
      strips_seen = strips_seen + 1;
      if (!dma_stalled) begin
        turnaround_count = turnaround_count + 1;
        if (turnaround > turnaround_max) begin
          turnaround_max = turnaround;
        end
        if (turnaround > TURNAROUND_LIMIT) begin
          fail($sformatf("strip %0d turnaround %0d cycles, limit %0d", strip, turnaround, TURNAROUND_LIMIT));
        end
      end
      note = "";
      if (dma_stalled) begin
        note = ", not checked after a DMA stall";
      end
      $display("strip %0d: last block at edge %0d, first beat at edge %0d, turnaround %0d%s", strip,
               strip_last_edge[strip], edge_number, turnaround, note);
    end else if (!dma_stalled && edge_number != previous_output_edge + 1) begin
      fail($sformatf("gap of %0d cycles before beat %0d while the DMA does not stall",
                     edge_number - previous_output_edge - 1, output_index));
    end
    previous_output_edge = edge_number;
    output_index = output_index + 1;
    last_progress_edge = edge_number;
  endtask

  task automatic take_input(input int edge_number);
    int case_number;
    case_number = segment_case[segment];
    if (!input_memory[case_input_base[case_number] + input_index][128]) begin
      blocks_accepted = blocks_accepted + 1;
      if (first_block_edge < 0) begin
        first_block_edge = edge_number;
        first_block_time = edge_time + period_ns * 1ns;
      end
      last_block_edge = edge_number;
      last_block_time = edge_time + period_ns * 1ns;
    end
    for (int k = 0; k < strip_total; k++) begin
      if (case_last_block[case_number][k] == input_index) begin
        strip_last_edge[k] = edge_number;
      end
    end
    for (int k = 0; k < gap_count; k++) begin
      if (gap_after[k] == input_index) begin
        gap_until_edge = edge_number + gap_cycles[k];
        if (k == gap_count - 1) begin
          idle_start_edge = edge_number + 400;
          idle_end_edge = idle_start_edge + 1000;
        end
      end
    end
    input_index = input_index + 1;
    last_progress_edge = edge_number;
  endtask

  // Drive choices for the next edge
  task automatic choose_marker_hold(input int edge_number, input bit valid_now, input logic [515:0] beat_now);
    logic [515:0] expected;
    if (segment_marker_beat[segment] < 0 || marker_reset_edge >= 0 || !valid_now ||
        output_index != segment_marker_beat[segment]) begin
      return;
    end

    // Check that the held beat carries the markers it should
    expected = output_memory[case_output_base[segment_case[segment]] + output_index];
    if (expected[514:512] == 3'b000) begin
      fail($sformatf("beat %0d chosen for the reset hold has no marker", output_index));
    end
    if (beat_now[514:512] !== expected[514:512]) begin
      fail($sformatf("beat %0d held for the reset shows tuser %b tlast %b, expected tuser %b tlast %b",
                     output_index, beat_now[513:512], beat_now[514], expected[513:512], expected[514]));
    end

    // Hold the beat and assert rst_n while it waits
    marker_reset_edge = edge_number + 1 + segment_marker_cycles[segment];
    pending_reset_edge = marker_reset_edge;
    pending_reset_length = segment_reset_length[segment];
    $display("DMA holds beat %0d (tuser %b, tlast %b) from edge %0d, rst_n low from edge %0d for %0d cycles",
             output_index, beat_now[513:512], beat_now[514], edge_number + 1, marker_reset_edge,
             pending_reset_length);
  endtask

  function automatic bit choose_output_ready(input int edge_number);
    if (marker_reset_edge >= 0) begin
      return 1'b0;
    end
    if (test_name == "stall") begin
      if (!stall_done && stall_until_edge < 0 && output_index >= stall_after_beats) begin
        stall_until_edge = edge_number + stall_cycles;
        $display("DMA stall from edge %0d to edge %0d", edge_number + 1, stall_until_edge);
      end
      if (stall_until_edge >= 0 && edge_number < stall_until_edge) begin
        return 1'b0;
      end
      return 1'b1;
    end
    if (test_name == "backpressure") begin
      return chance(output_percent);
    end
    return 1'b1;
  endfunction

  function automatic bit choose_input_valid(input int edge_number);
    if (input_index >= input_total || edge_number < gap_until_edge) begin
      return 1'b0;
    end
    if (test_name == "backpressure") begin
      return chance(input_percent);
    end
    return 1'b1;
  endfunction

  task automatic choose_phase(input int edge_number);
    int input_choice;
    int output_choice;
    if (test_name != "backpressure" || edge_number < phase_until_edge) begin
      return;
    end
    input_choice = pick(0, 3);
    output_choice = pick(0, 4);
    input_percent = input_choice == 0 ? 100 : input_choice == 1 ? 90 : input_choice == 2 ? 60 : 25;
    output_percent = output_choice == 0 ? 100 : output_choice == 1 ? 80 : output_choice == 2 ? 50 :
                     output_choice == 3 ? 20 : 0;
    phase_until_edge = edge_number + pick(16, 128);
  endtask

  function automatic bit choose_reset(input int edge_number);
    if (reset_remaining > 0) begin
      reset_remaining = reset_remaining - 1;
      return 1'b0;
    end
    if (edge_number + 1 == pending_reset_edge) begin
      reset_remaining = pending_reset_length - 1;
      pending_reset_edge = -1;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string taken(input bit transfer);
    string result;
    result = "not taken";
    if (transfer) begin
      result = "taken";
    end
    return result;
  endfunction

  // One clock cycle, between two rising edges
  task automatic cycle_step();
    int edge_number;
    bit ready_now;
    bit valid_now;
    logic [515:0] beat_now;
    bit next_rst_n;
    bit next_ready;
    bit next_valid;
    logic [131:0] next_beat;
    edge_number = edge_count;
    ready_now = s_axis_tready;
    valid_now = m_axis_tvalid;
    beat_now = {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // Check what the ports show after this edge
    check_reset_window(edge_number, ready_now, valid_now, beat_now);
    check_output(edge_number, valid_now, beat_now);
    if (edge_number >= idle_start_edge && edge_number <= idle_end_edge) begin
      if (edge_number == idle_start_edge) begin
        idle_start_time = edge_time;
        if (output_index != 2 * BEATS_PER_STRIP) begin
          fail($sformatf("idle window opens with %0d beats sent, not %0d", output_index,
                         2 * BEATS_PER_STRIP));
        end
      end
      if (edge_number == idle_end_edge) begin
        idle_end_time = edge_time;
      end
      if (valid_now) begin
        fail("m_axis_tvalid high in the idle window");
      end
    end

    // Choose the drives for the next edge
    choose_phase(edge_number);
    choose_marker_hold(edge_number, valid_now, beat_now);
    next_rst_n = choose_reset(edge_number);
    next_ready = choose_output_ready(edge_number);
    next_valid = choose_input_valid(edge_number);
    if (next_valid) begin
      next_beat = input_memory[case_input_base[segment_case[segment]] + input_index];
    end else begin
      next_beat = {3'b000, 1'(next_random()), next_random(), next_random(), next_random(), next_random()};
    end
    if (!next_ready) begin
      dma_stalled = 1'b1;
    end

    // Show the opposite handshake inputs first, since tready must come from flops
    s_axis_tvalid = !next_valid;
    m_axis_tready = !next_ready;
    rst_n = !next_rst_n;
    #1ps;
    if (s_axis_tready !== ready_now) begin
      fail("s_axis_tready follows s_axis_tvalid or rst_n within a cycle");
    end
    if (m_axis_tvalid !== valid_now || {1'b0, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== beat_now) begin
      fail("m_axis outputs follow m_axis_tready or rst_n within a cycle");
    end
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_beat[127:0];
    s_axis_tuser = next_beat[128];
    s_axis_tlast = 1'(next_random());
    m_axis_tready = next_ready;
    rst_n = next_rst_n;
    #1ps;
    if (s_axis_tready !== ready_now || m_axis_tvalid !== valid_now) begin
      fail("handshake outputs changed within a cycle");
    end

    // Track the reset edges
    if (!next_rst_n && rst_n_level) begin
      reset_assert_edge = edge_number + 1;
      reset_release_edge = NEVER;
      pending_switch = 1'b1;
      $display("reset: first low sample at edge %0d, input beat %0d %s, output beat %0d %s", edge_number + 1,
               input_index, taken(next_valid && ready_now), output_index, taken(valid_now && next_ready));
    end
    if (next_rst_n && !rst_n_level) begin
      reset_release_edge = edge_number + 1;
      segment_start_edge = edge_number + 4;
      $display("reset: first high sample at edge %0d, first acceptance possible at edge %0d",
               edge_number + 1, edge_number + 5);
    end

    // Transfers at the next edge
    hold_valid = valid_now;
    hold_beat = beat_now;
    hold_taken = valid_now && next_ready;
    if (valid_now && next_ready) begin
      take_output(edge_number + 1, beat_now);
    end
    if (next_valid && ready_now) begin
      take_input(edge_number + 1);
    end
    rst_n_level = next_rst_n;

    // Stall checks
    if (test_name == "stall" && stall_until_edge >= 0 && !stall_done) begin
      if (!ready_now) begin
        stall_ready_fell = 1'b1;
      end
      if (edge_number + 1 >= stall_until_edge) begin
        stall_done = 1'b1;
        if (!stall_ready_fell) begin
          fail("s_axis_tready never fell while both buffer halves were full");
        end
        if (input_index > case_last_block[CASE_MIXED][1] + 3) begin
          fail($sformatf("%0d blocks of strip 2 accepted while both halves were full, at most 2",
                         input_index - case_last_block[CASE_MIXED][1] - 1));
        end
        $display("stall end: %0d blocks of strip 2 held at the input", input_index -
                 case_last_block[CASE_MIXED][1] - 1);
      end
    end

    // Segment control
    if (pending_switch) begin
      pending_switch = 1'b0;
      if (segment + 1 < segment_count) begin
        start_segment(segment + 1);
      end else begin
        fail("reset with no segment left to play");
        finished = 1'b1;
      end
    end else begin
      if (!segment_done && input_index == input_total && output_index == output_total) begin
        segment_done = 1'b1;
        done_edge = edge_number + 1;
        $display("segment %0d: all %0d beats in and %0d beats out by edge %0d", segment, input_total,
                 output_total, done_edge);
        if (segment_idle_reset[segment] >= 0) begin
          pending_reset_edge = done_edge + segment_idle_reset[segment];
          pending_reset_length = segment_reset_length[segment];
        end
      end
      if (segment_done && segment + 1 == segment_count && edge_number + 1 >= done_edge + FINAL_IDLE) begin
        finished = 1'b1;
      end
      if (segment_reset_offset[segment] >= 0 && pending_reset_edge < 0 && reset_remaining == 0 &&
          rst_n_level && edge_number + 1 < segment_start_edge + segment_reset_offset[segment]) begin
        pending_reset_edge = segment_start_edge + segment_reset_offset[segment];
        pending_reset_length = segment_reset_length[segment];
      end
    end

    // Progress watchdogs
    if (edge_number - last_progress_edge > PROGRESS_LIMIT && !finished) begin
      fail($sformatf("no transfer for %0d cycles: %0d of %0d input beats, %0d of %0d output beats",
                     PROGRESS_LIMIT, input_index, input_total, output_index, output_total));
      finished = 1'b1;
    end
    if (edge_number > CYCLE_LIMIT && !finished) begin
      fail($sformatf("watchdog at %0d cycles", CYCLE_LIMIT));
      finished = 1'b1;
    end
    if (errors > ERROR_LIMIT) begin
      finished = 1'b1;
    end
  endtask

  // Results
  task automatic report();
    int cycles;
    int rate;
    $display("run test=%s seed=%0d: %0d segments, %0d strips out, %0d turnarounds checked, %0d errors",
             test_name, seed, segment + 1, strips_seen, turnaround_count, errors);
    if (test_name == "workload") begin
      cycles = last_block_edge - first_block_edge + 1;
      rate = blocks_accepted * 1000 / cycles;
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE blocks_per_kcycle %0d", rate);
      $display("FIGURE turnaround_max_cycles %0d", turnaround_max);
      $display("FIGURE load_start_ns %0d", $rtoi(first_block_time / 1ns));
      $display("FIGURE load_end_ns %0d", $rtoi(last_block_time / 1ns));
      if (blocks_accepted * 32 < LANES * cycles) begin
        fail($sformatf("%0d blocks in %0d cycles, below %0d/32 blocks per cycle", blocks_accepted, cycles,
                       LANES));
      end
      if (turnaround_count != strip_total) begin
        fail($sformatf("turnaround measured on %0d of %0d strips", turnaround_count, strip_total));
      end
    end
    if (test_name == "bursts" && errors == 0) begin
      $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_time / 1ns) + 1);
      $display("FIGURE idle_end_ns %0d", $rtoi(idle_end_time / 1ns));
    end
    if (test_name == "stall" && !stall_done) begin
      fail("the DMA stall never started");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in run test=%s seed=%0d", errors, test_name, seed);
    end
  endtask

  // Scan shift: outputs move only just after a rising edge of scan_clk
  assign scan_ports = {scan_out, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata};

  function automatic string moved_ports(input logic [532:0] moved);
    string names;
    names = "";
    if (moved[532:517] != 0) begin
      names = {names, " scan_out"};
    end
    if (moved[516]) begin
      names = {names, " s_axis_tready"};
    end
    if (moved[515:512] != 0) begin
      names = {names, " m_axis_tvalid/tlast/tuser"};
    end
    if (moved[511:0] != 0) begin
      names = {names, " m_axis_tdata"};
    end
    return names.substr(1, names.len() - 1);
  endfunction

  always @(scan_ports) begin
    if (scan_watch) begin
      check_scan_change();
    end
  end

  task automatic check_scan_change();
    realtime now;
    int now_ps;
    int phase_ps;
    string names;

    // Read the time through a variable, since Verilator truncates $realtime inside $rtoi
    now = $realtime;
    now_ps = $rtoi(now * 1000.0 + 0.5);
    phase_ps = (now_ps + SCAN_PERIOD_PS / 2) % SCAN_PERIOD_PS;
    names = moved_ports(scan_ports ^ scan_ports_before);
    scan_ports_before = scan_ports;
    if (phase_ps >= SCAN_PERIOD_PS / 2 && phase_ps < SCAN_PERIOD_PS / 2 + SCAN_WINDOW_PS) begin
      fail($sformatf("%s changed at %0d ps, %0d ps after a falling edge of scan_clk", names, now_ps,
                     phase_ps - SCAN_PERIOD_PS / 2));
    end else if (phase_ps >= SCAN_WINDOW_PS) begin
      fail($sformatf("%s changed at %0d ps, away from the edges of scan_clk", names, now_ps));
    end
    if (scan_changes == 0) begin
      $display("scan: first change at %0d ps (%s), %0d ps after a rising edge of scan_clk", now_ps, names,
               phase_ps);
    end
    scan_changes = scan_changes + 1;
  endtask

  // Shift with clk stopped. In the RTL the gates pass scan_clk and the design runs on it, and in the
  // netlist the same inputs shift the chains, so only the edge and the fact of a change are checked.
  task automatic run_scan();
    scan_en = 1'b1;
    m_axis_tready = 1'b1;
    #1ns;
    scan_ports_before = scan_ports;
    scan_watch = 1'b1;
    $display("scan: scan_en high, clk stopped, %0d cycles of scan_clk at %0d ps", SCAN_CYCLES, SCAN_PERIOD_PS);

    // Drive the inputs between a falling and a rising edge
    for (int cycle = 0; cycle < SCAN_CYCLES; cycle++) begin
      @(negedge scan_clk);
      #(SCAN_PERIOD_PS / 4 * 1ps);
      scan_in = 16'(next_random());
      rst_n = cycle >= SCAN_RESET_CYCLES;
      s_axis_tvalid = cycle >= SCAN_RESET_CYCLES;
      s_axis_tdata = input_memory[cycle][127:0];
      s_axis_tuser = input_memory[cycle][128];
      s_axis_tlast = 1'(next_random());
      if (cycle == SCAN_RESET_CYCLES) begin
        $display("scan: rst_n high and beats offered from cycle %0d", cycle);
      end
    end

    // Stop watching after the last edge and require a change
    @(posedge scan_clk);
    #(SCAN_PERIOD_PS / 4 * 1ps);
    scan_watch = 1'b0;
    if (scan_changes == 0) begin
      fail($sformatf("no output changed in %0d cycles of scan_clk", SCAN_CYCLES));
    end
    $display("scan: %0d output changes in %0d cycles of scan_clk", scan_changes, SCAN_CYCLES);
  endtask

  // Main sequence
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    edge_count = 0;
    edge_time = 0.0;
    errors = 0;
    finished = 1'b0;
    segment = 0;
    segment_start_edge = NEVER;
    gap_count = 0;
    gap_until_edge = -1;
    idle_start_edge = NEVER;
    idle_end_edge = NEVER;
    idle_start_time = 0.0;
    idle_end_time = 0.0;
    stall_after_beats = NEVER;
    stall_cycles = 0;
    stall_until_edge = -1;
    stall_done = 1'b0;
    stall_ready_fell = 1'b0;
    input_percent = 100;
    output_percent = 100;
    phase_until_edge = 0;
    blocks_accepted = 0;
    first_block_edge = -1;
    last_block_edge = -1;
    first_block_time = 0.0;
    last_block_time = 0.0;
    turnaround_max = 0;
    turnaround_count = 0;
    strips_seen = 0;
    hold_valid = 1'b0;
    hold_taken = 1'b0;
    hold_beat = '0;
    pending_switch = 1'b0;
    pending_reset_edge = -1;
    pending_reset_length = 0;
    marker_reset_edge = -1;
    scan_watch = 1'b0;
    scan_changes = 0;

    // Read the plusargs and the vectors
    test_name = "workload";
    seed = 1;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("run test=%s seed=%0d period %0d ps, LANES %0d", test_name, seed, high_ps + low_ps, LANES);
    load_case(CASE_MIXED, "mixed", 0, 0);
    load_case(CASE_CONFIG, "config", case_input_count[CASE_MIXED], BEATS_PER_STRIP * case_strips[CASE_MIXED]);
    build_keep_cases(case_input_base[CASE_CONFIG] + case_input_count[CASE_CONFIG]);
    plan_run();

    // Play the segments, or shift with scan_clk alone
    if (test_name == "scan") begin
      run_scan();
      report();
    end else begin

      // Hold reset for the first three edges
      rst_n_level = 1'b0;
      reset_remaining = 2;
      reset_assert_edge = 1;
      reset_release_edge = NEVER;
      last_progress_edge = 0;
      start_segment(0);

      // Step one cycle at each falling edge
      while (!finished) begin
        @(negedge clk);
        cycle_step();
      end
      report();
    end
    $finish;
  end

  // Watchdog on simulated time
  initial begin
    #1ps;
    #(CYCLE_LIMIT * 2 * (high_ps + low_ps) * 1ps);
    $display("ERROR watchdog: simulation time ran out at edge %0d", edge_count);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
