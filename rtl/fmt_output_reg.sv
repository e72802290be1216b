// Output register

module fmt_output_reg (
  input  logic          clk,
  input  logic          reset,
  input  logic          port_quiet,
  input  logic          beat_valid,
  input  logic [511:0]  beat_data,
  input  logic [1:0]    beat_user,
  input  logic          beat_last,
  output logic          beat_ready,
  output logic          credit_return,
  output logic          clock_request,
  output logic [511:0]  m_axis_tdata,
  output logic [1:0]    m_axis_tuser,
  output logic          m_axis_tlast,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready
);

  localparam int SPARES = 2;

  // Drive the port from the head, with two spare entries behind it
  logic                      head_valid;
  logic [511:0]              head_data;
  logic [1:0]                head_user;
  logic                      head_last;
  logic [SPARES-1:0][511:0]  spare_data;
  logic [SPARES-1:0][1:0]    spare_user;
  logic [SPARES-1:0]         spare_last;
  logic [1:0]                spare_count;
  logic                      spare_write_pointer;
  logic                      spare_read_pointer;
  logic                      spare_empty;

  // Decide the handshakes
  logic push;
  logic pop;
  logic head_free;
  logic head_load;
  logic take_spare;
  logic push_spare;
  logic spare_write;

  assign spare_empty = (spare_count == 2'd0);
  assign beat_ready = (spare_count != 2'(SPARES));
  assign push = beat_valid && beat_ready;
  assign m_axis_tvalid = head_valid && !port_quiet;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign credit_return = pop;

  assign head_free = !head_valid || pop;
  assign head_load = head_free && (push || !spare_empty);
  assign take_spare = head_free && !spare_empty;
  assign push_spare = push && !(head_free && spare_empty);

  // Write a spare whenever the beat may need one, so that m_axis_tready stays off the spare enables.
  // A copy that went to the head instead is not counted.
  assign spare_write = push && !(!head_valid && spare_empty);

  // Count the spares and move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_count <= '0;
      spare_write_pointer <= 1'b0;
      spare_read_pointer <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !pop);
      spare_count <= spare_count + 2'(push_spare) - 2'(take_spare);
      if (push_spare) begin
        spare_write_pointer <= !spare_write_pointer;
      end
      if (take_spare) begin
        spare_read_pointer <= !spare_read_pointer;
      end
    end
  end

  // Store the spares
  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    always_ff @(posedge clk) begin
      if (spare_write && (spare_write_pointer == entry[0])) begin
        spare_data[entry] <= beat_data;
        spare_user[entry] <= beat_user;
        spare_last[entry] <= beat_last;
      end
    end
  end

  // Load the head from the oldest spare, else straight from the merger
  always_ff @(posedge clk) begin
    if (reset) begin
      head_user <= '0;
      head_last <= 1'b0;
    end else if (head_load) begin
      head_user <= spare_empty ? beat_user : spare_user[spare_read_pointer];
      head_last <= spare_empty ? beat_last : spare_last[spare_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_empty ? beat_data : spare_data[spare_read_pointer];
    end
  end

  assign m_axis_tdata = head_data;

  // Hold the markers low until the reset reaches the head registers
  assign m_axis_tuser = port_quiet ? 2'b00 : head_user;
  assign m_axis_tlast = head_last && !port_quiet;

  assign clock_request = head_valid || beat_valid;

endmodule
