module stopped_read_reset_tb;

  localparam int RESET_CYCLES = 3;              // minimum reset, and the reset kept after test_mode falls
  localparam int STOPPED_RESET_CYCLES = 4;
  localparam int FUNCTION_READY_EDGE = 3;       // cmd_ready after rst_n rises, through the synchronizer
  localparam int TEST_READY_EDGE = 1;           // cmd_ready after rst_n rises, synchronizer bypassed
  localparam int PIXEL_BEATS = 256;
  localparam int STATE_BEATS = 2;
  localparam int BGO_BEATS = PIXEL_BEATS + STATE_BEATS;
  localparam int MAX_RECORDS = 85;
  localparam int STOP_POINTS = 4;               // edges after a read is issued: issued, banks out, two halves
  localparam int READS_BEFORE_STOP = 40;
  localparam int QUIET_CYCLES = 64;             // cycles after the last record in which nothing may move
  localparam int CTU_WATCHDOG_CYCLES = 3000;
  localparam int COMMANDS = 4;
  localparam logic [31:0] COMMAND_WORDS [COMMANDS] = '{
    32'h1000_000E,                              // T_PIX 14
    32'h1600_0005,                              // T_STATIC0 5
    32'h1200_000A,                              // T_COUNT 10
    32'h2300_1E00                               // channel 3, CTU (0, 0), eight block rows, refresh
  };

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
  logic bgo_ready = 1'b1;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [39:0] dec_data;
  logic dec_valid;
  logic dec_ready = 1'b1;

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

  real period_ns = 8.333;
  bit clock_running = 1'b1;
  int errors = 0;
  int edge_count = 0;
  int edges_since_release = 0;
  int first_command_edge = 0;

  // source positions, the next transfer of each stream
  bit sources_on = 1'b0;
  int command_index = 0;
  int cur_beat = 0;
  int prv_beat = 0;
  int bgi_beat = 0;

  // outputs of the CTU in flight and of the reference run
  bit collecting = 1'b0;
  int record_count = 0;
  int bgo_count = 0;
  logic [39:0] records [MAX_RECORDS + 8];
  logic [127:0] bgo_beats [BGO_BEATS + 8];
  int reference_records = 0;
  logic [39:0] reference_record [MAX_RECORDS];
  logic [127:0] reference_bgo [BGO_BEATS];

  // CTU DATA
  // Blocks of a row alternate between background, a moving object and an uncovered area, so that the records
  // mix every class and stop at every depth.
  function automatic logic [7:0] background_pixel(int beat, int pixel);
    return 8'(60 + 3 * (beat / 4) + pixel);
  endfunction

  function automatic logic [7:0] current_pixel(int beat, int pixel);
    int block = 8 * (beat / 32) + 2 * (beat % 4) + pixel / 8;
    case (block % 5)
      1: return 8'(background_pixel(beat, pixel) + 70 + 5 * (pixel % 3));
      3: return 8'(background_pixel(beat, pixel) + 1);
      default: return background_pixel(beat, pixel);
    endcase
  endfunction

  function automatic logic [7:0] previous_pixel(int beat, int pixel);
    int block = 8 * (beat / 32) + 2 * (beat % 4) + pixel / 8;
    return block % 5 == 3 ? 8'(current_pixel(beat, pixel) + 90) : current_pixel(beat, pixel);
  endfunction

  function automatic logic [127:0] cur_word(int beat);
    logic [127:0] word;
    for (int pixel = 0; pixel < 16; pixel++) begin
      word[8 * pixel +: 8] = current_pixel(beat, pixel);
    end
    return word;
  endfunction

  function automatic logic [127:0] prv_word(int beat);
    logic [127:0] word;
    for (int pixel = 0; pixel < 16; pixel++) begin
      word[8 * pixel +: 8] = previous_pixel(beat, pixel);
    end
    return word;
  endfunction

  // Two state beats, every block background and stable, then the background pixels
  function automatic logic [127:0] bgi_word(int beat);
    logic [127:0] word;
    if (beat < STATE_BEATS) begin
      return {32{4'b1100}};
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      word[8 * pixel +: 8] = background_pixel(beat - STATE_BEATS, pixel);
    end
    return word;
  endfunction

  // REPORTS
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic string controls_text();
    return $sformatf("ready cur %b prv %b bgi %b cmd %b, valid bgo %b dec %b", cur_ready, prv_ready, bgi_ready,
                     cmd_ready, bgo_valid, dec_valid);
  endfunction

  function automatic void expect_controls(string when, logic cmd_expected);
    if ({cur_ready, prv_ready, bgi_ready, bgo_valid, dec_valid} !== 5'b00000 || cmd_ready !== cmd_expected) begin
      fail($sformatf("%s: expected every ready and valid low%s, got %s", when, cmd_expected ? " but cmd_ready" : "",
                     controls_text()));
    end
  endfunction

  task automatic settle();
    #(period_ns / 8.0 * 1ns);
  endtask

  // SOURCES AND SINKS
  // Every source offers its next transfer throughout, so that a ready that rises too early moves data.
  task automatic restart_sources();
    command_index = 0;
    cur_beat = 0;
    prv_beat = 0;
    bgi_beat = 0;
    cmd_data = COMMAND_WORDS[0];
    cmd_valid = 1'b1;
    cur_data = cur_word(0);
    cur_valid = 1'b1;
    prv_data = prv_word(0);
    prv_valid = 1'b1;
    bgi_data = bgi_word(0);
    bgi_valid = 1'b1;
    record_count = 0;
    bgo_count = 0;
    first_command_edge = 0;
    edges_since_release = -1000;
    sources_on = 1'b1;
  endtask

  always @(posedge clk) begin
    edge_count++;
    edges_since_release++;
    if (rst_n && sources_on) begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        if (command_index == 0) begin
          first_command_edge = edges_since_release;
        end
        command_index++;
        cmd_valid <= command_index < COMMANDS;
        cmd_data <= command_index < COMMANDS ? COMMAND_WORDS[command_index] : 32'h0;
      end
      if (cur_valid && cur_ready === 1'b1) begin
        cur_beat++;
        cur_valid <= cur_beat < PIXEL_BEATS;
        cur_data <= cur_word(cur_beat);
      end
      if (prv_valid && prv_ready === 1'b1) begin
        prv_beat++;
        prv_valid <= prv_beat < PIXEL_BEATS;
        prv_data <= prv_word(prv_beat);
      end
      if (bgi_valid && bgi_ready === 1'b1) begin
        bgi_beat++;
        bgi_valid <= bgi_beat < BGO_BEATS;
        bgi_data <= bgi_word(bgi_beat);
      end
    end
    if (rst_n && collecting) begin
      if ($isunknown({cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid})) begin
        fail($sformatf("unknown control output, %s", controls_text()));
      end
      if (dec_valid === 1'b1 && dec_ready) begin
        if (record_count < MAX_RECORDS + 8) begin
          records[record_count] = dec_data;
        end
        record_count++;
      end
      if (bgo_valid === 1'b1 && bgo_ready) begin
        if (bgo_count < BGO_BEATS + 8) begin
          bgo_beats[bgo_count] = bgo_data;
        end
        bgo_count++;
      end
    end
  end

  // RESETS
  // Checks the outputs after every edge from rst_n rising until the first command word has moved, one edge
  // after cmd_ready rises.
  task automatic check_release(string which, int ready_edge);
    edges_since_release = 0;
    settle();
    expect_controls($sformatf("%s, rst_n just released", which), 1'b0);
    for (int edge_number = 1; edge_number <= ready_edge + 1; edge_number++) begin
      @(posedge clk);
      settle();
      if (edge_number <= ready_edge) begin
        expect_controls($sformatf("%s, after edge %0d from rst_n rising", which, edge_number),
                        edge_number == ready_edge);
      end
    end
    if (command_index == 0 || first_command_edge != ready_edge + 1) begin
      fail($sformatf("%s: the first command word did not move at edge %0d from rst_n rising", which,
                     ready_edge + 1));
    end
  endtask

  task automatic reset_function(string which);
    @(posedge clk);
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    collecting = 1'b0;
    restart_sources();
    settle();
    expect_controls($sformatf("%s, rst_n low", which), 1'b0);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, rst_n low with the clock running", which), 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    collecting = 1'b1;
    check_release(which, FUNCTION_READY_EDGE);
  endtask

  // The clock stops low after the falling edge that follows the chosen edge, rst_n falls, test_mode rises, and
  // rst_n rises again before the clock restarts. The block then leaves reset directly, at no edge.
  task automatic stopped_reset_into_test(string which);
    @(negedge clk);
    clock_running = 1'b0;
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    collecting = 1'b0;
    restart_sources();
    settle();
    expect_controls($sformatf("%s, rst_n low with the clock stopped", which), 1'b0);
    test_mode = 1'b1;
    settle();
    expect_controls($sformatf("%s, test_mode risen with the clock stopped", which), 1'b0);
    #(STOPPED_RESET_CYCLES * period_ns * 1ns);
    rst_n = 1'b1;
    collecting = 1'b1;
    settle();
    expect_controls($sformatf("%s, rst_n released in test mode with the clock stopped", which), 1'b0);
    #(period_ns / 4.0 * 1ns);
    clock_running = 1'b1;
    check_release($sformatf("%s, released in test mode", which), TEST_READY_EDGE);
  endtask

  // rst_n falls, test_mode falls, and rst_n is kept low for the minimum reset after that
  task automatic leave_test(string which);
    @(posedge clk);
    settle();
    rst_n = 1'b0;
    collecting = 1'b0;
    restart_sources();
    settle();
    expect_controls($sformatf("%s, rst_n low in test mode", which), 1'b0);
    test_mode = 1'b0;
    settle();
    expect_controls($sformatf("%s, test_mode fallen", which), 1'b0);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, reset kept after test_mode fell", which), 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    collecting = 1'b1;
    check_release($sformatf("%s, back in function", which), FUNCTION_READY_EDGE);
  endtask

  // CTU RUNS
  // Waits for the last record and every bgo beat of the CTU, then for a quiet spell, and compares the outputs
  // with the reference run's.
  task automatic finish_ctu(string which, bit reference);
    int waited = 0;
    int last_seen = -1;
    while (waited < CTU_WATCHDOG_CYCLES && (last_seen < 0 || bgo_count < BGO_BEATS)) begin
      @(posedge clk);
      settle();
      waited++;
      if (last_seen < 0 && record_count > 0 && records[record_count - 1][38] === 1'b1) begin
        last_seen = record_count;
      end
    end
    if (waited >= CTU_WATCHDOG_CYCLES) begin
      fail($sformatf("%s: the CTU did not end, %0d records and %0d bgo beats in %0d cycles", which, record_count,
                     bgo_count, waited));
      return;
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    settle();

    if (reference) begin
      reference_records = record_count;
      for (int index = 0; index < record_count && index < MAX_RECORDS; index++) begin
        reference_record[index] = records[index];
      end
      for (int index = 0; index < BGO_BEATS; index++) begin
        reference_bgo[index] = bgo_beats[index];
      end
      if (record_count > MAX_RECORDS || bgo_count != BGO_BEATS || $isunknown(records[record_count - 1])) begin
        fail($sformatf("%s: %0d records and %0d bgo beats", which, record_count, bgo_count));
      end
      $display("INFO %s: %0d records and %0d bgo beats kept as the reference", which, record_count, bgo_count);
      return;
    end

    begin
      int record_errors = 0;
      int bgo_errors = 0;
      if (record_count != reference_records || bgo_count != BGO_BEATS) begin
        fail($sformatf("%s: %0d records and %0d bgo beats, expected %0d and %0d", which, record_count, bgo_count,
                       reference_records, BGO_BEATS));
      end
      for (int index = 0; index < record_count && index < reference_records; index++) begin
        if (records[index] !== reference_record[index]) begin
          record_errors++;
          if (record_errors <= 3) begin
            fail($sformatf("%s: record %0d is %h, expected %h", which, index, records[index],
                           reference_record[index]));
          end
        end
      end
      for (int index = 0; index < bgo_count && index < BGO_BEATS; index++) begin
        if (bgo_beats[index] !== reference_bgo[index]) begin
          bgo_errors++;
          if (bgo_errors <= 3) begin
            fail($sformatf("%s: bgo beat %0d is %h, expected %h", which, index, bgo_beats[index],
                           reference_bgo[index]));
          end
        end
      end
      if (record_errors == 0 && bgo_errors == 0 && record_count == reference_records && bgo_count == BGO_BEATS) begin
        $display("INFO %s: %0d records and %0d bgo beats equal to the reference", which, record_count, bgo_count);
      end
    end
  endtask

  // Lets the CTU run until READS_BEFORE_STOP reads have been issued, then waits for the edge at which the chosen
  // stage of the next read is loaded.
  task automatic run_to_stop_point(int stop_point, output int read_number);
    int reads = 0;
    while (reads < READS_BEFORE_STOP) begin
      @(posedge clk);
      settle();
      reads += int'(dut.u_ingest.read_q === 1'b1);
    end
    do begin
      @(posedge clk);
      settle();
    end while (dut.u_ingest.read_q !== 1'b1);
    read_number = reads + 1;
    repeat (stop_point) @(posedge clk);
    settle();
  endtask

  initial begin
    int read_number;
    string which;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0 * 1ns);
        if (clock_running || clk) begin
          clk = ~clk;
        end
      end
    join_none
    fork
      begin
        #((STOP_POINTS * 3 + 2) * CTU_WATCHDOG_CYCLES * period_ns * 1ns);
        fail("watchdog: the run did not end");
        $display("STOPPED READ RESET FAIL");
        $fatal(1, "stopped read reset check did not end");
      end
    join_none

    // REFERENCE
    repeat (2) @(posedge clk);
    reset_function("first reset");
    finish_ctu("reference CTU", 1'b1);

    for (int stop_point = 0; stop_point < STOP_POINTS; stop_point++) begin
      // CUT IN THE MIDDLE OF A READ
      reset_function($sformatf("stop point %0d, reset before the CTU", stop_point));
      run_to_stop_point(stop_point, read_number);
      $display("INFO stop point %0d: clock stopped %0d edges after read %0d was issued, %s", stop_point,
               stop_point, read_number, $sformatf("read_q %b bank_valid_q %b read_valid %b", dut.u_ingest.read_q,
                                                  dut.u_ingest.bank_valid_q, dut.u_ingest.read_valid));
      which = $sformatf("stop point %0d", stop_point);
      stopped_reset_into_test(which);
      finish_ctu($sformatf("%s, CTU in test mode", which), 1'b0);

      // BACK TO FUNCTION
      leave_test(which);
      finish_ctu($sformatf("%s, CTU after the exit from test mode", which), 1'b0);
    end

    if (errors == 0) begin
      $display("STOPPED READ RESET PASS");
    end else begin
      $display("%0d errors", errors);
      $display("STOPPED READ RESET FAIL");
      $error("stopped read reset check failed");
    end
    $finish;
  end

endmodule
