// Shift check of every scan chain against the lengths traced in the netlist
module scan_shift_check #(
  parameter int CHAINS = 1,
  parameter int MAX_LENGTH = 65536
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int GUARD = 32;

  int length [CHAINS];
  logic invert [CHAINS];
  logic pattern [];
  int pattern_bits;
  int longest = 0;
  int edges = 0;
  int errors = 0;
  logic [31:0] random_state = 32'h2545f491;

  // Lengths and inversions come in as plusargs length<k> and invert<k>
  initial begin
    int seed;
    int invert_flag;
    for (int k = 0; k < CHAINS; k++) begin
      invert_flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("SCAN SHIFT FAIL: no plusarg length%0d", k);
        $fatal(1);
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", k), invert_flag));
      invert[k] = invert_flag != 0;
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL: chain %0d length %0d out of range", k, length[k]);
        $fatal(1);
      end
      longest = length[k] > longest ? length[k] : longest;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) ^ 32'h2545f491;
    end

    // A lone one between runs of zeros, then random bits, longer than the longest chain
    pattern_bits = longest + 3 * GUARD;
    pattern = new[CHAINS * pattern_bits];
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < pattern_bits; t++) begin
        if (t < 2 * GUARD + 1) begin
          pattern[k * pattern_bits + t] = t == GUARD;
        end else begin
          pattern[k * pattern_bits + t] = next_random_bit();
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern[k * pattern_bits];
    end
  end

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Drive and compare at the falling edge, away from the flops' edge.
  // Bit t enters before rising edge t + 1 and must leave the chain after edge t + length.
  always @(negedge clk) begin
    logic expected;
    for (int k = 0; k < CHAINS; k++) begin
      if (edges >= length[k] && edges < length[k] + pattern_bits) begin
        expected = pattern[k * pattern_bits + edges - length[k]] ^ invert[k];
        if (scan_out[k] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("chain %0d: scan_out %b after edge %0d, expected %b from pattern bit %0d",
                     k, scan_out[k], edges, expected, edges - length[k]);
          end
        end
      end
      scan_in[k] <= edges < pattern_bits ? pattern[k * pattern_bits + edges] : 1'b0;
    end
    if (edges == pattern_bits + longest) begin
      if (errors == 0) begin
        $display("SCAN SHIFT PASS: %0d chains, %0d pattern bits each, %0d edges", CHAINS, pattern_bits, edges);
        $finish;
      end else begin
        $display("SCAN SHIFT FAIL: %0d mismatches over %0d chains", errors, CHAINS);
        $fatal(1);
      end
    end
  end

  // Xorshift, so that the pattern is the same in every simulator
  function automatic logic next_random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

endmodule
