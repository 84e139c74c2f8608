#!/usr/bin/env python3
"""SRAM Liberty view checks."""

import argparse
import copy
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPOSITORY = HERE.parents[2]
GENERATOR = REPOSITORY / "scripts/memchar/liberty.py"
TOPS = {"sky130_sram_2kbyte_1rw1r_32x512_8": "macro_paths_512", "sky130_sram_1kbyte_1rw1r_32x256_8": "macro_paths_256"}

# Each report section of macro_paths.tcl and the lines that it must contain.
SECTIONS = {
    "read data setup": ["Startpoint: u_sram (falling edge-triggered", "u_sram/dout0[0]", "Path Type: max"],
    "read data hold": ["Startpoint: u_sram (rising edge-triggered", "u_sram/dout0[0]", "Path Type: min"],
    "address setup": ["Endpoint: u_sram (rising edge-triggered", "u_sram/addr0[0]", "library setup time"],
    "address hold": ["Endpoint: u_sram (rising edge-triggered", "u_sram/addr0[0]", "library hold time"],
    "clock pulse checks": ["Pin: u_sram/clk0", "required pulse width (low)", "min period"],
    "clock high pulse check": ["Pin: u_sram/clk0", "required pulse width (high)"],
}

parser = argparse.ArgumentParser()
parser.add_argument("--tables", type=Path, default=REPOSITORY / "views/tables")
parser.add_argument("--views", type=Path, default=REPOSITORY / "views/liberty")
arguments = parser.parse_args()
tables = arguments.tables.resolve()
views = arguments.views.resolve()

passed = failed = 0


def result(good, text, output=""):
    global passed, failed
    if good:
        passed += 1
        print(f"check_views: ok {text}")
    else:
        failed += 1
        print(f"check_views: FAIL {text}")
        for line in output.strip().splitlines()[-15:]:
            print(f"    {line}")


def run(command, **options):
    done = subprocess.run(command, capture_output=True, text=True, **options)
    return done.returncode, done.stdout + done.stderr


def sta(script, environment=None):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        if shutil.which("sta"):
            return run(["sta", "-no_init", "-no_splash", "-exit", handle.name], env=environment)
        return run(["openroad", "-no_init", "-no_splash", "-exit", handle.name], env=environment)
    finally:
        os.unlink(handle.name)


def generator(*options):
    return run([sys.executable, str(GENERATOR), *options], cwd=REPOSITORY)


def locate(data, path):
    keys = [int(key) if key.isdigit() and isinstance(data, list) else key for key in path.split(".")]
    node = data
    for key in keys[:-1]:
        node = node[int(key) if isinstance(node, list) else key]
    last = keys[-1]
    return node, int(last) if isinstance(node, list) else last


def apply(fault, folder):
    target = folder / fault["table"]
    if fault.get("remove"):
        target.unlink()
        return
    data = json.loads(target.read_text())
    node, key = locate(data, fault["path"])
    if "swap" in fault:
        first, second = fault["swap"]
        node[key][first], node[key][second] = node[key][second], node[key][first]
    elif fault.get("transpose"):
        node[key] = [list(column) for column in zip(*node[key])]
    elif fault.get("drop_last"):
        node[key] = node[key][:-1]
    elif fault.get("negate"):
        node[key] = -node[key]
    elif fault.get("nonfinite"):
        node[key] = float("nan")
    elif fault.get("delete"):
        del node[key]
    elif fault.get("null"):
        node[key] = None
    elif "copy" in fault:
        source, source_key = locate(data, fault["copy"])
        node[key] = copy.deepcopy(source[source_key])
    target.write_text(json.dumps(data, indent=1))


# The committed views are compared with the generator's output by sign-off's rebuilt check, and read by
# OpenSTA and Yosys in its liberty check; here each view times one macro between two flops.
if not tables.is_dir():
    print(f"check_views: FAIL no tables in {tables}")
    print("0 passed, 1 failed")
    sys.exit(1)
names = sorted(views.glob("*.lib"))
if not names:
    result(False, f"views in {views}", "no Liberty view found")
for view in names:
    macro, corner = view.stem.split("__")

    # time one macro between two flops
    environment = dict(os.environ, VIEW=str(view), CORNER=corner, TOP=TOPS[macro])
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    code, output = sta(f"source {HERE / 'macro_paths.tcl'}\n", environment)
    if code or re.search(r"warning|error", output, re.I):
        result(False, f"{view.name} macro paths run", output)
        continue
    parts = re.split(r"^macro_paths: (.+)$", output, flags=re.M)
    reports = dict(zip(parts[1::2], parts[2::2]))
    for section, needed in SECTIONS.items():
        text = reports.get(section, "")
        missing = [line for line in needed if line not in text]
        result(not missing, f"{view.name} {section}", f"missing: {missing}\n{text}")

# break one table at a time and expect the check to name the fault
faults = json.loads((HERE / "faults.json").read_text())
for fault in faults:
    with tempfile.TemporaryDirectory(prefix="memchar_fault_") as scratch:
        folder = Path(scratch) / "tables"
        shutil.copytree(tables, folder)
        apply(fault, folder)
        code, output = generator("--tables", str(folder), "--out", str(Path(scratch) / "liberty"))
    result(code != 0 and fault["expect"] in output, f"generator rejects {fault['fault']}", output)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
