# ==============================================================================
#  gate_margins.py             Slack at the clock gate enables
# ==============================================================================

import argparse
import glob
import os
import sys


def fail(text):
    print(f"gate_margins: FAIL {text}")
    sys.exit(1)


def read_slacks(path):
    gates = {}
    ranks = {"setup": [], "hold": []}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in ranks:
                continue
            if len(fields) < 7:
                fail(f"{path}: slack line with {len(fields)} fields")
            check = fields[2]
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}: unparsed slack {fields[4]}")
            endpoint = fields[5]
            ranks[check].append(slack)
            if not endpoint.endswith("u_cell/GATE"):
                continue
            gate = endpoint[: -len(".u_cell/GATE")]
            entry = gates.setdefault(gate, {})
            if check not in entry or slack < entry[check][0]:
                entry[check] = (slack, fields[6])
    for check in ranks:
        ranks[check].sort()
    return gates, ranks


def rank_of(slack, ordered):
    low = 0
    high = len(ordered)
    while low < high:
        middle = (low + high) // 2
        if ordered[middle] < slack:
            low = middle + 1
        else:
            high = middle
    return low + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder of one mode")
    parser.add_argument("--worst", type=int, default=12, help="gates listed per corner")
    arguments = parser.parse_args()

    corners = sorted(glob.glob(os.path.join(arguments.timing, "*", "sta.tsv")))
    corners = [path for path in corners if not os.path.basename(os.path.dirname(path)).startswith("typ")]
    if not corners:
        fail(f"no sta.tsv under {arguments.timing}")

    for path in corners:
        corner = os.path.basename(os.path.dirname(path))
        gates, ranks = read_slacks(path)
        if not gates:
            fail(f"{path}: no slack at a clock gate enable")
        for check in ("setup", "hold"):
            timed = [(entry[check][0], gate, entry[check][1]) for gate, entry in gates.items() if check in entry]
            if not timed:
                fail(f"{path}: no {check} slack at a clock gate enable")
            timed.sort()
            print(f"gate_margins: {corner} {check}: {len(timed)} gates timed, worst endpoint of the block "
                  f"{ranks[check][0]:.3f} ns")
            for slack, gate, start in timed[: arguments.worst]:
                print(f"gate_margins: {corner} {check} {slack:7.3f} ns, rank {rank_of(slack, ranks[check]):5d} "
                      f"of {len(ranks[check])}, {gate} from {start}")


if __name__ == "__main__":
    main()
