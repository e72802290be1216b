// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime SCAN_PERIOD = 5ns;
  localparam int MARKER_START = 24;
  localparam int MARKER_BITS = 6;
  localparam int EXTRA_SHIFTS = 8;
  localparam int REPORT_LIMIT = 3;

  logic         clk;
  logic         scan_clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  int chain_length [CHAINS];
  int chain_invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int length_value;
  int invert_value;
  int longest;
  int shifts;
  int failed_chains;
  logic expected;

  celadon_fmt dut (
    .clk           (clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Give the bit shifted into a chain at a position
  // Break the alternation once with the chain number, so that a chain of the
  // wrong length, or the output of another chain, shows as a mismatch.
  function automatic logic pattern_bit(int chain, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {1'b1, 5'(chain)};
    if (position >= MARKER_START && position < MARKER_START + MARKER_BITS) begin
      return position[0] ^ marker[position - MARKER_START];
    end
    return position[0];
  endfunction

  initial begin
    // Read the chains that the driver traced
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length_value) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert_value) ||
          length_value < 1) begin
        $display("SCAN SHIFT FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      chain_length[chain] = length_value;
      chain_invert[chain] = invert_value;
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    shifts = 2 * longest + EXTRA_SHIFTS;

    // Stop the functional clock and select the scan clock
    clk = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    #(SCAN_PERIOD);
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts", CHAINS, longest, shifts);
    $fflush();

    for (int shift = 0; shift < shifts; shift++) begin
      // Apply the next bit of every chain, then clock it in
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 4);

      // Compare every chain that is full
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= chain_length[chain] - 1) begin
          expected = pattern_bit(chain, shift - chain_length[chain] + 1) ^ (chain_invert[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %2d: shift %0d gives %b, expected %b", chain, shift, scan_out[chain], expected);
            end
          end
        end
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b0;

      if ((shift + 1) % 100 == 0) begin
        $display("scan shift: %0d of %0d shifts done", shift + 1, shifts);
        $fflush();
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  inverted %0d  compared %4d  mismatches %4d  %s", chain,
        chain_length[chain], chain_invert[chain], compared[chain], mismatches[chain],
        (mismatches[chain] == 0 && compared[chain] > chain_length[chain]) ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || compared[chain] <= chain_length[chain]) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
