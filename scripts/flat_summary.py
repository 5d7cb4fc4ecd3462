#!/usr/bin/env python3
"""One line per flat timing report; fails on a missing, failed or dry run or on negative slack."""

import re
import sys


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return None, f"no report ({error.strerror})"
    if not lines:
        return None, "empty report"
    head = re.match(r"flat timing, (\w+) mode, (\w+) corner \((\w+)\)", lines[0])
    if not head:
        return None, "no title line"
    run = {"mode": head.group(1), "corner": head.group(2), "kind": head.group(3),
           "figures": {}, "failed": [], "verdict": None}
    for line in lines:
        words = line.split()
        if len(words) >= 3 and words[0] == "figure":
            run["figures"][words[1]] = float(words[2])
        elif len(words) >= 3 and words[0] == "check" and words[2] == "FAIL":
            run["failed"].append(" ".join([words[1]] + words[3:]))
        elif words and words[0] == "verdict":
            run["verdict"] = words[1] if len(words) > 1 else ""
    return run, None


def main(paths):
    if not paths:
        print("flat timing: no reports named")
        return 1
    failed = 0
    for path in paths:
        run, problem = read_report(path)
        if run is None:
            print(f"flat FAIL {path}: {problem}")
            failed += 1
            continue
        figures = run["figures"]
        line = f"flat {run['mode']:5} {run['corner']:4} {run['kind']:5}"
        if "wns" in figures:
            line += f" WNS {figures['wns']:7.3f} TNS {figures['tns']:8.3f}"
        if "sram_slack" in figures:
            line += f"  SRAM {figures['sram_slack']:.3f}"
        skews = [f"{name[5:]} {value:.3f}" for name, value in figures.items() if name.startswith("skew_")]
        if skews:
            line += "  skew " + ", ".join(skews)
        problems = list(run["failed"])
        if run["verdict"] is None:
            problems.append("the run did not finish")
        elif run["verdict"] == "DRY":
            problems.append("dry run")
        if "wns" not in figures:
            problems.append("no slack")
        elif figures["wns"] < 0 or figures["tns"] < 0:
            problems.append("negative slack")
        if problems:
            failed += 1
            print(f"{line}  FAIL: {'; '.join(problems)}")
        else:
            print(f"{line}  pass")
    print(f"flat timing: {len(paths)} runs, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
