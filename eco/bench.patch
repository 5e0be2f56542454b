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
@@ -15,8 +15,8 @@
 sys.dont_write_bytecode = True
 
 from sultana_mdu import (  # noqa: E402
-    BACKGROUND, FOREGROUND, NEIGHBOR_KINDS, PIXEL_BEATS, REGISTERS, STATE_BEATS, UNCOVERED, Header,
-    SultanaMdu, pixels_to_beats, raw_write_word, state_fields, state_from_fields, state_to_beats,
+    BACKGROUND, FOREGROUND, NEIGHBOR_KINDS, PIXEL_BEATS, REGISTERS, STATE_BEATS, T_ECO_ADDRESS, UNCOVERED,
+    Header, SultanaMdu, pixels_to_beats, raw_write_word, state_fields, state_from_fields, state_to_beats,
     unpack_record, write_word)
 
 NOTE = "// generated by tests/gen_cases.py from the reference model, do not edit"
@@ -175,6 +175,7 @@
     result: object
     cut: bool = False
     drain: bool = False
+    fence: bool = False
     reset_beat: int = RESET_BEAT
     stop_clock: bool = False
     test_mode: bool = False
@@ -197,9 +198,19 @@
     def reset(self):
         self.model.reset()
 
-    def ctu(self, channel, x, y, picture, refresh=False, header_x=None, cut=False, drain=False, **reset):
+    def ctu(self, channel, x, y, picture, refresh=False, header_x=None, cut=False, drain=False, after_header=(),
+            **reset):
+        """after_header: command words sent behind the header while the CTU before it is in its tree walk.
+
+        The bench holds them until that CTU's first record has left, and holds this CTU's data until the CTUs
+        before it have finished, so a T_ECO write among them reaches this CTU and not the one before.
+        """
         header = channel.header(x, y, picture, refresh, header_x)
         self.word(header.word())
+        for word in after_header:
+            self.word(word)
+        fence = bool(after_header)
+        drain = drain or fence
         data = channel.data(x, y, picture)
         if cut:
             result = self.model.preview(*data)
@@ -209,7 +220,7 @@
             if not header.malformed:
                 channel.keep(x, y, result)
         entry = CtuEntry(header=header, records=[] if cut else result.records, bgo=result.bgo, data=data,
-                         result=result, cut=cut, drain=drain, **reset)
+                         result=result, cut=cut, drain=drain, fence=fence, **reset)
         self.ctus.append(entry)
         return entry
 
@@ -234,7 +245,7 @@
         records = [record for entry in self.ctus for record in entry.records]
         table = []
         for entry in self.ctus:
-            value = len(entry.records) | (int(entry.drain) << 8) | (int(entry.cut) << 9)
+            value = len(entry.records) | (int(entry.drain) << 8) | (int(entry.cut) << 9) | (int(entry.fence) << 12)
             if entry.cut:
                 value |= (int(entry.stop_clock) << 10) | (int(entry.test_mode) << 11) | (entry.reset_beat << 16)
             table.append(value)
@@ -473,8 +484,7 @@
         if channel is road and x == 0:
             for name, value in plan[picture]:
                 scene.write(name, value)
-            # Reserved and unlisted addresses, and a header under another opcode, change nothing
-            scene.word(raw_write_word(10, 0x55))
+            # Unlisted addresses and a header under another opcode change nothing
             scene.word(raw_write_word(11 + picture, 0xFFFFFF))
             scene.word(0xF0000000 | (road.header(1, 0, picture).word() & 0x0FFFFFFF))
         elif channel is gate:
@@ -590,6 +600,138 @@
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
+    def ctu(after_header=(), **blocks):
+        channel = eco_channel(rng, next(numbers) % 16, **blocks)
+        entry = scene.ctu(channel, 0, 0, 1, after_header=after_header)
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
+    entries["fg 50 uncovered 14"] = ctu(objects=quadrant(0, 0, 8)[:50], uncovered=spread(quadrant(0, 0, 8)[50:], 14 * 24))
+    entries["bottom 55"] = ctu(objects=quadrant(0, 0, 8)[:55], valid_rows=7, state_below=FOREGROUND)
+    entries["bottom 56"] = ctu(objects=quadrant(0, 0, 8)[:56], valid_rows=7, state_below=FOREGROUND)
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
+
+    flagged = {key: all(record["mostly_foreground"] for record in records_of(entry))
+               for key, entry in entries.items()}
+    expect(all(any(record["mostly_foreground"] for record in records_of(entry)) == flagged[key]
+               for key, entry in entries.items()), "eco: flag differs within a CTU")
+    expected_flags = {"fg 55": False, "fg 56": True, "fg 64": True, "fg 30 first": False, "fg 30 second": False,
+                      "fg 50 uncovered 14": False, "bottom 55": False, "bottom 56": True}
+    expect(all(flagged[key] == value for key, value in expected_flags.items()), "eco: flag at the wrong count")
+    expect((entries["fg 55"].result.effective == FOREGROUND).all(), "eco: 55 blocks do not dilate to the whole CTU")
+    expect(sum(flagged.values()) == 3, "eco: flag on a CTU of the threshold tests")
+    return scene
+
+
 SCENES = {
     "traffic": traffic_scene,
     "bottom": bottom_scene,
@@ -597,6 +739,7 @@
     "registers": registers_scene,
     "reset": reset_scene,
     "restart": restart_scene,
+    "eco": eco_scene,
 }
 
 
--- a/tb/sultana_mdu_tb.sv
+++ b/tb/sultana_mdu_tb.sv
@@ -80,6 +80,7 @@
   // RUN SETTINGS
   string test = "workload";
   string scene;
+  string cases = "tests/cases";
   int seed = 1;
   real period_ns = 8.333;
   int source_rate = 100;                        // percent of beats offered without a gap
@@ -112,6 +113,7 @@
   int record_count [MAX_CTUS];
   bit cut [MAX_CTUS];
   bit drain [MAX_CTUS];
+  bit fence [MAX_CTUS];                         // words behind the header wait for the previous CTU's first record
   int reset_beat [MAX_CTUS];
   bit stop_clock [MAX_CTUS];                    // reset with the clock stopped
   bit test_mode_after [MAX_CTUS];               // test_mode from that reset on
@@ -179,7 +181,7 @@
     fields = {fields, $sformatf(" modes %b%b%b%b%b refs %b%b", record[13], record[14], record[15], record[16],
                                 record[17], record[18], record[19])};
     fields = {fields, $sformatf(" summary %0d count %0d sad %0d", record[21:20], record[28:22], record[36:29])};
-    return {fields, $sformatf(" error %0d last %0d spare %0d", record[37], record[38], record[39])};
+    return {fields, $sformatf(" error %0d last %0d mostly foreground %0d", record[37], record[38], record[39])};
   endfunction
 
   function automatic string pixel_differences(logic [127:0] expected, logic [127:0] actual);
@@ -207,6 +209,7 @@
   // SETTINGS AND CASE FILES
   task automatic configure();
     void'($value$plusargs("test=%s", test));
+    void'($value$plusargs("cases=%s", cases));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     case (test)
@@ -257,6 +260,15 @@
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
@@ -273,7 +285,7 @@
   endtask
 
   task automatic load_cases();
-    string folder = {"tests/cases/", scene, "/"};
+    string folder = {cases, "/", scene, "/"};
     int base = 0;
     $readmemh({folder, "info.hex"}, info);
     if ($isunknown(info[0]) || $isunknown(info[1]) || $isunknown(info[2])) begin
@@ -298,6 +310,7 @@
       record_base[ctu] = base;
       record_count[ctu] = int'(ctu_table[ctu][6:0]);
       drain[ctu] = ctu_table[ctu][8];
+      fence[ctu] = ctu_table[ctu][12];
       cut[ctu] = ctu_table[ctu][9];
       reset_beat[ctu] = int'(ctu_table[ctu][23:16]);
       stop_clock[ctu] = ctu_table[ctu][10];
@@ -396,6 +409,16 @@
     return 1'b1;
   endfunction
 
+  // A global register write behind a fenced header lands in the previous CTU's tree walk, and the fenced CTU's
+  // data wait for its drain, so the write reaches exactly the fenced CTU and those after it.
+  function automatic bit command_released();
+    int ctu = header_index - 1;
+    if (commands[command_index][31:28] == OP_HEADER || ctu < 1 || !fence[ctu]) begin
+      return 1'b1;
+    end
+    return record_index > record_base[ctu - 1];
+  endfunction
+
   function automatic bit all_done();
     return command_index == command_count && cur_index == ctu_count * BEATS_PER_CTU
         && prv_index == ctu_count * BEATS_PER_CTU && bgi_index == ctu_count * BGI_BEATS
@@ -766,7 +789,8 @@
       if (cmd_gap_left > 0) begin
         cmd_gap_left--;
         cmd_valid <= 1'b0;
-      end else if (command_index < command_count && !hold_for_reset && (first_command_pending || header_due())) begin
+      end else if (command_index < command_count && !hold_for_reset && (first_command_pending || header_due())
+                   && command_released()) begin
         cmd_gap_left = first_command_pending ? 0 : next_gap(source_rate, source_gap);
         cmd_valid <= cmd_gap_left == 0;
         cmd_data <= commands[command_index];
