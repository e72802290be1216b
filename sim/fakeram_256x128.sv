// Tile-row buffer macro model

module fakeram_256x128 #(
  parameter int BITS = 128,
  parameter int WORD_DEPTH = 256,
  parameter int ADDR_WIDTH = 8
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  logic [BITS-1:0] memory [WORD_DEPTH];

  // Replace the word on a write, where the kit model ORs it into the old contents.
  // rd_out shows the old contents on a write and keeps its last value while ce_in is low.
  // The kit model drives X there instead, and the RTL reads rd_out only after a read.
  always @(posedge clk) begin
    // Spoil the read and any word that might be written when a control pin is unknown
    if (ce_in === 1'bx || (ce_in && (^{we_in, addr_in} === 1'bx))) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          memory[word] <= 'x;
        end
      end
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
