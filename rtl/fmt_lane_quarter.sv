// Quarter of the lane array

module fmt_lane_quarter
  import fmt_pkg::*;
#(
  parameter int QUARTER_LANES = LANES / 4
) (
  input  logic                                     clk,
  input  logic                                     wide_index,
  input  logic [2:0][SAMPLE_BITS-1:0]              subset_e0,
  input  logic [2:0][SAMPLE_BITS:0]                subset_difference,
  input  logic [2:0][15:0]                         subset_step,
  input  logic [QUARTER_LANES-1:0][2:0]            steer_index,
  input  logic [QUARTER_LANES-1:0][1:0]            steer_subset,
  output logic [QUARTER_LANES-1:0][SAMPLE_BITS-1:0] samples
);

  logic                             wide_index_held;
  logic [2:0][SAMPLE_BITS-1:0]      subset_e0_held;
  logic [2:0][SAMPLE_BITS:0]        subset_difference_held;
  logic [2:0][15:0]                 subset_step_held;

  // Keep a copy of the block operands in each quarter to shorten the stage-4 fanout
  always_ff @(posedge clk) begin
    wide_index_held <= wide_index;
    subset_e0_held <= subset_e0;
    subset_difference_held <= subset_difference;
    subset_step_held <= subset_step;
  end

  for (genvar lane = 0; lane < QUARTER_LANES; lane++) begin : g_lane
    fmt_lane u_lane (
      .clk               (clk),
      .steer_index       (steer_index[lane]),
      .steer_subset      (steer_subset[lane]),
      .wide_index        (wide_index_held),
      .subset_e0         (subset_e0_held),
      .subset_difference (subset_difference_held),
      .subset_step       (subset_step_held),
      .sample            (samples[lane])
    );
  end

endmodule
