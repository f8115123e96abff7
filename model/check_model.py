#!/usr/bin/env python3
# Self-checks of the reference model: table accuracy, directed rotations and the floating-point bounds

import math
import random
import sys

import make_cases
import make_rsqrt_rom
import qrd_arith as arith
import qrd_model as model

RSQRT_BOUND_LSB = 1.6
SMALLEST_DIAGONAL = 0.05

VALID_KINDS = (model.KIND_CHANNEL, model.KIND_VECTOR, model.KIND_FINISHED, model.KIND_RESULTS, model.KIND_LINK)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def check_rsqrt():
    generator = random.Random(1)
    values = [generator.randrange(1, 1 << 32) for _ in range(100000)]
    values += [1, 2, 3, 1 << 24, (1 << 30) - 1, 1 << 30, (1 << 32) - 1]
    worst = 0.0
    for value in values:
        mantissa, half_shift, zero = arith.rsqrt(value)
        exact = 2.0 ** 30 / math.sqrt(value) / 2.0 ** half_shift
        worst = max(worst, abs(mantissa - exact))
    print(f"rsqrt worst error {worst:.3f} LSB over {len(values)} inputs")
    check(worst <= RSQRT_BOUND_LSB, f"rsqrt error {worst:.3f} LSB")
    check(arith.rsqrt(0) == (0, 0, True), "rsqrt(0)")


def check_rotations():
    p, m, zero, _ = arith.pivot_phase((4096, 0))
    check(p == arith.PHASE_ONE and m == 4096 and not zero, "real pivot of 1.0")

    for y in ((41, 0), (1, 0), (1229, 819)):
        c, s, m_next, _ = arith.rotation_coefficients(m, y, p)
        pivot_row = [(4096, 0), (100, -50)]
        row = [y, (-30, 20)]
        arith.rotate_rows(c, s, pivot_row, row, 0)
        exact = math.hypot(4096, math.hypot(*y))
        check(row[0] == (0, 0), f"eliminated entry not zero for y = {y}")
        check(abs(m_next - exact) <= 1.0, f"next pivot {m_next} against {exact:.2f} for y = {y}")
        check(abs(pivot_row[0][0] - exact) <= 2.0 and abs(pivot_row[0][1]) <= 1, f"rotated pivot {pivot_row[0]}")
    c, s, _, _ = arith.rotation_coefficients(4096, (41, 0), p)
    check(c == arith.C_ONE, "c of 1.0 not exact for y = 0.01")

    check(arith.is_skipped((0, 0)) and not arith.is_skipped((0, 1)), "skip rule")
    check(arith.pivot_phase((0, 0))[:3] == (arith.PHASE_ONE, 0, True), "zero pivot")

    for m, expected in ((4096, 1.0), (409, 4096 / 409), (9, 4096 / 9), (1, 4096.0)):
        mantissa, shift, zero = arith.reciprocal(m)
        value = mantissa * 2.0 ** (shift - 18)
        check(abs(value - expected) / expected < 1.5e-4, f"reciprocal of {m}: {value} against {expected}")
    check(arith.reciprocal(0) == (0, 0, True), "reciprocal of zero")


def check_tone_check():
    check(model.merge_check(0x140, 40, 0x140, 40) == "merge", "equal numbers")
    check(model.merge_check(0x140, 40, 0x120, 40) == "drop_peer", "older peer block")
    check(model.merge_check(0x120, 40, 0x140, 40) == "drop_local", "older local tone")
    check(model.merge_check(0xFFFF, 3, 2, 3) == "drop_local", "sequence numbers wrap")
    check(model.merge_check(0x140, 40, 0x140, 41) == "drop_both", "equal sequence, other tone")
    check(model.merge_check(0x140, 2, 0x141, 0) == "drop_local", "tone number ignored in the order")
    result = model.run_tone([[(0, 0)] * 64] * 16, True, True, [[(0, 0)] * 64] * 16,
                            sequence=8, tone=8, peer_sequence=9, peer_tone=8)
    check(result.dropped == "drop_local" and result.finished is None, "mismatch drops the tone")
    check(result.status == model.STATUS_TONE_MISMATCH, "mismatch status")

    # update restart with the peer block of tone 2 lost
    start = 0xFFFE
    local = [((start + k) & 0xFFFF, tone) for k, tone in enumerate((0, 1, 2, 0))]
    peer = [local[0], local[1], local[3]]
    decisions, waiting_local, waiting_peer = model.pair_blocks(local, peer)
    check(decisions == [("merge", local[0], peer[0]), ("merge", local[1], peer[1]),
                        ("drop_local", local[2], peer[2]), ("merge", local[3], peer[2])],
          f"update restart: {decisions}")
    check(not waiting_local and not waiting_peer, "update restart leaves blocks waiting")


def check_packing():
    word = model.header(model.KIND_LINK, 14, 0x010E)
    check(word == 0x8000_010E_0500_000E, f"header layout {word:016x}")
    check(model.parse_header(word) == (model.KIND_LINK, 0x010E, 14, 0), "header round trip")
    check(model.parse_header(0x8000_8000_0500_000E) == (model.KIND_LINK, 0x8000, 14, 0), "old marker read")
    check(model.parse_header(0x7FFF_010E_0500_000E) is None, "word without the marker")
    error = model.error_result_block(9)
    check(model.parse_header(error[0]) == (model.KIND_RESULTS, 0, 9, model.FLAG_ERROR) and len(error) == 9,
          "error result")

    rows = [[(r * 64 + k - 512, -(r + k)) for k in range(model.COLUMNS)] for r in range(model.ROWS)]
    finished = [[(0, 0)] * i + rows[i][i:] for i in range(model.ROWS)]
    recips = [arith.reciprocal(m) for m in range(1, 17)]
    words = model.finished_block_words(finished, recips)
    check(len(words) == model.FINISHED_WORDS, "finished block length")
    parsed_rows, parsed_recips = model.parse_finished_block(words)
    check(parsed_rows == finished, "finished rows round trip")
    check([tuple(r) for r in parsed_recips] == [tuple(r) for r in recips], "reciprocal round trip")
    check(model.words_to_rows(model.rows_to_words(rows)) == rows, "row block round trip")


def check_rom():
    text = make_rsqrt_rom.OUTPUT.read_text()
    check(text == make_rsqrt_rom.render(), "rtl/qrd_rsqrt_rom.sv is out of date")


def check_cases():
    worst_gram = 0.0
    worst_qr = 0.0
    for case in make_cases.build_cases():
        for merge_enable in (False, True):
            result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
            inputs = [case["channel"], case["peer"]] if merge_enable else [case["channel"]]
            outputs = [result.finished, result.residual] if merge_enable else [result.finished]
            if result.events.saturation:
                continue
            gram = model.gram_error(inputs, outputs)
            worst_gram = max(worst_gram, gram)
            check(gram <= model.GRAM_BOUND, f"{case['name']} merge {merge_enable}: gram error {gram:.2e}")
            smallest = min(row[i][0] for i, row in enumerate(result.finished)) / model.SCALE
            if smallest < SMALLEST_DIAGONAL:
                continue
            qr = model.qr_error(inputs, result.finished)
            worst_qr = max(worst_qr, qr)
            check(qr <= model.QR_BOUND, f"{case['name']} merge {merge_enable}: QR error {qr:.2e}")
    print(f"worst gram error {worst_gram:.2e} (bound {model.GRAM_BOUND:.0e}), "
          f"worst QR error {worst_qr:.2e} (bound {model.QR_BOUND:.0e})")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_case_files():
    index = read_hex(make_cases.CASES / "index.hex")
    lengths = {"channel": 513, "peer": 513, "a_channel": 513, "finished": 465, "forward": 513}
    kinds = {"channel": model.KIND_CHANNEL, "peer": model.KIND_LINK, "a_channel": model.KIND_CHANNEL,
             "finished": model.KIND_FINISHED, "forward": model.KIND_LINK}
    for number in range(index[0]):
        folder = make_cases.CASES / f"case_{number:02d}"
        tone = (index[number + 1] >> 32) & 0xFFFF
        sequence = make_cases.SEQUENCE_BASE + number
        for path in sorted(folder.glob("*.hex")):
            words = read_hex(path)
            name = path.stem.split("_", 1)[1] if path.stem.startswith(("on_", "off_")) else path.stem
            if name in lengths:
                blocks = [words]
                check(len(words) == lengths[name], f"{path}: {len(words)} words")
            else:
                size = 33 if name == "vectors" else 9
                check(len(words) % size == 0, f"{path}: {len(words)} words")
                blocks = [words[i:i + size] for i in range(0, len(words), size)]
            for block in blocks:
                kind = kinds.get(name, model.KIND_VECTOR if name == "vectors" else model.KIND_RESULTS)
                check(model.parse_header(block[0]) == (kind, sequence, tone, 0), f"{path}: header {block[0]:016x}")
                sent = name in ("finished", "forward", "results", "peer")
                entries = block[1:model.FINISHED_ROW_WORDS + 1] if name == "finished" else block[1:]
                for word in entries:
                    fields = [(word >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]
                    check(not (sent and 0x8000 in fields), f"{path}: -32768 in an output word {word:016x}")
                for word in entries:
                    check(word >> 48 != model.HEADER_MARKER or not sent, f"{path}: marker in payload {word:016x}")

                # A zero diagonal in an odd row puts 0x8000 in bits 63:48 of its reciprocal word, so
                # these words are held only to carry no valid kind under the marker.
                for word in block[len(entries) + 1:]:
                    lookalike = model.parse_header(word)
                    check(lookalike is None or lookalike[0] not in VALID_KINDS,
                          f"{path}: reciprocal word {word:016x} reads as a header")


def check_header_pattern():
    names = [case["name"] for case in make_cases.build_cases()]
    folder = make_cases.CASES / f"case_{names.index('header_pattern'):02d}"
    payload = read_hex(folder / "channel.hex")[1:]
    lookalikes = [word for word in payload if model.parse_header(word) is not None]
    check(len(lookalikes) >= 4, f"{folder}: {len(lookalikes)} payload words read as headers")


def main():
    check_rsqrt()
    check_rotations()
    check_tone_check()
    check_packing()
    check_rom()
    check_cases()
    check_case_files()
    check_header_pattern()
    for message in failures:
        print("FAIL", message)
    print("model checks", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
