module sultana_mdu_tb;

  import mdu_pkg::*;

  localparam int MAX_CTUS = 64;
  localparam int MAX_COMMANDS = 256;
  localparam int MAX_RECORDS = MAX_CTUS * NODES;
  localparam int BGI_BEATS = BEATS_PER_CTU + STATE_BEATS;
  localparam int BGO_BEATS = BEATS_PER_CTU + STATE_BEATS;
  localparam int LATENCY_BOUND = 100;
  localparam real CTU_CYCLES_BOUND = 4096.0 / LANES + 2.0;
  localparam int LATE_HEADER_CYCLES = 300;
  localparam int LONG_STALL_CYCLES = 400;
  localparam int HOLD_CYCLES = 700;
  localparam int SKID_BEATS = 2;                // input register beats past a whole CTU ahead
  localparam int CUR = 0;
  localparam int PRV = 1;
  localparam int BGI = 2;
  localparam int RESET_CYCLES = 3;              // minimum reset length
  localparam int RESET_RELEASE_EDGES = 2;       // synchronizer stages
  localparam int STOPPED_RESET_CYCLES = 4;      // reset length while the clock is stopped
  localparam longint PROGRESS_LIMIT = 3000;
  localparam longint IDLE_CHECK_CYCLES = 100;
  localparam int DETAILED_REPORTS = 10;
  localparam int ERROR_LIMIT = 40;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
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
  logic bgo_ready = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [39:0] dec_data;
  logic dec_valid;
  logic dec_ready = 1'b0;

  sultana_mdu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cur_data(cur_data),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .prv_data(prv_data),
    .prv_valid(prv_valid),
    .prv_ready(prv_ready),
    .bgi_data(bgi_data),
    .bgi_valid(bgi_valid),
    .bgi_ready(bgi_ready),
    .bgo_data(bgo_data),
    .bgo_valid(bgo_valid),
    .bgo_ready(bgo_ready),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .dec_data(dec_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready)
  );

  // RUN SETTINGS
  string test = "workload";
  string scene;
  int seed = 1;
  real period_ns = 8.333;
  int source_rate = 100;                        // percent of beats offered without a gap
  int source_gap = 0;                           // longest gap in cycles
  int bgo_rate = 100;
  int bgo_gap = 0;
  int dec_rate = 100;
  int dec_gap = 0;
  bit late_headers = 1'b0;
  bit bgi_ahead = 1'b0;
  int hold_ctu [3] = '{-1, -1, -1};           // CTU at whose first beat a stream is held back
  bit check_latency = 1'b0;
  bit measure_throughput = 1'b0;
  int long_stall_ctu = -1;
  int ctu_interval = 0;                         // least cycles between CTU starts on each input stream
  bit clock_running = 1'b1;

  // CASE DATA
  logic [31:0] info [4];
  logic [31:0] ctu_table [MAX_CTUS];
  logic [31:0] commands [MAX_COMMANDS];
  logic [127:0] cur_beats [MAX_CTUS * BEATS_PER_CTU];
  logic [127:0] prv_beats [MAX_CTUS * BEATS_PER_CTU];
  logic [127:0] bgi_beats [MAX_CTUS * BGI_BEATS];
  logic [127:0] bgo_beats [MAX_CTUS * BGO_BEATS];
  logic [39:0] records [MAX_RECORDS];
  int ctu_count;
  int command_count;
  int record_total;
  int record_base [MAX_CTUS];
  int record_count [MAX_CTUS];
  bit cut [MAX_CTUS];
  bit drain [MAX_CTUS];
  int reset_beat [MAX_CTUS];
  bit stop_clock [MAX_CTUS];                    // reset with the clock stopped
  bit test_mode_after [MAX_CTUS];               // test_mode from that reset on

  // PROGRESS
  longint cycle = 0;
  longint progress_cycle = 0;
  longint idle_cycles = 0;
  int edges_since_release = 0;
  int release_edges = RESET_RELEASE_EDGES;
  int edges_in_reset = 0;
  bit powered_up = 1'b0;
  bit seeded = 1'b0;
  int errors = 0;
  bit finished = 1'b0;
  int command_index = 0;
  int header_index = 0;
  int cur_index = 0;
  int prv_index = 0;
  int bgi_index = 0;
  int bgo_index = 0;
  int record_index = 0;
  int record_ctu = 0;
  int streams_done [MAX_CTUS];
  longint data_done_cycle [MAX_CTUS];
  int worst_latency = 0;
  int beats_ahead [3] = '{0, 0, 0};            // beats taken while another stream was in an earlier CTU
  longint ctu_start [3] = '{0, 0, 0};           // edge that took the first beat of a stream's latest CTU
  int latency_ctus = 0;

  // HANDSHAKE STATE
  int cmd_gap_left = 0;
  int cur_gap_left = 0;
  int prv_gap_left = 0;
  int bgi_gap_left = 0;
  int bgo_stall_left = 0;
  int dec_stall_left = 0;
  int long_stall_left = 0;
  bit long_stall_done = 1'b0;
  longint hold_end [3] = '{0, 0, 0};
  int header_wait_ctu = -1;
  int header_delay_left = 0;
  bit hold_for_reset = 1'b0;
  bit reset_request = 1'b0;
  bit jump_pending = 1'b0;
  int cut_ctu = -1;
  bit first_command_pending = 1'b0;
  bit bgo_held = 1'b0;
  bit dec_held = 1'b0;
  logic [127:0] bgo_hold_data;
  logic [39:0] dec_hold_data;

  // REPORTS
  function automatic void fail(string message);
    errors++;
    if (errors <= DETAILED_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (errors == DETAILED_REPORTS + 1) begin
      $display("ERROR cycle %0d: further errors are counted only", cycle);
    end
  endfunction

  function automatic string record_text(logic [39:0] record);
    string fields;
    fields = $sformatf("ch %0d depth %0d block %0d split %0d", record[3:0], record[5:4], record[11:6], record[12]);
    fields = {fields, $sformatf(" modes %b%b%b%b%b refs %b%b", record[13], record[14], record[15], record[16],
                                record[17], record[18], record[19])};
    fields = {fields, $sformatf(" summary %0d count %0d sad %0d", record[21:20], record[28:22], record[36:29])};
    return {fields, $sformatf(" error %0d last %0d spare %0d", record[37], record[38], record[39])};
  endfunction

  function automatic string pixel_differences(logic [127:0] expected, logic [127:0] actual);
    string text = "";
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (expected[8 * pixel +: 8] !== actual[8 * pixel +: 8]) begin
        text = {text, $sformatf(" p%0d %0d/%0d", pixel, expected[8 * pixel +: 8], actual[8 * pixel +: 8])};
      end
    end
    return text;
  endfunction

  function automatic string state_differences(logic [127:0] expected, logic [127:0] actual, int first_block);
    string text = "";
    for (int block = 0; block < 32; block++) begin
      if (expected[4 * block +: 4] !== actual[4 * block +: 4]) begin
        text = {text, $sformatf(" block %0d class %0d/%0d count %0d/%0d", first_block + block,
                                expected[4 * block +: 2], actual[4 * block +: 2], expected[4 * block + 2 +: 2],
                                actual[4 * block + 2 +: 2])};
      end
    end
    return text;
  endfunction

  // SETTINGS AND CASE FILES
  task automatic configure();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ctu_interval=%d", ctu_interval));
    case (test)
      "workload": begin
        scene = "traffic";
        check_latency = 1'b1;
        measure_throughput = 1'b1;
      end
      "late_headers": begin
        scene = "traffic";
        late_headers = 1'b1;
        check_latency = 1'b1;
      end
      "bgo_stalls": begin
        scene = "traffic";
        bgo_rate = 88;
        bgo_gap = 24;
      end
      "bgi_ahead": begin
        scene = "traffic";
        bgi_ahead = 1'b1;
        hold_ctu = '{16, 12, 12};
      end
      "dec_stalls": begin
        scene = "traffic";
        dec_rate = 75;
        dec_gap = 6;
        long_stall_ctu = 5;
      end
      "bottom_row": begin
        scene = "bottom";
        check_latency = 1'b1;
      end
      "reset": begin
        scene = "reset";
        check_latency = 1'b1;
      end
      "clock_stop": begin
        scene = "restart";
        check_latency = 1'b1;
      end
      "registers": begin
        scene = "registers";
        source_rate = 92;
        source_gap = 5;
        bgo_rate = 92;
        bgo_gap = 5;
        dec_rate = 92;
        dec_gap = 5;
      end
      "scenes": begin
        scene = "scenes";
        source_rate = 95;
        source_gap = 4;
        bgo_rate = 95;
        bgo_gap = 8;
        dec_rate = 90;
        dec_gap = 4;
      end
      default: begin
        scene = "";
      end
    endcase
  endtask

  task automatic load_cases();
    string folder = {"tests/cases/", scene, "/"};
    int base = 0;
    $readmemh({folder, "info.hex"}, info);
    if ($isunknown(info[0]) || $isunknown(info[1]) || $isunknown(info[2])) begin
      fail($sformatf("case files of scene '%s' are missing", scene));
      return;
    end
    ctu_count = int'(info[0]);
    command_count = int'(info[1]);
    record_total = int'(info[2]);
    if (ctu_count > MAX_CTUS || command_count > MAX_COMMANDS || record_total > MAX_RECORDS) begin
      fail($sformatf("scene '%s' exceeds the bench's arrays", scene));
      return;
    end
    $readmemh({folder, "ctu.hex"}, ctu_table);
    $readmemh({folder, "cmd.hex"}, commands);
    $readmemh({folder, "cur.hex"}, cur_beats);
    $readmemh({folder, "prv.hex"}, prv_beats);
    $readmemh({folder, "bgi.hex"}, bgi_beats);
    $readmemh({folder, "bgo.hex"}, bgo_beats);
    $readmemh({folder, "dec.hex"}, records);
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      record_base[ctu] = base;
      record_count[ctu] = int'(ctu_table[ctu][6:0]);
      drain[ctu] = ctu_table[ctu][8];
      cut[ctu] = ctu_table[ctu][9];
      reset_beat[ctu] = int'(ctu_table[ctu][23:16]);
      stop_clock[ctu] = ctu_table[ctu][10];
      test_mode_after[ctu] = ctu_table[ctu][11];
      streams_done[ctu] = 0;
      data_done_cycle[ctu] = 0;
      base += record_count[ctu];
    end
    if ($isunknown(commands[command_count - 1]) || $isunknown(cur_beats[ctu_count * BEATS_PER_CTU - 1])
        || $isunknown(prv_beats[ctu_count * BEATS_PER_CTU - 1]) || $isunknown(bgi_beats[ctu_count * BGI_BEATS - 1])
        || $isunknown(bgo_beats[ctu_count * BGO_BEATS - 1]) || $isunknown(records[record_total - 1])
        || base != record_total) begin
      fail($sformatf("case files of scene '%s' are short or inconsistent", scene));
    end
  endtask

  // RANDOM GAPS
  function automatic int next_gap(int rate, int longest);
    if (longest == 0 || $urandom_range(99) < rate) begin
      return 0;
    end
    return 1 + $urandom_range(longest - 1);
  endfunction

  function automatic bit outputs_before(int ctu);
    return record_index >= record_base[ctu] && bgo_index >= ctu * BGO_BEATS;
  endfunction

  function automatic int stream_index(int stream);
    return stream == CUR ? cur_index : stream == PRV ? prv_index : bgi_index;
  endfunction

  function automatic int stream_beats(int stream);
    return stream == BGI ? BGI_BEATS : BEATS_PER_CTU;
  endfunction

  // The bgi stream runs a whole CTU ahead in the first half of the scene. Later, two streams are held back at
  // their CTU's first beat while the third must stop one CTU ahead.
  function automatic bit may_offer(int stream);
    int index = stream_index(stream);
    int ctu = index / stream_beats(stream);
    if (ctu >= ctu_count) begin
      return 1'b0;
    end
    if ((reset_request || jump_pending) && ctu == cut_ctu) begin
      return 1'b0;
    end
    if (drain[ctu] && !outputs_before(ctu)) begin
      return 1'b0;
    end
    if (ctu_interval > 0 && ctu > 0 && index == ctu * stream_beats(stream)
        && cycle + 1 < ctu_start[stream] + ctu_interval) begin
      return 1'b0;
    end
    if (bgi_ahead && stream != BGI && ctu < ctu_count / 2 && bgi_index < (ctu + 1) * BGI_BEATS) begin
      return 1'b0;
    end
    if (ctu == hold_ctu[stream] && index == ctu * stream_beats(stream) && hold_end[stream] == 0) begin
      hold_end[stream] = cycle + HOLD_CYCLES;
    end
    return cycle >= hold_end[stream];
  endfunction

  // A stream may run one CTU ahead of the others and no further, apart from the beats its input register holds
  function automatic void check_lead(int stream);
    int ctu = stream_index(stream) / stream_beats(stream);
    int beat = stream_index(stream) % stream_beats(stream);
    for (int other = 0; other < 3; other++) begin
      int other_ctu = stream_index(other) / stream_beats(other);
      if (other != stream && ctu > other_ctu) begin
        beats_ahead[stream]++;
        if (ctu > other_ctu + 2 || (ctu == other_ctu + 2 && beat >= SKID_BEATS)) begin
          fail($sformatf("%s beat %0d of CTU %0d taken while %s has not finished CTU %0d", stream_name(stream), beat,
                         ctu, stream_name(other), ctu - 2));
        end
      end
    end
  endfunction

  function automatic string stream_name(int stream);
    return stream == CUR ? "cur" : stream == PRV ? "prv" : "bgi";
  endfunction

  function automatic bit header_due();
    int ctu = header_index;
    if (!late_headers || commands[command_index][31:28] != OP_HEADER) begin
      return 1'b1;
    end
    if (cur_index < ctu * BEATS_PER_CTU || prv_index < ctu * BEATS_PER_CTU || bgi_index < ctu * BGI_BEATS) begin
      return 1'b0;
    end
    if (header_wait_ctu != ctu) begin
      header_wait_ctu = ctu;
      header_delay_left = $urandom_range(LATE_HEADER_CYCLES);
    end
    if (header_delay_left > 0) begin
      header_delay_left--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_done();
    return command_index == command_count && cur_index == ctu_count * BEATS_PER_CTU
        && prv_index == ctu_count * BEATS_PER_CTU && bgi_index == ctu_count * BGI_BEATS
        && bgo_index == ctu_count * BGO_BEATS && record_index == record_total;
  endfunction

  // OBSERVED TRANSFERS
  function automatic void data_beat_done(int ctu);
    streams_done[ctu]++;
    if (streams_done[ctu] == 3) begin
      data_done_cycle[ctu] = cycle;
    end
  endfunction

  function automatic void take_command();
    logic [31:0] word = commands[command_index];
    first_command_pending = 1'b0;
    if (word[31:28] == OP_HEADER) begin
      if (cut[header_index]) begin
        hold_for_reset = 1'b1;
      end
      header_index++;
    end
    command_index++;
  endfunction

  function automatic void take_cur();
    int ctu = cur_index / BEATS_PER_CTU;
    check_lead(CUR);
    if (cur_index % BEATS_PER_CTU == 0) begin
      ctu_start[CUR] = cycle;
    end
    if (cur_index % BEATS_PER_CTU == BEATS_PER_CTU - 1) begin
      data_beat_done(ctu);
    end
    cur_index++;
    if (cut[ctu] && !reset_request && !jump_pending && cur_index == ctu * BEATS_PER_CTU + reset_beat[ctu]) begin
      cut_ctu = ctu;
      reset_request = 1'b1;
      jump_pending = 1'b1;
    end
  endfunction

  function automatic void take_prv();
    check_lead(PRV);
    if (prv_index % BEATS_PER_CTU == 0) begin
      ctu_start[PRV] = cycle;
    end
    if (prv_index % BEATS_PER_CTU == BEATS_PER_CTU - 1) begin
      data_beat_done(prv_index / BEATS_PER_CTU);
    end
    prv_index++;
  endfunction

  function automatic void take_bgi();
    check_lead(BGI);
    if (bgi_index % BGI_BEATS == 0) begin
      ctu_start[BGI] = cycle;
    end
    if (bgi_index % BGI_BEATS == BGI_BEATS - 1) begin
      data_beat_done(bgi_index / BGI_BEATS);
    end
    bgi_index++;
  endfunction

  function automatic void take_bgo();
    int ctu = bgo_index / BGO_BEATS;
    int beat = bgo_index % BGO_BEATS;
    logic [127:0] expected;
    if (bgo_index >= ctu_count * BGO_BEATS) begin
      fail($sformatf("bgo beat after the last expected one: %h", bgo_data));
      return;
    end
    expected = bgo_beats[bgo_index];
    if (bgo_data !== expected) begin
      if (beat < BEATS_PER_CTU) begin
        fail($sformatf("bgo CTU %0d pixel beat %0d (row %0d, columns %0d to %0d): expected %h got %h, pixels%s",
                       ctu, beat, beat / 4, 16 * (beat % 4), 16 * (beat % 4) + 15, expected, bgo_data,
                       pixel_differences(expected, bgo_data)));
      end else begin
        fail($sformatf("bgo CTU %0d state beat %0d: expected %h got %h,%s", ctu, beat - BEATS_PER_CTU, expected,
                       bgo_data, state_differences(expected, bgo_data, 32 * (beat - BEATS_PER_CTU))));
      end
    end
    bgo_index++;
  endfunction

  function automatic void take_record();
    logic [39:0] expected;
    int latency;
    if (record_index >= record_total) begin
      fail($sformatf("record after the last expected one: %h (%s)", dec_data, record_text(dec_data)));
      return;
    end
    while (record_index >= record_base[record_ctu] + record_count[record_ctu]) begin
      record_ctu++;
    end
    expected = records[record_index];
    if (dec_data !== expected) begin
      fail($sformatf("record %0d (CTU %0d, record %0d of %0d): expected %h got %h\n    expected %s\n    got      %s",
                     record_index, record_ctu, record_index - record_base[record_ctu] + 1, record_count[record_ctu],
                     expected, dec_data, record_text(expected), record_text(dec_data)));
    end
    if (expected[38]) begin
      if (streams_done[record_ctu] < 3) begin
        fail($sformatf("last record of CTU %0d before its last data beat", record_ctu));
      end else begin
        latency = int'(cycle - data_done_cycle[record_ctu]);
        latency_ctus++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (check_latency && latency > LATENCY_BOUND) begin
          fail($sformatf("CTU %0d: last record %0d cycles after its last data beat, bound %0d", record_ctu, latency,
                         LATENCY_BOUND));
        end
      end
    end
    record_index++;
  endfunction

  // RESET RESTART
  function automatic void restart_after_cut();
    int next = cut_ctu + 1;
    $display("INFO reset: CTU %0d cut after %0d cur beats, %0d of its bgo beats left before the reset", cut_ctu,
             cur_index - cut_ctu * BEATS_PER_CTU,
             bgo_index > cut_ctu * BGO_BEATS ? bgo_index - cut_ctu * BGO_BEATS : 0);
    if (record_index != record_base[next]) begin
      fail($sformatf("reset: %0d records before the cut CTU %0d had not left", record_base[next] - record_index,
                     cut_ctu));
    end
    if (bgo_index < cut_ctu * BGO_BEATS) begin
      fail($sformatf("reset: bgo beats before the cut CTU %0d had not left", cut_ctu));
    end
    cur_index = next * BEATS_PER_CTU;
    prv_index = next * BEATS_PER_CTU;
    bgi_index = next * BGI_BEATS;
    bgo_index = next * BGO_BEATS;
    record_index = record_base[next];
    hold_for_reset = 1'b0;
    jump_pending = 1'b0;
  endfunction

  // Sources drop what they offered before the reset and offer the next CTU and command from the next edge on
  task automatic flush_sources();
    cmd_valid <= 1'b0;
    cur_valid <= 1'b0;
    prv_valid <= 1'b0;
    bgi_valid <= 1'b0;
    cmd_gap_left = 0;
    cur_gap_left = 0;
    prv_gap_left = 0;
    bgi_gap_left = 0;
    edges_since_release = 0;
    first_command_pending = 1'b1;
  endtask

  // The clock stops low after a falling edge, so no edge reaches the block from before rst_n falls until after
  // it rises. test_mode changes only in that window, while both inputs of the reset bypass are low.
  task automatic stopped_reset();
    bit next_test_mode = test_mode_after[cut_ctu];
    clock_running = 1'b0;
    #(period_ns * 1ns);
    rst_n = 1'b0;
    restart_after_cut();
    flush_sources();
    #(period_ns / 4.0 * 1ns);
    check_reset_outputs("reset assertion with the clock stopped");
    test_mode = next_test_mode;
    #(STOPPED_RESET_CYCLES * period_ns * 1ns);
    rst_n = 1'b1;
    #(period_ns * 1ns);
    check_reset_outputs("reset release with the clock stopped");
    $display("INFO reset: rst_n low for %0d cycles with the clock stopped, test_mode %b from then on",
             STOPPED_RESET_CYCLES, test_mode);
    clock_running = 1'b1;
  endtask

  // CLOCK, RESET AND END OF RUN
  function automatic void check_reset_outputs(string when);
    if (cur_ready !== 1'b0 || prv_ready !== 1'b0 || bgi_ready !== 1'b0 || cmd_ready !== 1'b0 || bgo_valid !== 1'b0
        || dec_valid !== 1'b0) begin
      fail($sformatf("%s: ready or valid not low (ready cur %b prv %b bgi %b cmd %b, valid bgo %b dec %b)", when,
                     cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid));
    end
  endfunction

  task automatic finish_run();
    real ctu_cycles;
    finished = 1'b1;
    $display("INFO test=%s scene=%s seed=%0d: %0d CTUs, %0d records and %0d bgo beats checked in %0d cycles",
             test, scene, seed, ctu_count, record_index, bgo_index, cycle);
    $display("INFO worst latency %0d cycles over %0d CTUs", worst_latency, latency_ctus);
    if (bgi_ahead) begin
      for (int stream = 0; stream < 3; stream++) begin
        $display("INFO %0d %s beats taken while another stream was in an earlier CTU", beats_ahead[stream],
                 stream_name(stream));
        if (beats_ahead[stream] < BEATS_PER_CTU) begin
          fail($sformatf("%s was not let run a CTU ahead of the other streams", stream_name(stream)));
        end
      end
    end
    if (measure_throughput) begin
      if (ctu_count < 4 || data_done_cycle[ctu_count - 1] == 0) begin
        fail("workload too short to measure cycles per CTU");
      end else begin
        ctu_cycles = real'(data_done_cycle[ctu_count - 1] - data_done_cycle[1]) / real'(ctu_count - 2);
        if (ctu_interval > 0) begin
          // Paced sources set the interval, so the throughput bound is not judged and no figure is given
          $display("INFO CTU interval %0.2f cycles with sources paced at %0d, latency %0d cycles, %0d lanes",
                   ctu_cycles, ctu_interval, worst_latency, LANES);
        end else begin
          $display("FIGURE ctu_cycles %0.2f", ctu_cycles);
          $display("FIGURE lanes %0d", LANES);
          $display("FIGURE latency_cycles %0d", worst_latency);
          if (ctu_cycles > CTU_CYCLES_BOUND) begin
            fail($sformatf("%0.2f cycles per CTU, bound %0.0f", ctu_cycles, CTU_CYCLES_BOUND));
          end
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("test=%s failed", test);
    end
    $finish;
  endtask

  initial begin
    configure();
    if (scene == "") begin
      fail($sformatf("unknown test '%s'", test));
    end else begin
      load_cases();
    end
    $display("INFO test=%s scene=%s seed=%0d period %0.3f ns, %0d CTUs, %0d commands, %0d records", test, scene,
             seed, period_ns, ctu_count, command_count, record_total);
    if (errors != 0) begin
      finish_run();
    end

    fork
      forever begin
        #(period_ns / 2.0 * 1ns);
        if (clock_running || clk) begin
          clk = ~clk;
        end
      end
    join_none

    // From a random start state the internal reset may already be low, and then no edge reaches the registers
    // until the clock runs, so the first reset is judged only from its second edge on.
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    first_command_pending = 1'b1;
    repeat (RESET_CYCLES + 1) @(negedge clk);
    rst_n = 1'b1;

    forever begin
      wait (reset_request);
      @(negedge clk);
      reset_request = 1'b0;
      if (stop_clock[cut_ctu]) begin
        stopped_reset();
      end else begin
        rst_n = 1'b0;
        restart_after_cut();
        flush_sources();
        #(period_ns / 4.0 * 1ns);
        check_reset_outputs("reset assertion in mid-CTU");
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
    end
  end

  // BENCH
  always @(posedge clk) begin
    bit in_reset;
    bit cmd_moved;
    bit cur_moved;
    bit prv_moved;
    bit bgi_moved;
    bit bgo_moved;
    bit dec_moved;
    bit command_edge;

    cycle++;
    if (!seeded) begin
      void'($urandom(seed));
      seeded = 1'b1;
    end

    // RESET RELEASE
    // The logic leaves reset at the second edge after rst_n rises (at once in test mode), cmd_ready rises at the
    // next edge, and the first command word moves at the edge after that.
    release_edges = test_mode ? 0 : RESET_RELEASE_EDGES;
    if (!rst_n) begin
      edges_since_release = 0;
      edges_in_reset++;
    end else if (edges_since_release <= release_edges + 2) begin
      edges_since_release++;
      if (edges_since_release == release_edges + 1) begin
        powered_up = 1'b1;
      end
    end
    in_reset = !rst_n || edges_since_release <= release_edges + 1;
    command_edge = rst_n && edges_since_release == release_edges + 2;

    cmd_moved = 1'b0;
    cur_moved = 1'b0;
    prv_moved = 1'b0;
    bgi_moved = 1'b0;
    bgo_moved = 1'b0;
    dec_moved = 1'b0;
    if (in_reset) begin
      if (powered_up || edges_in_reset > 1) begin
        check_reset_outputs(rst_n ? $sformatf("edge %0d after rst_n rose", edges_since_release) : "reset");
      end
      bgo_held = 1'b0;
      dec_held = 1'b0;
    end else begin
      if ($isunknown({cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid})) begin
        fail($sformatf("unknown handshake output (ready cur %b prv %b bgi %b cmd %b, valid bgo %b dec %b)", cur_ready,
                       prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid));
      end

      // PROTOCOL ON THE OUTPUTS
      if (bgo_held && (bgo_valid !== 1'b1 || bgo_data !== bgo_hold_data)) begin
        fail("bgo beat dropped or changed while bgo_ready was low");
      end
      if (dec_held && (dec_valid !== 1'b1 || dec_data !== dec_hold_data)) begin
        fail("record dropped or changed while dec_ready was low");
      end
      bgo_held = bgo_valid === 1'b1 && !bgo_ready;
      bgo_hold_data = bgo_data;
      dec_held = dec_valid === 1'b1 && !dec_ready;
      dec_hold_data = dec_data;

      // TRANSFERS
      cmd_moved = cmd_valid && cmd_ready === 1'b1;
      cur_moved = cur_valid && cur_ready === 1'b1;
      prv_moved = prv_valid && prv_ready === 1'b1;
      bgi_moved = bgi_valid && bgi_ready === 1'b1;
      bgo_moved = bgo_valid === 1'b1 && bgo_ready;
      dec_moved = dec_valid === 1'b1 && dec_ready;
      if (command_edge) begin
        if (cmd_ready !== 1'b1 || !cmd_moved) begin
          fail($sformatf("edge %0d after rst_n rose: cmd_ready %b, cmd_valid %b, the first command word did not move",
                         edges_since_release, cmd_ready, cmd_valid));
        end else begin
          $display("INFO reset: first command word moved at edge %0d after rst_n rose", edges_since_release);
        end
      end
      if (cmd_moved) begin
        take_command();
      end
      if (cur_moved) begin
        take_cur();
      end
      if (prv_moved) begin
        take_prv();
      end
      if (bgi_moved) begin
        take_bgi();
      end
      if (bgo_moved) begin
        take_bgo();
      end
      if (dec_moved) begin
        take_record();
      end
      if (cmd_moved || cur_moved || prv_moved || bgi_moved || bgo_moved || dec_moved) begin
        progress_cycle = cycle;
      end
    end

    // SOURCES
    if (!cmd_valid || cmd_moved) begin
      if (cmd_gap_left > 0) begin
        cmd_gap_left--;
        cmd_valid <= 1'b0;
      end else if (command_index < command_count && !hold_for_reset && (first_command_pending || header_due())) begin
        cmd_gap_left = first_command_pending ? 0 : next_gap(source_rate, source_gap);
        cmd_valid <= cmd_gap_left == 0;
        cmd_data <= commands[command_index];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
    if (!cur_valid || cur_moved) begin
      if (cur_gap_left > 0) begin
        cur_gap_left--;
        cur_valid <= 1'b0;
      end else if (may_offer(CUR)) begin
        cur_gap_left = next_gap(source_rate, source_gap);
        cur_valid <= cur_gap_left == 0;
        cur_data <= cur_beats[cur_index];
      end else begin
        cur_valid <= 1'b0;
      end
    end
    if (!prv_valid || prv_moved) begin
      if (prv_gap_left > 0) begin
        prv_gap_left--;
        prv_valid <= 1'b0;
      end else if (may_offer(PRV)) begin
        prv_gap_left = next_gap(source_rate, source_gap);
        prv_valid <= prv_gap_left == 0;
        prv_data <= prv_beats[prv_index];
      end else begin
        prv_valid <= 1'b0;
      end
    end
    if (!bgi_valid || bgi_moved) begin
      if (bgi_gap_left > 0) begin
        bgi_gap_left--;
        bgi_valid <= 1'b0;
      end else if (may_offer(BGI)) begin
        bgi_gap_left = next_gap(source_rate, source_gap);
        bgi_valid <= bgi_gap_left == 0;
        bgi_data <= bgi_beats[bgi_index];
      end else begin
        bgi_valid <= 1'b0;
      end
    end

    // SINKS
    if (bgo_stall_left > 0) begin
      bgo_stall_left--;
      bgo_ready <= 1'b0;
    end else begin
      bgo_stall_left = next_gap(bgo_rate, bgo_gap);
      bgo_ready <= bgo_stall_left == 0;
    end
    if (long_stall_ctu >= 0 && !long_stall_done && long_stall_ctu < ctu_count
        && record_index == record_base[long_stall_ctu] + 3) begin
      $display("INFO dec_ready held low for %0d cycles from record 4 of CTU %0d", LONG_STALL_CYCLES, long_stall_ctu);
      long_stall_done = 1'b1;
      long_stall_left = LONG_STALL_CYCLES;
    end
    if (long_stall_left > 0) begin
      long_stall_left--;
      dec_ready <= 1'b0;
    end else if (dec_stall_left > 0) begin
      dec_stall_left--;
      dec_ready <= 1'b0;
    end else begin
      dec_stall_left = next_gap(dec_rate, dec_gap);
      dec_ready <= dec_stall_left == 0;
    end

    // END OF RUN AND WATCHDOG
    if (!finished) begin
      if (all_done() && !in_reset) begin
        idle_cycles++;
        if (idle_cycles > IDLE_CHECK_CYCLES) begin
          finish_run();
        end
      end else if (cycle - progress_cycle > PROGRESS_LIMIT + ctu_interval) begin
        fail({$sformatf("no transfer for %0d cycles: command %0d of %0d, beats cur %0d prv %0d bgi %0d,",
                        PROGRESS_LIMIT + ctu_interval, command_index, command_count, cur_index, prv_index, bgi_index),
              $sformatf(" bgo beat %0d, record %0d of %0d", bgo_index, record_index, record_total)});
        finish_run();
      end else if (errors >= ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

endmodule
