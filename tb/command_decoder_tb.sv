module command_decoder_tb;

  import mdu_pkg::ctx_t;

  localparam int SLOTS = 3;                     // contexts held: quadtree engine, array, arriving
  localparam int ADDRESSES = 16;
  localparam logic [3:0] WRITE = 4'd1;
  localparam logic [3:0] HEADER = 4'd2;
  localparam int RANDOM_CYCLES = 4000;

  // REGISTER MAP
  // Width and reset value of each address; a width of 0 marks an address that the map does not list or keeps
  // reserved, whose writes are accepted and change nothing.
  localparam int WIDTH [ADDRESSES] = '{8, 14, 7, 8, 14, 7, 8, 8, 8, 3, 0, 0, 0, 0, 0, 0};
  localparam int RESET_VALUE [ADDRESSES] = '{20, 1024, 16, 48, 512, 32, 2, 3, 4, 3, 0, 0, 0, 0, 0, 0};
  localparam int REGISTERS = 10;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  ctx_t [SLOTS-1:0] ctx_slot;
  logic [SLOTS-1:0] ctx_valid;
  logic ctx_retire = 1'b0;

  mdu_command dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_data(cmd_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .ctx_slot(ctx_slot),
    .ctx_valid(ctx_valid),
    .ctx_retire(ctx_retire)
  );

  real period_ns = 8.333;
  int seed = 1;
  int errors = 0;
  int cycle = 0;

  // MODEL
  int pending [REGISTERS];
  ctx_t model_slot [SLOTS];
  bit model_valid [SLOTS];
  int write_slot = 0;
  int retire_slot = 0;
  bit model_ready = 1'b0;

  // what each address saw: accepted writes, writes offered but not taken with valid low or ready low, other
  // accepted words with that address field, and headers checked after a write to it
  int writes [ADDRESSES];
  int idle_writes [ADDRESSES];
  int held_writes [ADDRESSES];
  int other_words [ADDRESSES];
  int headers_after_write [ADDRESSES];
  int headers_checked = 0;
  int last_written = -1;

  // REPORTS
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string register_name(int address);
    string names [REGISTERS] = '{"T_PIX", "T_FG", "T_COUNT", "T_LIGHT", "T_PREV", "T_INTRA", "T_STATIC0",
                                 "T_STATIC1", "T_STATIC2", "SHIFT_K"};
    return address < REGISTERS ? names[address] : $sformatf("address %0d", address);
  endfunction

  function automatic int mask(int address);
    return (1 << WIDTH[address]) - 1;
  endfunction

  // DUT STATE
  function automatic logic [13:0] dut_register(int address);
    case (address)
      0: return 14'(dut.t_pix);
      1: return 14'(dut.t_fg);
      2: return 14'(dut.t_count);
      3: return 14'(dut.t_light);
      4: return 14'(dut.t_prev);
      5: return 14'(dut.t_intra);
      6: return 14'(dut.t_static0);
      7: return 14'(dut.t_static1);
      8: return 14'(dut.t_static2);
      9: return 14'(dut.shift_k);
      default: return 'x;
    endcase
  endfunction

  function automatic int snapshot_register(ctx_t snapshot, int address);
    case (address)
      0: return int'(snapshot.t_pix);
      1: return int'(snapshot.t_fg);
      2: return int'(snapshot.t_count);
      3: return int'(snapshot.t_light);
      4: return int'(snapshot.t_prev);
      5: return int'(snapshot.t_intra);
      6: return int'(snapshot.t_static0);
      7: return int'(snapshot.t_static1);
      8: return int'(snapshot.t_static2);
      9: return int'(snapshot.shift_k);
      default: return -1;
    endcase
  endfunction

  // The header fields and the pending set as the model holds them when the header is taken
  function automatic ctx_t header_context(logic [31:0] word);
    ctx_t snapshot = '0;
    snapshot.channel = word[27:24];
    snapshot.x = word[23:19];
    snapshot.y = word[18:14];
    snapshot.last_column = word[13];
    snapshot.rows_minus1 = word[12:10];
    snapshot.refresh = word[9];
    snapshot.header_error = word[23:19] >= 5'd30;
    snapshot.t_pix = 8'(pending[0]);
    snapshot.t_fg = 14'(pending[1]);
    snapshot.t_count = 7'(pending[2]);
    snapshot.t_light = 8'(pending[3]);
    snapshot.t_prev = 14'(pending[4]);
    snapshot.t_intra = 7'(pending[5]);
    snapshot.t_static0 = 8'(pending[6]);
    snapshot.t_static1 = 8'(pending[7]);
    snapshot.t_static2 = 8'(pending[8]);
    snapshot.shift_k = 3'(pending[9]);
    return snapshot;
  endfunction

  function automatic logic [19:0] header_fields(ctx_t snapshot);
    return {snapshot.channel, snapshot.x, snapshot.y, snapshot.last_column, snapshot.rows_minus1, snapshot.refresh,
            snapshot.header_error};
  endfunction

  // Compares the pending set every cycle, and each valid snapshot slot with the model
  task automatic compare(string when);
    for (int address = 0; address < REGISTERS; address++) begin
      if (dut_register(address) !== 14'(pending[address])) begin
        fail($sformatf("%s: %s is %0d, expected %0d", when, register_name(address), dut_register(address),
                       pending[address]));
      end
    end
    if (cmd_ready !== model_ready) begin
      fail($sformatf("%s: cmd_ready %b, expected %b", when, cmd_ready, model_ready));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (ctx_valid[slot] !== model_valid[slot]) begin
        fail($sformatf("%s: slot %0d valid %b, expected %b", when, slot, ctx_valid[slot], model_valid[slot]));
      end else if (model_valid[slot] && ctx_slot[slot] !== model_slot[slot]) begin
        for (int address = 0; address < REGISTERS; address++) begin
          if (snapshot_register(ctx_slot[slot], address) != snapshot_register(model_slot[slot], address)) begin
            fail($sformatf("%s: slot %0d holds %s %0d, expected %0d", when, slot, register_name(address),
                           snapshot_register(ctx_slot[slot], address), snapshot_register(model_slot[slot], address)));
          end
        end
        if (header_fields(ctx_slot[slot]) !== header_fields(model_slot[slot])) begin
          fail($sformatf("%s: slot %0d header fields %h, expected %h", when, slot, header_fields(ctx_slot[slot]),
                         header_fields(model_slot[slot])));
        end
      end
    end
  endtask

  // The model takes one edge with the inputs that the bench drives in the cycle before it
  task automatic model_edge();
    logic [3:0] opcode = cmd_data[31:28];
    int address = int'(cmd_data[27:24]);
    bit accept = cmd_valid && model_ready;
    bit [SLOTS-1:0] next_valid;

    if (opcode == WRITE) begin
      if (!cmd_valid) begin
        idle_writes[address]++;
      end else if (!model_ready) begin
        held_writes[address]++;
      end
    end
    if (accept && opcode != WRITE) begin
      other_words[address]++;
    end
    if (accept && opcode == HEADER) begin
      model_slot[write_slot] = header_context(cmd_data);
      model_valid[write_slot] = 1'b1;
      write_slot = (write_slot + 1) % SLOTS;
      headers_checked++;
      if (last_written >= 0) begin
        headers_after_write[last_written]++;
        last_written = -1;
      end
    end
    if (ctx_retire) begin
      model_valid[retire_slot] = 1'b0;
      retire_slot = (retire_slot + 1) % SLOTS;
    end
    if (accept && opcode == WRITE) begin
      writes[address]++;
      if (WIDTH[address] > 0) begin
        pending[address] = int'(cmd_data[23:0]) & mask(address);
      end
      last_written = address;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_valid[slot] = model_valid[slot];
    end
    model_ready = !(&next_valid);
  endtask

  // STIMULUS
  // One cycle: the inputs change after the falling edge, the model and the block take the rising edge, and both
  // are compared before the next change.
  task automatic drive(logic [31:0] word, logic valid, logic retire = 1'b0);
    cmd_data = word;
    cmd_valid = valid;
    ctx_retire = retire && model_valid[retire_slot];
    @(posedge clk);
    model_edge();
    cycle++;
    @(negedge clk);
    compare($sformatf("after %s%s%s", valid ? "" : "idle ", word[31:28] == WRITE ? "write" :
                      word[31:28] == HEADER ? "header" : $sformatf("opcode %0d", word[31:28]),
                      ctx_retire ? " with a retire" : ""));
  endtask

  function automatic logic [31:0] write_word(int address, int value);
    return {WRITE, 4'(address), 24'(value)};
  endfunction

  function automatic logic [31:0] header_word(int channel);
    return {HEADER, 4'(channel), 5'($urandom_range(0, 31)), 5'($urandom), 1'($urandom), 3'($urandom), 1'($urandom),
            9'($urandom)};
  endfunction

  function automatic int random_value(int address);
    int value = int'(24'($urandom));
    // the register's own value again, or a change in its top bit alone, now and then
    if (WIDTH[address] > 0 && $urandom_range(0, 3) == 0) begin
      value = (value & ~mask(address)) | (pending[address] ^ (($urandom_range(0, 1)) << (WIDTH[address] - 1)));
    end
    return value;
  endfunction

  // Frees every slot, so that the next header is taken at once
  task automatic retire_all();
    while (model_valid[retire_slot]) begin
      drive(32'h0, 1'b0, 1'b1);
    end
  endtask

  // Each address in turn: a write and the header after it, write words that are not taken (valid low, then
  // ready low with the three slots full), and every other opcode with the address in its field.
  task automatic address_sweep(int address);
    int value;

    retire_all();
    value = random_value(address);
    drive(write_word(address, value), 1'b1);
    drive(write_word(address, ~value), 1'b0);
    drive(header_word(address), 1'b1);

    drive(write_word(address, random_value(address)), 1'b0);
    drive({4'($urandom_range(3, 15)), 4'(address), 24'($urandom)}, 1'b1);
    drive({4'd0, 4'(address), 24'($urandom)}, 1'b1);
    drive({4'd0, 4'(address), 24'($urandom)}, 1'b0);

    drive(header_word(address), 1'b1);
    drive(header_word(address), 1'b1);
    repeat (3) begin
      drive(write_word(address, random_value(address)), 1'b1);
    end
    value = random_value(address);
    drive(write_word(address, value), 1'b1, 1'b1);
    drive(write_word(address, value), 1'b1);
    drive(header_word(address), 1'b1);
    drive(write_word(address, ~value), 1'b0);
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode != WRITE) begin
        drive({4'(opcode), 4'(address), 24'($urandom)}, 1'b1, opcode == HEADER);
      end
    end
    retire_all();
    drive(header_word(address), 1'b1);
  endtask

  // Random words, valids and retires, with write words offered while idle as often as taken
  task automatic random_traffic();
    for (int index = 0; index < RANDOM_CYCLES; index++) begin
      logic [31:0] word;
      int address = $urandom_range(0, ADDRESSES - 1);
      int kind = $urandom_range(0, 9);
      if (kind < 5) begin
        word = write_word(address, random_value(address));
      end else if (kind < 7) begin
        word = header_word(address);
      end else begin
        word = {4'($urandom), 4'(address), 24'($urandom)};
      end
      drive(word, 1'($urandom_range(0, 2) != 0), $urandom_range(0, 3) == 0);
    end
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    fork
      forever begin
        #(period_ns / 2.0 * 1ns);
        clk = ~clk;
      end
    join_none
    fork
      begin
        #((RANDOM_CYCLES + 2000) * period_ns * 1ns);
        fail("watchdog: the run did not end");
        $display("COMMAND DECODER FAIL");
        $fatal(1, "command decoder check did not end");
      end
    join_none

    // RESET
    for (int address = 0; address < ADDRESSES; address++) begin
      writes[address] = 0;
      idle_writes[address] = 0;
      held_writes[address] = 0;
      other_words[address] = 0;
      headers_after_write[address] = 0;
    end
    for (int address = 0; address < REGISTERS; address++) begin
      pending[address] = RESET_VALUE[address];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      model_valid[slot] = 1'b0;
      model_slot[slot] = '0;
    end
    cmd_data = write_word(6, 8'hA5);
    cmd_valid = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    compare("in reset");
    rst_n = 1'b1;
    cmd_valid = 1'b0;
    @(posedge clk);
    model_ready = 1'b1;
    cycle++;
    @(negedge clk);
    compare("first cycle after reset");
    drive(header_word(0), 1'b1);

    // EACH ADDRESS
    for (int address = 0; address < ADDRESSES; address++) begin
      address_sweep(address);
    end

    // RANDOM WORDS
    random_traffic();

    // RESULT
    $display("INFO seed %0d, %0d cycles, %0d headers checked", seed, cycle, headers_checked);
    $display("INFO address register   writes  idle  held  other  header after write");
    for (int address = 0; address < ADDRESSES; address++) begin
      $display("INFO %7d %-9s %7d %5d %5d %6d %6d", address, address < REGISTERS ? register_name(address) :
               address == 10 ? "reserved" : "unlisted", writes[address], idle_writes[address],
               held_writes[address], other_words[address], headers_after_write[address]);
      if (writes[address] == 0 || idle_writes[address] == 0 || held_writes[address] == 0
          || other_words[address] == 0 || headers_after_write[address] == 0) begin
        fail($sformatf("address %0d missed a write condition", address));
      end
    end
    if (errors == 0) begin
      $display("COMMAND DECODER PASS");
    end else begin
      $display("%0d errors", errors);
      $display("COMMAND DECODER FAIL");
      $error("command decoder check failed");
    end
    $finish;
  end

endmodule
