// Reset distribution tree

module fmt_reset_tree #(
  parameter int LEAVES = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] reset_leaf,
  output logic              port_quiet
);

  logic                 reset_root;
  logic [1:0]           reset_branch;
  logic                 quiet_hold;

  // Register the pin at the south edge
  always_ff @(posedge clk) begin
    reset_root <= !rst_n;
  end

  // West and east branches
  // Each copy is a kept flop of its own. Synthesis would otherwise merge
  // the copies, whose inputs are equal, into one flop that drives the die.
  for (genvar side = 0; side < 2; side++) begin : g_branch
    (* keep *)
    always_ff @(posedge clk) begin
      reset_branch[side] <= reset_root;
    end
  end

  // One leaf for each unit
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      reset_leaf[leaf] <= reset_branch[leaf >= LEAVES / 2];
    end
  end

  // Hold the ports quiet until every leaf has released its unit
  always_ff @(posedge clk) begin
    quiet_hold <= reset_root || (|reset_branch) || (|reset_leaf);
  end

  assign port_quiet = reset_root || quiet_hold;

endmodule
