--- a/model/sultana_mdu.py
+++ b/model/sultana_mdu.py
@@ -35,7 +35,9 @@
     9: ("shift_k", 3, 3),
 }
 ADDRESSES = {name: address for address, (name, _, _) in REGISTERS.items()}
-RESERVED_ADDRESS = 10
+T_ECO_ADDRESS = 10
+T_ECO_RESET = 127
+MOSTLY_FOREGROUND_BLOCKS = 56
 
 NEIGHBOR_KINDS = ("above", "left", "above_left", "above_right")
 
@@ -85,6 +87,7 @@
 class Context:
     header: Header
     registers: dict
+    t_eco: int = T_ECO_RESET
 
 
 # BEATS AND PIXELS
@@ -134,7 +137,7 @@
     ("channel", 0, 4), ("depth", 4, 2), ("first_block", 6, 6), ("split", 12, 1), ("skip", 13, 1),
     ("merge", 14, 1), ("inter_2nx2n", 15, 1), ("inter_partitions", 16, 1), ("intra", 17, 1),
     ("short_term", 18, 1), ("long_term", 19, 1), ("summary", 20, 2), ("count", 22, 7), ("sad", 29, 8),
-    ("malformed", 37, 1), ("last", 38, 1), ("spare", 39, 1),
+    ("malformed", 37, 1), ("last", 38, 1), ("mostly_foreground", 39, 1),
 )
 
 
@@ -189,6 +192,7 @@
     gated_pixels: int
     refreshed_pixels: int
     neighbor_effect: dict = field(default_factory=dict)
+    foreground_blocks: int = 0
 
 
 class NeighborStore:
@@ -241,6 +245,7 @@
 
     def reset(self):
         self.registers = default_registers()
+        self.t_eco = T_ECO_RESET
         self.contexts = deque()
         self.store.clear_flags()
 
@@ -252,6 +257,8 @@
             if address in REGISTERS:
                 name, width, _ = REGISTERS[address]
                 self.registers[name] = word & ((1 << width) - 1)
+            elif address == T_ECO_ADDRESS:
+                self.t_eco = word & 0x7F
         elif opcode == OP_HEADER:
             self.contexts.append(Context(Header.decode(word), dict(self.registers)))
 
@@ -263,12 +270,15 @@
         self.contexts.popleft()
 
     # ONE CTU
+    # T_ECO is global: a CTU takes the value that the register holds when its tree walk starts, which is when the
+    # model runs it.
     def run_ctu(self, cur_beats, prv_beats, bgi_beats):
         if not self.contexts:
             raise ModelError("CTU data without a header")
         if len(bgi_beats) != PIXEL_BEATS + STATE_BEATS:
             raise ModelError(f"{len(bgi_beats)} bgi beats, expected {PIXEL_BEATS + STATE_BEATS}")
         context = self.contexts.popleft()
+        context.t_eco = self.t_eco
         header = context.header
         registers = context.registers
         cur = beats_to_pixels(cur_beats)
@@ -295,7 +305,9 @@
                 reduced = dict(neighbors, **{kind: None})
                 neighbor_effect[kind] = bool((dilate(foreground, reduced, header.valid_rows) != dilated).any())
 
-        records = quadtree(header, registers, effective, sums, in_picture)
+        foreground_blocks = int(foreground.sum())
+        records = quadtree(header, registers, effective, sums, in_picture, context.t_eco,
+                           foreground_blocks >= MOSTLY_FOREGROUND_BLOCKS)
 
         new_background, updated, gated, refreshed = update_background(
             cur, prv, background, class_in, count_in, in_picture, header, registers)
@@ -310,7 +322,8 @@
         bgo = pixels_to_beats(new_background) + state_to_beats(state)
         return CtuResult(context=context, records=records, bgo=bgo, state=state, sums=sums, classes=classes,
                          counts=counts, effective=effective, updated_pixels=updated, gated_pixels=gated,
-                         refreshed_pixels=refreshed, neighbor_effect=neighbor_effect)
+                         refreshed_pixels=refreshed, neighbor_effect=neighbor_effect,
+                         foreground_blocks=foreground_blocks)
 
     @staticmethod
     def classify(sums, class_in, count_in, in_picture, registers):
@@ -365,7 +378,7 @@
 
 
 # QUADTREE
-def quadtree(header, registers, effective, sums, in_picture):
+def quadtree(header, registers, effective, sums, in_picture, t_eco, mostly_foreground):
     thresholds = (registers["t_static0"], registers["t_static1"], registers["t_static2"])
     records = []
 
@@ -386,11 +399,14 @@
         summary = SUMMARY_BACKGROUND if all_background else (
             SUMMARY_NO_FOREGROUND if no_foreground else SUMMARY_FOREGROUND)
         fields = dict(channel=header.channel, depth=depth, first_block=z_index(row, column), summary=summary,
-                      count=count, sad=sad, malformed=int(header.malformed))
+                      count=count, sad=sad, malformed=int(header.malformed),
+                      mostly_foreground=int(mostly_foreground))
 
         crosses = row + size > header.valid_rows
         if crosses:
             fields.update(split=1)
+        elif depth in (1, 2) and all_background and count >= t_eco:
+            fields.update(split=1)
         elif all_background:
             fields.update(skip=1, merge=1, long_term=1)
         elif no_foreground:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,12 +15,17 @@
 sys.dont_write_bytecode = True
 
 from sultana_mdu import (  # noqa: E402
-    BACKGROUND, FOREGROUND, NEIGHBOR_KINDS, PIXEL_BEATS, REGISTERS, STATE_BEATS, UNCOVERED, Header,
-    SultanaMdu, pixels_to_beats, raw_write_word, state_fields, state_from_fields, state_to_beats,
-    unpack_record, write_word)
+    BACKGROUND, FOREGROUND, MOSTLY_FOREGROUND_BLOCKS, NEIGHBOR_KINDS, PIXEL_BEATS, REGISTERS, STATE_BEATS,
+    T_ECO_ADDRESS, UNCOVERED, Header, SultanaMdu, pixels_to_beats, quadtree, raw_write_word, state_fields,
+    state_from_fields, state_to_beats, unpack_record, write_word)
 
 NOTE = "// generated by tests/gen_cases.py from the reference model, do not edit"
 RESET_BEAT = 100
+
+# When the bench offers the command words behind a fenced header
+FENCE_FIRST_RECORD = 1                        # once the first record of the CTU before has left
+FENCE_LAST_RECORD = 2                         # on the edge after the last record of the CTU before left
+FENCE_LAST_BEAT = 3                           # on the edge that takes the CTU's last data beat
 STABLE_BACKGROUND = state_from_fields(np.zeros((8, 8), dtype=np.int64), np.full((8, 8), 3, dtype=np.int64))
 
 
@@ -175,6 +180,8 @@
     result: object
     cut: bool = False
     drain: bool = False
+    fence: int = 0
+    long_stall: bool = False                  # dec_ready held low for a long time from the fourth record
     reset_beat: int = RESET_BEAT
     stop_clock: bool = False
     test_mode: bool = False
@@ -197,9 +204,20 @@
     def reset(self):
         self.model.reset()
 
-    def ctu(self, channel, x, y, picture, refresh=False, header_x=None, cut=False, drain=False, **reset):
+    def ctu(self, channel, x, y, picture, refresh=False, header_x=None, cut=False, drain=False, after_header=(),
+            fence=FENCE_FIRST_RECORD, long_stall=False, **reset):
+        """after_header: command words sent behind the header, which the bench holds as fence says.
+
+        The bench holds this CTU's data until the CTUs before it have finished, so a T_ECO write among the words
+        reaches this CTU and not the one before. With FENCE_LAST_BEAT there must be exactly one word.
+        """
         header = channel.header(x, y, picture, refresh, header_x)
         self.word(header.word())
+        for word in after_header:
+            self.word(word)
+        expect(fence != FENCE_LAST_BEAT or len(after_header) == 1, f"{self.name}: a last-beat fence holds one word")
+        fence = fence if after_header else 0
+        drain = drain or bool(fence)
         data = channel.data(x, y, picture)
         if cut:
             result = self.model.preview(*data)
@@ -209,7 +227,8 @@
             if not header.malformed:
                 channel.keep(x, y, result)
         entry = CtuEntry(header=header, records=[] if cut else result.records, bgo=result.bgo, data=data,
-                         result=result, cut=cut, drain=drain, **reset)
+                         result=result, cut=cut, drain=drain, fence=fence, long_stall=long_stall,
+                         **reset)
         self.ctus.append(entry)
         return entry
 
@@ -245,7 +264,8 @@
         records = [record for entry in self.ctus for record in entry.records]
         table = []
         for entry in self.ctus:
-            value = len(entry.records) | (int(entry.drain) << 8) | (int(entry.cut) << 9)
+            value = (len(entry.records) | (int(entry.drain) << 8) | (int(entry.cut) << 9) | (entry.fence << 12)
+                     | (int(entry.long_stall) << 14))
             if entry.cut:
                 value |= (int(entry.stop_clock) << 10) | (int(entry.test_mode) << 11) | (entry.reset_beat << 16)
             table.append(value)
@@ -552,8 +572,7 @@
         if channel is road and x == 0:
             for name, value in plan[picture]:
                 scene.write(name, value)
-            # Reserved and unlisted addresses, and a header under another opcode, change nothing
-            scene.word(raw_write_word(10, 0x55))
+            # Unlisted addresses and a header under another opcode change nothing
             scene.word(raw_write_word(11 + picture, 0xFFFFFF))
             scene.word(0xF0000000 | (road.header(1, 0, picture).word() & 0x0FFFFFFF))
         elif channel is gate:
@@ -669,6 +688,171 @@
     return scene
 
 
+# ECO SCENE
+RAISE = 30                                    # past T_PIX, while the mean offset stays under T_LIGHT
+
+
+def block_pixels(row, column, count=64):
+    pixels = [(8 * row + index // 8, 8 * column + index % 8) for index in range(count)]
+    return tuple(np.array(axis) for axis in zip(*pixels)) if pixels else (np.array([], int), np.array([], int))
+
+
+def eco_channel(rng, number, raised=None, uncovered=None, objects=(), valid_rows=8, state_below=BACKGROUND):
+    """One quiet CTU whose blocks are built to order, taken in picture 1 against picture 0.
+
+    raised: block (row, column) -> pixels raised by RAISE in both pictures, background blocks with that count.
+    uncovered: the same, raised in picture 1 only, so the block moves against the previous picture.
+    objects: blocks that a new textured object covers in picture 1, foreground blocks.
+    """
+    channel = Channel(rng, number, columns=1, rows=1, bottom_rows=valid_rows, noise=0)
+    still = channel.texture[:64, :64].astype(np.uint8).astype(np.int64)
+    for (row, column), count in (raised or {}).items():
+        still[block_pixels(row, column, count)] += RAISE
+    current = still.copy()
+    for (row, column), count in (uncovered or {}).items():
+        current[block_pixels(row, column, count)] += RAISE
+    for row, column in objects:
+        current[block_pixels(row, column)] = rng.integers(0, 256, size=64)
+    channel.sprites += [Sprite(pixels=still, path={0: (0, 0)}), Sprite(pixels=current, path={1: (0, 0)})]
+    if valid_rows < 8:
+        below = np.broadcast_to(np.arange(8)[:, None] >= valid_rows, (8, 8))
+        channel.state[(0, 0)] = state_from_fields(np.where(below, state_below, BACKGROUND), np.full((8, 8), 3))
+    return channel
+
+
+def spread(blocks, total):
+    """Counts for the blocks that add up to total, as even as possible."""
+    share, extra = divmod(total, len(blocks))
+    return {block: share + (index < extra) for index, block in enumerate(blocks)}
+
+
+def quadrant(top, left, size=4):
+    return [(top + row, left + column) for row in range(size) for column in range(size)]
+
+
+def record_at(entry, depth, first_block):
+    found = [record for record in records_of(entry) if (record["depth"], record["first_block"]) == (depth, first_block)]
+    expect(len(found) == 1, f"eco: no record of depth {depth} at block {first_block}")
+    return found[0]
+
+
+def eco_scene():
+    rng = np.random.default_rng(17)
+    scene = Scene("eco")
+    numbers = iter(range(40))
+
+    def ctu(after_header=(), fence=FENCE_FIRST_RECORD, long_stall=False, **blocks):
+        channel = eco_channel(rng, next(numbers) % 16, **blocks)
+        entry = scene.ctu(channel, 0, 0, 1, after_header=after_header, fence=fence, long_stall=long_stall)
+        foreground = (entry.result.classes == FOREGROUND) & np.broadcast_to(
+            np.arange(8)[:, None] < entry.header.valid_rows, (8, 8))
+        expect(set(zip(*np.nonzero(foreground))) == set(blocks.get("objects", ())),
+               "eco: foreground blocks differ from the objects")
+        expect(not (entry.result.classes == UNCOVERED).any() or blocks.get("uncovered"), "eco: stray uncovered block")
+        return entry
+
+    def t_eco(value):
+        return [raw_write_word(T_ECO_ADDRESS, value)]
+
+    # The static row never stops, so only the classes and the counts decide.
+    for name in ("t_static0", "t_static1", "t_static2"):
+        scene.write(name, 0)
+
+    # A 32x32 CU of background blocks at the threshold, in the last quadrant visited. An object in the first
+    # quadrant splits the 64x64 CU.
+    corner = [(0, 0)]
+    last_quadrant = quadrant(4, 4)
+    entries = {}
+    entries["saturated"] = ctu(objects=corner, raised=spread(last_quadrant, 320))
+    entries["under reset value"] = ctu(objects=corner, raised=spread(last_quadrant, 110))
+    for count in (99, 100, 101):
+        entries[("depth 1", count)] = ctu(objects=corner, raised=spread(last_quadrant, count),
+                                          after_header=t_eco(100) if count == 99 else ())
+
+    # A 16x16 CU at the threshold inside a 32x32 CU above it
+    last_16 = quadrant(6, 6, 2)
+    next_to_last_16 = quadrant(4, 6, 2)
+    uncovered_quadrant = quadrant(0, 4)
+    for count in (39, 40, 41):
+        raised = {**spread(next_to_last_16, 20), **spread(last_16, count)}
+        entries[("depth 2", count)] = ctu(objects=corner, raised=raised, after_header=t_eco(40) if count == 39 else ())
+    entries["uncovered"] = ctu(objects=corner, raised=spread(last_16, 40), uncovered=spread(uncovered_quadrant, 320))
+
+    # Threshold 0 splits every background CU of depth 1 and 2, never one of depth 0 or 3
+    entries["quiet"] = ctu(raised=spread(quadrant(0, 0, 8), 600), after_header=t_eco(0))
+    entries["full tree"] = ctu(objects=corner)
+
+    # Foreground blocks before dilation, in the picture only
+    entries["fg 55"] = ctu(objects=[block for block in quadrant(0, 0, 8) if block[0] % 3 or block[1] % 3][:55],
+                           after_header=t_eco(127))
+    entries["fg 56"] = ctu(objects=quadrant(0, 0, 8)[:56])
+    entries["fg 64"] = ctu(objects=quadrant(0, 0, 8))
+    entries["fg 30 first"] = ctu(objects=quadrant(0, 0, 8)[:30])
+    entries["fg 30 second"] = ctu(objects=quadrant(0, 0, 8)[34:])
+    entries["fg 50 uncovered 14"] = ctu(objects=quadrant(0, 0, 8)[:50],
+                                        uncovered=spread(quadrant(0, 0, 8)[50:], 14 * 24))
+    entries["bottom 55"] = ctu(objects=quadrant(0, 0, 8)[:55], valid_rows=7, state_below=FOREGROUND)
+    entries["bottom 56"] = ctu(objects=quadrant(0, 0, 8)[:56], valid_rows=7, state_below=FOREGROUND)
+
+    # The last pair of blocks (62 and 63) decides the flag. Blocks 8 to 63 give 56, and 54 without the last pair.
+    # Blocks 8 to 62 give 55, and 56 if the last pair is counted again. A long stall on dec holds up the records of
+    # the first CTU, so the count of the second must hold until its tree walk can start.
+    entries["fg 56 last pair"] = ctu(objects=quadrant(0, 0, 8)[8:], long_stall=True)
+    entries["fg 55 last pair"] = ctu(objects=quadrant(0, 0, 8)[8:63])
+
+    # T_ECO writes late in their window. Each moves a CU across the threshold, so a CTU that walks with the value
+    # from before the write gives other records. The lower bound follows a CTU of one record, and the upper bound
+    # moves on the edge that takes the CTU's last data beat.
+    entries["after last record"] = ctu(objects=corner, raised=spread(last_quadrant, 100), after_header=t_eco(100),
+                                       fence=FENCE_LAST_RECORD)
+    entries["one record"] = ctu()
+    entries["lower bound"] = ctu(objects=corner, raised={**spread(next_to_last_16, 40), **spread(last_16, 70)},
+                                 after_header=t_eco(64), fence=FENCE_LAST_RECORD)
+    entries["upper bound"] = ctu(objects=corner, raised=spread(last_quadrant, 90), after_header=t_eco(127),
+                                 fence=FENCE_LAST_BEAT)
+
+    # Split or stop at each threshold, worked out by hand
+    def split(key, depth, first_block):
+        return record_at(entries[key], depth, first_block)["split"]
+
+    expect(split("saturated", 1, 48) == 1 and split("saturated", 2, 60) == 0, "eco: saturated count at 127")
+    expect(split("under reset value", 1, 48) == 0, "eco: count 110 under the reset value")
+    expect([split(("depth 1", count), 1, 48) for count in (99, 100, 101)] == [0, 1, 1], "eco: depth 1 threshold")
+    expect([split(("depth 2", count), 2, 60) for count in (39, 40, 41)] == [0, 1, 1], "eco: depth 2 threshold")
+    expect(all(split(("depth 2", count), 1, 48) for count in (39, 40, 41)), "eco: depth 2 parents not split")
+    expect(split("uncovered", 1, 16) == 0 and record_at(entries["uncovered"], 1, 16)["count"] >= 40,
+           "eco: a CU without foreground split")
+    expect(len(entries["quiet"].records) == 1 and records_of(entries["quiet"])[0]["count"] == 127,
+           "eco: quiet CTU split at depth 0")
+    expect(len(entries["full tree"].records) == 85, "eco: threshold 0 leaves a background CU unsplit")
+    expect(split("after last record", 1, 48) == 1, "eco: count 100 at 100 after the last record")
+    expect(len(entries["one record"].records) == 1, "eco: quiet CTU before the lower bound")
+    expect([split("lower bound", 1, 48), split("lower bound", 2, 52), split("lower bound", 2, 60)] == [1, 0, 1],
+           "eco: count 70 at 64 at the lower bound")
+    expect(split("upper bound", 1, 48) == 0, "eco: count 90 at 127 at the upper bound")
+
+    def walk(key, t_eco_value):
+        result = entries[key].result
+        in_picture = np.broadcast_to(np.arange(8)[:, None] < result.context.header.valid_rows, (8, 8))
+        return quadtree(result.context.header, result.context.registers, result.effective, result.sums, in_picture,
+                        t_eco_value, result.foreground_blocks >= MOSTLY_FOREGROUND_BLOCKS)
+
+    for key, before in (("after last record", 127), ("lower bound", 100), ("upper bound", 64)):
+        expect(walk(key, before) != entries[key].records, f"eco: {key} gives the same records at T_ECO {before}")
+
+    flagged = {key: all(record["mostly_foreground"] for record in records_of(entry))
+               for key, entry in entries.items()}
+    expect(all(any(record["mostly_foreground"] for record in records_of(entry)) == flagged[key]
+               for key, entry in entries.items()), "eco: flag differs within a CTU")
+    expected_flags = {"fg 55": False, "fg 56": True, "fg 64": True, "fg 30 first": False, "fg 30 second": False,
+                      "fg 50 uncovered 14": False, "bottom 55": False, "bottom 56": True, "fg 56 last pair": True,
+                      "fg 55 last pair": False}
+    expect(all(flagged[key] == value for key, value in expected_flags.items()), "eco: flag at the wrong count")
+    expect((entries["fg 55"].result.effective == FOREGROUND).all(), "eco: 55 blocks do not dilate to the whole CTU")
+    expect(sum(flagged.values()) == sum(expected_flags.values()), "eco: flag on a CTU of the threshold tests")
+    return scene
+
+
 SCENES = {
     "traffic": traffic_scene,
     "bottom": bottom_scene,
@@ -676,6 +860,7 @@
     "registers": registers_scene,
     "reset": reset_scene,
     "restart": restart_scene,
+    "eco": eco_scene,
 }
 
 
--- a/tb/sultana_mdu_tb.sv
+++ b/tb/sultana_mdu_tb.sv
@@ -23,6 +23,10 @@
   localparam longint IDLE_CHECK_CYCLES = 100;
   localparam int DETAILED_REPORTS = 10;
   localparam int ERROR_LIMIT = 40;
+  localparam logic [1:0] FENCE_FIRST_RECORD = 2'd1;   // once the first record of the CTU before has left
+  localparam logic [1:0] FENCE_LAST_RECORD = 2'd2;    // on the edge after the last record of the CTU before left
+  localparam logic [1:0] FENCE_LAST_BEAT = 2'd3;      // on the edge that takes the CTU's last data beat
+  localparam int LAST_BEAT_SETTLE_CYCLES = 4;         // for the reads before the last beats to end
 
   // PORTS
   logic clk = 1'b0;
@@ -80,6 +84,7 @@
   // RUN SETTINGS
   string test = "workload";
   string scene;
+  string cases = "tests/cases";
   int seed = 1;
   real period_ns = 8.333;
   int source_rate = 100;                        // percent of beats offered without a gap
@@ -113,6 +118,7 @@
   int record_count [MAX_CTUS];
   bit cut [MAX_CTUS];
   bit drain [MAX_CTUS];
+  logic [1:0] fence [MAX_CTUS];                 // when the words behind the header are offered
   int reset_beat [MAX_CTUS];
   bit stop_clock [MAX_CTUS];                    // reset with the clock stopped
   bit test_mode_after [MAX_CTUS];               // test_mode from that reset on
@@ -138,6 +144,7 @@
   int record_ctu = 0;
   int streams_done [MAX_CTUS];
   longint data_done_cycle [MAX_CTUS];
+  longint records_done_cycle [MAX_CTUS];
   int worst_latency = 0;
   int beats_ahead [3] = '{0, 0, 0};            // beats taken while another stream was in an earlier CTU
   longint ctu_start [3] = '{0, 0, 0};           // edge that took the first beat of a stream's latest CTU
@@ -160,6 +167,8 @@
   bit jump_pending = 1'b0;
   int cut_ctu = -1;
   bit first_command_pending = 1'b0;
+  int last_beats_held = 0;                      // cycles that every stream has waited at its last beat
+  bit last_beats_release = 1'b0;
   bit bgo_held = 1'b0;
   bit dec_held = 1'b0;
   logic [127:0] bgo_hold_data;
@@ -181,7 +190,7 @@
     fields = {fields, $sformatf(" modes %b%b%b%b%b refs %b%b", record[13], record[14], record[15], record[16],
                                 record[17], record[18], record[19])};
     fields = {fields, $sformatf(" summary %0d count %0d sad %0d", record[21:20], record[28:22], record[36:29])};
-    return {fields, $sformatf(" error %0d last %0d spare %0d", record[37], record[38], record[39])};
+    return {fields, $sformatf(" error %0d last %0d mostly foreground %0d", record[37], record[38], record[39])};
   endfunction
 
   function automatic string pixel_differences(logic [127:0] expected, logic [127:0] actual);
@@ -209,6 +218,7 @@
   // SETTINGS AND CASE FILES
   task automatic configure();
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("ctu_interval=%d", ctu_interval));
@@ -260,6 +270,15 @@
         dec_rate = 92;
         dec_gap = 5;
       end
+      "eco": begin
+        scene = "eco";
+        source_rate = 95;
+        source_gap = 4;
+        bgo_rate = 95;
+        bgo_gap = 6;
+        dec_rate = 90;
+        dec_gap = 4;
+      end
       "scenes": begin
         scene = "scenes";
         source_rate = 95;
@@ -276,7 +295,7 @@
   endtask
 
   task automatic load_cases();
-    string folder = {"tests/cases/", scene, "/"};
+    string folder = {cases, "/", scene, "/"};
     int base = 0;
     $readmemh({folder, "info.hex"}, info);
     if ($isunknown(info[0]) || $isunknown(info[1]) || $isunknown(info[2])) begin
@@ -301,12 +320,17 @@
       record_base[ctu] = base;
       record_count[ctu] = int'(ctu_table[ctu][6:0]);
       drain[ctu] = ctu_table[ctu][8];
+      fence[ctu] = ctu_table[ctu][13:12];
+      if (ctu_table[ctu][14]) begin
+        long_stall_ctu = ctu;
+      end
       cut[ctu] = ctu_table[ctu][9];
       reset_beat[ctu] = int'(ctu_table[ctu][23:16]);
       stop_clock[ctu] = ctu_table[ctu][10];
       test_mode_after[ctu] = ctu_table[ctu][11];
       streams_done[ctu] = 0;
       data_done_cycle[ctu] = 0;
+      records_done_cycle[ctu] = 0;
       base += record_count[ctu];
     end
     if ($isunknown(commands[command_count - 1]) || $isunknown(cur_beats[ctu_count * BEATS_PER_CTU - 1])
@@ -355,6 +379,9 @@
         && cycle + 1 < ctu_start[stream] + ctu_interval) begin
       return 1'b0;
     end
+    if (fence[ctu] == FENCE_LAST_BEAT && index == (ctu + 1) * stream_beats(stream) - 1 && fenced_word(ctu)) begin
+      return last_beats_release;
+    end
     if (bgi_ahead && stream != BGI && ctu < ctu_count / 2 && bgi_index < (ctu + 1) * BGI_BEATS) begin
       return 1'b0;
     end
@@ -403,6 +430,52 @@
     return 1'b1;
   endfunction
 
+  // A global register write behind a fenced header lands in or after the previous CTU's tree walk, and the fenced
+  // CTU's data wait for its drain, so the write reaches exactly the fenced CTU and those after it.
+  function automatic bit fenced_word(int ctu);
+    return ctu >= 1 && ctu == header_index - 1 && fence[ctu] != 2'd0 && command_index < command_count
+        && commands[command_index][31:28] != OP_HEADER;
+  endfunction
+
+  function automatic bit command_released();
+    int ctu = header_index - 1;
+    if (!fenced_word(ctu)) begin
+      return 1'b1;
+    end
+    case (fence[ctu])
+      FENCE_FIRST_RECORD: return record_index > record_base[ctu - 1];
+      FENCE_LAST_RECORD: return record_index >= record_base[ctu];
+      default: return last_beats_release;
+    endcase
+  endfunction
+
+  // The last beats wait until all three streams stand at them and the reads before them have ended, and then move
+  // with the held word on one edge.
+  function automatic bit last_beats_waiting();
+    int ctu = header_index - 1;
+    if (!fenced_word(ctu) || fence[ctu] != FENCE_LAST_BEAT) begin
+      return 1'b0;
+    end
+    return cur_index == (ctu + 1) * BEATS_PER_CTU - 1 && prv_index == (ctu + 1) * BEATS_PER_CTU - 1
+        && bgi_index == (ctu + 1) * BGI_BEATS - 1 && !cmd_valid && !cur_valid && !prv_valid && !bgi_valid
+        && cmd_gap_left == 0 && cur_gap_left == 0 && prv_gap_left == 0 && bgi_gap_left == 0;
+  endfunction
+
+  function automatic bit exact_offer();
+    return fenced_word(header_index - 1) && fence[header_index - 1] >= FENCE_LAST_RECORD;
+  endfunction
+
+  // A word held for an exact edge must move on that edge, or the case tests nothing
+  function automatic void check_fence_edge(int ctu);
+    if (fence[ctu] == FENCE_LAST_RECORD && cycle != records_done_cycle[ctu - 1] + 1) begin
+      fail($sformatf("CTU %0d: held command word moved %0d cycles after the last record of CTU %0d, not 1", ctu,
+                     cycle - records_done_cycle[ctu - 1], ctu - 1));
+    end
+    if (fence[ctu] == FENCE_LAST_BEAT && (streams_done[ctu] < 3 || data_done_cycle[ctu] != cycle)) begin
+      fail($sformatf("CTU %0d: held command word did not move on the edge that took the last data beat", ctu));
+    end
+  endfunction
+
   function automatic bit all_done();
     return command_index == command_count && cur_index == ctu_count * BEATS_PER_CTU
         && prv_index == ctu_count * BEATS_PER_CTU && bgi_index == ctu_count * BGI_BEATS
@@ -507,6 +580,7 @@
                      expected, dec_data, record_text(expected), record_text(dec_data)));
     end
     if (expected[38]) begin
+      records_done_cycle[record_ctu] = cycle;
       if (streams_done[record_ctu] < 3) begin
         fail($sformatf("last record of CTU %0d before its last data beat", record_ctu));
       end else begin
@@ -692,6 +766,7 @@
     bit bgo_moved;
     bit dec_moved;
     bit command_edge;
+    bit fenced_moved;
 
     cycle++;
     if (!seeded) begin
@@ -760,6 +835,7 @@
           $display("INFO reset: first command word moved at edge %0d after rst_n rose", edges_since_release);
         end
       end
+      fenced_moved = cmd_moved && fenced_word(header_index - 1);
       if (cmd_moved) begin
         take_command();
       end
@@ -778,18 +854,25 @@
       if (dec_moved) begin
         take_record();
       end
+      if (fenced_moved) begin
+        check_fence_edge(header_index - 1);
+      end
       if (cmd_moved || cur_moved || prv_moved || bgi_moved || bgo_moved || dec_moved) begin
         progress_cycle = cycle;
       end
     end
 
     // SOURCES
+    last_beats_held = last_beats_waiting() ? last_beats_held + 1 : 0;
+    last_beats_release = last_beats_held > LAST_BEAT_SETTLE_CYCLES && cmd_ready === 1'b1 && cur_ready === 1'b1
+                         && prv_ready === 1'b1 && bgi_ready === 1'b1;
     if (!cmd_valid || cmd_moved) begin
       if (cmd_gap_left > 0) begin
         cmd_gap_left--;
         cmd_valid <= 1'b0;
-      end else if (command_index < command_count && !hold_for_reset && (first_command_pending || header_due())) begin
-        cmd_gap_left = first_command_pending ? 0 : next_gap(source_rate, source_gap);
+      end else if (command_index < command_count && !hold_for_reset && (first_command_pending || header_due())
+                   && command_released()) begin
+        cmd_gap_left = first_command_pending || exact_offer() ? 0 : next_gap(source_rate, source_gap);
         cmd_valid <= cmd_gap_left == 0;
         cmd_data <= commands[command_index];
       end else begin
@@ -801,7 +884,7 @@
         cur_gap_left--;
         cur_valid <= 1'b0;
       end else if (may_offer(CUR)) begin
-        cur_gap_left = next_gap(source_rate, source_gap);
+        cur_gap_left = last_beats_release ? 0 : next_gap(source_rate, source_gap);
         cur_valid <= cur_gap_left == 0;
         cur_data <= cur_beats[cur_index];
       end else begin
@@ -813,7 +896,7 @@
         prv_gap_left--;
         prv_valid <= 1'b0;
       end else if (may_offer(PRV)) begin
-        prv_gap_left = next_gap(source_rate, source_gap);
+        prv_gap_left = last_beats_release ? 0 : next_gap(source_rate, source_gap);
         prv_valid <= prv_gap_left == 0;
         prv_data <= prv_beats[prv_index];
       end else begin
@@ -825,7 +908,7 @@
         bgi_gap_left--;
         bgi_valid <= 1'b0;
       end else if (may_offer(BGI)) begin
-        bgi_gap_left = next_gap(source_rate, source_gap);
+        bgi_gap_left = last_beats_release ? 0 : next_gap(source_rate, source_gap);
         bgi_valid <= bgi_gap_left == 0;
         bgi_data <= bgi_beats[bgi_index];
       end else begin
@@ -834,7 +917,12 @@
     end
 
     // SINKS
-    if (bgo_stall_left > 0) begin
+    // While the last beats wait, bgo takes every beat, so that the reads before them end and no credit stall can
+    // drop an input ready on their edge.
+    if (last_beats_held > 0) begin
+      bgo_stall_left = 0;
+      bgo_ready <= 1'b1;
+    end else if (bgo_stall_left > 0) begin
       bgo_stall_left--;
       bgo_ready <= 1'b0;
     end else begin
