// One level of the prefix OR

(* keep_hierarchy *)
module fmt_prefix_level #(
  parameter int WIDTH = 32,
  parameter int SPAN = 1
) (
  input  logic [WIDTH-1:0] below,
  output logic [WIDTH-1:0] above
);

  // Merge up to four spans ending at each bit
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [3:0] terms;

    for (genvar term = 0; term < 4; term++) begin : g_term
      if (bit_index >= term*SPAN) begin : g_inside
        assign terms[term] = below[bit_index - term*SPAN];
      end else begin : g_outside
        assign terms[term] = 1'b0;
      end
    end

    assign above[bit_index] = |terms;
  end

endmodule
