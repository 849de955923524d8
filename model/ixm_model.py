# ============================================================================
# ixm_model.py   Catfish-IXM reference model
# ============================================================================

import re
from dataclasses import dataclass, field
from pathlib import Path

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "ixm_pkg.sv"

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

FANIN_MIN = 8
FANIN_MAX = 16

SEQ_BITS = 24
SEQ_MASK = (1 << SEQ_BITS) - 1
SEQ_HALF = 1 << (SEQ_BITS - 1)


def clog2(value):
    return (value - 1).bit_length()


def check_fanin(fanin):
    if not FANIN_MIN <= fanin <= FANIN_MAX:
        raise ValueError(f"fan-in {fanin} outside {FANIN_MIN}..{FANIN_MAX}")


def run_entries(fanin):
    return 4 * fanin * fanin


def filter_blocks(fanin):
    return 1 << clog2((fanin * fanin + 1) // 2)


# ----------------------------------------------------------------------------
# Watermark lag that the three regions absorb
# ----------------------------------------------------------------------------

# At the rated two entries every five cycles a run closes every fill time
# (10F^2 cycles). It holds one region while it fills, two during pass 1, one
# while it waits for coverage (W) and one during pass 2, with three regions, so
# fill + 2 pass + W + pass <= 3 fill. Pass 1 starts at the close, which gives a
# lag from close to coverage of pass + W <= 2 fill - 2 pass.
#
# That bound is reached only when the fill may take the last free region while
# an older merged run waits. When pass 1 of the closed run takes it first, the
# fill stops until the run before has left, so that run must finish pass 2
# within one fill of its own close and the lag is at most fill - pass. Past
# that the run period grows to (lag + pass + fill) / 2, and past fill + pass it
# stays at fill + pass. The input slows, and nothing is reordered or dropped.

def fill_cycles(fanin):
    return 10 * fanin * fanin


def pass_cycles(fanin):
    return 4 * fanin * fanin + 2 * fanin + clog2(fanin) + 5


def lag_limit_fill_first(fanin):
    return 2 * fill_cycles(fanin) - 2 * pass_cycles(fanin)


def lag_limit_pass1_first(fanin):
    return fill_cycles(fanin) - pass_cycles(fanin)


def entries_per_kcycle_pass1_first(fanin, lag):
    fill = fill_cycles(fanin)
    merge = pass_cycles(fanin)
    if lag <= lag_limit_pass1_first(fanin):
        period = fill
    elif lag <= fill + merge:
        period = (lag + merge + fill) / 2
    else:
        period = fill + merge
    return 1000 * run_entries(fanin) / period


def lag_table(fanins=range(FANIN_MIN, FANIN_MAX + 1)):
    lines = [f"{'F':>3} {'fill':>6} {'pass':>6} {'fill first':>11} {'pass 1 first':>13}"]
    for fanin in fanins:
        lines.append(f"{fanin:>3} {fill_cycles(fanin):>6} {pass_cycles(fanin):>6} "
                     f"{lag_limit_fill_first(fanin):>11} {lag_limit_pass1_first(fanin):>13}")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

def read_hash_masks(path=PACKAGE_PATH):
    text = Path(path).read_text()

    count_match = re.search(r"HASH_BITS\s*=\s*(\d+)\s*;", text)
    table_match = re.search(r"HASH_MASK\s*\[\s*HASH_BITS\s*\]\s*=\s*'\{(.*?)\}\s*;", text, re.S)
    if count_match is None or table_match is None:
        raise ValueError(f"{path}: HASH_BITS or HASH_MASK not found")

    masks = [int(digits.replace("_", ""), 16)
             for digits in re.findall(r"71'h([0-9a-fA-F_]+)", table_match.group(1))]
    if len(masks) != int(count_match.group(1)):
        raise ValueError(f"{path}: {len(masks)} hash masks, HASH_BITS is {count_match.group(1)}")
    return masks


HASH_MASKS = read_hash_masks()

# ----------------------------------------------------------------------------
# Register map and column types
# ----------------------------------------------------------------------------

REG_ID      = 0x000
REG_CTRL    = 0x004
REG_IDLE    = 0x008
REG_SLOT0   = 0x010
REG_SLOT1   = 0x014
REG_STATUS  = 0x020
REG_RUNS    = 0x024
REG_ERRORS  = 0x028
REG_ENTRIES = 0x02C

ID_VALUE   = 0x49580100
IDLE_MASK  = (1 << 20) - 1
ERRORS_MAX = 0xFFFF

TYPE_UNSIGNED = 0
TYPE_SIGNED   = 1
TYPE_BINARY32 = 2
TYPE_BINARY64 = 3
TYPE_BYTES    = 4

TYPE_NAMES = {
    TYPE_UNSIGNED: "unsigned",
    TYPE_SIGNED:   "signed",
    TYPE_BINARY32: "binary32",
    TYPE_BINARY64: "binary64",
    TYPE_BYTES:    "bytes",
}

# ----------------------------------------------------------------------------
# Close reasons and output kinds
# ----------------------------------------------------------------------------

CLOSE_FULL   = 1
CLOSE_CONFIG = 2
CLOSE_IDLE   = 4

KIND_ENTRY      = 0
KIND_FILTER     = 1
KIND_DESCRIPTOR = 2

# Expected files only: a descriptor whose close flags 1 and 2 may be either or
# both, because its configuration word and idle close race to the row input
KIND_RACED      = 3

# ----------------------------------------------------------------------------
# Column slot
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Slot:
    enable: bool = False
    index_id: int = 0
    offset: int = 0
    length_code: int = 0
    column_type: int = 0

    @property
    def length(self):
        return 1 << self.length_code

    @classmethod
    def from_word(cls, word):
        return cls(enable=bool((word >> 31) & 1),
                   index_id=(word >> 24) & 0x7F,
                   offset=(word >> 16) & 0x1F,
                   length_code=(word >> 8) & 0x3,
                   column_type=word & 0x7)

    def word(self):
        return ((int(self.enable) << 31) | (self.index_id << 24) | (self.offset << 16)
                | (self.length_code << 8) | self.column_type)

    def describe(self):
        if not self.enable:
            return "off"
        name = TYPE_NAMES.get(self.column_type, f"type{self.column_type}")
        return f"id {self.index_id} {name} L{self.length} @{self.offset}"


def slot_write_problem(new, other):
    if new.offset + new.length > 32:
        return "offset + length past byte 32"
    if new.column_type > TYPE_BYTES:
        return "type above 4"
    if new.column_type == TYPE_BINARY32 and new.length != 4:
        return "binary32 with length other than 4"
    if new.column_type == TYPE_BINARY64 and new.length != 8:
        return "binary64 with length other than 8"
    if new.enable and other.enable and new.index_id == other.index_id:
        return "index ID of the other enabled slot"
    return None


# ----------------------------------------------------------------------------
# Row beat
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Header:
    sequence: int
    locator: int
    old_follows: bool
    is_old: bool


def read_header(row_data):
    return Header(sequence=row_data & SEQ_MASK,
                  locator=(row_data >> 24) & 0xFFFFFFFF,
                  old_follows=bool((row_data >> 56) & 1),
                  is_old=bool((row_data >> 57) & 1))


def make_header(sequence, locator, old_follows=False, is_old=False, ignored=0):
    return ((sequence & SEQ_MASK) | ((locator & 0xFFFFFFFF) << 24) | (int(old_follows) << 56)
            | (int(is_old) << 57) | ((ignored & 0x3F) << 58))


def beat_bytes(row_data):
    return row_data.to_bytes(32, "little")


# ----------------------------------------------------------------------------
# Key encoding
# ----------------------------------------------------------------------------

def column_field(slot, row_data):
    return beat_bytes(row_data)[slot.offset:slot.offset + slot.length]


def encode_key(slot, column):
    bits = 8 * len(column)
    value = int.from_bytes(column, "little")

    if slot.column_type == TYPE_UNSIGNED:
        return value << (64 - bits)

    if slot.column_type == TYPE_SIGNED:
        return (value ^ (1 << (bits - 1))) << (64 - bits)

    if slot.column_type == TYPE_BINARY32 and bits == 32:
        if value >> 31:
            ordered = ~value & 0xFFFFFFFF
        else:
            ordered = value ^ 0x80000000
        return ordered << 32

    if slot.column_type == TYPE_BINARY64 and bits == 64:
        if value >> 63:
            return ~value & 0xFFFFFFFFFFFFFFFF
        return value ^ 0x8000000000000000

    if slot.column_type == TYPE_BYTES:
        return int.from_bytes(column, "big") << (64 - bits)

    raise ValueError(f"slot {slot} has no legal encoding")


def extract_key(slot, row_data):
    return encode_key(slot, column_field(slot, row_data))


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

ENT_ID_LSB  = 121
ENT_KEY_LSB = 57
ENT_LOC_LSB = 25
ENT_SEQ_LSB = 1
ENT_DELETE  = 0


@dataclass(frozen=True)
class Entry:
    index_id: int
    key: int
    locator: int
    sequence: int
    delete: bool

    def word(self):
        return ((self.index_id << ENT_ID_LSB) | (self.key << ENT_KEY_LSB)
                | (self.locator << ENT_LOC_LSB) | (self.sequence << ENT_SEQ_LSB)
                | (int(self.delete) << ENT_DELETE))

    @classmethod
    def from_word(cls, word):
        return cls(index_id=(word >> ENT_ID_LSB) & 0x7F,
                   key=(word >> ENT_KEY_LSB) & 0xFFFFFFFFFFFFFFFF,
                   locator=(word >> ENT_LOC_LSB) & 0xFFFFFFFF,
                   sequence=(word >> ENT_SEQ_LSB) & SEQ_MASK,
                   delete=bool(word & 1))


def row_entries(slots, row_data, old_data=None):
    row = read_header(row_data)
    entries = []

    # inserts, slot 0 then slot 1
    for slot in slots:
        if slot.enable:
            entries.append(Entry(slot.index_id, extract_key(slot, row_data),
                                 row.locator, row.sequence, False))

    # delete markers take key and locator from the old beat, sequence from the row
    if old_data is not None:
        old = read_header(old_data)
        for slot in slots:
            if not slot.enable:
                continue
            old_key = extract_key(slot, old_data)
            if old_key != extract_key(slot, row_data):
                entries.append(Entry(slot.index_id, old_key, old.locator, row.sequence, True))

    return entries


# ----------------------------------------------------------------------------
# Serial-number order
# ----------------------------------------------------------------------------

def serial_offset(sequence, base):
    offset = (sequence - base) & SEQ_MASK
    if offset & SEQ_HALF:
        offset -= 1 << SEQ_BITS
    return offset


def sort_key(entry, base):
    return (entry.index_id, entry.key, entry.locator, -serial_offset(entry.sequence, base))


def stored_sequence(sequence, base):
    return ~(((sequence - base) & SEQ_MASK) ^ SEQ_HALF) & SEQ_MASK


def restored_sequence(stored, base):
    return (base + ((~stored & SEQ_MASK) ^ SEQ_HALF)) & SEQ_MASK


def stored_word(entry, base):
    word = entry.word() & ~(SEQ_MASK << ENT_SEQ_LSB)
    return word | (stored_sequence(entry.sequence, base) << ENT_SEQ_LSB)


def covered(watermark, newest):
    return ((watermark - newest) & SEQ_MASK) < SEQ_HALF


# ----------------------------------------------------------------------------
# Filter
# ----------------------------------------------------------------------------

def filter_hash(index_id, key):
    x = (index_id << 64) | key
    hash_value = 0
    for bit, mask in enumerate(HASH_MASKS):
        hash_value |= ((x & mask).bit_count() & 1) << bit
    return hash_value


def filter_position(index_id, key, blocks):
    hash_value = filter_hash(index_id, key)
    block = (hash_value & 0x7F) % blocks
    p0 = (((hash_value >> 7) & 0x1F) * 21) >> 5
    p1 = 21 + ((((hash_value >> 12) & 0x1F) * 21) >> 5)
    p2 = 42 + ((((hash_value >> 17) & 0x1F) * 22) >> 5)
    return block, (p0, p1, p2)


def build_filter(entries, blocks):
    block_words = [0] * blocks
    for entry in entries:
        block, positions = filter_position(entry.index_id, entry.key, blocks)
        for position in positions:
            block_words[block] |= 1 << position
    return block_words


def filter_beat_words(block_words):
    return [(block_words[2 * k + 1] << 64) | block_words[2 * k]
            for k in range(len(block_words) // 2)]


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    run_number: int
    count: int
    blocks: int
    oldest: int
    newest: int
    fanin: int
    reason: int

    def word(self):
        return (((self.run_number & 0xFFFF) << 112) | (self.count << 101) | (self.blocks << 93)
                | (self.oldest << 69) | (self.newest << 45) | (self.fanin << 40) | self.reason)

    @classmethod
    def from_word(cls, word):
        return cls(run_number=(word >> 112) & 0xFFFF,
                   count=(word >> 101) & 0x7FF,
                   blocks=(word >> 93) & 0xFF,
                   oldest=(word >> 69) & SEQ_MASK,
                   newest=(word >> 45) & SEQ_MASK,
                   fanin=(word >> 40) & 0x1F,
                   reason=word & 0x7)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

@dataclass
class Run:
    number: int
    fanin: int
    reason: int
    arrival: list
    base: int = 0
    entries: list = field(default_factory=list)
    oldest: int = 0
    newest: int = 0
    blocks: list = field(default_factory=list)
    raced: bool = False

    def __post_init__(self):
        self.base = self.arrival[0].sequence
        self.entries = sorted(self.arrival, key=lambda entry: sort_key(entry, self.base))
        by_age = sorted(self.arrival, key=lambda entry: serial_offset(entry.sequence, self.base))
        self.oldest = by_age[0].sequence
        self.newest = by_age[-1].sequence
        self.blocks = build_filter(self.entries, filter_blocks(self.fanin))

    def filter_beats(self):
        return filter_beat_words(self.blocks)

    def descriptor(self):
        return Descriptor(self.number, len(self.entries), filter_blocks(self.fanin),
                          self.oldest, self.newest, self.fanin, self.reason)

    def index_beats(self):
        beats = [(0, KIND_ENTRY, entry.word()) for entry in self.entries]
        beats += [(0, KIND_FILTER, word) for word in self.filter_beats()]
        beats.append((1, KIND_RACED if self.raced else KIND_DESCRIPTOR, self.descriptor().word()))
        return beats


# ----------------------------------------------------------------------------
# Run check
# ----------------------------------------------------------------------------

def check_run(entries, beats, descriptor_word, fanin):
    problems = []
    descriptor = Descriptor.from_word(descriptor_word)
    blocks = filter_blocks(fanin)

    # descriptor fields
    if descriptor.count != len(entries):
        problems.append(f"count {descriptor.count}, {len(entries)} entries")
    if not 1 <= len(entries) <= run_entries(fanin):
        problems.append(f"{len(entries)} entries outside 1..{run_entries(fanin)}")
    if descriptor.blocks != blocks:
        problems.append(f"B {descriptor.blocks}, expected {blocks}")
    if descriptor.fanin != fanin:
        problems.append(f"fan-in {descriptor.fanin}, expected {fanin}")
    if descriptor.reason not in (CLOSE_FULL, CLOSE_CONFIG, CLOSE_IDLE, CLOSE_CONFIG | CLOSE_IDLE):
        problems.append(f"close reason {descriptor.reason}")
    if descriptor.reason == CLOSE_FULL and len(entries) != run_entries(fanin):
        problems.append(f"closed full with {len(entries)} entries")
    if (descriptor_word >> 3) & ((1 << 37) - 1):
        problems.append("bits 39:3 not zero")
    if not entries:
        return problems

    # sequence span, measured from the oldest
    offsets = [(entry.sequence - descriptor.oldest) & SEQ_MASK for entry in entries]
    if max(offsets) >= SEQ_HALF:
        problems.append("sequences span 2^23 or more")
    if min(offsets) != 0:
        problems.append(f"oldest {descriptor.oldest:06x} not in the run")
    if max(offsets) != ((descriptor.newest - descriptor.oldest) & SEQ_MASK):
        problems.append(f"newest {descriptor.newest:06x} is not the newest entry")

    # strict order, ties included
    for position in range(1, len(entries)):
        before = sort_key(entries[position - 1], descriptor.oldest)
        after = sort_key(entries[position], descriptor.oldest)
        if not before < after:
            kind = "tie" if before == after else "out of order"
            problems.append(f"entries {position - 1} and {position}: {kind}")

    # filter
    expected = filter_beat_words(build_filter(entries, blocks))
    if len(beats) != len(expected):
        problems.append(f"{len(beats)} filter beats, expected {len(expected)}")
    else:
        for k, (seen, wanted) in enumerate(zip(beats, expected)):
            if seen != wanted:
                problems.append(f"filter beat {k} differs")

    return problems


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

OP_ROW       = 1
OP_WRITE     = 2
OP_FLUSH     = 3
OP_GAP       = 4
OP_HOLD      = 5
OP_WATERMARK = 6

# A GAP record with this payload bit ends when the idle counter is about to
# fire, so that the next configuration word may arrive in the same cycle
GAP_RACE = 1 << 32

# Beats that the row input takes while pri_ready is low: the pass-through
# holds two rows in each of its three stages, and the skid buffer two more
# beats of any kind. Old-version beats take no pass-through place.
PASS_THROUGH_ROWS = 6
SKID_BEATS        = 2

# With the watermark held, the fill has no region once three runs have
# closed: one merged, one full and one just filled. Behind the fill the
# sorting network holds four groups of four entries and the entry builder's
# output two entries, and the row input has four credits for the builder's
# item queue. One-entry rows therefore fill the entry path after 22 beats.
HELD_REGIONS      = 3
ENTRY_PATH_ROWS   = 16 + 2 + 4


class Engine:
    def __init__(self, fanin):
        check_fanin(fanin)
        self.fanin = fanin

        # register copy on the bus side
        self.slot_registers = [Slot(), Slot()]
        self.idle_register = 0

        # configuration in force on the clock side
        self.slots = (Slot(), Slot())
        self.idle = 0

        self.waiting_row = None
        self.waiting_taken = False
        self.idle_cycles = 0
        self.open_entries = []

        # a close request that waits at the row input, with the flags of every
        # request joined to it and whether a configuration word came with it
        self.wait_reason = 0
        self.wait_config = False
        self.race_armed = False
        self.race_next = False

        # pri_ready held low
        self.held = False
        self.held_rows = 0
        self.skid = 0

        # watermark held
        self.wm_held = False
        self.wm_runs = 0
        self.backlog = 0
        self.backlog_closed = False

        self.primary = []
        self.runs = []
        self.errors = 0
        self.responses = []

    # stimulus records

    def apply(self, op, payload):
        if op == OP_ROW:
            self.beat(payload)
        elif op == OP_WRITE:
            self.write((payload >> 32) & 0xFFF, payload & 0xFFFFFFFF)
        elif op == OP_FLUSH:
            self.write(REG_CTRL, 1)
        elif op == OP_GAP:
            self.gap(payload & 0xFFFFFFFF, bool(payload & GAP_RACE))
        elif op == OP_HOLD:
            self.hold(bool(payload & 1))
        elif op == OP_WATERMARK:
            self.hold_watermark(bool(payload & 1))
        else:
            raise ValueError(f"unknown op {op}")

    def run_all(self, records):
        for op, payload in records:
            self.apply(op, payload)
        self.finish()
        return self

    # row input and pairing

    def beat(self, row_data):
        header = read_header(row_data)
        self.idle_cycles = 0
        if self.race_armed:
            raise ValueError("a beat between a race gap and its configuration write")

        taken = True
        if self.held:
            taken = self.held_beat(header)
        if self.wm_held:
            self.backlog_beat(header)
        if self.wait_reason or self.wait_config:
            self.beat_while_waiting(header)

        if header.is_old:
            if self.waiting_row is None:
                self.count_error()
                return
            waiting = self.waiting_row
            self.waiting_row = None
            self.add_entries(row_entries(self.slots, waiting, row_data))
            self.row_boundary()
            return

        self.primary.append(row_data)

        if self.waiting_row is not None:
            self.count_error()
            waiting = self.waiting_row
            self.waiting_row = None
            self.add_entries(row_entries(self.slots, waiting))
            self.row_boundary()

        if header.old_follows:
            self.waiting_row = row_data
            self.waiting_taken = taken
        else:
            self.add_entries(row_entries(self.slots, row_data))
            self.row_boundary()

    def count_error(self):
        self.errors = min(self.errors + 1, ERRORS_MAX)

    def row_boundary(self):
        self.settle()

    # run building

    def add_entries(self, entries):
        for entry in entries:
            self.open_entries.append(entry)
            if len(self.open_entries) == run_entries(self.fanin):
                self.close(CLOSE_FULL)

    def close(self, reason, raced=False):
        if not self.open_entries:
            return
        self.runs.append(Run(len(self.runs), self.fanin, reason, self.open_entries, raced=raced))
        self.open_entries = []
        if self.wm_held:
            self.wm_runs += 1
            if self.wm_runs > HELD_REGIONS:
                raise ValueError("a run closed behind the held watermark, with no region to fill")

    # close requests: a configuration word (with its configuration) or the
    # idle threshold

    # A request takes effect at the row input once every beat taken before it
    # has left the skid buffer, the entry path has room and the row boundary
    # is reached. A request that arrives meanwhile joins it.
    def request(self, reason, config):
        self.wait_reason |= reason
        self.wait_config |= config
        self.settle()

    def close_blocked(self):
        if self.waiting_row is not None:
            return True
        if self.held and self.skid:
            return True
        return self.entry_path_full()

    def settle(self):
        if not (self.wait_reason or self.wait_config) or self.close_blocked():
            return
        reason, config, raced = self.wait_reason, self.wait_config, self.race_next
        self.wait_reason = 0
        self.wait_config = False
        self.race_next = False
        if self.wm_held and self.wm_runs == HELD_REGIONS:
            self.backlog_closed = True
        self.close(reason, raced)
        if config:
            self.slots = tuple(self.slot_registers)
            self.idle = self.idle_register

    def beat_while_waiting(self, header):
        # Only the old-version beat that the waiting close is held for joins it
        if self.waiting_row is None or (self.held and self.skid) or self.entry_path_full():
            raise ValueError("a beat taken while a close waits is not modelled")

    def config_word(self):
        if self.race_armed:
            self.race_armed = False
            self.race_next = True
            self.request(CLOSE_CONFIG | CLOSE_IDLE, True)
            return
        self.request(CLOSE_CONFIG, True)

    # held primary output

    # Under a hold, beats are taken until the pass-through holds six rows,
    # and the skid buffer then keeps two more beats of any kind. A flagged
    # row in the skid buffer has not been taken, so the idle counter runs.
    def held_beat(self, header):
        if not self.skid and self.held_rows < PASS_THROUGH_ROWS:
            if not header.is_old:
                self.held_rows += 1
            return True
        if self.skid == SKID_BEATS:
            raise ValueError("the row input is full while pri_* is held, so the bench would hang")
        self.skid += 1
        return False

    def hold(self, on):
        if on == self.held:
            raise ValueError(f"pri_* hold set to {on} twice")
        self.held = on
        self.held_rows = 0
        self.skid = 0
        if on:
            return
        if self.waiting_row is not None:
            self.waiting_taken = True
        self.settle()

    # held watermark

    # Only one-entry rows are modelled behind the stopped fill
    def backlog_beat(self, header):
        if self.wm_runs < HELD_REGIONS:
            return
        if self.backlog_closed:
            raise ValueError("a beat after a close behind the stopped fill is not modelled")
        enabled = sum(slot.enable for slot in self.slots)
        if header.is_old or header.old_follows or enabled != 1:
            raise ValueError("only plain rows with one slot are modelled behind the stopped fill")
        if self.backlog == ENTRY_PATH_ROWS + SKID_BEATS:
            raise ValueError("the row input is full behind the stopped fill, so the bench would hang")
        self.backlog += 1

    def entry_path_full(self):
        return self.wm_held and self.wm_runs == HELD_REGIONS and self.backlog >= ENTRY_PATH_ROWS

    def hold_watermark(self, on):
        if on == self.wm_held:
            raise ValueError(f"watermark hold set to {on} twice")
        if on and (self.open_entries or self.wait_reason or self.wait_config or self.held):
            raise ValueError("a watermark hold starts only on an empty engine")
        self.wm_held = on
        self.wm_runs = 0
        self.backlog = 0
        self.backlog_closed = False
        if not on:
            self.settle()

    # register interface

    def write(self, address, data):
        if address & 3:
            self.responses.append("ERROR")
            return "ERROR"

        if address in (REG_SLOT0, REG_SLOT1):
            index = 0 if address == REG_SLOT0 else 1
            new = Slot.from_word(data)
            if slot_write_problem(new, self.slot_registers[1 - index]):
                self.responses.append("ERROR")
                return "ERROR"
            self.slot_registers[index] = new
            self.config_word()
        elif address == REG_IDLE:
            self.idle_register = data & IDLE_MASK
            self.config_word()
        elif address == REG_CTRL:
            if data & 1:
                self.config_word()
        self.responses.append("OKAY")
        return "OKAY"

    # idle close

    def gap(self, cycles, race=False):
        if self.race_armed:
            raise ValueError("two race gaps without a configuration write")
        if self.waiting_row is not None and self.waiting_taken:
            return
        if race:
            if not self.idle or self.idle_cycles + cycles >= self.idle:
                raise ValueError("a race gap must end before the idle threshold")
            self.idle_cycles += cycles
            self.race_armed = True
            return
        self.idle_cycles += cycles
        if self.idle and self.idle_cycles >= self.idle:
            self.request(CLOSE_IDLE, False)

    def finish(self):
        if self.held or self.wm_held:
            raise ValueError("the stimulus ends with pri_* or the watermark held")
        if self.race_armed:
            raise ValueError("the stimulus ends with a race gap")

        # the bench leaves row_valid low after the last record
        if self.waiting_row is None and self.idle:
            self.request(CLOSE_IDLE, False)
        if self.wait_reason or self.wait_config:
            raise ValueError("the stimulus ends with a close still waiting")

    # outputs

    def index_beats(self):
        beats = []
        for run in self.runs:
            beats += run.index_beats()
        return beats

    def entry_count(self):
        return sum(len(run.entries) for run in self.runs)
