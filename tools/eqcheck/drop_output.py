"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{port} is no port of the netlist's module")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # A writer may declare the port's net a second time as a wire.
    width = r"(\s+(?:\[[^\]]*\]\s*)?)"
    text = re.sub(r"^\s*wire" + width + re.escape(port) + r"\s*;\n", "", text, flags=re.M)
    text, count = re.subn(r"^(\s*)output" + width + re.escape(port) + r"\s*;",
                          lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def main():
    port, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as netlist:
        netlist.write(drop_output(text, port))


if __name__ == "__main__":
    main()
