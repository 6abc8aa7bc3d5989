#!/usr/bin/env python3
# =============================================================================
# selftest.py  Checks of the reference model and its vectors
# =============================================================================

import os
import sys

sys.dont_write_bytecode = True

import allocator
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
# Output FIFO stall
# -----------------------------------------------------------------------------

# Two symbols fill the FIFO during a stall that starts half a symbol after a
# due time, and the third finds no room. It waits, so that with either
# latency a stall that ends up to 60 edges after that due time loses nothing,
# and one that ends 61 edges after or later drops it alone. The design turns
# at the same edge, because it finds the symbol due two edges later.
stall = gen_cases.backpressure()
stall_case = stall.case
stall_dues = [entry[0] for entry in stall.mapping.combine_log]
stall_symbol = stall.mapping.combine_log[17][1]
stall_start = gen_cases.clear_ns(stall_case, gen_cases.edge_ns(stall_case, stall_dues[14] + 160))
stall_drops = {}
for late in (40, 60, 61, 100):
    stall_stop = gen_cases.clear_ns(stall_case, gen_cases.edge_ns(stall_case, stall_dues[17] + late))
    stall_case.ready = [(stall_start, stall_stop)]
    stall_drops[late] = [simulation.simulate(stall_case, run_b).dropped for run_b in (False, True)]
kept = [late for late in stall_drops if stall_drops[late] == [[], []]]
dropped = [late for late in stall_drops if stall_drops[late] == [[stall_symbol], [stall_symbol]]]
check(kept == [40, 60] and dropped == [61, 100],
      "a due symbol waits %d cycles for room: stalls ending at %s kept it, at %s dropped it"
      % (receiver.ROOM_WAIT, kept, dropped))

# -----------------------------------------------------------------------------
# Merged-path retirement
# -----------------------------------------------------------------------------

class HandFinger:
    def __init__(self, state, antenna, delay):
        self.state = state
        self.antenna = antenna
        self.delay = delay


def merged_set(entries):
    """Indexes that the merge rule retires, from (state, antenna, delay, energy) per finger."""
    rule = allocator.Allocator(len(entries))
    rule.energy = [entry[3] for entry in entries]
    fingers = [HandFinger(*entry[:3]) for entry in entries]
    return [k for k in range(len(fingers)) if fingers[k].state != receiver.IDLE and rule.merged(fingers, k)]


ACTIVE = receiver.ACTIVE
IDLE = receiver.IDLE
check(merged_set([(ACTIVE, 0, 300, 900), (ACTIVE, 0, 301, 600)]) == [1],
      "merge: the weaker of two fingers one half-chip apart")
check(merged_set([(ACTIVE, 0, 301, 600), (ACTIVE, 0, 300, 900)]) == [0],
      "merge: the weaker goes when it has the lower index")
check(merged_set([(ACTIVE, 1, 40, 700), (ACTIVE, 1, 40, 700)]) == [1],
      "merge: on a tie the higher index goes")
check(merged_set([(ACTIVE, 0, 0, 900), (ACTIVE, 0, 16383, 600), (ACTIVE, 0, 16382, 500)]) == [1, 2],
      "merge: distance taken across the delay wrap")
check(merged_set([(ACTIVE, 0, 0, 900), (ACTIVE, 0, 16382, 600)]) == [],
      "merge: two half-chips apart across the wrap is no merge")
check(merged_set([(ACTIVE, 0, 300, 900), (ACTIVE, 1, 300, 600)]) == [],
      "merge: fingers of different antennas never merge")
check(merged_set([(IDLE, 0, 300, 900), (ACTIVE, 0, 300, 600)]) == [],
      "merge: an idle finger's delay is not compared")
check(merged_set([(receiver.PENDING, 0, 300, 900), (ACTIVE, 0, 299, 600)]) == [1],
      "merge: a pending finger counts as non-idle")

# Register side: bit 2 of CTRL is stored, and RETIRED_MERGED sits in bits 23:16
registers = receiver.Registers()
registers.write(receiver.CTRL, 0xFFFFFFFF)
check(registers.values[receiver.CTRL] == 0x5 and registers.merge_retire == 1,
      "CTRL keeps RUN and MERGE_RETIRE, CLEAR_COUNTS reads 0")
counters = dict.fromkeys(allocator.COUNTER_NAMES, 0)
counters["retired_merged"] = 255
counters["retired_window"] = 3
check(allocator.expected_counters(counters)[1] == 0x00FF0300, "RETIRED_MERGED in ALLOC_EVENTS bits 23:16")

# One stimulus with the bit at 1 and at 0: the words agree until the merge,
# and only the bit at 1 retires finger 1 and counts it
pair = gen_cases.evaluate(gen_cases.merge_pair())
kept = gen_cases.evaluate(gen_cases.merge_off())
same = 0
while same < len(kept["expected"]) and pair["expected"][same] == kept["expected"][same]:
    same += 1
pair_core = pair["result"].core
kept_core = kept["result"].core
check(pair_core.fingers[1].state == IDLE and pair_core.allocator.counters["retired_merged"] == 1
      and kept_core.fingers[1].state != IDLE and kept_core.allocator.counters["retired_merged"] == 0
      and 0 < same < len(kept["expected"]),
      "merge_pair retires finger 1 and merge_off keeps it; words agree up to word %d" % same)
check(pair["expected"] == committed_words("merge_pair") and kept["expected"] == committed_words("merge_off"),
      "merge_pair and merge_off vectors equal a fresh model run")

# A reversed tie-break must show in the tie case's words
tie_reference = committed_words("merge_tie")
original_merged = allocator.Allocator.merged


def reversed_tie(self, fingers, k):
    """The merge rule with the lower index going on a tie."""
    saved = self.energy
    self.energy = [4 * value + (2 if f > k else 1 if f == k else 0) for f, value in enumerate(saved)]
    try:
        return original_merged(self, fingers, k)
    finally:
        self.energy = saved


tie_mask = read_hex(os.path.join(gen_cases.CASES, "merge_tie", "expected_mask.hex"))


def masked_mismatches(words, reference, mask):
    count = sum(1 for a, b, m in zip(words, reference, mask) if (a ^ b) & m)
    return count + abs(len(reference) - min(len(words), len(reference)))


allocator.Allocator.merged = reversed_tie
try:
    tie_result = simulation.simulate(gen_cases.merge_tie().case, False)
finally:
    allocator.Allocator.merged = original_merged
count = masked_mismatches(tie_result.accepted, tie_reference, tie_mask)
check(count > 0, "merge_tie catches a reversed tie-break (%d words differ)" % count)
tie_result = simulation.simulate(gen_cases.merge_tie().case, True)
count = masked_mismatches(tie_result.accepted, tie_reference, tie_mask)
check(count == 0, "merge_tie with the other latencies differs only in masked words")

# merge_ready: the slow monitor lets every retire report go first, the fast
# one retires every finger before its report, and both keep the counts equal
ready = gen_cases.merge_ready()
ready_outcome = gen_cases.evaluate(ready)
slow = ready_outcome["result"].core.allocator.counters
fast = ready_outcome["other"].core.allocator.counters
check(slow["unknown_tag"] == slow["retired_merged"] == 0
      and fast["unknown_tag"] == fast["retired_merged"] == 24,
      "merge_ready takes both orders of report and monitor (%d, %d merged)"
      % (slow["retired_merged"], fast["retired_merged"]))
check(ready_outcome["expected"] == committed_words("merge_ready"),
      "merge_ready vectors equal a fresh model run")

# A report offered between the two retirements of merge_three waits for the
# second, so its tag is no longer found
three = gen_cases.merge_three()
retired = simulation.simulate(three.case, False).window_retires
first, second = retired[0][0], retired[1][0]
sample = next(n for n in range(len(three.case.samples))
              if gen_cases.offer_edge(three.case, n) > first + 4)
three.case.reports.append((sample, allocator.encode_report(0, tag=3)))
held = simulation.simulate(three.case, False)
taken = held.report_log[-1][0]
check(gen_cases.offer_edge(three.case, sample) < second < taken
      and held.core.allocator.counters["unknown_tag"] == 1
      and held.core.allocator.counters["retired_merged"] == 2 and not held.hazards,
      "a report waits while a merged finger that the monitor found waits (edge %d, retired at %d)"
      % (taken, second))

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

# -----------------------------------------------------------------------------
# Eight fingers, the vectors of noia_rake8
# -----------------------------------------------------------------------------

simulation.FINGERS_PER_BANK = 4
cases8 = gen_cases.CASE_SETS[4][1]
for build in (gen_cases.workload_eight, gen_cases.merge_three_eight):
    name = gen_cases.scenario_name(build)
    reference = read_hex(os.path.join(cases8, name, "expected.hex"))
    outcome = gen_cases.evaluate(build())
    check(outcome["expected"] == reference, "%s vectors at eight fingers equal a fresh model run (%d words)"
          % (name, len(reference)))
counts = {(word >> 26) & 15 for word in read_hex(os.path.join(cases8, "workload", "expected.hex"))}
check(max(counts) == 8, "workload at eight fingers combines all 8 fingers")
simulation.FINGERS_PER_BANK = 3

print("%d failed" % len(failures))
sys.exit(1 if failures else 0)
