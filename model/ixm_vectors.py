# ============================================================================
# ixm_vectors.py   Test vector files for the testbench
# ============================================================================

import re
from pathlib import Path

from ixm_model import OP_FLUSH, OP_GAP, OP_HOLD, OP_ROW, OP_WRITE

STIM_BITS = 272
PRI_BITS  = 256
IDX_BITS  = 132

STIM_FILE = "stim.hex"
PRI_FILE  = "pri.hex"
IDX_FILE  = "idx.hex"

# ----------------------------------------------------------------------------
# $readmemh files, word 0 is the record count
# ----------------------------------------------------------------------------

def hex_digits(bits):
    return (bits + 3) // 4


def format_hex(bits, words):
    digits = hex_digits(bits)
    lines = [f"{len(words):0{digits}x}"]
    for word in words:
        if word < 0 or word >> bits:
            raise ValueError(f"word {word:x} does not fit in {bits} bits")
        lines.append(f"{word:0{digits}x}")
    return "\n".join(lines) + "\n"


def parse_hex(text, bits, name="file"):
    digits = hex_digits(bits)
    pattern = re.compile(rf"[0-9a-fA-F]{{{digits}}}")
    words = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.strip()
        if not pattern.fullmatch(line):
            raise ValueError(f"{name}:{number}: not a {digits}-digit hex word: {line[:40]!r}")
        words.append(int(line, 16))
    if not words:
        raise ValueError(f"{name}: empty")
    if words[0] != len(words) - 1:
        raise ValueError(f"{name}: count word {words[0]}, {len(words) - 1} records follow")
    return words[1:]


def read_hex(path, bits):
    return parse_hex(Path(path).read_text(), bits, str(path))


# ----------------------------------------------------------------------------
# Record packing
# ----------------------------------------------------------------------------

def stim_word(op, payload):
    return (op << 256) | payload


def stim_record(word):
    return word >> 256, word & ((1 << 256) - 1)


def write_payload(address, data):
    return ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def idx_word(last, kind, data):
    return (last << 130) | (kind << 128) | data


def idx_record(word):
    return (word >> 130) & 1, (word >> 128) & 3, word & ((1 << 128) - 1)


# ----------------------------------------------------------------------------
# Case folder
# ----------------------------------------------------------------------------

def case_texts(records, primary, index_beats):
    return {
        STIM_FILE: format_hex(STIM_BITS, [stim_word(op, payload) for op, payload in records]),
        PRI_FILE:  format_hex(PRI_BITS, primary),
        IDX_FILE:  format_hex(IDX_BITS, [idx_word(*beat) for beat in index_beats]),
    }


def read_case(folder):
    folder = Path(folder)
    records = [stim_record(word) for word in read_hex(folder / STIM_FILE, STIM_BITS)]
    primary = read_hex(folder / PRI_FILE, PRI_BITS)
    index_beats = [idx_record(word) for word in read_hex(folder / IDX_FILE, IDX_BITS)]
    for op, _ in records:
        if op not in (OP_ROW, OP_WRITE, OP_FLUSH, OP_GAP, OP_HOLD):
            raise ValueError(f"{folder / STIM_FILE}: unknown op {op}")
    return records, primary, index_beats
