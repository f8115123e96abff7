# Tone-level reference model of one engine

import numpy as np

import qrd_arith as arith

ROWS = 16
COLUMNS = 64
ROW_WORDS = COLUMNS // 2
BLOCK_WORDS = ROWS * ROW_WORDS
FINISHED_ROW_WORDS = 456
RECIP_WORDS = 8
FINISHED_WORDS = FINISHED_ROW_WORDS + RECIP_WORDS
VECTOR_WORDS = 32
RESULT_WORDS = 8

HEADER_MARKER = 0x8000
KIND_CHANNEL = 0x01
KIND_VECTOR = 0x02
KIND_FINISHED = 0x03
KIND_RESULTS = 0x04
KIND_LINK = 0x05
FLAG_ERROR = 0x01

STATUS_SATURATION = 1 << 0
STATUS_TONE_MISMATCH = 1 << 1
STATUS_STREAM_MALFORMED = 1 << 2
STATUS_LINK_MALFORMED = 1 << 3
STATUS_VECTOR_DROPPED = 1 << 4
STATUS_ZERO = 1 << 5


# words and blocks

def header(kind, tone, sequence, flags=0):
    return (HEADER_MARKER << 48) | ((sequence & 0xFFFF) << 32) | (kind << 24) | (flags << 16) | (tone & 0xFFFF)


def parse_header(word):
    """(kind, sequence, tone, flags), or None for a word without the marker."""
    if word >> 48 != HEADER_MARKER:
        return None
    return (word >> 24) & 0xFF, (word >> 32) & 0xFFFF, word & 0xFFFF, (word >> 16) & 0xFF


def pack_entry(entry):
    return ((entry[1] & 0xFFFF) << 16) | (entry[0] & 0xFFFF)


def unpack_entry(field):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed(field & 0xFFFF), signed((field >> 16) & 0xFFFF)


def pack_word(low, high):
    return (pack_entry(high) << 32) | pack_entry(low)


def unpack_word(word):
    return unpack_entry(word & 0xFFFFFFFF), unpack_entry(word >> 32)


def rows_to_words(rows):
    words = []
    for row in rows:
        for w in range(ROW_WORDS):
            words.append(pack_word(row[2 * w], row[2 * w + 1]))
    return words


def words_to_rows(words):
    assert len(words) == BLOCK_WORDS
    rows = []
    for r in range(ROWS):
        row = []
        for w in range(ROW_WORDS):
            row.extend(unpack_word(words[r * ROW_WORDS + w]))
        rows.append(row)
    return rows


def entries_to_words(entries):
    return [pack_word(entries[2 * w], entries[2 * w + 1]) for w in range(len(entries) // 2)]


def words_to_entries(words):
    entries = []
    for word in words:
        entries.extend(unpack_word(word))
    return entries


def clamp_input(rows):
    """The stream receiver replaces -32768 by -32767 in every entry field and reports it as saturation."""
    saturated = False
    clamped = []
    for row in rows:
        out = []
        for re, im in row:
            if re == -32768 or im == -32768:
                saturated = True
            out.append((max(re, -arith.ENTRY_MAX), max(im, -arith.ENTRY_MAX)))
        clamped.append(out)
    return clamped, saturated


def copy_rows(rows):
    return [list(row) for row in rows]


# local triangularization and merge

class Events:
    def __init__(self):
        self.saturation = False
        self.zero = False
        self.rotations = 0
        self.skipped = 0
        self.pairs = 0

    def status(self):
        return (STATUS_SATURATION if self.saturation else 0) | (STATUS_ZERO if self.zero else 0)


def _column_start(pivot_row, column, events):
    p, m, zero, saturated = arith.pivot_phase(pivot_row[column])
    events.zero = events.zero or zero
    events.saturation = events.saturation or saturated
    return p, m


def _rotate(p, m, pivot_row, row, column, events):
    y = row[column]
    if arith.is_skipped(y):
        events.skipped += 1
        return m
    c, s, m, saturated = arith.rotation_coefficients(m, y, p)
    events.saturation = events.saturation or saturated
    events.saturation = arith.rotate_rows(c, s, pivot_row, row, column) or events.saturation
    events.rotations += 1
    events.pairs += COLUMNS - column
    return m


def triangularize(rows, events):
    """Local step in place: column j = 0..15, pivot row j, rows j+1..15 rotated against it. Returns (phases, magnitudes)."""
    phases = []
    magnitudes = []
    for j in range(ROWS):
        p, m = _column_start(rows[j], j, events)
        for i in range(j + 1, ROWS):
            m = _rotate(p, m, rows[j], rows[i], j, events)
        phases.append(p)
        magnitudes.append(m)
    return phases, magnitudes


def merge(local_rows, peer_rows, events):
    """Merge in place: for column j = 0..15, peer rows 0..15 rotated against local row j. Returns (phases, magnitudes)."""
    phases = []
    magnitudes = []
    for j in range(ROWS):
        p, m = _column_start(local_rows[j], j, events)
        for r in range(ROWS):
            m = _rotate(p, m, local_rows[j], peer_rows[r], j, events)
        phases.append(p)
        magnitudes.append(m)
    return phases, magnitudes


def finish(rows, phases, magnitudes, events):
    """Finished rows (real diagonal, phase removed) and the reciprocals of their diagonals."""
    finished = []
    recips = []
    for i in range(ROWS):
        row, saturated = arith.finish_row(phases[i], magnitudes[i], rows[i], i)
        events.saturation = events.saturation or saturated
        finished.append(row)
        recip = arith.reciprocal(magnitudes[i])
        events.zero = events.zero or recip[2]
        recips.append(recip)
    return finished, recips


# finished-row block

def recip_field(recip):
    mantissa, shift, zero = recip
    return (int(zero) << 31) | (shift << 16) | mantissa


def parse_recip_field(field):
    return field & 0xFFFF, (field >> 16) & 0x1F, bool(field >> 31)


def finished_row_words(row, column):
    entries = row[column:]
    if len(entries) % 2:
        entries = entries + [(0, 0)]
    return entries_to_words(entries)


def finished_block_words(finished, recips):
    words = []
    for i in range(ROWS):
        words.extend(finished_row_words(finished[i], i))
    assert len(words) == FINISHED_ROW_WORDS
    for w in range(RECIP_WORDS):
        words.append((recip_field(recips[2 * w + 1]) << 32) | recip_field(recips[2 * w]))
    return words


def finished_row_offset(row):
    return sum((COLUMNS - i + 1) // 2 for i in range(row))


def parse_finished_block(words):
    rows = []
    for i in range(ROWS):
        start = finished_row_offset(i)
        count = (COLUMNS - i + 1) // 2
        entries = words_to_entries(words[start:start + count])[:COLUMNS - i]
        rows.append([(0, 0)] * i + entries)
    recips = []
    for word in words[FINISHED_ROW_WORDS:FINISHED_WORDS]:
        recips.append(parse_recip_field(word & 0xFFFFFFFF))
        recips.append(parse_recip_field(word >> 32))
    return rows, recips


# back-substitution

def vector_words(b, known):
    assert len(b) == ROWS and len(known) == COLUMNS - ROWS
    return entries_to_words(list(b) + list(known))


def solve(finished, recips, vector):
    """Results of one host vector (32 payload words). Returns (x_0..x_15, saturated)."""
    (entries,), clamped = clamp_input([words_to_entries(vector)])
    x, saturated = arith.back_substitute(finished, recips, entries[:ROWS], entries[ROWS:])
    return x, saturated or clamped


# engine behaviour for one tone

def merge_check(local_sequence, local_tone, peer_sequence, peer_tone):
    """'merge', or which block goes: 'drop_local', 'drop_peer' or 'drop_both'."""
    distance = (peer_sequence - local_sequence) & 0xFFFF
    if distance == 0:
        return "merge" if local_tone == peer_tone else "drop_both"
    if distance < 0x8000:
        return "drop_local"
    return "drop_peer"


def pair_blocks(local_blocks, peer_blocks):
    """Merge pairing over a run of tones, each block given as (sequence, tone).

    Returns (outcome, local block, peer block) in the order the engine decides them, then the
    blocks still waiting. A local tone meets the oldest peer block that has not been used.
    """
    decisions = []
    local = list(local_blocks)
    peer = list(peer_blocks)
    while local and peer:
        outcome = merge_check(local[0][0], local[0][1], peer[0][0], peer[0][1])
        decisions.append((outcome, local[0], peer[0]))
        if outcome != "drop_local":
            peer.pop(0)
        if outcome != "drop_peer":
            local.pop(0)
    return decisions, local, peer


class ToneResult:
    def __init__(self):
        self.finished = None
        self.recips = None
        self.forwarded = None
        self.results = []
        self.status = 0
        self.events = None
        self.residual = None
        self.dropped = None
        self.local_rows = None
        self.local_events = None


def run_tone(channel_rows, merge_enable, forward_enable, peer_rows=None, vectors=(),
             sequence=0, tone=0, peer_sequence=None, peer_tone=None):
    """One tone with the configuration latched at its load. Rows are lists of 16 rows of 64 complex entries.

    With the merge on and a peer block whose numbers differ, nothing is computed and result.dropped
    says which block goes.
    """
    result = ToneResult()
    if merge_enable and peer_sequence is not None:
        outcome = merge_check(sequence, tone, peer_sequence, peer_tone)
        if outcome != "merge":
            result.dropped = outcome
            result.status = STATUS_TONE_MISMATCH
            return result

    events = Events()
    rows, saturated = clamp_input(channel_rows)
    events.saturation = saturated

    phases, magnitudes = triangularize(rows, events)
    result.local_rows = copy_rows(rows)
    result.local_events = (events.rotations, events.skipped, events.pairs)

    if merge_enable:
        peer = copy_rows(peer_rows)
        phases, magnitudes = merge(rows, peer, events)
        result.residual = peer
        forwarded = peer
    else:
        forwarded = copy_rows(rows)

    result.finished, result.recips = finish(rows, phases, magnitudes, events)
    if forward_enable:
        result.forwarded = forwarded

    for vector in vectors:
        x, saturated = solve(result.finished, result.recips, vector)
        events.saturation = events.saturation or saturated
        result.results.append(x)

    result.events = events
    result.status = events.status()
    return result


def finished_stream_block(result, tone, sequence):
    return [header(KIND_FINISHED, tone, sequence)] + finished_block_words(result.finished, result.recips)


def results_stream_block(x, tone, sequence):
    return [header(KIND_RESULTS, tone, sequence)] + entries_to_words(x)


def error_result_block(tone):
    return [header(KIND_RESULTS, tone, 0, FLAG_ERROR)] + [0] * RESULT_WORDS


def link_block(rows, tone, sequence):
    return [header(KIND_LINK, tone, sequence)] + rows_to_words(rows)


def channel_block(rows, tone, sequence):
    return [header(KIND_CHANNEL, tone, sequence)] + rows_to_words(rows)


def vector_block(vector, tone, sequence):
    return [header(KIND_VECTOR, tone, sequence)] + list(vector)


# floating-point check

SCALE = 4096.0


def to_complex(rows):
    return np.array([[complex(re, im) for re, im in row] for row in rows]) / SCALE


def gram_error(inputs, outputs):
    """Largest entry of |A^H A - B^H B| relative to the largest diagonal of A^H A."""
    a = np.vstack([to_complex(rows) for rows in inputs])
    b = np.vstack([to_complex(rows) for rows in outputs])
    gram_in = a.conj().T @ a
    gram_out = b.conj().T @ b
    return float(np.max(np.abs(gram_in - gram_out)) / np.max(np.abs(np.diag(gram_in))))


def reference_rows(inputs):
    """numpy's QR of the stacked inputs, first 16 rows, each row turned so its diagonal is real and not negative."""
    a = np.vstack([to_complex(rows) for rows in inputs])
    r = np.linalg.qr(a, mode="r")[:ROWS]
    for i in range(ROWS):
        d = r[i, i]
        if abs(d) > 0:
            r[i] *= np.conj(d) / abs(d)
    return r


def qr_error(inputs, finished):
    """Largest |R - R_ref| over finished rows, in units of the largest column norm of the stacked inputs."""
    a = np.vstack([to_complex(rows) for rows in inputs])
    norm = float(np.max(np.linalg.norm(a, axis=0)))
    return float(np.max(np.abs(to_complex(finished) - reference_rows(inputs)))) / norm


# Bounds for a tone without saturation. The QR bound also needs every diagonal to be at least 0.05.
GRAM_BOUND = 4.0e-3
QR_BOUND = 4.0e-3
