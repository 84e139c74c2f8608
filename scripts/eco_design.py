#!/usr/bin/env python3
"""Design description of the patched sources"""

import argparse
import json
import os
import sys

PATH_KEYS = (("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("spec",), ("model",))


def say(message):
    print(f"eco_design: {message}", flush=True)


def moved(path, source):
    """A path of the project as it stands in the copy, where the copy holds it."""
    copied = os.path.normpath(os.path.join(source, path))
    return copied if os.path.exists(copied) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the patched copy of the sources, with its own design.json")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--period", type=float, help="clk_core period in ns for every bench run, for a speed grade")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, "design.json")) as handle:
        design = json.load(handle)

    # RTL files in the flow's order: packages first, then the rest by name
    rtl = os.path.join(arguments.source, "rtl")
    names = sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))
    files = [name for name in names if name.endswith("_pkg.sv")] + [name for name in names if not name.endswith("_pkg.sv")]
    listed = {os.path.basename(path) for path in design["files"]}
    if listed != set(files):
        say(f"FAIL, design.json of the copy lists {sorted(listed ^ set(files))} unlike its rtl folder")
        return 1
    design["files"] = [os.path.join("rtl", name) for name in files]

    for keys in PATH_KEYS:
        owner = design
        for key in keys[:-1]:
            owner = owner.get(key) or {}
        value = owner.get(keys[-1])
        if isinstance(value, list):
            owner[keys[-1]] = [moved(path, arguments.source) for path in value]
        elif isinstance(value, str):
            owner[keys[-1]] = moved(value, arguments.source)

    # run the bench at the grade's period, which sign-off passes to every run as the first clock's
    if arguments.period is not None:
        core = design["clocks"][0]
        if core["port"] != "clk_core":
            say(f"FAIL, the first clock is {core['port']}, not clk_core")
            return 1
        core["period_ns"] = arguments.period
        core["target_ns"] = arguments.period

    missing = [path for keys in PATH_KEYS[:2] for path in design[keys[0]] if not os.path.exists(path)]
    if missing:
        say(f"FAIL, {missing[0]} is missing")
        return 1
    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    say(f"wrote {arguments.output}: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files "
        f"from {arguments.source}, clk_core at {design['clocks'][0]['period_ns']} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
