import copy
from collections import deque
from dataclasses import dataclass, field

import numpy as np

PIXEL_BEATS = 256
STATE_BEATS = 2
BLOCK_ROWS = 8
COLUMNS = 30

BACKGROUND = 0
FOREGROUND = 1
UNCOVERED = 2
UNWRITTEN = 3

OP_WRITE = 1
OP_HEADER = 2

SUMMARY_BACKGROUND = 0
SUMMARY_NO_FOREGROUND = 1
SUMMARY_FOREGROUND = 2

# REGISTER MAP
REGISTERS = {
    0: ("t_pix", 8, 20),
    1: ("t_fg", 14, 1024),
    2: ("t_count", 7, 16),
    3: ("t_light", 8, 48),
    4: ("t_prev", 14, 512),
    5: ("t_intra", 7, 32),
    6: ("t_static0", 8, 2),
    7: ("t_static1", 8, 3),
    8: ("t_static2", 8, 4),
    9: ("shift_k", 3, 3),
}
ADDRESSES = {name: address for address, (name, _, _) in REGISTERS.items()}
RESERVED_ADDRESS = 10

NEIGHBOR_KINDS = ("above", "left", "above_left", "above_right")


class ModelError(Exception):
    pass


def default_registers():
    return {name: reset for name, _, reset in REGISTERS.values()}


# COMMAND WORDS
def write_word(name, value):
    return (OP_WRITE << 28) | (ADDRESSES[name] << 24) | (value & 0xFFFFFF)


def raw_write_word(address, value):
    return (OP_WRITE << 28) | ((address & 0xF) << 24) | (value & 0xFFFFFF)


@dataclass
class Header:
    channel: int
    x: int
    y: int
    last_column: bool = False
    valid_rows: int = 8
    refresh: bool = False

    @property
    def malformed(self):
        return self.x >= COLUMNS

    def word(self):
        return ((OP_HEADER << 28) | (self.channel << 24) | (self.x << 19) | (self.y << 14)
                | (int(self.last_column) << 13) | ((self.valid_rows - 1) << 10) | (int(self.refresh) << 9))

    @classmethod
    def decode(cls, word):
        return cls(channel=(word >> 24) & 0xF, x=(word >> 19) & 0x1F, y=(word >> 14) & 0x1F,
                   last_column=bool((word >> 13) & 1), valid_rows=((word >> 10) & 7) + 1,
                   refresh=bool((word >> 9) & 1))


@dataclass
class Context:
    header: Header
    registers: dict


# BEATS AND PIXELS
def pixels_to_beats(pixels):
    rows = np.ascontiguousarray(pixels, dtype=np.uint8).reshape(PIXEL_BEATS, 16)
    return [int.from_bytes(row.tobytes(), "little") for row in rows]


def beats_to_pixels(beats):
    if len(beats) != PIXEL_BEATS:
        raise ModelError(f"{len(beats)} pixel beats, expected {PIXEL_BEATS}")
    data = b"".join(beat.to_bytes(16, "little") for beat in beats)
    return np.frombuffer(data, dtype=np.uint8).reshape(64, 64)


def state_to_beats(state):
    mask = (1 << 128) - 1
    return [state & mask, (state >> 128) & mask]


def state_from_beats(beats):
    return beats[0] | (beats[1] << 128)


def state_fields(state):
    values = np.array([(state >> (4 * block)) & 0xF for block in range(64)], dtype=np.int64).reshape(8, 8)
    return values & 3, values >> 2


def state_from_fields(classes, counts):
    state = 0
    for block, value in enumerate((np.asarray(classes) | (np.asarray(counts) << 2)).reshape(64)):
        state |= int(value) << (4 * block)
    return state


def z_index(row, column):
    index = 0
    for bit in range(3):
        index |= ((column >> bit) & 1) << (2 * bit)
        index |= ((row >> bit) & 1) << (2 * bit + 1)
    return index


# DECISION RECORD
RECORD_FIELDS = (
    ("channel", 0, 4), ("depth", 4, 2), ("first_block", 6, 6), ("split", 12, 1), ("skip", 13, 1),
    ("merge", 14, 1), ("inter_2nx2n", 15, 1), ("inter_partitions", 16, 1), ("intra", 17, 1),
    ("short_term", 18, 1), ("long_term", 19, 1), ("summary", 20, 2), ("count", 22, 7), ("sad", 29, 8),
    ("malformed", 37, 1), ("last", 38, 1), ("spare", 39, 1),
)


def pack_record(**values):
    record = 0
    for name, low, width in RECORD_FIELDS:
        value = int(values.get(name, 0))
        if value >> width:
            raise ModelError(f"record field {name} = {value} exceeds {width} bits")
        record |= value << low
    return record


def unpack_record(record):
    return {name: (record >> low) & ((1 << width) - 1) for name, low, width in RECORD_FIELDS}


@dataclass
class BlockSums:
    sad_background: np.ndarray
    sad_previous: np.ndarray
    count: np.ndarray
    offset: np.ndarray


def block_sums(cur, prv, background, t_pix):
    cur = cur.astype(np.int64)
    prv = prv.astype(np.int64)
    background = background.astype(np.int64)

    def per_block(values):
        return values.reshape(8, 8, 8, 8).sum(axis=(1, 3))

    difference = cur - background
    return BlockSums(sad_background=per_block(np.abs(difference)),
                     sad_previous=per_block(np.abs(cur - prv)),
                     count=per_block((np.abs(difference) > t_pix).astype(np.int64)),
                     offset=per_block(difference))


@dataclass
class CtuResult:
    context: Context
    records: list
    bgo: list
    state: int
    sums: BlockSums
    classes: np.ndarray
    counts: np.ndarray
    effective: np.ndarray
    updated_pixels: int
    gated_pixels: int
    refreshed_pixels: int
    neighbor_effect: dict = field(default_factory=dict)


class NeighborStore:
    """Foreground maps of the CTUs each channel has classified, by position."""

    def __init__(self):
        self.maps = {}
        self.sequence = 0
        self.valid_from = {}
        self.expected_next = {}

    def clear_flags(self):
        self.valid_from.clear()
        self.expected_next.clear()

    def flag(self, channel):
        return channel in self.valid_from

    def read(self, channel, x, y):
        entry = self.maps.get((channel, x, y))
        if entry is None or entry[0] < self.valid_from[channel]:
            raise ModelError(f"channel {channel}: CTU ({x}, {y}) is read as a neighbor but was not classified "
                             f"since the channel's CTU (0, 0)")
        return entry[1]

    def check_order(self, header):
        # The keyed store equals the block's word store only for CTUs in raster order.
        if not self.flag(header.channel) or (header.x, header.y) == (0, 0):
            return
        expected = self.expected_next.get(header.channel)
        if (header.x, header.y) not in expected:
            raise ModelError(f"channel {header.channel}: CTU ({header.x}, {header.y}) out of raster order, "
                             f"expected one of {sorted(expected)}")

    def write(self, header, foreground):
        self.sequence += 1
        if (header.x, header.y) == (0, 0):
            self.valid_from[header.channel] = self.sequence
        self.maps[(header.channel, header.x, header.y)] = (self.sequence, foreground.copy())
        following = {(0, 0), (0, header.y + 1)}
        if not header.last_column and header.x < COLUMNS - 1:
            following = {(0, 0), (header.x + 1, header.y)}
        self.expected_next[header.channel] = following


class SultanaMdu:
    def __init__(self):
        self.store = NeighborStore()
        self.reset()

    def reset(self):
        self.registers = default_registers()
        self.contexts = deque()
        self.store.clear_flags()

    # COMMANDS
    def command(self, word):
        opcode = (word >> 28) & 0xF
        if opcode == OP_WRITE:
            address = (word >> 24) & 0xF
            if address in REGISTERS:
                name, width, _ = REGISTERS[address]
                self.registers[name] = word & ((1 << width) - 1)
        elif opcode == OP_HEADER:
            self.contexts.append(Context(Header.decode(word), dict(self.registers)))

    def preview(self, cur_beats, prv_beats, bgi_beats):
        """Result of the next CTU without changing the model, for a CTU that a reset will cut."""
        return copy.deepcopy(self).run_ctu(cur_beats, prv_beats, bgi_beats)

    def drop_context(self):
        self.contexts.popleft()

    # ONE CTU
    def run_ctu(self, cur_beats, prv_beats, bgi_beats):
        if not self.contexts:
            raise ModelError("CTU data without a header")
        if len(bgi_beats) != PIXEL_BEATS + STATE_BEATS:
            raise ModelError(f"{len(bgi_beats)} bgi beats, expected {PIXEL_BEATS + STATE_BEATS}")
        context = self.contexts.popleft()
        header = context.header
        registers = context.registers
        cur = beats_to_pixels(cur_beats)
        prv = beats_to_pixels(prv_beats)
        background = beats_to_pixels(bgi_beats[STATE_BEATS:])
        state_in = state_from_beats(bgi_beats[:STATE_BEATS])
        class_in, count_in = state_fields(state_in)
        in_picture = np.arange(BLOCK_ROWS)[:, None] < header.valid_rows
        in_picture = np.broadcast_to(in_picture, (8, 8))

        sums = block_sums(cur, prv, background, registers["t_pix"])
        classes, counts = self.classify(sums, class_in, count_in, in_picture, registers)
        foreground = (classes == FOREGROUND) & in_picture

        if not header.malformed:
            self.store.check_order(header)
        neighbors = self.neighbors(header)
        dilated = dilate(foreground, neighbors, header.valid_rows)
        effective = np.where(dilated, FOREGROUND, classes)
        effective = np.where(in_picture, effective, BACKGROUND)
        neighbor_effect = {}
        for kind in NEIGHBOR_KINDS:
            if neighbors[kind] is not None:
                reduced = dict(neighbors, **{kind: None})
                neighbor_effect[kind] = bool((dilate(foreground, reduced, header.valid_rows) != dilated).any())

        records = quadtree(header, registers, effective, sums, in_picture)

        new_background, updated, gated, refreshed = update_background(
            cur, prv, background, class_in, count_in, in_picture, header, registers)

        state_classes = np.where(in_picture, classes, class_in)
        state_counts = np.where(in_picture, counts, count_in)
        state = state_from_fields(state_classes, state_counts)

        if not header.malformed:
            self.store.write(header, foreground)

        bgo = pixels_to_beats(new_background) + state_to_beats(state)
        return CtuResult(context=context, records=records, bgo=bgo, state=state, sums=sums, classes=classes,
                         counts=counts, effective=effective, updated_pixels=updated, gated_pixels=gated,
                         refreshed_pixels=refreshed, neighbor_effect=neighbor_effect)

    @staticmethod
    def classify(sums, class_in, count_in, in_picture, registers):
        magnitude = np.abs(sums.offset)
        difference = sums.sad_background - magnitude
        foreground = (difference > registers["t_fg"]) | (
            (sums.count > registers["t_count"]) & (magnitude > 64 * registers["t_light"]))
        moved = sums.sad_previous > registers["t_prev"]
        uncovered = (class_in == FOREGROUND) | (class_in == UNWRITTEN) | moved
        classes = np.where(foreground, FOREGROUND, np.where(uncovered, UNCOVERED, BACKGROUND))
        advance = (classes == BACKGROUND) | ((classes == FOREGROUND) & ~moved)
        counts = np.where(advance, np.minimum(count_in + 1, 3), 0)
        classes = np.where(in_picture, classes, BACKGROUND)
        return classes, counts

    def neighbors(self, header):
        result = {kind: None for kind in NEIGHBOR_KINDS}
        if header.malformed or not self.store.flag(header.channel):
            return result
        channel, x, y = header.channel, header.x, header.y
        if y > 0:
            result["above"] = self.store.read(channel, x, y - 1)[7, :]
        if x > 0:
            result["left"] = self.store.read(channel, x - 1, y)[:, 7]
        if x > 0 and y > 0:
            result["above_left"] = bool(self.store.read(channel, x - 1, y - 1)[7, 7])
        if y > 0 and not header.last_column and x < COLUMNS - 1:
            result["above_right"] = bool(self.store.read(channel, x + 1, y - 1)[7, 0])
        return result


# DILATION
def dilate(foreground, neighbors, valid_rows):
    grid = np.zeros((10, 10), dtype=bool)
    grid[1:9, 1:9] = foreground
    if neighbors["above"] is not None:
        grid[0, 1:9] = neighbors["above"]
    if neighbors["left"] is not None:
        grid[1:9, 0] = neighbors["left"]
    if neighbors["above_left"] is not None:
        grid[0, 0] = neighbors["above_left"]
    if neighbors["above_right"] is not None:
        grid[0, 9] = neighbors["above_right"]
    grid[1 + valid_rows:, :] = False

    dilated = np.zeros((8, 8), dtype=bool)
    for row_offset in range(3):
        for column_offset in range(3):
            dilated |= grid[row_offset:row_offset + 8, column_offset:column_offset + 8]
    dilated[valid_rows:, :] = False
    return dilated


# QUADTREE
def quadtree(header, registers, effective, sums, in_picture):
    thresholds = (registers["t_static0"], registers["t_static1"], registers["t_static2"])
    records = []

    def visit(depth, row, column):
        size = 8 >> depth
        if row >= header.valid_rows:
            return
        rows = slice(row, row + size)
        columns = slice(column, column + size)
        classes = effective[rows, columns]
        inside = in_picture[rows, columns]
        all_background = bool((classes == BACKGROUND).all())
        no_foreground = not bool((classes == FOREGROUND).any())
        count = min(int(np.where(inside, sums.count[rows, columns], 0).sum()), 127)
        sad = int(np.where(inside, sums.sad_previous[rows, columns], 0).sum()) >> (12 - 2 * depth)
        if sad > 255:
            raise ModelError(f"CU sad {sad} exceeds 8 bits")
        summary = SUMMARY_BACKGROUND if all_background else (
            SUMMARY_NO_FOREGROUND if no_foreground else SUMMARY_FOREGROUND)
        fields = dict(channel=header.channel, depth=depth, first_block=z_index(row, column), summary=summary,
                      count=count, sad=sad, malformed=int(header.malformed))

        crosses = row + size > header.valid_rows
        if crosses:
            fields.update(split=1)
        elif all_background:
            fields.update(skip=1, merge=1, long_term=1)
        elif no_foreground:
            fields.update(skip=1, merge=1, inter_2nx2n=1, long_term=1)
        elif depth == 3:
            fields.update(merge=1, inter_2nx2n=1, inter_partitions=1, intra=int(count > registers["t_intra"]),
                          short_term=1)
        elif sad < thresholds[depth]:
            fields.update(skip=1, merge=1, inter_2nx2n=1, short_term=1)
        else:
            fields.update(split=1)
        records.append(fields)

        if fields.get("split"):
            half = size // 2
            for child_row, child_column in ((0, 0), (0, 1), (1, 0), (1, 1)):
                visit(depth + 1, row + child_row * half, column + child_column * half)

    visit(0, 0, 0)
    records[-1]["last"] = 1
    return [pack_record(**fields) for fields in records]


# BACKGROUND UPDATE
def update_background(cur, prv, background, class_in, count_in, in_picture, header, registers):
    cur = cur.astype(np.int64)
    prv = prv.astype(np.int64)
    background = background.astype(np.int64)

    def per_pixel(blocks):
        return np.repeat(np.repeat(blocks, 8, axis=0), 8, axis=1)

    stable = per_pixel((count_in == 3) & in_picture)
    pixel_class = per_pixel(class_in)
    quiet = np.abs(cur - prv) <= registers["t_pix"]
    from_background = stable & (pixel_class == BACKGROUND) & quiet
    from_refresh = stable & ((pixel_class == FOREGROUND) | (pixel_class == UNWRITTEN)) & header.refresh
    update = from_background | from_refresh
    stepped = background + ((cur - background) >> registers["shift_k"])
    result = np.where(update, stepped, background).astype(np.uint8)
    gated = int((stable & (pixel_class == BACKGROUND) & ~quiet).sum())
    return result, int(update.sum()), gated, int(from_refresh.sum())
