// Tile writer

module fmt_tile_writer
  import fmt_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                sample_valid,
  input  logic [PIXELS-1:0][SAMPLE_BITS-1:0]  samples,
  input  logic [8:0]                          sample_block,
  input  logic                                sample_frame_start,
  output logic                                clock_request,
  output logic [3:0]                          write_valid,
  output logic [3:0][7:0]                     write_address,
  output logic [3:0][127:0]                   write_data,
  output logic                                write_half,
  output logic                                strip_complete,
  output logic                                complete_half,
  output logic                                complete_frame_start
);

  localparam int BANKS = 4;
  localparam int LINES = 4;
  localparam int COLUMNS = 8;
  localparam int WORD_SAMPLES = 12;
  localparam int LAST_GROUP = 39;
  localparam int CHROMA_ROW = 2;
  localparam int ROW_WORDS = 80;
  localparam int LINE_WORDS = 20;

  // Track the block's place in its strip
  logic [1:0] phase;
  logic [5:0] group;
  logic [1:0] row;
  logic       block_zero;
  logic       group_start;
  logic       last_block;
  logic       completes_word;

  // Restart the count at block 0, because set geometry can cut a strip short and start
  // the next one in the same half.
  assign block_zero = (sample_block == '0);
  assign group_start = block_zero || (phase == 2'd0);
  assign completes_word = !group_start;
  assign last_block = !block_zero && (row == 2'(CHROMA_ROW)) && (group == 6'(LAST_GROUP)) && (phase == 2'd2);

  // Advance the position
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      group <= '0;
      row <= '0;
    end else if (sample_valid) begin
      if (block_zero) begin
        phase <= 2'd1;
        group <= '0;
        row <= '0;
      end else if (phase != 2'd2) begin
        phase <= phase + 2'd1;
      end else begin
        phase <= '0;
        if (group != 6'(LAST_GROUP)) begin
          group <= group + 6'd1;
        end else begin
          group <= '0;
          row <= (row == 2'(CHROMA_ROW)) ? 2'd0 : row + 2'd1;
        end
      end
    end
  end

  // Keep the samples that the next block completes, and pack one word per line
  logic odd_word;
  logic [LINES-1:0][COLUMNS-1:0][SAMPLE_BITS-1:0] held;
  logic [LINES-1:0][WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] line_word;

  assign odd_word = (phase == 2'd2);

  for (genvar line = 0; line < LINES; line++) begin : g_line
    always_ff @(posedge clk) begin
      if (sample_valid) begin
        held[line][7:4] <= samples[COLUMNS*line+4 +: 4];
        if (group_start) begin
          held[line][3:0] <= samples[COLUMNS*line +: 4];
        end else begin
          held[line][3:0] <= samples[COLUMNS*line+4 +: 4];
        end
      end
    end

    assign line_word[line] = odd_word ? {samples[COLUMNS*line +: 8], held[line][3:0]}
                                      : {samples[COLUMNS*line +: 4], held[line]};
  end

  // Rotate the lines onto the banks
  logic [7:0] row_base;
  logic       chroma;
  logic       odd_group;
  logic       words_valid;

  assign chroma = (row == 2'(CHROMA_ROW));
  assign odd_group = group[0];
  assign row_base = 8'(ROW_WORDS * row);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] bank_line;
    logic [7:0] bank_address;
    logic [WORD_SAMPLES-1:0][SAMPLE_BITS-1:0] bank_word;

    assign bank_line[0] = chroma ? !(bank[1] ^ odd_group) : (bank[0] ^ odd_word);
    assign bank_line[1] = chroma ? (bank[0] ^ odd_word) : (bank[1] ^ odd_group);
    assign bank_address = row_base + 8'(LINE_WORDS * bank_line) + 8'(group[5:1]);
    assign bank_word = line_word[bank_line];

    always_ff @(posedge clk) begin
      if (sample_valid && completes_word) begin
        write_address[bank] <= bank_address;
        write_data[bank] <= {8'd0, bank_word};
      end
    end
  end

  // Write all four banks together
  always_ff @(posedge clk) begin
    if (reset) begin
      words_valid <= 1'b0;
    end else begin
      words_valid <= sample_valid && completes_word;
    end
  end

  assign write_valid = {BANKS{words_valid}};

  // Hand the full half to the reader, then fill the other one
  always_ff @(posedge clk) begin
    if (reset) begin
      strip_complete <= 1'b0;
      write_half <= 1'b0;
    end else begin
      strip_complete <= sample_valid && last_block;
      write_half <= write_half ^ strip_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && last_block) begin
      complete_frame_start <= sample_frame_start;
    end
  end

  assign complete_half = write_half;

  assign clock_request = sample_valid || words_valid || strip_complete;

endmodule
