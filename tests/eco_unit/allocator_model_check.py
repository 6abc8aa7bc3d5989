#!/usr/bin/env python3
# =============================================================================
# allocator_model_check.py    Allocator bench retirements against the model
# =============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import allocator

STATES = {"I": allocator.IDLE, "P": allocator.PENDING, "A": allocator.ACTIVE}
START = re.compile(r"^MODEL start (\S+) (action|phase)((?: \d+:[IPA]:[01]:\d+:\d+)+)\s*$")
RETIRE = re.compile(r"^MODEL retire (\S+) (\d+) (merged|window|tag) (\d+)\s*$")
END = re.compile(r"^MODEL end (\S+) ([IPAX]+) (\d+)\s*$")


class Finger:
    def __init__(self, state, antenna, delay):
        self.state = state
        self.antenna = antenna
        self.delay = delay


def letters(fingers):
    names = {value: key for key, value in STATES.items()}
    return "".join(names[finger.state] for finger in fingers)


def merged_fingers(rule, fingers):
    return [k for k, finger in enumerate(fingers) if finger.state != allocator.IDLE and rule.merged(fingers, k)]


def read_trials(path):
    trials = {}
    order = []
    with open(path) as handle:
        for line in handle:
            match = START.match(line)
            if match:
                name = match.group(1)
                fields = [item.split(":") for item in match.group(3).split()]
                trials[name] = {"kind": match.group(2), "fields": fields, "retirements": [], "end": None}
                order.append(name)
                continue
            match = RETIRE.match(line)
            if match and match.group(1) in trials:
                trials[match.group(1)]["retirements"].append((int(match.group(2)), match.group(3), int(match.group(4))))
                continue
            match = END.match(line)
            if match and match.group(1) in trials:
                trials[match.group(1)]["end"] = (match.group(2), int(match.group(3)))
    return [(name, trials[name]) for name in order]


def check_trial(trial):
    """Replay the retirements on the model; return a list of disagreements."""
    problems = []
    fingers = []
    rule = allocator.Allocator(len(trial["fields"]))
    for index, (position, state, antenna, delay, energy) in enumerate(trial["fields"]):
        if int(position) != index:
            return ["finger fields out of order"]
        fingers.append(Finger(STATES[state], int(antenna), int(delay)))
        rule.energy[index] = int(energy)

    # After an action the lowest merged finger goes. Without one before the
    # bit rises, the monitor's phase picks the first.
    free_choice = trial["kind"] == "phase"
    merged_count = 0
    for finger, how, cycle in trial["retirements"]:
        if how == "tag":
            fingers[finger].state = allocator.IDLE
            free_choice = False
            continue
        if how == "window":
            problems.append("cycle %d: finger %d retired for the window" % (cycle, finger))
            continue
        candidates = merged_fingers(rule, fingers)
        if finger not in candidates:
            problems.append("cycle %d: finger %d retired as merged, the model merges %s" % (cycle, finger, candidates))
        elif not free_choice and finger != min(candidates):
            problems.append("cycle %d: finger %d retired before finger %d" % (cycle, finger, min(candidates)))
        fingers[finger].state = allocator.IDLE
        rule.retire_merged()
        merged_count += 1
        free_choice = False

    left = merged_fingers(rule, fingers)
    if left:
        problems.append("fingers %s still merged at the end" % left)
    if trial["end"] is None:
        problems.append("no end line")
    else:
        states, count = trial["end"]
        if states != letters(fingers):
            problems.append("bench ends with %s, the model with %s" % (states, letters(fingers)))
        if count != rule.counters["retired_merged"] or count != merged_count:
            problems.append("RETIRED_MERGED %d in the bench, %d in the model" % (count, rule.counters["retired_merged"]))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Replays the retirements of an allocator bench run on the model.")
    parser.add_argument("log", help="run log of the allocator bench")
    parser.add_argument("--fingers", type=int, required=True, help="finger count of the run")
    args = parser.parse_args()

    trials = read_trials(args.log)
    if not trials:
        print("allocator model check: no MODEL lines in %s" % args.log)
        return 1
    failures = 0
    for name, trial in trials:
        if len(trial["fields"]) != args.fingers:
            problems = ["%d fingers, %d expected" % (len(trial["fields"]), args.fingers)]
        else:
            problems = check_trial(trial)
        for problem in problems:
            print("allocator model check: %s: %s" % (name, problem))
        failures += bool(problems)
    print("allocator model check: %d trials, %d disagree with the model" % (len(trials), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
