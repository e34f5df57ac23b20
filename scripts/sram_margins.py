# ==============================================================================
#  sram_margins.py             Slack at the SRAM pins from sign-off timing
# ==============================================================================

import argparse
import glob
import os
import sys


def fail(text):
    print(f"sram_margins: FAIL {text}")
    sys.exit(1)


def worst_slacks(path):
    into = {"setup": None, "hold": None}
    out_of = {"setup": None, "hold": None}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in into:
                continue
            if len(fields) < 7:
                fail(f"{path}: slack line with {len(fields)} fields")
            check = fields[2]
            slack = float(fields[4])
            endpoint = fields[5]
            startpoint = fields[6]
            if "u_macro/" in endpoint:
                if into[check] is None or slack < into[check][0]:
                    into[check] = (slack, endpoint)
            if "u_macro/" in startpoint:
                if out_of[check] is None or slack < out_of[check][0]:
                    out_of[check] = (slack, endpoint)
    return into, out_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder of one mode")
    arguments = parser.parse_args()

    corners = sorted(glob.glob(os.path.join(arguments.timing, "*", "sta.tsv")))
    corners = [path for path in corners if not os.path.basename(os.path.dirname(path)).startswith("typ")]
    if not corners:
        fail(f"no sta.tsv under {arguments.timing}")

    print(f"{'corner':<18}  {'into SRAM setup':>15}  {'into SRAM hold':>14}  {'out of SRAM setup':>17}  "
          f"{'out of SRAM hold':>16}")
    for path in corners:
        into, out_of = worst_slacks(path)
        figures = [into["setup"], into["hold"], out_of["setup"], out_of["hold"]]
        if any(figure is None for figure in figures):
            fail(f"{path}: no slack at an SRAM pin for every check")
        corner = os.path.basename(os.path.dirname(path))
        print(f"{corner:<18}  {figures[0][0]:>15.3f}  {figures[1][0]:>14.3f}  {figures[2][0]:>17.3f}  "
              f"{figures[3][0]:>16.3f}")
        for name, figure in zip(("into setup", "into hold", "out of setup", "out of hold"), figures):
            print(f"sram_margins: {corner} {name} {figure[0]:.3f} ns at {figure[1]}")


if __name__ == "__main__":
    main()
