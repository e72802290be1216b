// Partition lookup and index steering

module fmt_partition
  import fmt_pkg::*;
(
  input  logic [1:0]                block_mode,
  input  logic [63:0]               shape_word,
  input  logic [127:33]             index_bits,
  output logic [PIXELS-1:0][2:0]    pixel_index,
  output logic [PIXELS-1:0][1:0]    pixel_subset
);

  logic                mode_zero;
  logic                mode_one;
  logic                mode_two;
  logic [129:33]       field;

  logic [PIXELS-1:0]   code_zero;
  logic [PIXELS-1:0]   code_one;
  logic [PIXELS-1:0]   code_high;
  logic [PIXELS-2:0]   zero_up_to;
  logic [PIXELS-2:0]   one_up_to;
  logic [PIXELS-2:0]   high_up_to;

  assign mode_two = block_mode[1];
  assign mode_one = block_mode[0];
  assign mode_zero = !(block_mode[1] || block_mode[0]);

  // Read bits past 127 as zero
  assign field = {2'b00, index_bits};

  // Sort raw codes into 0, 1 and 2 or 3
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_code
    assign code_zero[pixel] = shape_word[2*pixel +: 2] == 2'd0;
    assign code_one[pixel] = shape_word[2*pixel +: 2] == 2'd1;
    assign code_high[pixel] = shape_word[2*pixel + 1];
  end

  // Find the codes present up to each pixel before the mode clamps them, to keep the clamp off the prefix
  fmt_prefix_or #(
    .WIDTH (PIXELS - 1)
  ) u_zero_prefix (
    .flags     (code_zero[PIXELS-2:0]),
    .any_up_to (zero_up_to)
  );

  fmt_prefix_or #(
    .WIDTH (PIXELS - 1)
  ) u_one_prefix (
    .flags     (code_one[PIXELS-2:0]),
    .any_up_to (one_up_to)
  );

  fmt_prefix_or #(
    .WIDTH (PIXELS - 1)
  ) u_high_prefix (
    .flags     (code_high[PIXELS-2:0]),
    .any_up_to (high_up_to)
  );

  // Steer pixel 0, always an anchor
  assign pixel_index[0] = mode_zero ? {1'b0, field[34:33]} : {2'b00, mode_two ? field[67] : field[66]};
  assign pixel_subset[0] = {mode_two && code_high[0], (mode_one && !code_zero[0]) || (mode_two && code_one[0])};

  // Steer every other pixel by the anchors ahead of it
  for (genvar pixel = 1; pixel < PIXELS; pixel++) begin : g_steer
    logic       seen0;
    logic       seen1;
    logic       seen2;
    logic       in_subset1;
    logic       in_subset2;
    logic       anchor;
    logic       all_ahead;
    logic       one_ahead;
    logic [3:0] window;
    logic [1:0] narrow_index;

    // Clamp the subsets seen ahead
    assign seen0 = zero_up_to[pixel-1];
    assign seen1 = one_up_to[pixel-1] || (mode_one && high_up_to[pixel-1]);
    assign seen2 = mode_two && high_up_to[pixel-1];

    // Clamp this pixel's own subset
    assign in_subset1 = (mode_one && !code_zero[pixel]) || (mode_two && code_one[pixel]);
    assign in_subset2 = mode_two && code_high[pixel];
    assign pixel_subset[pixel] = {in_subset2, in_subset1};

    // Mark the first pixel of its subset
    assign anchor = (code_zero[pixel] && !seen0) || (in_subset1 && !seen1) || (in_subset2 && !seen2);

    // Select the field start F + 2p - a(p) as 64 + 2p plus 0, 1 or 2
    assign all_ahead = seen0 && seen1 && (mode_one || seen2);
    assign one_ahead = mode_two && !(seen0 && seen1) && !(seen0 && seen2) && !(seen1 && seen2);
    assign window = field[64 + 2*pixel +: 4];

    assign narrow_index = all_ahead ? window[1:0] : (one_ahead ? window[3:2] : window[2:1]);

    assign pixel_index[pixel] = mode_zero ? field[32 + 3*pixel +: 3] : {1'b0, narrow_index[1] && !anchor, narrow_index[0]};
  end

endmodule
