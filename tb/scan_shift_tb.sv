module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN_BITS = 256;            // bits checked at each chain's output
  localparam int CAPTURES = 4;                  // patterns shifted in, captured and shifted out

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

  // SCAN FLOPS
  // The table and the sampling task come from the netlist under test, with each flop's chain and position as
  // the chain trace found them.
  `include "scan_flops.svh"

  int flop_chain [SCAN_FLOPS];
  int flop_position [SCAN_FLOPS];
  bit flop_input_inversion [SCAN_FLOPS];        // from scan_in to the flop's state
  bit flop_output_inversion [SCAN_FLOPS];       // from the flop's state to scan_out
  bit flop_sram_cone [SCAN_FLOPS];              // its next state can see an SRAM output
  int chain_flop [CHAINS][MAX_LENGTH];
  logic flop_state [SCAN_FLOPS];
  logic flop_data [SCAN_FLOPS];
  logic flop_reset_n [SCAN_FLOPS];
  logic flop_enable [SCAN_FLOPS];
  logic flop_next [SCAN_FLOPS];
  bit capture_pattern [CHAINS][MAX_LENGTH];
  int capture_errors = 0;

  function automatic void flop_entry(int index, int chain, int position, bit input_inversion,
                                     bit output_inversion, bit sram_cone);
    flop_chain[index] = chain;
    flop_position[index] = position;
    flop_input_inversion[index] = input_inversion;
    flop_output_inversion[index] = output_inversion;
    flop_sram_cone[index] = sram_cone;
    chain_flop[chain][position] = index;
  endfunction

  function automatic void capture_fail(string message);
    capture_errors++;
    if (capture_errors <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  // A flop in reset takes 0, one behind a closed clock gate keeps its state, and any other takes D. An unknown
  // enable still gives a known next state where D and the state agree.
  function automatic logic next_state(logic state, logic data, logic reset_n, logic enable);
    if (reset_n === 1'b0) begin
      return 1'b0;
    end else if (reset_n !== 1'b1) begin
      return 1'bx;
    end else if (enable === 1'b1) begin
      return data;
    end else if (enable === 1'b0) begin
      return state;
    end
    return state === data ? state : 1'bx;
  endfunction

  task automatic shift_edge();
    #(period_ns / 2.0 * 1ns);
    clk = 1'b1;
    #(period_ns / 2.0 * 1ns);
    clk = 1'b0;
  endtask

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

    // RESULT OF THE SHIFT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out intact", chain, length[chain], PATTERN_BITS);
      end else begin
        $display("chain %0d: %0d flops, %0d mismatches from edge %0d on", chain, length[chain], mismatches[chain],
                 first_mismatch[chain]);
        errors++;
      end
    end

    // CAPTURE
    // Each pattern is shifted in while the last capture is shifted out, every flop is held to the bit that its
    // position in the chain gives, and one edge with scan_en low captures. The first pattern alternates along
    // each chain, so that two neighbors taken in the wrong order differ, and the others are random. Each flop's
    // next state is sampled before the capture edge and compared with its bit on scan_out. A next state that
    // is unknown is not compared; it may come only from an SRAM output, which is unknown until the macro is
    // written and read.
    load_flop_table();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        int flop = chain_flop[chain][position];
        if (flop_chain[flop] != chain || flop_position[flop] != position) begin
          $display("ERROR chain %0d: no scan flop listed at position %0d", chain, position);
          errors++;
          break;
        end
      end
    end
    begin
      int compared = 0;
      int unknown_sram = 0;
      int unknown_other = 0;
      int load_errors = 0;
      int held = 0;
      int changed = 0;

      for (int capture = 0; capture <= CAPTURES; capture++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < MAX_LENGTH; position++) begin
            capture_pattern[chain][position] = capture == 0 ? 1'(position) : 1'($urandom_range(1));
          end
        end

        // shift the next pattern in and the last capture out
        for (int shift = 0; shift < longest; shift++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = capture_pattern[chain][longest - 1 - shift];
          end
          #(period_ns / 4.0 * 1ns);
          for (int chain = 0; chain < CHAINS; chain++) begin
            int flop;
            if (capture == 0 || shift >= length[chain]) begin
              continue;
            end
            flop = chain_flop[chain][length[chain] - 1 - shift];
            if ($isunknown(flop_next[flop])) begin
              continue;
            end
            compared++;
            if (scan_out[chain] !== (flop_next[flop] ^ flop_output_inversion[flop])) begin
              capture_fail($sformatf("capture %0d, chain %0d, position %0d: scan_out %b, expected next state %b",
                                     capture, chain, length[chain] - 1 - shift, scan_out[chain],
                                     flop_next[flop] ^ flop_output_inversion[flop]));
            end
          end
          #(period_ns / 4.0 * 1ns);
          clk = 1'b1;
          #(period_ns / 2.0 * 1ns);
          clk = 1'b0;
        end
        if (capture == CAPTURES) begin
          break;
        end

        // the loaded state, then the capture edge
        #(period_ns / 4.0 * 1ns);
        sample_flops();
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
          logic expected = capture_pattern[flop_chain[flop]][flop_position[flop]] ^ flop_input_inversion[flop];
          if (flop_state[flop] !== expected) begin
            load_errors++;
            capture_fail($sformatf("capture %0d, chain %0d, position %0d: holds %b after the shift, expected %b",
                                   capture, flop_chain[flop], flop_position[flop], flop_state[flop], expected));
          end
        end
        scan_en = 1'b0;
        #(period_ns / 4.0 * 1ns);
        sample_flops();
        for (int flop = 0; flop < SCAN_FLOPS; flop++) begin
          flop_next[flop] = next_state(flop_state[flop], flop_data[flop], flop_reset_n[flop], flop_enable[flop]);
          held += int'(flop_enable[flop] === 1'b0);
          changed += int'(flop_next[flop] !== flop_state[flop] && !$isunknown(flop_next[flop]));
          if ($isunknown(flop_next[flop])) begin
            if (flop_sram_cone[flop]) begin
              unknown_sram++;
            end else begin
              unknown_other++;
              capture_fail($sformatf("capture %0d, chain %0d, position %0d: unknown next state, no SRAM in its cone",
                                     capture, flop_chain[flop], flop_position[flop]));
            end
          end
        end
        shift_edge();
        scan_en = 1'b1;
      end

      $display("capture: %0d patterns, %0d next states compared on scan_out, %0d of them unlike the loaded state",
               CAPTURES, compared, changed);
      $display("capture: %0d flop states held by a closed clock gate", held);
      $display("capture: %0d next states not compared, unknown because an SRAM output in their cone is unknown",
               unknown_sram);
      if (load_errors != 0 || unknown_other != 0) begin
        $display("capture: %0d flops held a wrong bit after a shift, %0d unknown next states outside an SRAM's cone",
                 load_errors, unknown_other);
      end
      if (compared == 0) begin
        capture_fail("no next state was compared");
      end
      if (capture_errors == 0) begin
        $display("capture: every compared next state intact");
      end else begin
        $display("capture: %0d errors", capture_errors);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL");
      $error("scan check failed");
    end
    $finish;
  end

endmodule
