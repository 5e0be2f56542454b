module port_rules_tb;

  import mdu_pkg::*;

  localparam int CTUS = 6;
  localparam int BGI_BEATS = BEATS_PER_CTU + STATE_BEATS;
  localparam int BGO_BEATS = BEATS_PER_CTU + STATE_BEATS;
  localparam int LATENCY_BOUND = 100;
  localparam int RESET_CYCLES = 4;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CUR = 0;
  localparam int PRV = 1;
  localparam int BGI = 2;

  // Header delays in cycles from the edge at which every stream has taken the previous CTU's last beat. Each is
  // shorter than that CTU's latency, so its context is still valid while the next CTU waits for its header.
  localparam int HEADER_DELAY [CTUS] = '{0, 3, 8, 20, 45, 70};

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [127:0] cur_data = '0;
  logic cur_valid = 1'b0;
  logic cur_ready;
  logic [127:0] prv_data = '0;
  logic prv_valid = 1'b0;
  logic prv_ready;
  logic [127:0] bgi_data = '0;
  logic bgi_valid = 1'b0;
  logic bgi_ready;
  logic [127:0] bgo_data;
  logic bgo_valid;
  logic bgo_ready = 1'b1;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [39:0] dec_data;
  logic dec_valid;
  logic dec_ready = 1'b1;

  sultana_mdu dut (.*);

  // RUN SETTINGS
  string test = "header_order";
  real period_ns = 8.333;
  bit late_headers = 1'b0;
  bit dec_stall = 1'b0;
  int stall_cycles = 1800;                      // dec_ready low from reset release

  // PROGRESS
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  int headers_offered = 0;
  int headers_taken = 0;
  int beats_taken [3] = '{0, 0, 0};
  int bgo_taken = 0;
  int records_taken = 0;
  int ctus_done = 0;
  int streams_done [CTUS];
  longint data_done_cycle [CTUS];
  longint first_beat_cycle [CTUS];
  longint offer_cycle [CTUS];
  longint stall_end_cycle = 0;
  int worst_latency = 0;
  int latency_checks = 0;
  int header_wait_ctu = -1;
  int header_wait_left = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string stream_name(int stream);
    return stream == CUR ? "cur" : stream == PRV ? "prv" : "bgi";
  endfunction

  function automatic int stream_beats(int stream);
    return stream == BGI ? BGI_BEATS : BEATS_PER_CTU;
  endfunction

  // STIMULUS
  // Pixels are a hash of stream, CTU, beat and pixel, so that every block is foreground and every CU down to 8x8
  // is visited, 85 records a CTU. The class state is all background and not yet stable.
  function automatic logic [127:0] beat_data(int stream, int index);
    logic [127:0] data;
    int ctu = index / stream_beats(stream);
    int beat = index % stream_beats(stream);
    if (stream == BGI && beat < STATE_BEATS) begin
      return '0;
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      logic [31:0] hash = 32'(((stream + 1) * 7919 + ctu * 104729 + beat * 131 + pixel * 17) * 32'd2654435761);
      data[8 * pixel +: 8] = hash[31:24];
    end
    return data;
  endfunction

  function automatic logic [31:0] header_word(int ctu);
    return {OP_HEADER, 4'd0, 5'(ctu), 5'd0, 1'b0, 3'd7, 1'b0, 9'd0};
  endfunction

  function automatic bit header_due();
    int ctu = headers_offered;
    if (!late_headers || ctu == 0) begin
      return 1'b1;
    end
    if (offer_cycle[ctu] == 0) begin
      return 1'b0;
    end
    if (header_wait_ctu != ctu) begin
      header_wait_ctu = ctu;
      header_wait_left = HEADER_DELAY[ctu];
    end
    if (header_wait_left > 0) begin
      header_wait_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A stream offers CTU 2 and later only once dec_ready is high for good in the stall test
  function automatic bit may_offer(int stream);
    int ctu = beats_taken[stream] / stream_beats(stream);
    if (ctu >= CTUS) begin
      return 1'b0;
    end
    if (dec_stall && ctu >= 2 && stall_end_cycle == 0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // OBSERVED TRANSFERS
  // A beat of CTU n may move only after the edge that accepted the header of CTU n.
  function automatic void take_beat(int stream);
    int ctu = beats_taken[stream] / stream_beats(stream);
    int beat = beats_taken[stream] % stream_beats(stream);
    if (ctu >= headers_taken) begin
      fail($sformatf("%s beat %0d of CTU %0d accepted before its header (%0d headers accepted)", stream_name(stream),
                     beat, ctu, headers_taken));
    end
    if (beat == 0 && (first_beat_cycle[ctu] == 0 || cycle < first_beat_cycle[ctu])) begin
      first_beat_cycle[ctu] = cycle;
    end
    if (beat == stream_beats(stream) - 1) begin
      streams_done[ctu]++;
      if (streams_done[ctu] == 3) begin
        data_done_cycle[ctu] = cycle;
      end
    end
    beats_taken[stream]++;
  endfunction

  // The bound applies to a CTU whose header came in time and whose every beat and record moved with dec_ready and
  // bgo_ready held high.
  function automatic void take_record();
    int latency;
    records_taken++;
    if (!dec_data[38]) begin
      return;
    end
    if (ctus_done >= CTUS) begin
      fail("last record of a CTU that was never sent");
      return;
    end
    if (streams_done[ctus_done] < 3) begin
      fail($sformatf("last record of CTU %0d before its last data beat", ctus_done));
    end else begin
      latency = int'(cycle - data_done_cycle[ctus_done]);
      if (!dec_stall || (stall_end_cycle != 0 && first_beat_cycle[ctus_done] > stall_end_cycle)) begin
        latency_checks++;
        worst_latency = latency > worst_latency ? latency : worst_latency;
        if (latency > LATENCY_BOUND) begin
          fail($sformatf("CTU %0d: last record %0d cycles after its last data beat, bound %0d", ctus_done, latency,
                         LATENCY_BOUND));
        end
      end
      $display("INFO CTU %0d: last data beat at cycle %0d, last record %0d cycles later", ctus_done,
               data_done_cycle[ctus_done], latency);
    end
    ctus_done++;
  endfunction

  function automatic bit all_done();
    return headers_taken == CTUS && beats_taken[CUR] == CTUS * BEATS_PER_CTU
        && beats_taken[PRV] == CTUS * BEATS_PER_CTU && beats_taken[BGI] == CTUS * BGI_BEATS
        && bgo_taken == CTUS * BGO_BEATS && ctus_done == CTUS;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("INFO test=%s: %0d headers, beats cur %0d prv %0d bgi %0d, %0d bgo beats, %0d records, %0d CTUs done",
             test, headers_taken, beats_taken[CUR], beats_taken[PRV], beats_taken[BGI], bgo_taken, records_taken,
             ctus_done);
    $display("INFO worst latency %0d cycles over %0d CTUs judged", worst_latency, latency_checks);
    if (!all_done()) begin
      fail("the run did not complete");
    end
    if (dec_stall && latency_checks == 0) begin
      fail("no CTU was judged against the latency bound");
    end
    if (errors == 0) begin
      $display("PORT RULES PASS");
    end else begin
      $display("%0d errors", errors);
      $display("PORT RULES FAIL");
      $error("test=%s failed", test);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    case (test)
      "header_order": late_headers = 1'b1;
      "stall_latency": dec_stall = 1'b1;
      default: begin
        $display("ERROR unknown test '%s'", test);
        $display("PORT RULES FAIL");
        $fatal(1, "unknown test");
      end
    endcase
    for (int ctu = 0; ctu < CTUS; ctu++) begin
      streams_done[ctu] = 0;
      data_done_cycle[ctu] = 0;
      first_beat_cycle[ctu] = 0;
      offer_cycle[ctu] = 0;
    end
    dec_ready = !dec_stall;
    fork
      forever begin
        #(period_ns / 2.0 * 1ns);
        clk = ~clk;
      end
    join_none
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  // BENCH
  always @(posedge clk) begin
    bit cmd_moved;
    bit [2:0] beat_moved;
    cycle++;

    // TRANSFERS
    cmd_moved = cmd_valid && cmd_ready === 1'b1;
    beat_moved = {bgi_valid && bgi_ready === 1'b1, prv_valid && prv_ready === 1'b1, cur_valid && cur_ready === 1'b1};
    for (int stream = 0; stream < 3; stream++) begin
      if (beat_moved[stream]) begin
        take_beat(stream);
      end
    end
    if (cmd_moved) begin
      headers_taken++;
    end
    if (bgo_valid === 1'b1 && bgo_ready) begin
      bgo_taken++;
    end
    if (dec_valid === 1'b1 && dec_ready) begin
      take_record();
    end
    if (rst_n && $isunknown({cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid})) begin
      fail("unknown handshake output");
    end

    // A CTU counts as offered once every stream has taken the previous CTU's last beat
    for (int ctu = 0; ctu < CTUS; ctu++) begin
      if (offer_cycle[ctu] == 0 && beats_taken[CUR] >= ctu * BEATS_PER_CTU && beats_taken[PRV] >= ctu * BEATS_PER_CTU
          && beats_taken[BGI] >= ctu * BGI_BEATS && (ctu > 0 || rst_n)
          && (!dec_stall || ctu < 2 || stall_end_cycle != 0)) begin
        offer_cycle[ctu] = cycle;
      end
    end

    // SOURCES
    if (!cmd_valid || cmd_moved) begin
      cmd_valid <= 1'b0;
      if (cmd_moved) begin
        headers_offered++;
      end
      if (headers_offered < CTUS && rst_n && header_due()) begin
        cmd_valid <= 1'b1;
        cmd_data <= header_word(headers_offered);
      end
    end
    if (!cur_valid || beat_moved[CUR]) begin
      cur_valid <= rst_n && may_offer(CUR);
      cur_data <= beat_data(CUR, beats_taken[CUR]);
    end
    if (!prv_valid || beat_moved[PRV]) begin
      prv_valid <= rst_n && may_offer(PRV);
      prv_data <= beat_data(PRV, beats_taken[PRV]);
    end
    if (!bgi_valid || beat_moved[BGI]) begin
      bgi_valid <= rst_n && may_offer(BGI);
      bgi_data <= beat_data(BGI, beats_taken[BGI]);
    end

    // SINKS
    if (dec_stall && stall_end_cycle == 0 && cycle >= RESET_CYCLES + stall_cycles) begin
      stall_end_cycle = cycle;
      dec_ready <= 1'b1;
      $display("INFO dec_ready high from cycle %0d on", cycle);
    end

    // END OF RUN
    if (!finished && (all_done() || cycle > WATCHDOG_CYCLES)) begin
      finish_run();
    end
  end

endmodule
