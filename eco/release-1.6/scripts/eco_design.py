#!/usr/bin/env python3
"""Points the design description of a patched copy of the sources at the copy's own files."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the copy, rewritten in place")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    root = arguments.root.rstrip("/")

    def moved(path):
        return f"{root}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +cases={root}/tests/cases" for entry in bench["plusargs"]]

    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
