#!/usr/bin/env python3
# ------------------------------------------------------------------
# frozen_except.py    Removed cells of the ECO for the [frozen] table
# ------------------------------------------------------------------

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the functional stage's reports/functional.txt")
    args = parser.parse_args()

    names = []
    section = None
    for line in open(args.report):
        if line.rstrip().endswith(":") and not line.startswith(" "):
            section = line.strip()[:-1]
            continue
        if section == "removed" and line.strip():
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"frozen_except: cannot read '{line.rstrip()}'")
            names.append(fields[0].replace("\\", ""))
    if not names:
        sys.exit("frozen_except: no removed cell in the report")

    print("# Cells that the netlist change removed, as the functional stage's")
    print("# report lists them (eco/frozen_except.py)")
    print("except = [")
    for start in range(0, len(names), 4):
        print("  " + ", ".join(f'"{name}"' for name in names[start:start + 4]) + ",")
    print("]")


if __name__ == "__main__":
    main()
