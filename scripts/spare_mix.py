#!/usr/bin/env python3
"""Census of the control logic's cells in the synthesized netlist, from which the spare cells' mix is set.

The control units' registers are followed back through their combinational fan-in, up to registers, ports and
macros. Each cell met is counted once, by function (drive strength left out) and by group. The specification's
section Spare cells gives the figures that this script printed on the netlist of the frozen RTL.

    python3 scripts/spare_mix.py build/dolomite_acq/synth/dolomite_acq.v
"""

import argparse
import collections
import re
import sys

sys.path.insert(0, "scripts")
import netlist  # noqa: E402

# the units that hold the block's control logic: the AHB side and register file, the schedule, the stall and
# the result path (runs and the specification's section Units)
CONTROL_UNITS = ("u_ahb_slave", "u_bridge", "u_registers", "u_sequencer", "u_hazard", "u_address_gen",
                 "u_peak", "u_result")

# the spare mix's groups, each a set of functions that one spare kind can stand in for
GROUPS = [
    ("inverter", {"inv", "clkinv"}),
    ("buffer", {"buf", "clkbuf", "dlygate4sd3", "bufinv"}),
    ("nand2", {"nand2", "nand2b"}),
    ("nor2", {"nor2", "nor2b"}),
    ("and2", {"and2", "and2b"}),
    ("or2", {"or2", "or2b"}),
    ("xor2/xnor2", {"xor2", "xnor2"}),
    ("aoi21", {"a21oi", "a21o", "a21boi", "a211oi"}),
    ("oai21", {"o21ai", "o21a", "o21bai", "o211ai"}),
    ("mux2", {"mux2", "mux2i"}),
    ("flop with reset", set()),
    ("flop without reset", set()),
]


def group_of(cell):
    function = netlist.function_of(cell)
    if netlist.FLOP.search(cell):
        return "flop with reset" if re.search(r"df[rbs]", function) else "flop without reset"
    for name, functions in GROUPS:
        if function in functions:
            return name
    return "other (" + function + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    args = parser.parse_args()
    design = netlist.Netlist(args.netlist)
    if not design.instances:
        sys.exit(f"spare_mix: FAIL, no cells in {args.netlist}")

    registers = [instance for instance in design.instances.values()
                 if netlist.FLOP.search(instance.cell) and instance.name.split(".")[0] in CONTROL_UNITS]
    if not registers:
        sys.exit("spare_mix: FAIL, no register of the control units found")
    seen = {instance.name for instance in registers}
    pending = []
    for instance in registers:
        for pin, bits in instance.pins.items():
            if pin not in netlist.OUTPUT_PINS and pin != "CLK":
                pending.extend(design.canonical(bit) for bit in bits)
    cells = list(registers)
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for driver, pin in design.drivers.get(net, []):
            if driver is None or driver.name in seen:
                continue
            if netlist.FLOP.search(driver.cell) or not driver.cell.startswith("sky130_fd_sc_hd__"):
                continue
            if netlist.function_of(driver.cell) == "conb":
                continue
            seen.add(driver.name)
            cells.append(driver)
            for in_pin, bits in driver.pins.items():
                if in_pin not in netlist.OUTPUT_PINS:
                    pending.extend(design.canonical(bit) for bit in bits)

    groups = collections.Counter(group_of(instance.cell) for instance in cells)
    total = sum(groups.values())
    print(f"spare_mix: {len(registers)} registers of {', '.join(CONTROL_UNITS)} and {total - len(registers)} "
          f"cells of their fan-in, {total} in all")
    for name, _ in GROUPS:
        print(f"  {name:20s} {groups[name]:6d}  {100.0 * groups[name] / total:5.1f}%")
    others = sorted(((count, name) for name, count in groups.items() if name.startswith("other")), reverse=True)
    rest = sum(count for count, name in others)
    print(f"  {'other':20s} {rest:6d}  {100.0 * rest / total:5.1f}%  "
          + ", ".join(f"{name[7:-1]} {count}" for count, name in others[:12]))


if __name__ == "__main__":
    main()
