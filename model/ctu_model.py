# SCUPPER-CTU reference model

from dataclasses import dataclass, field

LANES = 3
ROWS = 128
ROW_BYTES = 128
SLICES = 4
WORDS = 4
SLOTS = 8
COLUMNS = 64
ENTRIES_PER_BANK = SLICES * WORDS * SLOTS

# registers
REG_ID = 0x000
REG_CONFIG = 0x004
REG_COMMIT = 0x008
REG_STATUS = 0x00C
SCHEMA_BASE = 0x800
ID_VALUE = (0x5CC7A0 << 8) | LANES

STATUS_CONFIGURED = 1 << 0
STATUS_COMMIT_BUSY = 1 << 1
STATUS_ACTIVE_MODE = 1 << 2
STATUS_ACTIVE_BANK = 1 << 3
STATUS_IDLE = 1 << 4
STATUS_FRAMING_ERROR = 1 << 8
STATUS_PROTOCOL_ERROR = 1 << 9

MODE_FORWARD = 0
MODE_REVERSE = 1

TAG_KIND_BITMAP = 1 << 12
TAG_PARITY = 1 << 11


def entry_index(slice_index, word, slot, bank=0):
    return (bank << 7) | (slice_index << 5) | (word << 3) | slot


def encode_entry(mask, column, valid=True, reserved=0):
    # reserved bits are 63 to 16 and 14
    value = (mask & 0xFF) | ((column & 0x3F) << 8) | (int(valid) << 15)
    return value | (reserved & ~0xBFFF & (2**64 - 1))


def decode_entry(value):
    mask = value & 0xFF
    column = (value >> 8) & 0x3F
    valid = bool((value >> 15) & 1) and mask != 0
    return valid, column, mask


@dataclass
class Field:
    slice_index: int
    word: int
    slot: int
    column: int
    mask: int

    @property
    def width(self):
        return bin(self.mask).count("1")

    @property
    def byte_offsets(self):
        base = 32 * self.slice_index + 8 * self.word
        return [base + b for b in range(8) if (self.mask >> b) & 1]

    @property
    def chunks(self):
        return 4 * self.width

    def first_row(self, chunk):
        return (32 * chunk) // self.width


@dataclass
class Item:
    slot: int
    tag: int
    data: int


@dataclass
class Schema:
    """One schema bank as 128 entries of 64 bits, indexed {slice, word, slot}."""

    entries: list = field(default_factory=lambda: [0] * ENTRIES_PER_BANK)

    @property
    def nullable(self):
        return self.entries[entry_index(0, 0, 0)]

    def nullable_columns(self):
        return [j for j in range(COLUMNS) if (self.nullable >> j) & 1]

    def fields(self, slice_index, word):
        if slice_index == 0 and word == 0:
            return []
        found = []
        for slot in range(SLOTS):
            valid, column, mask = decode_entry(self.entries[entry_index(slice_index, word, slot)])
            if valid:
                found.append(Field(slice_index, word, slot, column, mask))
        return found

    def all_fields(self):
        return [f for s in range(SLICES) for w in range(WORDS) for f in self.fields(s, w)]

    def passes(self, slice_index):
        """Passes of a slice in read order: word order, L valid entries at a time in slot order."""
        result = []
        for word in range(WORDS):
            entries = self.fields(slice_index, word)
            for start in range(0, len(entries), LANES):
                result.append(entries[start:start + LANES])
        return result

    def block_cycles(self):
        """Cycles per block at one row per cycle with out_ready high."""
        longest = max(len(self.passes(s)) for s in range(SLICES))
        return max(ROWS, 32 * longest)

    def check(self):
        """Raise on a schema that the interface leaves undefined (overlaps, repeated columns)."""
        seen = set()
        for s in range(SLICES):
            for w in range(WORDS):
                used = 0
                for f in self.fields(s, w):
                    if used & f.mask:
                        raise ValueError(f"overlapping masks in slice {s} word {w}")
                    used |= f.mask
                    if f.column in seen:
                        raise ValueError(f"column {f.column} used twice")
                    seen.add(f.column)


# forward mode

def column_data(field_entry, rows):
    data = bytearray()
    for row in rows:
        for offset in field_entry.byte_offsets:
            data.append(row[offset])
    return bytes(data)


def bitmap(rows, column):
    value = 0
    for r, row in enumerate(rows):
        if (row[column // 8] >> (column % 8)) & 1:
            value |= 1 << r
    return value


def chunk_tag(parity, column, chunk):
    return (parity << 11) | (column << 5) | chunk


def bitmap_tag(parity, column, upper_valid):
    return TAG_KIND_BITMAP | (parity << 11) | (int(upper_valid) << 6) | column


def bitmap_beats(schema, rows, parity):
    columns = schema.nullable_columns()
    beats = []
    for index in range(0, len(columns), 2):
        lower = columns[index]
        upper = columns[index + 1] if index + 1 < len(columns) else None
        data = bitmap(rows, lower)
        if upper is not None:
            data |= bitmap(rows, upper) << 128
        beats.append(Item(0, bitmap_tag(parity, lower, upper is not None), data))
    return beats


def slice_chunk_order(schema, slice_index):
    """(field, chunk) pairs of a slice in reverse input order: pass, first row, field-table order."""
    order = []
    for lanes in schema.passes(slice_index):
        keyed = []
        for rank, f in enumerate(lanes):
            for chunk in range(f.chunks):
                keyed.append((f.first_row(chunk), rank, chunk, f))
        keyed.sort(key=lambda k: (k[0], k[1], k[2]))
        order.extend((f, chunk) for _, _, chunk, f in keyed)
    return order


def forward_block(schema, rows, parity=0):
    """Every output item of one block: bitmap beats first, then each slot in reverse input order."""
    assert len(rows) == ROWS and all(len(r) == ROW_BYTES for r in rows)
    items = bitmap_beats(schema, rows, parity)
    for s in range(SLICES):
        data_of = {}
        for f, chunk in slice_chunk_order(schema, s):
            if f.column not in data_of:
                data_of[f.column] = column_data(f, rows)
            piece = data_of[f.column][32 * chunk:32 * chunk + 32]
            items.append(Item(s, chunk_tag(parity, f.column, chunk), int.from_bytes(piece, "little")))
    return items


def framing_error(last_flags):
    """STATUS.framing_error after rows whose in_last values are given in arrival order."""
    return any(bool(flag) != (n % ROWS == ROWS - 1) for n, flag in enumerate(last_flags))


# reverse mode

def reverse_order(schema, parity=0):
    """Expected tags per slot for one reverse block."""
    order = [[] for _ in range(SLICES)]
    columns = schema.nullable_columns()
    for index in range(0, len(columns), 2):
        order[0].append(bitmap_tag(parity, columns[index], index + 1 < len(columns)))
    for s in range(SLICES):
        for f, chunk in slice_chunk_order(schema, s):
            order[s].append(chunk_tag(parity, f.column, chunk))
    return order


def reverse_block(schema, slot_items):
    """Rows of one reverse block from each slot's items in arrival order.

    The n-th item of a slot is used as the n-th expected item whatever its tag, and items
    of a slice without fields are dropped.
    """
    columns = schema.nullable_columns()
    beats = (len(columns) + 1) // 2
    rows = [bytearray(ROW_BYTES) for _ in range(ROWS)]

    # null header from the bitmap beats
    for n, item in enumerate(slot_items[0][:beats]):
        lower = columns[2 * n]
        pairs = [(lower, item.data & (2**128 - 1))]
        if 2 * n + 1 < len(columns):
            pairs.append((columns[2 * n + 1], item.data >> 128))
        for column, bits in pairs:
            for r in range(ROWS):
                if (bits >> r) & 1:
                    rows[r][column // 8] |= 1 << (column % 8)

    # field bytes from the chunks
    for s in range(SLICES):
        arrived = slot_items[s][beats:] if s == 0 else slot_items[s]
        order = slice_chunk_order(schema, s)
        data_of = {}
        for (f, chunk), item in zip(order, arrived):
            buffer = data_of.setdefault(f.column, (f, bytearray(128 * f.width)))[1]
            buffer[32 * chunk:32 * chunk + 32] = item.data.to_bytes(32, "little")
        for f, buffer in data_of.values():
            w = f.width
            for r in range(ROWS):
                for k, offset in enumerate(f.byte_offsets):
                    rows[r][offset] = buffer[r * w + k]
    return [bytes(r) for r in rows]


def mask_rows(schema, rows):
    """A forward block's rows as reverse mode returns them: uncovered bytes and bits zero."""
    keep = bytearray(ROW_BYTES)
    for f in schema.all_fields():
        for offset in f.byte_offsets:
            keep[offset] = 0xFF
    header = schema.nullable
    keep[0:8] = header.to_bytes(8, "little")
    return [bytes(b & k for b, k in zip(row, keep)) for row in rows]


def row_tag(parity, row):
    return (parity << 11) | row


def protocol_error(schema, beats):
    """STATUS.protocol_error after reverse beats given as (slot_valid, tags[4], last) tuples."""
    expected = reverse_order(schema)
    counts = [len(e) for e in expected]
    taken = [0] * SLICES
    block = 0
    error = False
    for slot_valid, tags, last in beats:
        for s in range(SLICES):
            if not (slot_valid >> s) & 1:
                continue
            if taken[s] >= counts[s]:
                # an item of the next block before this one is complete
                error = True
                continue
            want = expected[s][taken[s]] | ((block & 1) << 11)
            if tags[s] != want:
                error = True
            taken[s] += 1
        complete = taken == counts
        if bool(last) != complete:
            error = True
        if complete:
            taken = [0] * SLICES
            block += 1
    return error


# registers

class Registers:
    """What the APB port shows with the core idle: ID, CONFIG, COMMIT, STATUS and the schema store."""

    def __init__(self, store=None):
        self.config = 0
        self.holding = 0
        self.store = list(store) if store is not None else [None] * (2 * ENTRIES_PER_BANK)

    def decode(self, address):
        address &= 0xFFC
        if address in (REG_ID, REG_CONFIG, REG_COMMIT, REG_STATUS):
            return address, None
        if address >= SCHEMA_BASE:
            return "schema", address - SCHEMA_BASE
        return None, None

    def write(self, address, data):
        """Returns pslverr."""
        name, offset = self.decode(address)
        if name is None:
            return True
        if name == REG_CONFIG:
            self.config = data & 0x3
        elif name == "schema":
            entry = offset >> 3
            if offset & 4:
                self.store[entry] = ((data & 0xFFFFFFFF) << 32) | self.holding
            else:
                self.holding = data & 0xFFFFFFFF
        return False

    def read(self, address):
        """Returns (data, mask of defined bits, pslverr)."""
        name, offset = self.decode(address)
        if name is None:
            return 0, 0xFFFFFFFF, True
        if name == REG_ID:
            return ID_VALUE, 0xFFFFFF0F, False
        if name == REG_CONFIG:
            return self.config, 0x3, False
        if name == REG_COMMIT:
            return 0, 0xFFFFFFFF, False
        if name == REG_STATUS:
            return 0, 0, False
        entry = offset >> 3
        value = self.store[entry]
        if value is None:
            return 0, 0, False
        return (value >> (32 if offset & 4 else 0)) & 0xFFFFFFFF, 0xFFFFFFFF, False

    def presetn(self):
        self.config = 0
        self.holding = 0
