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
    check(model.merge_check(40, 40) == "merge", "equal tones")
    check(model.merge_check(40, 0) == "drop_peer", "older peer block")
    check(model.merge_check(0, 40) == "drop_local", "older local tone")
    check(model.merge_check(0xFFFF, 2) == "drop_local", "tone numbers wrap")
    result = model.run_tone([[(0, 0)] * 64] * 16, True, True, [[(0, 0)] * 64] * 16, tone=8, peer_tone=9)
    check(result.dropped == "drop_local" and result.finished is None, "mismatch drops the tone")
    check(result.status == model.STATUS_TONE_MISMATCH, "mismatch status")


def check_packing():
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
                check(model.parse_header(block[0]) == (kind, tone, 0), f"{path}: header {block[0]:016x}")
                sent = name in ("finished", "forward", "results", "peer")
                entries = block[1:model.FINISHED_ROW_WORDS + 1] if name == "finished" else block[1:]
                for word in entries:
                    fields = [(word >> shift) & 0xFFFF for shift in (0, 16, 32, 48)]
                    check(not (sent and 0x8000 in fields), f"{path}: -32768 in an output word {word:016x}")
                for word in block[1:]:
                    check(word >> 32 != model.HEADER_MARKER or not sent, f"{path}: marker in payload")


def main():
    check_rsqrt()
    check_rotations()
    check_tone_check()
    check_packing()
    check_rom()
    check_cases()
    check_case_files()
    for message in failures:
        print("FAIL", message)
    print("model checks", "failed" if failures else "passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
