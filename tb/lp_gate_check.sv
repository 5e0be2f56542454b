// GATE COUNT
// Every gate wrapper and every gate cell of the design counts itself, so that a gate left out of the map fails.
package lp_gate_tally_pkg;
  int wrappers = 0;
  int cells = 0;
endpackage

module lp_gate_tally #(
  parameter bit CELL = 1'b0
) ();
  initial begin
    if (CELL) begin
      lp_gate_tally_pkg::cells++;
    end else begin
      lp_gate_tally_pkg::wrappers++;
    end
  end
endmodule

module lp_gate_check import mdu_pkg::*; (
  input logic clk,
  input logic logic_reset_n,                   // the synchronized reset of the units
  input logic cur_valid,
  input logic cur_ready,
  input logic prv_valid,
  input logic prv_ready,
  input logic bgi_valid,
  input logic bgi_ready,
  input logic [31:0] cmd_data,
  input logic cmd_valid,
  input logic cmd_ready,
  input logic dec_valid,
  input logic dec_ready
);

  // GATE MAP
  // Gated clocks are taken by their path in the design, so a path that names nothing fails elaboration.
  localparam int SLOT = 0;                     // 3 context slots
  localparam int INPUT = 3;                    // cur, prv, bgi
  localparam int READ = 6;                     // cur, prv, bgi buffer, two halves each
  localparam int LANE = 12;                    // 16 lanes
  localparam int TAG = 28;
  localparam int BEAT = 29;
  localparam int ACCUMULATOR = 30;
  localparam int BACKGROUND = 31;
  localparam int BLOCK = 32;                   // 32 block pairs
  localparam int PAIR_SUMS = 64;
  localparam int CU = 65;
  localparam int UPPER = 66;
  localparam int QUADRANT = 67;                // 4 quadrants
  localparam int OUTPUT = 71;
  localparam int SKID = 72;
  localparam int FIFO = 73;                    // 8 entries, the base's gates
  localparam int STATE = 81;                   // 2 registers of 2 halves, the base's gates
  localparam int GATES = 85;
  localparam int TABLE_GATES = FIFO;           // gates of the plan's table come first
  localparam int DETAILED_REPORTS = 20;

  logic [GATES-1:0] gated;

  for (genvar s = 0; s < CTX_SLOTS; s++) begin : g_slot
    assign gated[SLOT + s] = u_command.g_slot[s].u_gate.clk_gated;
  end
  for (genvar s = 0; s < 3; s++) begin : g_input
    assign gated[INPUT + s] = u_ingest.g_hold[s].u_gate.clk_gated;
  end
  for (genvar half = 0; half < 2; half++) begin : g_read
    assign gated[READ + half] = u_ingest.u_cur_buffer.g_select[half].u_gate.clk_gated;
    assign gated[READ + 2 + half] = u_ingest.u_prv_buffer.g_select[half].u_gate.clk_gated;
    assign gated[READ + 4 + half] = u_ingest.u_bgi_buffer.g_select[half].u_gate.clk_gated;
  end
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign gated[LANE + lane] = u_diff_array.g_lane[lane].u_gate.clk_gated;
  end
  assign gated[TAG] = u_diff_array.u_tag_gate.clk_gated;
  assign gated[BEAT] = u_diff_array.u_beat_gate.clk_gated;
  assign gated[ACCUMULATOR] = u_diff_array.u_pair_gate.clk_gated;
  assign gated[BACKGROUND] = u_bg_update.u_background_gate.clk_gated;
  for (genvar pair = 0; pair < BLOCKS / 2; pair++) begin : g_block
    assign gated[BLOCK + pair] = u_classifier.g_pair[pair].u_gate.clk_gated;
  end
  assign gated[PAIR_SUMS] = u_classifier.u_sum_gate.clk_gated;
  assign gated[CU] = u_classifier.u_cu_gate.clk_gated;
  assign gated[UPPER] = u_quadtree.u_upper_gate.clk_gated;
  for (genvar quadrant = 0; quadrant < 4; quadrant++) begin : g_quadrant
    assign gated[QUADRANT + quadrant] = u_quadtree.g_quadrant[quadrant].u_gate.clk_gated;
  end
  assign gated[OUTPUT] = u_quadtree.u_output_gate.clk_gated;
  assign gated[SKID] = u_quadtree.u_skid_gate.clk_gated;
  for (genvar entry = 0; entry < BGO_FIFO_DEPTH; entry++) begin : g_fifo
    assign gated[FIFO + entry] = u_bg_update.g_entry[entry].u_gate.clk_gated;
  end
  for (genvar target = 0; target < 2; target++) begin : g_state
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign gated[STATE + 2 * target + half] = u_ingest.g_state[target].g_half[half].u_gate.clk_gated;
    end
  end

  // UNIT BOUNDARIES
  // A read of the picture buffers is the start of a beat. The beat then passes the read registers, the lanes,
  // the beat sums and the pair accumulators one edge apart, since nothing behind the read can stall.
  logic [2:0] buffer_read;
  logic [7:0] read_beat;
  logic quadtree_walking;
  logic nodes_load;

  assign buffer_read = {u_ingest.u_bgi_buffer.read_enable, u_ingest.u_prv_buffer.read_enable,
                        u_ingest.u_cur_buffer.read_enable};
  assign read_beat = {u_ingest.u_cur_buffer.read_address[6:0], u_ingest.u_cur_buffer.read_pair};
  assign quadtree_walking = !u_quadtree.quadtree_idle;
  assign nodes_load = u_quadtree.nodes_load;

  // LOAD CONDITIONS
  // Computed at each rising edge of clk from the values before it, which are the values that the gates' latches
  // hold. The output record's load is known only from dec_valid after the edge, so it is judged one edge later.
  localparam int DEPTH = 7;

  bit armed = 1'b0;                            // the first reset has reached the units
  longint cycles = 0;
  bit in_reset;
  bit reset_since_edge = 1'b0;                 // a reset between edges, as with the clock stopped
  bit previous_in_reset = 1'b1;
  logic [GATES-1:0] load;
  logic [GATES-1:0] judged;
  bit [DEPTH-1:0] beat_at;                     // a beat was read this many edges ago
  logic [DEPTH-1:0][7:0] beat_number;
  bit [2:0] buffer_read_last;
  int headers = 0;
  int pushes = 0;
  bit skid_full = 1'b0;
  bit output_open_last = 1'b0;
  realtime edge_time = -1.0;

  always @(negedge logic_reset_n) begin
    reset_since_edge = 1'b1;
  end

  function automatic bit last_row(logic [7:0] beat);
    return beat[4:2] == 3'd7;
  endfunction

  function automatic int beat_pair(logic [7:0] beat);
    return int'({beat[7:5], beat[1:0]});
  endfunction

  always @(posedge clk) begin
    bit header;
    bit output_open;
    bit skid_load;

    edge_time = $realtime;
    if (!armed && logic_reset_n === 1'b0) begin
      armed = 1'b1;
    end
    if (armed) begin
      cycles++;
      in_reset = logic_reset_n !== 1'b1;
      load = '0;
      judged = '0;

      if (in_reset || reset_since_edge) begin
        beat_at = '0;
        buffer_read_last = '0;
        headers = 0;
        pushes = 0;
        skid_full = 1'b0;
        output_open_last = 1'b0;
        previous_in_reset = 1'b1;
      end
      reset_since_edge = 1'b0;

      if (!in_reset) begin
        beat_at = {beat_at[DEPTH-2:0], buffer_read[0] === 1'b1};
        beat_number = {beat_number[DEPTH-2:0], read_beat};
        judged[TABLE_GATES-1:0] = '1;
        judged[FIFO +: BGO_FIFO_DEPTH] = '1;

        // Commands
        header = cmd_valid === 1'b1 && cmd_ready === 1'b1 && cmd_data[31:28] == OP_HEADER;
        if (header) begin
          load[SLOT + headers % CTX_SLOTS] = 1'b1;
          headers++;
        end

        // Input streams
        load[INPUT + 0] = cur_valid === 1'b1 && cur_ready === 1'b1;
        load[INPUT + 1] = prv_valid === 1'b1 && prv_ready === 1'b1;
        load[INPUT + 2] = bgi_valid === 1'b1 && bgi_ready === 1'b1;

        // Bank data of the last edge's read
        for (int buffer = 0; buffer < 3; buffer++) begin
          load[READ + 2 * buffer +: 2] = {2{buffer_read_last[buffer]}};
        end

        // Beats behind the read registers
        load[LANE +: LANES] = {LANES{beat_at[2]}};
        load[TAG] = beat_at[2];
        load[BACKGROUND] = beat_at[2];
        load[BEAT] = beat_at[3];
        if (beat_at[3]) begin
          load[FIFO + pushes % BGO_FIFO_DEPTH] = 1'b1;
          pushes++;
        end
        load[ACCUMULATOR] = beat_at[4];

        // Sums of a block pair after its last pixel row
        if (beat_at[5] && last_row(beat_number[5])) begin
          load[BLOCK + beat_pair(beat_number[5])] = 1'b1;
          load[PAIR_SUMS] = 1'b1;
        end
        load[CU] = beat_at[6] && last_row(beat_number[6]);

        // Quadtree engine
        load[UPPER] = nodes_load === 1'b1;
        load[QUADRANT +: 4] = {4{nodes_load === 1'b1}};
        output_open = dec_valid !== 1'b1 || dec_ready === 1'b1;
        skid_load = !output_open && quadtree_walking === 1'b1 && !skid_full;
        load[SKID] = skid_load;
        skid_full = output_open ? 1'b0 : skid_full || skid_load;
        load[OUTPUT] = output_open_last && dec_valid === 1'b1;
        judged[OUTPUT] = !previous_in_reset;
        output_open_last = output_open;

        buffer_read_last = buffer_read;
      end
      previous_in_reset = in_reset;
    end
  end

  // PULSES
  // A pulse belongs to an edge when the gated clock rose at that edge's time. Each pulse must rise while clk is
  // high and last the whole high phase of clk.
  realtime rise_time [GATES];
  realtime clk_rise_time = -1.0;
  realtime clk_high = 0.0;
  longint pulses [GATES];
  longint loads [GATES];
  int idle_pulses [GATES];
  int missed_loads [GATES];
  int reset_faults [GATES];
  int glitches [GATES];
  int unknowns [GATES];
  int reports = 0;
  bit previous_pulse = 1'b0;                  // output record, at the edge before

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      rise_time[gate] = -1.0;
      pulses[gate] = 0;
      loads[gate] = 0;
      idle_pulses[gate] = 0;
      missed_loads[gate] = 0;
      reset_faults[gate] = 0;
      glitches[gate] = 0;
      unknowns[gate] = 0;
    end
  end

  function automatic void report(int gate, string message);
    reports++;
    if (reports <= DETAILED_REPORTS) begin
      $error("GATE CHECK cycle %0d: %s %s", cycles, gate_name(gate), message);
    end else if (reports == DETAILED_REPORTS + 1) begin
      $display("GATE CHECK cycle %0d: further failures are counted only", cycles);
    end
  endfunction

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(negedge clk) begin
    if (clk_rise_time >= 0.0) begin
      clk_high = $realtime - clk_rise_time;
    end
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulse
    always @(posedge gated[gate]) begin
      rise_time[gate] = $realtime;
      if (armed && clk !== 1'b1) begin
        glitches[gate]++;
        report(gate, "rose while clk was low");
      end
    end

    always @(negedge gated[gate]) begin
      if (armed && rise_time[gate] >= 0.0 && $realtime - rise_time[gate] < clk_high - 0.001) begin
        glitches[gate]++;
        report(gate, $sformatf("pulse of %0.3f ns, clk high for %0.3f ns", $realtime - rise_time[gate], clk_high));
      end
    end
  end

  always @(negedge clk) begin
    bit pulse;
    if (armed && edge_time >= 0.0) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if ($isunknown(gated[gate]) && !in_reset) begin
          unknowns[gate]++;
          report(gate, "gated clock unknown");
        end
        pulse = rise_time[gate] == edge_time;
        if (pulse) begin
          pulses[gate]++;
        end
        if (in_reset) begin
          if (pulse) begin
            reset_faults[gate]++;
            report(gate, "pulsed in reset");
          end
        end else if (gate == OUTPUT) begin
          if (judged[gate]) begin
            judge(gate, previous_pulse, load[gate]);
          end
        end else if (judged[gate]) begin
          judge(gate, pulse, load[gate]);
        end
        if (gate == OUTPUT) begin
          previous_pulse = pulse;
        end
      end
    end
  end

  function automatic void judge(int gate, bit pulse, bit must_load);
    if (must_load) begin
      loads[gate]++;
    end
    if (pulse && !must_load) begin
      idle_pulses[gate]++;
      report(gate, "pulsed while its group had nothing to load");
    end else if (!pulse && must_load) begin
      missed_loads[gate]++;
      report(gate, "stayed closed when its group had to load");
    end
  endfunction

  // NAMES
  function automatic string gate_name(int gate);
    string stream [3] = '{"cur", "prv", "bgi"};
    if (gate < INPUT) return $sformatf("command context slot %0d", gate - SLOT);
    if (gate < READ) return $sformatf("ingest input register %s", stream[gate - INPUT]);
    if (gate < LANE) return $sformatf("picture buffer %s read register half %0d", stream[(gate - READ) / 2],
                                      (gate - READ) % 2);
    if (gate < TAG) return $sformatf("difference array lane %0d", gate - LANE);
    if (gate == TAG) return "difference array lane beat and slot";
    if (gate == BEAT) return "difference array beat sums";
    if (gate == ACCUMULATOR) return "difference array pair accumulators";
    if (gate == BACKGROUND) return "updater background and block state";
    if (gate < PAIR_SUMS) return $sformatf("classifier block pair %0d", gate - BLOCK);
    if (gate == PAIR_SUMS) return "classifier pair sums";
    if (gate == CU) return "classifier CU sums";
    if (gate == UPPER) return "quadtree nodes of depths 0 to 2";
    if (gate < OUTPUT) return $sformatf("quadtree 8x8 nodes quadrant %0d", gate - QUADRANT);
    if (gate == OUTPUT) return "quadtree output record";
    if (gate == SKID) return "quadtree skid record";
    if (gate < STATE) return $sformatf("updater FIFO entry %0d (base gate)", gate - FIFO);
    return $sformatf("ingest class state register %0d half %0d (base gate)", (gate - STATE) / 2, (gate - STATE) % 2);
  endfunction

  // SUMMARY
  // Gates named by +gate_check_idle=KEY,... (skid, or a gate's number) may end a run without a pulse, for a test
  // that never makes their group load. Every other gate without a pulse is a probe that saw nothing.
  final begin
    automatic string idle_list = "";
    automatic int failures = 0;
    automatic int silent = 0;
    automatic int excused = 0;
    automatic int totals [5] = '{0, 0, 0, 0, 0};
    void'($value$plusargs("gate_check_idle=%s", idle_list));
    for (int gate = 0; gate < GATES; gate++) begin
      int faults;
      string note;
      note = "";
      faults = idle_pulses[gate] + missed_loads[gate] + reset_faults[gate] + glitches[gate] + unknowns[gate];
      failures += faults;
      totals[0] += idle_pulses[gate];
      totals[1] += missed_loads[gate];
      totals[2] += reset_faults[gate];
      totals[3] += glitches[gate];
      totals[4] += unknowns[gate];
      if (pulses[gate] == 0) begin
        if (listed(idle_list, idle_key(gate))) begin
          excused++;
          note = ", no pulse, idle in this test";
        end else begin
          silent++;
          note = ", NO PULSE";
        end
      end
      $display("GATE %0d %s: clock ran in %0d of %0d cycles (%0.2f%%), %s, %0d failures%s", gate, gate_name(gate),
               pulses[gate], cycles, cycles > 0 ? 100.0 * real'(pulses[gate]) / real'(cycles) : 0.0,
               gate < STATE ? $sformatf("%0d loads due", loads[gate]) : "loads not judged", faults, note);
    end
    if (lp_gate_tally_pkg::wrappers != GATES || lp_gate_tally_pkg::cells != GATES) begin
      $display("GATE CHECK: the design has %0d gate wrappers and %0d gate cells, the map %0d",
               lp_gate_tally_pkg::wrappers, lp_gate_tally_pkg::cells, GATES);
      failures++;
    end
    if (cycles == 0) begin
      $display("GATE CHECK: no clock edge after the first reset");
      failures++;
    end
    $display("%s: %0d gates over %0d cycles, %0d failures (%0d pulses while idle, %0d missed loads, %0d in reset, %0d glitches, %0d unknown), %0d gates without a pulse, %0d idle by the test",
             failures == 0 && silent == 0 ? "GATE CHECK PASS" : "GATE CHECK FAIL", GATES, cycles, failures,
             totals[0], totals[1], totals[2], totals[3], totals[4], silent, excused);
  end

  function automatic string idle_key(int gate);
    return gate == SKID ? "skid" : $sformatf("%0d", gate);
  endfunction

  function automatic bit listed(string list, string key);
    int start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(start, index - 1) == key) begin
          return 1'b1;
        end
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

endmodule

bind sultana_mdu lp_gate_check gate_check (
  .clk(clk),
  .logic_reset_n(rst_sync_n),
  .cur_valid(cur_valid),
  .cur_ready(cur_ready),
  .prv_valid(prv_valid),
  .prv_ready(prv_ready),
  .bgi_valid(bgi_valid),
  .bgi_ready(bgi_ready),
  .cmd_data(cmd_data),
  .cmd_valid(cmd_valid),
  .cmd_ready(cmd_ready),
  .dec_valid(dec_valid),
  .dec_ready(dec_ready)
);
bind mdu_clock_gate lp_gate_tally #(.CELL(1'b0)) gate_tally ();
bind sg13g2_slgcp_1 lp_gate_tally #(.CELL(1'b1)) gate_tally ();
