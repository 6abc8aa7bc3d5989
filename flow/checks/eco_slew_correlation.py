#!/usr/bin/env python3
# =============================================================================
# eco_slew_correlation.py    Stage extraction against sign-off's, change nets
# =============================================================================

import argparse
import os
import re
import statistics
import subprocess
import sys


def read_spef(path, wanted=None):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1])
                net = None
                if wanted is None or name in wanted:
                    net = {"cap": float(words[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0, "cells": set()}
                    nets[name] = net
                section = None
                continue
            if words[0] == "*END":
                net = None
                continue
            if net is None:
                if len(words) == 2 and re.fullmatch(r"\*\d+", words[0]):
                    names[words[0]] = words[1]
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif section == "*CONN" and words[0] == "*I":
                cell = words[1].split(":")[0]
                net["cells"].add(names.get(cell, cell))
            elif section == "*CAP":
                if len(words) == 3:
                    net["ground"] += float(words[2])
                else:
                    net["coupling"] += float(words[3])
            elif section == "*RES":
                net["res"] += float(words[3])
    return nets


def pin_slews(options, spef, nets_file, out):
    environment = dict(os.environ, PIN_SLEW_ODB=options.signoff_odb, PIN_SLEW_SPEF=spef,
                       PIN_SLEW_NETS=nets_file, PIN_SLEW_OUT=out)
    result = subprocess.run(options.openroad.split() + ["flow/checks/eco_pin_slews.tcl"], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.exists(out):
        sys.exit("eco_slew_correlation: the timer failed on %s:\n%s" % (spef, result.stdout[-2000:]))
    slews = {}
    for line in open(out):
        _, pin, slew = line.rstrip("\n").split("\t")
        slews[pin] = float(slew)
    return slews


def spread(values):
    values = sorted(values)
    return "min %.3f  median %.3f  max %.3f" % (values[0], statistics.median(values), values[-1])


def main():
    parser = argparse.ArgumentParser(description="ECO stage extraction against sign-off's")
    parser.add_argument("--signoff-spef", required=True, help="sign-off run's slow-corner SPEF")
    parser.add_argument("--signoff-odb", required=True, help="sign-off run's database of the same layout")
    parser.add_argument("--stage-spef", required=True, help="the flow's slow-corner SPEF of the layout")
    parser.add_argument("--cells", nargs="+", required=True, help="change file and lists of the repairs' cells")
    parser.add_argument("--openroad", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=0.5)
    parser.add_argument("--floor", type=float, default=0.35, help="pins from this sign-off slew up are judged")
    options = parser.parse_args()

    new_cells = set()
    for path in options.cells:
        for line in open(path):
            words = line.split()
            if path.endswith(".change"):
                if words and words[0] in ("add", "register"):
                    new_cells.add(words[1])
            elif words:
                new_cells.add(words[0])

    signoff = read_spef(options.signoff_spef)
    change = sorted(name for name, net in signoff.items() if net["cells"] & new_cells)
    if not change:
        sys.exit("eco_slew_correlation: no net of the sign-off SPEF touches a cell of the change")
    stage = read_spef(options.stage_spef, set(change))
    lost = [name for name in change if name not in stage]
    if lost:
        sys.exit("eco_slew_correlation: %d change nets not in the stage SPEF, such as %s" % (len(lost), lost[0]))

    os.makedirs(options.work, exist_ok=True)
    nets_file = os.path.join(options.work, "change_nets.txt")
    with open(nets_file, "w") as listing:
        listing.write("\n".join(change) + "\n")
    signoff_slews = pin_slews(options, options.signoff_spef, nets_file, os.path.join(options.work, "signoff.tsv"))
    stage_slews = pin_slews(options, options.stage_spef, nets_file, os.path.join(options.work, "stage.tsv"))

    judged = [(stage_slews[pin] / slew, pin, slew, stage_slews[pin])
              for pin, slew in signoff_slews.items() if slew >= options.floor]
    if not judged:
        sys.exit("eco_slew_correlation: no pin reaches %.2f ns at sign-off" % options.floor)
    low = min(judged)
    print("Change nets                  %d (%d pins)" % (len(change), len(signoff_slews)))
    print("Total capacitance ratio      %s" % spread([stage[n]["cap"] / signoff[n]["cap"] for n in change
                                                       if signoff[n]["cap"] > 0]))
    print("Ground capacitance ratio     %s" % spread([stage[n]["ground"] / signoff[n]["ground"] for n in change
                                                       if signoff[n]["ground"] > 0]))
    print("Coupling capacitance ratio   %s" % spread([stage[n]["coupling"] / signoff[n]["coupling"] for n in change
                                                       if signoff[n]["coupling"] > 0]))
    print("Resistance ratio             %s" % spread([stage[n]["res"] / signoff[n]["res"] for n in change
                                                       if signoff[n]["res"] > 50]))
    print("Slew stage - sign-off (ns)   %s" % spread([stage_slews[p] - s for p, s in signoff_slews.items()]))
    print("Slew ratio, %d pins >= %.2f ns  %s" % (len(judged), options.floor, spread([j[0] for j in judged])))
    print("Lowest ratio                 %.3f at %s (sign-off %.3f ns, stage %.3f ns)" % low)
    print("Over %.2f ns                  sign-off %d, stage %d" % (
        options.limit, sum(s > options.limit for s in signoff_slews.values()),
        sum(s > options.limit for s in stage_slews.values())))
    print("Aim for the stage            %.3f ns (limit x lowest ratio)" % (options.limit * low[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
