// Block unpacker

module fmt_unpack
  import fmt_pkg::*;
(
  input  logic [66:0]                     block_head,
  output logic [1:0]                      mode,
  output logic [5:0][SAMPLE_BITS-1:0]     endpoints
);

  logic mode_one;
  logic mode_two;

  // Decode the prefix
  assign mode_two = block_head[0];
  assign mode_one = !block_head[0] && block_head[1];
  assign mode = {mode_two, mode_one};

  // Extract endpoints from bit 2, 8 or 7, each only in the modes that use it
  for (genvar endpoint = 0; endpoint < 6; endpoint++) begin : g_endpoint
    if (endpoint < 2) begin : g_all_modes
      assign endpoints[endpoint] = mode_two ? block_head[7 + 10*endpoint +: SAMPLE_BITS] : (mode_one ? block_head[8 + 10*endpoint +: SAMPLE_BITS] : block_head[2 + 10*endpoint +: SAMPLE_BITS]);
    end else if (endpoint < 4) begin : g_two_modes
      assign endpoints[endpoint] = mode_two ? block_head[7 + 10*endpoint +: SAMPLE_BITS] : block_head[8 + 10*endpoint +: SAMPLE_BITS];
    end else begin : g_mode_two
      assign endpoints[endpoint] = block_head[7 + 10*endpoint +: SAMPLE_BITS];
    end
  end

endmodule
