#!/usr/bin/env python3
"""Writes the cells that an ECO removed into the except list of its sign-off configuration."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="the ECO's record of added, removed and rerouted")
    parser.add_argument("--config", required=True, help="sign-off configuration, rewritten in place")
    arguments = parser.parse_args()

    removed = []
    with open(arguments.changes) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "removed":
                removed.append(fields[1].replace("\\", ""))
    if not removed:
        raise SystemExit("eco_except: the ECO removed no cell")

    lines = ["except = ["]
    row = "  "
    for name in sorted(removed):
        word = f'"{name}", '
        if len(row) + len(word) > 112:
            lines.append(row.rstrip())
            row = "  "
        row += word
    lines.append(row.rstrip().rstrip(","))
    lines.append("]")

    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(r"^except = \[.*?^\]$", re.S | re.M)
    if not pattern.search(text):
        raise SystemExit(f"eco_except: {arguments.config} has no except list to replace")
    text = pattern.sub(lambda match: "\n".join(lines), text, count=1)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print(f"eco_except: {len(removed)} removed cells listed in {arguments.config}")


if __name__ == "__main__":
    main()
