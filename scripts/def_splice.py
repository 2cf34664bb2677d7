#!/usr/bin/env python3
"""Puts the wiring of the named nets, routed in a scratch session, into a layout whose other nets stay as they are."""

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            start = number
            name = line.split()[1]
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, number + 1)
            start = None
    return entries


def pins_of(lines, span):
    text = " ".join(line.strip() for line in lines[span[0]:span[1]])
    head = text.split(" + ")[0]
    return sorted(head.replace("(", " ( ").split("(")[1:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the changed layout, with the named nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch session's layout")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    base = open(arguments.base).readlines()
    routed = open(arguments.routed).readlines()
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    errors = []
    replacements = []
    for name in names:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in base_entries else escaped
        if key not in base_entries or key not in routed_entries:
            errors.append(f"net {name} is missing from {'the base' if key not in base_entries else 'the routed'} layout")
            continue
        if pins_of(base, base_entries[key]) != pins_of(routed, routed_entries[key]):
            errors.append(f"net {name} has other pins in the routed layout")
            continue
        entry = routed[routed_entries[key][0]:routed_entries[key][1]]
        if not any("+ ROUTED" in line for line in entry):
            errors.append(f"net {name} has no wiring in the routed layout")
            continue
        replacements.append((base_entries[key], entry))
    if errors:
        for error in errors:
            print(f"def_splice: {error}", file=sys.stderr)
        return 1

    output = []
    position = 0
    for (start, end), entry in sorted(replacements):
        output.extend(base[position:start])
        output.extend(entry)
        position = end
    output.extend(base[position:])
    with open(arguments.output, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: wiring of {len(replacements)} nets taken from {arguments.routed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
