// Log-depth prefix OR

module fmt_prefix_or #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] flags,
  output logic [WIDTH-1:0] any_up_to
);

  localparam int LEVELS = ($clog2(WIDTH) + 1) / 2;

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = flags;

  // Keep each level in its own module, so that ABC keeps the log-depth network rather than folding it into
  // a much deeper chain of ORs.
  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_level
    fmt_prefix_level #(
      .WIDTH (WIDTH),
      .SPAN  (4**stage)
    ) u_level (
      .below (level[stage]),
      .above (level[stage + 1])
    );
  end

  assign any_up_to = level[LEVELS];

endmodule
