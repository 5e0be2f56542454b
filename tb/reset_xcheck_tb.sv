module reset_xcheck_tb;

  localparam int RESET_CYCLES = 3;              // minimum reset length
  localparam int STOPPED_RESET_CYCLES = 4;
  localparam int START_CYCLES = 2;              // clock edges from the unknown start before reset
  localparam int FIRST_COMMAND_EDGE = 4;        // edges after rst_n rises
  localparam int TRAFFIC_CYCLES = 120;
  localparam int PIXEL_BEATS = 48;              // a block row and a half of one CTU
  localparam int STATE_BEATS = 2;
  localparam logic [31:0] WRITE_T_PIX = 32'h1000_000C;
  localparam logic [31:0] HEADER = 32'h2000_1C00;   // channel 0, CTU (0, 0), eight block rows
  localparam int WATCHDOG_CYCLES = 2000;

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
  bit clock_running = 1'b1;
  int errors = 0;
  int edge_count = 0;
  int cur_beats = 0;
  int prv_beats = 0;
  int bgi_beats = 0;
  int bgo_beats = 0;
  int commands = 0;

  // CHECKS
  function automatic string controls_text();
    return $sformatf("ready cur %b prv %b bgi %b cmd %b, valid bgo %b dec %b", cur_ready, prv_ready, bgi_ready,
                     cmd_ready, bgo_valid, dec_valid);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, message);
    end
  endfunction

  function automatic void expect_controls(string when, logic cmd_expected);
    if ({cur_ready, prv_ready, bgi_ready, bgo_valid, dec_valid} !== 5'b00000 || cmd_ready !== cmd_expected) begin
      fail($sformatf("%s: expected every ready and valid low%s, got %s", when, cmd_expected ? " but cmd_ready" : "",
                     controls_text()));
    end
  endfunction

  // REGISTERS AT RESET
  // Every register of the block is compared with its reset value right after rst_n falls, before any edge, so
  // that a register that only reloads from reset logic at the next edge is seen. The list comes from the RTL or
  // the netlist under test.
  int register_errors = 0;
  int register_checks = 0;

  function automatic void wrong_register(string when, string name, string value, string expected);
    register_errors++;
    fail($sformatf("%s: register %s holds %s, its reset value is %s", when, name, value, expected));
  endfunction

  function automatic void unreset_register(string when, string name, string value);
    register_errors++;
    fail($sformatf("%s: register %s has no reset and holds %s", when, name, value));
  endfunction

  `include "reset_registers.svh"

  task automatic check_registers(string when);
    int errors_before = register_errors;
    check_reset_registers(when);
    register_checks++;
    if (register_errors == errors_before) begin
      $display("INFO %s: %0d registers (%0d bits) at their reset values", when, RESET_REGISTERS, RESET_BITS);
    end
  endtask

  function automatic void expect_known(string when);
    if ($isunknown({cur_ready, prv_ready, bgi_ready, cmd_ready, bgo_valid, dec_valid})) begin
      fail($sformatf("%s: unknown control output, %s", when, controls_text()));
    end
  endfunction

  // The block leaves reset at the second edge after rst_n rises, cmd_ready rises at the third, and the first
  // command word moves at the fourth. The sources offer a command and the first beat of each stream throughout.
  task automatic check_release(string which);
    for (int edge_number = 1; edge_number <= FIRST_COMMAND_EDGE; edge_number++) begin
      @(posedge clk);
      #(period_ns / 8.0 * 1ns);
      if (edge_number < FIRST_COMMAND_EDGE - 1) begin
        expect_controls($sformatf("%s, after edge %0d from rst_n rising", which, edge_number), 1'b0);
      end else begin
        expect_controls($sformatf("%s, after edge %0d from rst_n rising", which, edge_number), 1'b1);
      end
    end
    if (commands != 1) begin
      fail($sformatf("%s: the first command word did not move at edge %0d from rst_n rising", which,
                     FIRST_COMMAND_EDGE));
    end
  endtask

  function automatic void report_traffic(string when);
    string counts = $sformatf("%0d commands, beats cur %0d prv %0d bgi %0d bgo %0d", commands, cur_beats, prv_beats,
                              bgi_beats, bgo_beats);
    if (commands != 2 || cur_beats != PIXEL_BEATS || prv_beats != PIXEL_BEATS
        || bgi_beats != PIXEL_BEATS + STATE_BEATS || bgo_beats == 0) begin
      fail($sformatf("traffic %s did not flow: %s", when, counts));
    end else begin
      $display("INFO traffic %s: %s", when, counts);
    end
  endfunction

  task automatic offer_first_beats();
    cmd_valid = 1'b1;
    cmd_data = WRITE_T_PIX;
    cur_valid = 1'b1;
    prv_valid = 1'b1;
    bgi_valid = 1'b1;
    cur_beats = 0;
    prv_beats = 0;
    bgi_beats = 0;
    bgo_beats = 0;
    commands = 0;
  endtask

  // SOURCES AND SINKS
  // Pixels are a fixed pattern of the beat number, and the class state is all background and stable.
  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_ready === 1'b1) begin
        commands++;
        cmd_data <= HEADER;
        cmd_valid <= commands < 2;
      end
      if (cur_valid && cur_ready === 1'b1) begin
        cur_beats++;
        cur_valid <= cur_beats < PIXEL_BEATS;
        cur_data <= {16{8'(3 * cur_beats + 40)}};
      end
      if (prv_valid && prv_ready === 1'b1) begin
        prv_beats++;
        prv_valid <= prv_beats < PIXEL_BEATS;
        prv_data <= {16{8'(3 * prv_beats + 41)}};
      end
      if (bgi_valid && bgi_ready === 1'b1) begin
        bgi_beats++;
        bgi_valid <= bgi_beats < PIXEL_BEATS + STATE_BEATS;
        bgi_data <= bgi_beats < STATE_BEATS ? {64{4'b1100}} : {16{8'(2 * bgi_beats + 30)}};
      end
      if (bgo_valid === 1'b1 && bgo_ready) begin
        bgo_beats++;
      end
      bgo_ready <= edge_count % 5 != 0;
      dec_ready <= edge_count % 3 != 0;
    end
    edge_count++;
  end

  initial begin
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
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog: the run did not end");
        $display("RESET XCHECK FAIL");
        $fatal(1, "reset check did not end");
      end
    join_none

    // RESET FROM AN UNKNOWN START
    // Every register starts unknown and sees clock edges before reset; reset then acts before the next edge.
    repeat (START_CYCLES) @(posedge clk);
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    #(period_ns / 8.0 * 1ns);
    expect_controls("reset asserted between edges", 1'b0);
    check_registers("reset asserted between edges");
    offer_first_beats();
    repeat (RESET_CYCLES) begin
      @(posedge clk);
      #(period_ns / 8.0 * 1ns);
      expect_controls("reset with the clock running", 1'b0);
    end
    @(negedge clk);
    rst_n = 1'b1;
    check_release("first reset");

    // TRAFFIC
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(posedge clk);
      #(period_ns / 8.0 * 1ns);
      expect_known($sformatf("traffic cycle %0d", cycle));
    end
    report_traffic("after the first reset");

    // RESET WITH THE CLOCK STOPPED
    @(negedge clk);
    clock_running = 1'b0;
    #(period_ns / 4.0 * 1ns);
    rst_n = 1'b0;
    #(period_ns / 8.0 * 1ns);
    expect_controls("reset asserted with the clock stopped", 1'b0);
    check_registers("reset asserted with the clock stopped");
    offer_first_beats();
    #(STOPPED_RESET_CYCLES * period_ns * 1ns);
    rst_n = 1'b1;
    #(period_ns / 4.0 * 1ns);
    expect_controls("reset released with the clock stopped", 1'b0);
    clock_running = 1'b1;
    check_release("reset with the clock stopped");

    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(posedge clk);
      #(period_ns / 8.0 * 1ns);
      expect_known($sformatf("traffic after the second reset, cycle %0d", cycle));
    end
    report_traffic("after the reset with the clock stopped");

    $display("INFO left out: the latches of %0d clock gates, kit cells that follow their enable while clk is low",
             CLOCK_GATES);
    $display("INFO left out: %0d SRAM macros, which keep their contents through reset", MACROS);
    if (register_checks != 2 || RESET_REGISTERS == 0) begin
      fail($sformatf("registers were compared at %0d resets, %0d registers listed", register_checks,
                     RESET_REGISTERS));
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("%0d errors", errors);
      $display("RESET XCHECK FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
