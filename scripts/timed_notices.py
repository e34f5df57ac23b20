# ==============================================================================
#  timed_notices.py            Timing-check notices against the named crossings
# ==============================================================================
"""Sort the timing-check notices of a timed run into those that a named
crossing of the sign-off configuration explains and the others."""

import argparse
import collections
import fnmatch
import re
import sys
import tomllib

# ------------------------------------------------------------------------------
#  Exceptions from the crossings
# ------------------------------------------------------------------------------
# A synchronised line is first taken by sync_first of the synchronizer named
# after it, and a port reset by both flip-flops of its reset synchronizer,
# whose reset pins it releases at any time.
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}
RESET_CHECKS = {"$recovery", "$removal", "$recrem", "$setup", "$hold", "$setuphold"}
RESET_SYNCHRONIZERS = {"core_rst_n": "u_core_reset_sync", "ring_rst_n": "u_ring_reset_sync"}


def exceptions(config, level_prefix):
    rules = []
    with open(config, "rb") as stream:
        crossings = tomllib.load(stream).get("crossing", [])
    for crossing in crossings:
        scheme = crossing.get("scheme")
        modes = crossing.get("modes", ["func"])
        if "func" not in modes:
            continue
        for source in crossing.get("from", []):
            if scheme == "synchroniser" and "." in source:
                unit, line = source.rsplit(".", 1)
                rules.append((f"{unit}.u_sync_{line}.sync_first*", DATA_CHECKS, f"synchroniser {source}"))
            elif scheme == "reset" and source in RESET_SYNCHRONIZERS:
                rules.append((f"{level_prefix}{RESET_SYNCHRONIZERS[source]}.sync_*", RESET_CHECKS, f"reset {source}"))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="notices written by the timed run")
    parser.add_argument("--scope", required=True, help="instance of the design in the run")
    parser.add_argument("--prefix", default="", help="instance prefix of the level, such as u_core.")
    parser.add_argument("--config", required=True, help="sign-off configuration with the crossings")
    parser.add_argument("--run", required=True)
    parser.add_argument("--misses", help="write each check and instance that no crossing explains")
    parser.add_argument("--reset-until-ns", type=float, required=True,
                        help="end of the power-up reset, when the clear after the core reset starts")
    arguments = parser.parse_args()

    rules = exceptions(arguments.config, arguments.prefix)
    if not rules:
        print(f"timed_notices: FAIL {arguments.config} names no crossing of the functional mode")
        return 1

    explained = collections.Counter()
    missed = collections.defaultdict(list)
    prefix = arguments.scope + "."
    try:
        stream = open(arguments.report)
    except OSError:
        print(f"timed_notices: FAIL {arguments.run}: no notice report {arguments.report}")
        return 1
    with stream:
        header = stream.readline().split("\t")
        if header[:4] != ["t", "instance", "cell", "check"]:
            print(f"timed_notices: FAIL {arguments.run}: {arguments.report} has no header")
            return 1
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            time, instance, cell, check = fields[:4]
            name = instance[len(prefix):] if instance.startswith(prefix) else instance

            # Nets settle from unknown in the first nanoseconds, while both port
            # resets are still low
            if int(time) < 1000 * arguments.reset_until_ns:
                explained[("power-up reset", check)] += 1
                continue
            for pattern, checks, reason in rules:
                if check in checks and fnmatch.fnmatchcase(name, pattern):
                    explained[(reason, check)] += 1
                    break
            else:
                missed[(name, cell, check)].append((int(time), fields[4:]))

    for (reason, check), count in sorted(explained.items()):
        kind = "" if reason == "power-up reset" else " crossing"
        print(f"timed_notices: {arguments.run} explained {count} {check} by the {reason}{kind}")
    # Misses by unit, with generate indexes folded
    units = collections.defaultdict(list)
    for (name, cell, check), notices in missed.items():
        unit = re.sub(r"\[\d+\]", "[*]", name.rsplit(".", 1)[0] if "." in name else name)
        units[(unit, check)].append((name, cell, notices))
    for (unit, check), rows in sorted(units.items()):
        times = [time for _, _, notices in rows for time, _ in notices]
        name, cell, notices = min(rows, key=lambda row: row[2][0][0])
        print(f"timed_notices: {arguments.run} missed {sum(len(row[2]) for row in rows)} {check} in {unit}, "
              f"{len(rows)} instances, {min(times) / 1000:.3f} to {max(times) / 1000:.3f} ns, the first at {name} "
              f"({cell}; reference, event, limit, short by in ps: {' '.join(notices[0][1])})")
    if arguments.misses:
        with open(arguments.misses, "w") as stream:
            for name, cell, check in sorted(missed):
                stream.write(f"{check}\t{name}\n")
    total_explained = sum(explained.values())
    total_missed = sum(len(notices) for notices in missed.values())
    verdict = "PASS" if not total_missed else "FAIL"
    print(f"timed_notices: {verdict} {arguments.run}: {total_explained + total_missed} notices, "
          f"{total_explained} explained, {total_missed} not")
    return 0 if not total_missed else 1


if __name__ == "__main__":
    sys.exit(main())
