// Interpolation lane

module fmt_lane
  import fmt_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    steer_index,
  input  logic [1:0]                    steer_subset,
  input  logic                          wide_index,
  input  logic [2:0][SAMPLE_BITS-1:0]   subset_e0,
  input  logic [2:0][SAMPLE_BITS:0]     subset_difference,
  input  logic [2:0][15:0]              subset_step,
  output logic [SAMPLE_BITS-1:0]        sample
);

  logic [2:0]                   index;
  logic [1:0]                   subset;
  logic [SAMPLE_BITS-1:0]       e0;
  logic signed [SAMPLE_BITS:0]  difference;
  logic signed [15:0]           step;
  logic                         extra_step;
  logic [2:0]                   step_count;
  logic signed [15:0]           step_held;
  logic signed [17:0]           base;
  logic signed [17:0]           total;

  // Register the steered index
  always_ff @(posedge clk) begin
    index <= steer_index;
    subset <= steer_subset;
  end

  // Select the endpoint pair and weight in stage 4
  // The weight is 9i + [i >= 4] for 3-bit indices and 21i + [i >= 2] for 2-bit ones, and the
  // quarter supplies 9 or 21 times each difference, so a lane multiplies by the index alone.
  assign e0 = subset[1] ? subset_e0[2] : (subset[0] ? subset_e0[1] : subset_e0[0]);
  assign difference = subset[1] ? subset_difference[2] : (subset[0] ? subset_difference[1] : subset_difference[0]);
  assign step = subset[1] ? subset_step[2] : (subset[0] ? subset_step[1] : subset_step[0]);
  assign extra_step = wide_index ? index[2] : index[1];

  // Start the sum with 64 e0 + 32 and the extra difference, to shorten stage 5
  always_ff @(posedge clk) begin
    base <= $signed({2'b00, e0, 6'd32}) + (extra_step ? 18'(difference) : 18'sd0);
    step_held <= step;
    step_count <= index;
  end

  // Add i times the step in stage 5 and drop six bits
  assign total = base + $signed({1'b0, step_count}) * step_held;

  always_ff @(posedge clk) begin
    sample <= SAMPLE_BITS'(total >>> 6);
  end

endmodule
