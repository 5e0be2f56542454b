module test_mode_exit_tb;

  localparam int RESET_CYCLES = 3;              // minimum reset, and the reset kept after test_mode falls
  localparam int FUNCTION_READY_EDGE = 3;       // cmd_ready after rst_n rises, through the synchronizer
  localparam int TEST_READY_EDGE = 1;           // cmd_ready after rst_n rises, synchronizer bypassed
  localparam int MAX_GAP_EDGES = 3;             // edges between rst_n falling and test_mode falling
  localparam logic [31:0] WRITE_T_PIX = 32'h1000_0014;  // T_PIX to its reset value
  localparam int CHAIN_LENGTH = 700;            // longest random shift
  localparam int WATCHDOG_CYCLES = 200000;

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

  real period_ns = 8.333;
  int seed = 1;
  int exits = 20;
  bit exit_with_reset_high = 1'b0;
  int errors = 0;
  bit offering = 1'b0;                          // the bench holds one command word for the release check
  int commands = 0;
  int command_edge = 0;
  int edges_since_release = 0;
  logic [1:0] deposited_stage;
  int test_commands = 0;
  int test_beats = 0;
  int test_records = 0;
  int busy_exits = 0;                           // exits begun with a stream output ready or valid

  // CHECKS
  function automatic string controls_text();
    return $sformatf("ready cur %b prv %b bgi %b cmd %b, valid bgo %b dec %b", cur_ready, prv_ready, bgi_ready,
                     cmd_ready, bgo_valid, dec_valid);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic void expect_controls(string when, logic cmd_expected);
    if ({cur_ready, prv_ready, bgi_ready, bgo_valid, dec_valid} !== 5'b00000 || cmd_ready !== cmd_expected) begin
      fail($sformatf("%s: expected every ready and valid low%s, got %s", when, cmd_expected ? " but cmd_ready" : "",
                     controls_text()));
    end
  endfunction

  function automatic void expect_known(string when);
    if ($isunknown({cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid})) begin
      fail($sformatf("%s: unknown control output, %s", when, controls_text()));
    end
  endfunction

  task automatic settle();
    #(period_ns / 16.0 * 1ns);
  endtask

  task automatic wait_eighths(int eighths);
    #(eighths * period_ns / 8.0 * 1ns);
  endtask

  // Checks the outputs after every edge from rst_n rising until the first command word has moved, one edge
  // after cmd_ready rises.
  task automatic check_release(string which, int ready_edge);
    edges_since_release = 0;
    settle();
    expect_controls($sformatf("%s, rst_n just released", which), 1'b0);
    for (int edge_number = 1; edge_number <= ready_edge + 1; edge_number++) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, after edge %0d from rst_n rising", which, edge_number),
                      edge_number >= ready_edge);
    end
    if (commands != 1 || command_edge != ready_edge + 1) begin
      fail($sformatf("%s: expected the first command word to move at edge %0d from rst_n rising, %0d moved%s",
                     which, ready_edge + 1, commands,
                     commands == 0 ? "" : $sformatf(", the first at edge %0d", command_edge)));
    end
    offering = 1'b0;
    cmd_valid = 1'b0;
  endtask

  // SOURCES
  // During reset every source offers its first transfer and both sinks are ready, so that any ready or valid
  // output that rises too early moves data.
  task automatic offer_first_beats();
    scan_en = 1'b0;
    cmd_data = WRITE_T_PIX;
    cmd_valid = 1'b1;
    cur_valid = 1'b1;
    prv_valid = 1'b1;
    bgi_valid = 1'b1;
    bgo_ready = 1'b1;
    dec_ready = 1'b1;
    commands = 0;
    command_edge = 0;
    edges_since_release = -1000;
    offering = 1'b1;
  endtask

  task automatic go_idle();
    cur_valid = 1'b0;
    prv_valid = 1'b0;
    bgi_valid = 1'b0;
    cmd_valid = 1'b0;
  endtask

  // Commands are register writes, headers and words of no effect, with random fields.
  task automatic drive_random_cycle();
    @(negedge clk);
    scan_in = 8'($urandom);
    cur_data = {$urandom, $urandom, $urandom, $urandom};
    prv_data = {$urandom, $urandom, $urandom, $urandom};
    bgi_data = {$urandom, $urandom, $urandom, $urandom};
    cmd_data = {4'($urandom_range(0, 2)), 28'($urandom)};
    cur_valid = 1'($urandom);
    prv_valid = 1'($urandom);
    bgi_valid = 1'($urandom);
    cmd_valid = 1'($urandom);
    bgo_ready = 1'($urandom);
    dec_ready = 1'($urandom);
  endtask

  always @(posedge clk) begin
    edges_since_release++;
    if (test_mode && rst_n && !offering) begin
      test_commands += int'(cmd_valid && cmd_ready === 1'b1);
      test_beats += int'(cur_valid && cur_ready === 1'b1) + int'(prv_valid && prv_ready === 1'b1)
                    + int'(bgi_valid && bgi_ready === 1'b1) + int'(bgo_valid === 1'b1 && bgo_ready);
      test_records += int'(dec_valid === 1'b1 && dec_ready);
    end
    if (offering && cmd_valid && cmd_ready === 1'b1) begin
      commands++;
      if (commands == 1) begin
        command_edge = edges_since_release;
      end
      cmd_valid <= 1'b0;
    end
  end

  // RESET IN FUNCTION
  task automatic reset_function(string which);
    @(posedge clk);
    wait_eighths($urandom_range(1, 4));
    rst_n = 1'b0;
    offer_first_beats();
    settle();
    expect_controls($sformatf("%s, rst_n low", which), 1'b0);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, rst_n low with the clock running", which), 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    check_release(which, FUNCTION_READY_EDGE);
  endtask

  // ENTRY INTO TEST
  task automatic enter_test(string which);
    int gap_edges = $urandom_range(0, MAX_GAP_EDGES);

    @(posedge clk);
    wait_eighths($urandom_range(2, 6));
    rst_n = 1'b0;
    offer_first_beats();
    settle();
    expect_controls($sformatf("%s, rst_n low in function", which), 1'b0);
    repeat (gap_edges) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, rst_n low before test_mode rises", which), 1'b0);
    end
    settle();
    test_mode = 1'b1;
    settle();
    expect_controls($sformatf("%s, test_mode risen", which), 1'b0);
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, rst_n low in test mode", which), 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    check_release($sformatf("%s into test mode", which), TEST_READY_EDGE);
  endtask

  // SCAN PATTERNS
  // Without chains in the RTL, shift and capture cycles both run the logic on random inputs.
  task automatic run_patterns(int patterns);
    repeat (patterns) begin
      scan_en = 1'b1;
      repeat ($urandom_range(8, CHAIN_LENGTH)) begin
        drive_random_cycle();
      end
      scan_en = 1'b0;
      drive_random_cycle();
    end
    scan_en = 1'b1;
    repeat ($urandom_range(1, CHAIN_LENGTH)) begin
      drive_random_cycle();
    end
  endtask

  // EXIT FROM TEST
  // The stage registers of the reset synchronizer are set to what the last pattern could leave in them, which
  // random traffic on the RTL never does. With exit_with_reset_high the tester lowers test_mode without asserting
  // rst_n, against the protocol, and every check is kept.
  task automatic leave_test(string which, logic [1:0] stage, int gap_edges);
    int start_eighths = $urandom_range(2, 6);
    int mode_eighths = $urandom_range(2, 6);
    realtime mode_fall;

    @(posedge clk);
    settle();
    deposited_stage = stage;
    force dut.u_reset_sync.stage_q = deposited_stage;
    release dut.u_reset_sync.stage_q;
    if (dut.u_reset_sync.stage_q !== stage) begin
      fail($sformatf("%s: the synchronizer stages hold %b after %b was deposited", which, dut.u_reset_sync.stage_q,
                     stage));
    end
    busy_exits += int'({cur_ready, prv_ready, bgi_ready, bgo_valid, dec_valid} !== 5'b00000);
    offer_first_beats();
    wait_eighths(start_eighths);
    rst_n = exit_with_reset_high;
    settle();
    expect_controls($sformatf("%s, reset step in test mode", which), 1'b0);

    if (gap_edges == 0) begin
      settle();
    end else begin
      repeat (gap_edges) begin
        @(posedge clk);
        settle();
        expect_controls($sformatf("%s, before test_mode falls", which), 1'b0);
      end
      wait_eighths(mode_eighths);
    end
    test_mode = 1'b0;
    mode_fall = $realtime;
    settle();
    expect_controls($sformatf("%s, test_mode fallen", which), 1'b0);

    repeat (RESET_CYCLES) begin
      @(posedge clk);
      settle();
      expect_controls($sformatf("%s, reset kept after test_mode fell", which), 1'b0);
    end
    #(mode_fall + RESET_CYCLES * period_ns * 1ns - $realtime);
    rst_n = 1'b1;
    check_release($sformatf("%s into function", which), FUNCTION_READY_EDGE);
  endtask

  initial begin
    int stage_count[4];
    int gap_count[MAX_GAP_EDGES + 1];
    logic [1:0] stage;
    int gap_edges;
    int patterns;
    string which;

    stage_count = '{default: 0};
    gap_count = '{default: 0};
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("exits=%d", exits));
    void'($value$plusargs("exit_with_reset_high=%b", exit_with_reset_high));
    process::self().srandom(seed);
    $display("INFO seed %0d, %0d exits%s", seed, exits,
             exit_with_reset_high ? ", test_mode lowered with rst_n high" : "");
    fork
      forever begin
        #(period_ns / 2.0 * 1ns);
        clk = ~clk;
      end
    join_none
    fork
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog: the run did not end");
        $display("TEST MODE EXIT FAIL");
        $fatal(1, "test mode exit check did not end");
      end
    join_none

    // FIRST RESET
    repeat (2) @(posedge clk);
    reset_function("first reset");

    for (int index = 1; index <= exits; index++) begin
      stage = exit_with_reset_high ? 2'b11 : 2'($urandom);
      gap_edges = $urandom_range(0, MAX_GAP_EDGES);
      patterns = $urandom_range(1, 5);
      which = $sformatf("exit %0d", index);

      // FUNCTION
      go_idle();
      repeat ($urandom_range(1, 8)) begin
        @(posedge clk);
        settle();
        expect_known($sformatf("%s, function before test", which));
      end

      // TEST
      enter_test(which);
      run_patterns(patterns);

      // BACK TO FUNCTION
      $display("%s: %0d patterns, stages %b, test_mode falls %0d edges after the exit began", which, patterns,
               stage, gap_edges);
      stage_count[stage]++;
      gap_count[gap_edges]++;
      leave_test(which, stage, gap_edges);
    end
    go_idle();

    $display("INFO %0d exits, stages 00 01 10 11 deposited %0d %0d %0d %0d times", exits, stage_count[0],
             stage_count[1], stage_count[2], stage_count[3]);
    $display("INFO random traffic in test mode moved %0d command words, %0d stream beats and %0d records",
             test_commands, test_beats, test_records);
    $display("INFO %0d exits began with a stream's ready or valid high", busy_exits);
    $display("INFO test_mode fell 0 1 2 3 edges after the exit began %0d %0d %0d %0d times", gap_count[0],
             gap_count[1], gap_count[2], gap_count[3]);
    if (errors == 0) begin
      $display("TEST MODE EXIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST MODE EXIT FAIL");
      $error("test mode exit check failed");
    end
    $finish;
  end

endmodule
