#!/usr/bin/env python3
# =============================================================================
# selftest.py  Checks of the reference model and its vectors
# =============================================================================

import os
import sys

sys.dont_write_bytecode = True

import codes
import gen_cases
import receiver
import simulation
from fixedpoint import saturate, wrap

failures = []


def check(condition, text):
    print("%-4s %s" % ("ok" if condition else "FAIL", text))
    if not condition:
        failures.append(text)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def committed_words(name):
    return read_hex(os.path.join(gen_cases.CASES, name, "expected.hex"))


def mismatches(words, reference):
    count = sum(1 for a, b in zip(words, reference) if a != b)
    return count + abs(len(reference) - min(len(words), len(reference)))


# -----------------------------------------------------------------------------
# Arithmetic and tables
# -----------------------------------------------------------------------------

check(wrap(0x2000, 14) == -8192 and wrap(-8193, 14) == 8191, "14-bit wrap")
check(saturate(200, 8) == 127 and saturate(-200, 8) == -128, "8-bit saturation")
check((-5 >> 1) == -3, "arithmetic shift rounds toward minus infinity")

cosine = codes.cosine_table()
sine = codes.sine_table()
check(len(cosine) == 256 and cosine[0] == 127 and cosine[64] == 0 and cosine[128] == -127,
      "cosine table corners")
check(sine[64] == 127 and sine[192] == -127 and sine[32] == 90, "sine table corners")

for seed in (0x3FF, 0x001, 0x2A5):
    check(codes.scramble_bits(seed)[0] == seed & 1, "scrambling chip 0 is SEED[0] for %03x" % seed)
signs = [[1 - 2 * bit for bit in bits] for bits in codes.code_set(0x04030201, 0x3FF)]
orthogonal = all(sum(a * b for a, b in zip(signs[i], signs[j])) == (64 if i == j else 0)
                 for i in range(5) for j in range(5))
check(orthogonal, "pilot and data codes orthogonal over one symbol")

# Engine on one dump worked by hand: P4 = (400, -200), S = 600, N = 75, w = 128
state = receiver.EngineState()
weight, symbols = receiver.engine_symbol(state, [100, 300, 0, 0, 0, 0, 0], [-50, 200, 0, 0, 0, 0, 0],
                                         True, 2, 11)
check(weight == 128 and symbols[0] == (39, 68) and state.noise == 75, "engine first dump by hand")
weight, symbols = receiver.engine_symbol(state, [120, 300, 0, 0, 0, 0, 0], [-50, 200, 0, 0, 0, 0, 0],
                                         False, 2, 11)
check(state.pilot_i == 420 and state.noise == 76 and weight == 130, "engine second dump by hand")
check(receiver.symbol_word(2, 6, 19, -1, 5) == 0x98FFF805, "symbol word packing")

# CODE_SELECT keeps its reserved bits, and the fingers ignore them
registers = receiver.Registers()
registers.write(receiver.CODE_SELECT, 0xC4C3C2C1)
check(registers.values[receiver.CODE_SELECT] == 0xC4C3C2C1
      and registers.prompt_bits == receiver.Registers().prompt_bits,
      "CODE_SELECT reads back all 32 bits, codes use bits 5:0 of each byte")

# Six fingers by default, every one of them combined in the workload run
workload_case = gen_cases.workload().case
counts = {(word >> 26) & 15 for word in committed_words("workload")}
check(workload_case.finger_count == 6 and max(counts) == 6,
      "workload combines all %d fingers" % workload_case.finger_count)

# -----------------------------------------------------------------------------
# Vectors against a fresh model run
# -----------------------------------------------------------------------------

for build in (gen_cases.reset_ahb, gen_cases.carrier):
    reference = committed_words(build.__name__)
    outcome = gen_cases.evaluate(build())
    check(outcome["expected"] == reference, "%s vectors equal a fresh model run (%d words)"
          % (build.__name__, len(reference)))

# Lap case: reads and words equal a fresh run, and finger 1, idle after its
# symbol 50, adds nothing when its slots 10 to 50 come round again
lap_outcome = gen_cases.evaluate(gen_cases.lap())
committed_reads = read_hex(os.path.join(gen_cases.CASES, "lap", "reads.hex"))
fresh_reads = [value & 0xFFFFFFFF for read in lap_outcome["reads"] for value in read]
check(lap_outcome["expected"] == committed_words("lap") and fresh_reads == committed_reads,
      "lap vectors and %d reads equal a fresh model run" % len(lap_outcome["reads"]))
laps = {}
for entry in lap_outcome["result"].combine_log:
    if len(entry) > 4 and 10 <= entry[1] <= 50:
        laps.setdefault(entry[1], []).append(entry)
second_lap = [entries[1] for entries in laps.values() if len(entries) > 1]
stale = [entry[1] for entry in second_lap if any(f == 1 for f, _ in entry[2])]
check(len(second_lap) == 41 and not stale,
      "lap: %d symbols of the second lap of slots 10 to 50 combined without finger 1" % len(second_lap))

# A broken table entry and a broken sample must both show in the words. The
# carrier case is used because its NCO sweeps most of the table.
reference = committed_words("carrier")


def perturbed_run(change, restore):
    change()
    try:
        result = simulation.simulate(gen_cases.carrier().case, False)
    finally:
        restore()
    return mismatches(result.accepted, reference)


saved = receiver.COS[0]
count = perturbed_run(lambda: receiver.COS.__setitem__(0, saved - 1),
                      lambda: receiver.COS.__setitem__(0, saved))
check(count > 0, "cosine entry 0 off by one is caught (%d words differ)" % count)

original_make = gen_cases.Scenario.make_samples


def broken_make(self, *arguments, **keywords):
    original_make(self, *arguments, **keywords)
    self.case.samples[3001] ^= 0x20


count = perturbed_run(lambda: setattr(gen_cases.Scenario, "make_samples", broken_make),
                      lambda: setattr(gen_cases.Scenario, "make_samples", original_make))
check(count > 0, "one flipped sample bit is caught (%d words differ)" % count)

count = perturbed_run(lambda: None, lambda: None)
check(count == 0, "the unperturbed run still matches")

# -----------------------------------------------------------------------------
# Table coverage of the whole vector set
# -----------------------------------------------------------------------------

used = set()
original_edge = receiver.Finger.edge


def counting_edge(self, *arguments):
    if self.x_valid:
        used.add(self.x_phase >> 16)
    original_edge(self, *arguments)


receiver.Finger.edge = counting_edge
for build in gen_cases.SCENARIOS:
    simulation.simulate(build().case, False)
receiver.Finger.edge = original_edge
check(len(used) == 256, "the cases derotate with all 256 table entries (%d used)" % len(used))

print("%d failed" % len(failures))
sys.exit(1 if failures else 0)
