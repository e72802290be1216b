// Input stream register

module fmt_input_reg (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_quiet,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_command,
  input  logic         beat_pop
);

  logic         ready;
  logic         accept;
  logic         head_free;
  logic         head_valid_next;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic         skid_command;

  assign s_axis_tready = ready && !port_quiet;
  assign accept = s_axis_tvalid && s_axis_tready;

  // Free the head when it is empty or leaving
  assign head_free = beat_pop || !beat_valid;
  assign head_valid_next = head_free ? (skid_valid || accept) : beat_valid;
  assign skid_valid_next = head_free ? (skid_valid && accept) : (skid_valid || accept);

  // Track occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      beat_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ready <= !(head_valid_next && skid_valid_next);
    end
  end

  // Load the head entry
  always_ff @(posedge clk) begin
    if (head_free && (skid_valid || accept)) begin
      beat_data <= skid_valid ? skid_data : s_axis_tdata;
      beat_command <= skid_valid ? skid_command : s_axis_tuser;
    end
  end

  // Load the skid entry only when the head cannot take the beat
  always_ff @(posedge clk) begin
    if (accept && (skid_valid || !head_free)) begin
      skid_data <= s_axis_tdata;
      skid_command <= s_axis_tuser;
    end
  end

endmodule
