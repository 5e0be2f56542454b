module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;            // bits checked at each chain's output

  // PORTS
  // Scan shift runs in test mode with reset released, so that rst_n reaches the flops directly.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic cur_ready;
  logic prv_ready;
  logic bgi_ready;
  logic [127:0] bgo_data;
  logic bgo_valid;
  logic cmd_ready;
  logic [39:0] dec_data;
  logic dec_valid;

  sultana_mdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cur_data(128'd0),
    .cur_valid(1'b0),
    .cur_ready(cur_ready),
    .prv_data(128'd0),
    .prv_valid(1'b0),
    .prv_ready(prv_ready),
    .bgi_data(128'd0),
    .bgi_valid(1'b0),
    .bgi_ready(bgi_ready),
    .bgo_data(bgo_data),
    .bgo_valid(bgo_valid),
    .bgo_ready(1'b0),
    .cmd_data(32'd0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(1'b0)
  );

  real period_ns = 33.333;
  int seed = 1;
  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int errors = 0;

  initial begin
    int longest;

    // CHAIN LENGTHS
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $display("ERROR chain %0d: no length or one outside 1 to %0d", chain, MAX_LENGTH);
        errors++;
      end
      if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        inverted[chain] = value != 0;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (errors != 0) begin
      $display("SCAN SIM FAIL");
      $fatal(1, "chain lengths missing");
    end

    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < longest + PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom_range(1));
      end
    end

    // SHIFT
    // Bit t enters each chain at edge t and leaves it just before edge t plus the chain's length. Every flop
    // starts unknown, so each output must stay unknown until then.
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(period_ns / 2.0 * 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (shift < length[chain]) begin
          expected = 1'bx;
        end else if (shift < length[chain] + PATTERN_BITS) begin
          expected = pattern[chain][shift - length[chain]] ^ inverted[chain];
        end else begin
          continue;
        end
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = shift;
            $display("ERROR chain %0d: before edge %0d scan_out is %b, expected %b", chain, shift, scan_out[chain],
                     expected);
          end
        end
      end
      clk = 1'b1;
      #(period_ns / 2.0 * 1ns);
      clk = 1'b0;
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out intact", chain, length[chain], PATTERN_BITS);
      end else begin
        $display("chain %0d: %0d flops, %0d mismatches from edge %0d on", chain, length[chain], mismatches[chain],
                 first_mismatch[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL");
      $error("%0d chains broken", errors);
    end
    $finish;
  end

endmodule
