#!/usr/bin/env python3
import filecmp
import pathlib
import random
import subprocess
import sys
import tempfile

import numpy as np

import channel
import decoder
import gen_vectors
import ldpc_codes
import schedule

# blocks and sum of shifts of every code, counted from IEEE Std 802.11-2020, Annex F
EXPECTED_BLOCKS = (88, 88, 88, 88, 86, 88, 88, 85, 86, 88, 85, 79)
EXPECTED_SHIFT_SUMS = (682, 1049, 955, 963, 1702, 1819, 2060, 2062, 2381, 2820, 2917, 3237)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def dense_parity_check(code):
    matrix = np.zeros((code.layers * code.z, code.n), dtype=np.uint8)
    for layer, row in enumerate(code.rows):
        for column, shift in row:
            for lane in range(code.z):
                matrix[layer * code.z + lane, column * code.z + (lane + shift) % code.z] = 1
    return matrix


def check_matrices():
    generator = np.random.default_rng(7)
    for code in ldpc_codes.all_codes():
        for problem in ldpc_codes.check_structure(code):
            check(False, problem)
        check(code.blocks == EXPECTED_BLOCKS[code.index], f"{code.name()}: {code.blocks} blocks")
        shift_sum = sum(shift for row in code.rows for _, shift in row)
        check(shift_sum == EXPECTED_SHIFT_SUMS[code.index], f"{code.name()}: shift sum {shift_sum}")
        if ldpc_codes.check_structure(code):
            continue
        matrix = dense_parity_check(code)
        for _ in range(10):
            info = generator.integers(0, 2, code.info_bits, dtype=np.uint8)
            codeword = code.encode(info)
            check((codeword[: code.info_bits] == info).all(), f"{code.name()}: encoder is not systematic")
            check(not (matrix @ codeword % 2).any(), f"{code.name()}: encoded word has a nonzero syndrome")
            check(code.is_codeword(codeword), f"{code.name()}: syndrome disagrees with the dense matrix")
        flipped = code.encode(generator.integers(0, 2, code.info_bits, dtype=np.uint8))
        flipped[generator.integers(code.n)] ^= 1
        check(not code.is_codeword(flipped), f"{code.name()}: a flipped bit passes the syndrome")


def simulated_stalls(layers, iterations=3):
    """stall cycles of the last of `iterations` iterations, from a cycle count of every APP read"""
    cycle = 0
    update_read = {}
    stalls = 0
    for _ in range(iterations):
        stalls = 0
        for blocks in layers:
            for column, _ in blocks:
                issue = max(cycle, update_read.get(column, -schedule.READ_DISTANCE) + schedule.READ_DISTANCE)
                stalls += issue - cycle
                cycle = issue + 1
            for column, _ in blocks:
                update_read[column] = cycle
                cycle += 1
    return stalls


def check_control_words(directory):
    lines = [line for line in (directory / "codes.hex").read_text().split("\n") if line and not line.startswith("//")]
    check(len(lines) == 12 * schedule.SLOT_WORDS, f"codes.hex has {len(lines)} words")
    stalls = [int(line, 16) & 0xFFFF for line in (directory / "stalls.hex").read_text().split("\n") if line and not line.startswith("//")]
    for code in ldpc_codes.all_codes():
        words = [int(line, 16) for line in lines[code.index * 128 : code.index * 128 + 128]]
        layers = schedule.layers_from_words(words)
        ends = [position for position, word in enumerate(words) if word & schedule.CODE_END]
        check(ends[:1] == [code.blocks - 1], f"{code.name()}: code end at {ends}, not at word {code.blocks - 1}")
        check(not any(words[code.blocks :]), f"{code.name()}: words after the code end are not zero")
        check(len(layers) == code.layers, f"{code.name()}: {len(layers)} layers in the control words")
        for row, blocks in zip(code.rows, layers):
            check(sorted(blocks) == sorted(row), f"{code.name()}: layer blocks differ from the base matrix")
        measured = schedule.stalls_per_iteration([[column for column, _ in blocks] for blocks in layers])
        check(measured == stalls[code.index], f"{code.name()}: stalls {measured}, stalls.hex {stalls[code.index]}")
        check(measured == schedule.stall_lower_bound(code), f"{code.name()}: stalls {measured} above the bound")
        simulated = simulated_stalls(layers)
        check(simulated == measured, f"{code.name()}: a cycle count of the reads gives {simulated} stalls, not {measured}")


def decode_by_rows(code, layers, llrs, limit, offset, early_termination):
    """per check row restatement of the arithmetic, independent of the layer-wide numpy form"""
    z = code.z
    app = [int(value) for value in llrs]
    c2v = {}
    for iteration in range(1, limit + 1):
        satisfied = True
        changed = False
        for number, blocks in enumerate(layers):
            for lane in range(z):
                variables = [column * z + (lane + shift) % z for column, shift in blocks]
                old = [c2v.get((number, position, lane), 0) for position in range(len(blocks))]
                v2c = [max(-63, min(63, app[variable] - old[position])) for position, variable in enumerate(variables)]
                magnitudes = [abs(value) for value in v2c]
                smallest = min(magnitudes)
                index = magnitudes.index(smallest)
                second = min(magnitudes[:index] + magnitudes[index + 1 :])
                sign_product = sum(value < 0 for value in v2c) % 2
                if sum(app[variable] < 0 for variable in variables) % 2:
                    satisfied = False
                for position, variable in enumerate(variables):
                    magnitude = second if position == index else smallest
                    magnitude = min(max(magnitude - offset, 0), 15)
                    negative = sign_product ^ (v2c[position] < 0)
                    message = -magnitude if negative else magnitude
                    c2v[(number, position, lane)] = message
                    new = max(-63, min(63, v2c[position] + message))
                    if (new < 0) != (app[variable] < 0):
                        changed = True
                    app[variable] = new
        bits = np.array([int(value < 0) for value in app], dtype=np.uint8)
        clean = satisfied and not changed
        if early_termination and clean:
            return bits, 1, iteration
        if iteration == limit:
            if clean:
                return bits, 1, iteration
            if not changed:
                return bits, 0, iteration
            return bits, int(code.is_codeword(bits)), iteration


def check_decoder():
    orders = gen_vectors.code_orders()
    source = channel.Channel(99)
    shuffle = random.Random(5)
    cases = [(0, 1.5), (0, 3.0), (3, 3.5), (4, 2.0), (6, 3.5), (8, 1.75), (8, 2.5), (11, 3.5), (2, 1.0), (9, -1.0)]
    for index, ebn0_db in cases:
        code = ldpc_codes.code_by_index(index)
        generated = orders[index][0]
        reversed_order = [list(reversed(blocks)) for blocks in generated]
        shuffled = [shuffle.sample(blocks, len(blocks)) for blocks in generated]
        for trial in range(3):
            llrs = source.llrs(code.encode(source.bits(code.info_bits)), code.rate, ebn0_db)
            settings = (1 + 5 * trial, trial, trial != 1)
            first = decoder.decode(generated, code.z, llrs, *settings)
            check(first.parity_ok == int(code.is_codeword(first.bits)), f"{code.name()}: parity result is not exact")
            for other in (reversed_order, shuffled):
                second = decoder.decode(other, code.z, llrs, *settings)
                same = (first.bits == second.bits).all() and (first.parity_ok, first.iterations) == (second.parity_ok, second.iterations)
                check(same, f"{code.name()} at {ebn0_db} dB: result depends on the block order")
            if code.z <= 54:
                bits, parity_ok, iterations = decode_by_rows(code, shuffled, llrs, *settings)
                same = (first.bits == bits).all() and (first.parity_ok, first.iterations) == (parity_ok, iterations)
                check(same, f"{code.name()} at {ebn0_db} dB: layer and row forms disagree")


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


def check_vector_files(directory):
    for name in ("workload", "throughput", "codes", "et", "errors", "backpressure", "marginal"):
        config = hex_lines(directory / f"{name}.cfg.hex")
        words = hex_lines(directory / f"{name}.cw.hex")
        results = hex_lines(directory / f"{name}.res.hex")
        slots = hex_lines(directory / f"{name}.slot.hex")
        count = (config[0] >> 16) & 0xFF
        check(len(config) == 1 and count == len(words) == len(results) == len(slots), f"{name}: codeword counts disagree")
        check(sum(word & 0xFFFF for word in words) == len(hex_lines(directory / f"{name}.in.hex")), f"{name}: input beats")
        check(sum(result & 0xFFFF for result in results) == len(hex_lines(directory / f"{name}.out.hex")), f"{name}: output beats")
        tags = [(word >> 24) & 0xFF for word in words]
        check(len(set(tags)) == len(tags), f"{name}: tags repeat")
        for word, result, slot in zip(words, results, slots):
            tuser = word >> 16
            answer = result >> 16
            check(answer & 0xFF == tuser >> 8, f"{name}: tag {tuser >> 8:02x} answered as {answer & 0xFF:02x}")
            descriptor = 1 | ((tuser & 3) << 1) | (((tuser >> 2) & 3) << 3)
            programmed = descriptor in (slot & 0xFFFF, slot >> 16)
            if not answer & (1 << 13):
                check(programmed, f"{name}: tag {tuser >> 8:02x} decoded but its code is in no slot")
            if answer & (1 << 13) and not answer >> 8 & 0x1F:
                check(result & 0xFFFF == 1, f"{name}: tag {tuser >> 8:02x} error codeword with more than one beat")
    coded = [word >> 16 & 0xF for word in hex_lines(directory / "codes.cw.hex")]
    check(sorted(coded) == sorted(((index // 4) | (index % 4) << 2) for index in range(12) for _ in range(2)), "codes: not every code twice")


def check_vectors():
    committed = gen_vectors.REPOSITORY / "tests" / "cases"
    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        gen_vectors.generate(fresh, report=lambda line: None)
        check_control_words(fresh)
        check_vector_files(fresh)
        # the engine's unit bench vectors, which its own generator derives from the committed codes and stalls
        engine = gen_vectors.REPOSITORY / "tests" / "unit" / "engine_vectors.py"
        subprocess.run([sys.executable, str(engine), "--out", str(fresh)], check=True, stdout=subprocess.DEVNULL)
        names = sorted(path.name for path in fresh.iterdir())
        present = sorted(path.name for path in committed.glob("*.hex"))
        check(names == present, f"tests/cases holds {present}, a fresh generation gives {names}")
        for name in names:
            same = (committed / name).exists() and filecmp.cmp(fresh / name, committed / name, shallow=False)
            check(same, f"tests/cases/{name} differs from a fresh generation")


def main():
    for name, step in (("matrices and encoder", check_matrices), ("decoder", check_decoder), ("vectors", check_vectors)):
        before = len(failures)
        try:
            step()
        except Exception as error:
            failures.append(f"{name}: {type(error).__name__}: {error}")
        print(f"{'PASS' if len(failures) == before else 'FAIL'} {name}")
    for message in failures:
        print(f"  {message}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
