#!/usr/bin/env python3
# Writes the testbench vectors in tests/cases from the reference model

import pathlib
import sys

import numpy as np

import qrd_arith as arith
import qrd_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS_PER_TONE = 2
SEED = 2027

# Case NN goes out with sequence number NN + 0x0100, so that a bench which mixes up the tone and
# sequence fields fails on every case.
SEQUENCE_BASE = 0x0100


def quantize(value):
    def part(x):
        return int(np.clip(np.round(x * model.SCALE), -arith.ENTRY_MAX, arith.ENTRY_MAX))
    return part(value.real), part(value.imag)


def block_from_matrix(matrix):
    return [[quantize(matrix[r, k]) for k in range(model.COLUMNS)] for r in range(model.ROWS)]


def crosstalk(rng, real=False):
    """Diagonally dominant block: unit-order diagonal in columns 0..15, -40 dB crosstalk elsewhere."""
    if real:
        matrix = 0.01 * rng.normal(size=(model.ROWS, model.COLUMNS)).astype(complex)
        signs = rng.choice([-1.0, 1.0], size=model.ROWS)
        diagonal = signs * rng.uniform(0.5, 1.0, size=model.ROWS)
    else:
        noise = rng.normal(size=(model.ROWS, model.COLUMNS)) + 1j * rng.normal(size=(model.ROWS, model.COLUMNS))
        matrix = 0.01 * noise / np.sqrt(2)
        diagonal = rng.uniform(0.5, 1.0, size=model.ROWS) * np.exp(2j * np.pi * rng.uniform(size=model.ROWS))
    for r in range(model.ROWS):
        matrix[r, r] = diagonal[r]
    return matrix


def identity():
    matrix = np.zeros((model.ROWS, model.COLUMNS), dtype=complex)
    for r in range(model.ROWS):
        matrix[r, r] = 1.0
    return matrix


def host_vectors(rng, count):
    vectors = []
    for _ in range(count):
        entries = rng.uniform(-0.5, 0.5, size=model.COLUMNS) + 1j * rng.uniform(-0.5, 0.5, size=model.COLUMNS)
        entries[model.ROWS:] *= 0.5
        quantized = [quantize(v) for v in entries]
        vectors.append(model.vector_words(quantized[:model.ROWS], quantized[model.ROWS:]))
    return vectors


def upstream_rows(channel):
    """Downstream block of an engine with the merge off: its local rows after triangularization."""
    return model.run_tone(channel, merge_enable=False, forward_enable=True).forwarded


# case list

def build_cases():
    rng = np.random.default_rng(SEED)
    cases = []

    def add(name, description, channel, a_channel=None, peer=None):
        if peer is None:
            peer = upstream_rows(a_channel)
        cases.append({
            "name": name,
            "description": description,
            "channel": channel,
            "a_channel": a_channel,
            "peer": peer,
            "vectors": host_vectors(rng, VECTORS_PER_TONE),
        })

    for n in range(5):
        add(f"workload_{n}", "random -40 dB crosstalk, peer from an engine with the merge off",
            block_from_matrix(crosstalk(rng)), block_from_matrix(crosstalk(rng)))

    chain_a = block_from_matrix(crosstalk(rng))
    chain_b = block_from_matrix(crosstalk(rng))
    residual = model.run_tone(chain_b, True, True, upstream_rows(chain_a)).forwarded
    add("workload_5", "random -40 dB crosstalk, peer is a residual (zero in columns 0..15)",
        block_from_matrix(crosstalk(rng)), peer=residual)

    directed = identity()
    directed[1, 0] = 0.01
    directed[5, 4] = 1.0 / model.SCALE
    directed[9, 8] = 0.3 + 0.2j
    directed[12, 12] = -0.75j
    directed[14, 40] = 0.5 - 0.25j
    add("directed_rotations", "identity with y = 0.01, y = 1 LSB and y = 0.3+0.2i below the diagonal",
        block_from_matrix(directed), block_from_matrix(crosstalk(rng)))

    add("identity", "identity in columns 0..15, peer is the identity too",
        block_from_matrix(identity()), block_from_matrix(identity()))

    add("real_matrix", "real diagonally dominant block and real peer",
        block_from_matrix(crosstalk(rng, real=True)), block_from_matrix(crosstalk(rng, real=True)))

    permutation = identity()
    permutation[0, 0] = 0.0
    permutation[1, 1] = 0.0
    permutation[0, 1] = 1.0
    permutation[1, 0] = 1.0
    add("permutation", "rows 0 and 1 of the identity swapped (zero pivot in column 0)",
        block_from_matrix(permutation), block_from_matrix(identity()))

    zero_column = crosstalk(rng)
    zero_column[:, 5] = 0.0
    add("zero_column", "column 5 zero in every local row, peer nonzero there",
        block_from_matrix(zero_column), block_from_matrix(crosstalk(rng)))

    duplicate = crosstalk(rng)
    duplicate[9] = duplicate[3]
    add("duplicate_rows", "rows 3 and 9 equal, leaving a diagonal of a few LSB",
        block_from_matrix(duplicate), block_from_matrix(crosstalk(rng)))

    small = crosstalk(rng)
    small[12, 12] = 0.1 * np.exp(0.7j)
    add("small_pivot", "diagonal of row 12 is 0.1",
        block_from_matrix(small), block_from_matrix(crosstalk(rng)))

    full = rng.uniform(-8.0, 8.0, size=(model.ROWS, model.COLUMNS)) \
        + 1j * rng.uniform(-8.0, 8.0, size=(model.ROWS, model.COLUMNS))
    full_block = block_from_matrix(full)
    full_block[0][0] = (-32767, -32767)
    full_block[2][7] = (-32768, 32767)
    add("full_scale", "entries over the whole range, one -32768 input field",
        full_block, block_from_matrix(crosstalk(rng)))

    add("header_pattern", "payload words equal to header words, -32768 in several fields",
        header_pattern_block(block_from_matrix(crosstalk(rng)), len(cases)), block_from_matrix(crosstalk(rng)))
    return cases


def header_pattern_block(rows, number):
    """Channel rows with some payload words that read exactly as header words."""
    tone = number
    sequence = SEQUENCE_BASE + number
    patterns = {
        0: model.header(model.KIND_CHANNEL, tone, sequence),
        45: 0x8000_0105_0500_000E,
        200: 0x8000_8000_0500_000E,
        333: 0x8000_8000_8000_8000,
        400: model.header(model.KIND_VECTOR, tone, sequence),
        511: model.header(model.KIND_LINK, tone, sequence),
    }
    words = model.rows_to_words(rows)
    for position, word in patterns.items():
        words[position] = word
    return model.words_to_rows(words)


# output

def write_hex(path, words):
    path.write_text("".join(f"{word:016x}\n" for word in words))


def expected(case, merge_enable, tone, sequence):
    result = model.run_tone(case["channel"], merge_enable, True, case["peer"], case["vectors"])
    finished = model.finished_stream_block(result, tone, sequence)
    forward = model.link_block(result.forwarded, tone, sequence)
    results = []
    for x in result.results:
        results.extend(model.results_stream_block(x, tone, sequence))
    return result, finished, forward, results


def float_check(case, result, merge_enable):
    inputs = [case["channel"], case["peer"]] if merge_enable else [case["channel"]]
    outputs = [result.finished, result.residual] if merge_enable else [result.finished]
    return model.gram_error(inputs, outputs), model.qr_error(inputs, result.finished)


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for old in CASES.glob("case_*/*.hex"):
        old.unlink()

    cases = build_cases()
    index = [len(cases)]
    manifest = []
    for number, case in enumerate(cases):
        tone = number
        sequence = SEQUENCE_BASE + number
        folder = CASES / f"case_{number:02d}"
        folder.mkdir(exist_ok=True)
        files = ["channel.hex", "peer.hex", "vectors.hex"]

        write_hex(folder / "channel.hex", model.channel_block(case["channel"], tone, sequence))
        write_hex(folder / "peer.hex", model.link_block(case["peer"], tone, sequence))
        vectors = []
        for vector in case["vectors"]:
            vectors.extend(model.vector_block(vector, tone, sequence))
        write_hex(folder / "vectors.hex", vectors)

        a_status = 0
        if case["a_channel"] is not None:
            write_hex(folder / "a_channel.hex", model.channel_block(case["a_channel"], tone, sequence))
            a_status = model.run_tone(case["a_channel"], False, True).status
            files.append("a_channel.hex")

        status = {}
        checks = {}
        counts = {}
        for setting, merge_enable in (("off", False), ("on", True)):
            result, finished, forward, results = expected(case, merge_enable, tone, sequence)
            write_hex(folder / f"{setting}_finished.hex", finished)
            write_hex(folder / f"{setting}_forward.hex", forward)
            write_hex(folder / f"{setting}_results.hex", results)
            files += [f"{setting}_finished.hex", f"{setting}_forward.hex", f"{setting}_results.hex"]
            status[setting] = result.status
            checks[setting] = float_check(case, result, merge_enable)
            counts[setting] = (result.events.rotations, result.events.skipped)
        local_rotations, local_skipped, local_pairs = result.local_events

        index.append(number | (VECTORS_PER_TONE << 8) | (status["off"] << 16) | (status["on"] << 24)
                     | (tone << 32) | (a_status << 48) | (int(case["a_channel"] is not None) << 56))
        manifest.append({
            "number": number,
            "name": case["name"],
            "tone": tone,
            "status": status,
            "a_status": a_status,
            "local": (local_rotations, local_skipped, local_pairs),
            "merge": (counts["on"][0] - local_rotations, counts["on"][1] - local_skipped),
            "checks": checks,
            "description": case["description"],
            "files": files,
        })

    write_hex(CASES / "index.hex", index)
    write_manifest(manifest)
    for entry in manifest:
        off_gram, off_qr = entry["checks"]["off"]
        on_gram, on_qr = entry["checks"]["on"]
        print(f"case {entry['number']:2d} {entry['name']:20s} status off {entry['status']['off']:#04x} "
              f"on {entry['status']['on']:#04x}  gram {off_gram:.2e} {on_gram:.2e}  qr {off_qr:.2e} {on_qr:.2e}")
    return 0


def write_manifest(manifest):
    lines = [
        "# case  name                 tone  vectors  status_off  status_on  status_a  local_rot  local_skip"
        "  local_pairs  merge_rot  merge_skip  description",
    ]
    for entry in manifest:
        rotations, skipped, pairs = entry["local"]
        merge_rotations, merge_skipped = entry["merge"]
        lines.append(
            f"{entry['number']:6d}  {entry['name']:20s} {entry['tone']:4d}  {VECTORS_PER_TONE:7d}"
            f"  {entry['status']['off']:#10x}  {entry['status']['on']:#9x}  {entry['a_status']:#8x}"
            f"  {rotations:9d}  {skipped:10d}  {pairs:11d}  {merge_rotations:9d}  {merge_skipped:10d}"
            f"  {entry['description']}")
    lines.append("")
    lines.append("# files of case NN, in tests/cases/case_NN")
    for entry in manifest:
        lines.append(f"{entry['number']:02d} {' '.join(entry['files'])}")
    (CASES / "manifest.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
