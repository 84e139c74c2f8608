#!/usr/bin/env python3
"""Four-state reset check of a netlist or of the RTL"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

JUDGED = ["res_valid", "ahb_hreadyout", "ahb_hresp", "irq"]
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xcheck_tb.sv")


def say(message):
    print(f"xcheck: {message}", flush=True)


def drop_reset(path, port, output):
    """Write a copy in which the flop that drives the port has its reset pin tied off."""
    design = netlist.Netlist(path)
    if port not in design.ports:
        raise ValueError(f"{path} has no port {port}")
    flop = design.source(port)
    if flop is None or not netlist.FLOP.search(flop.cell):
        raise ValueError(f"{port} is not driven by a flop through buffers alone")
    pins = [pin for pin in netlist.RESET_PINS if pin in flop.pins]
    if not pins:
        raise ValueError(f"{flop.name} ({flop.cell}) has no reset pin")
    with open(output, "w") as handle:
        handle.write(design.rewrite([(flop, pins[0], "1'b1")]))
    return flop


def simulate(command, log, timeout):
    """Run the testbench and return the failures, as (output or None, message)."""
    # Run the simulator in a process group of its own, so that a time-out ends its children too.
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                return [(None, f"the simulation did not end within {timeout} s")]
    except OSError as error:
        return [(None, f"the simulator did not start ({error})")]
    with open(log) as handle:
        lines = [line.strip() for line in handle.read().splitlines()]
    results = {}
    unanswered = None
    for line in lines:
        match = re.fullmatch(r"xcheck: (\w+): (\d+) cycles checked, (\d+) unknown", line)
        if match:
            results[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            continue
        match = re.fullmatch(r"xcheck: (\d+) reads without response", line)
        if match:
            unanswered = int(match.group(1))
        elif line.startswith("xcheck: "):
            print(line, flush=True)
    if status != 0 or "xcheck: simulation done" not in lines:
        print("\n".join(lines[-20:]), flush=True)
        return [(None, f"the simulation ended with status {status} before its last line")]

    failures = []
    for name in JUDGED:
        checked, unknown = results.get(name, (0, 0))
        if checked == 0:
            failures.append((name, "FAIL, no cycle was checked"))
        elif unknown:
            failures.append((name, f"FAIL, unknown in {unknown} of {checked} cycles after reset release"))
        else:
            say(f"{name}: known in all {checked} cycles after reset release")
    if unanswered is None:
        failures.append((None, "the testbench did not report its reads"))
    elif unanswered:
        failures.append((None, f"{unanswered} reads got no response"))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="a synthesized or final netlist")
    source.add_argument("--rtl", nargs="+", help="the RTL files, packages first")
    parser.add_argument("--models", nargs="+", default=[], help="simulation models of the macros")
    parser.add_argument("--work", required=True, help="folder for logs and copies")
    parser.add_argument("--simulate", required=True, help="simulator command, followed by the top and files")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    parser.add_argument("--drop-reset", metavar="PORT",
                        help="check a netlist copy in which the flop driving PORT has no reset")
    arguments = parser.parse_args()
    started = time.time()

    design_files = [arguments.netlist] if arguments.netlist else arguments.rtl
    for path in design_files + arguments.models:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is missing")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    # make the bad copy if asked
    if arguments.drop_reset:
        if not arguments.netlist:
            say("FAIL: a reset can be dropped only from a netlist")
            return 1
        copy = os.path.join(arguments.work, f"no_reset_{arguments.drop_reset}.v")
        try:
            flop = drop_reset(arguments.netlist, arguments.drop_reset, copy)
        except (ValueError, netlist.NetlistError) as error:
            say(f"FAIL: {error}")
            return 1
        say(f"wrote {copy}, in which {flop.name} drives {arguments.drop_reset} without its reset")
        design_files = [copy]

    # simulate from the unknown state
    log = os.path.join(arguments.work, "simulation.log")
    command = shlex.split(arguments.simulate) + ["xcheck_tb", TESTBENCH] + design_files + arguments.models
    say(f"simulating {'the RTL' if arguments.rtl else design_files[0]}, log in {log}")
    failures = simulate(command, log, arguments.timeout)

    # report
    say(f"took {time.time() - started:.0f} s")
    for name, message in failures:
        say(f"{name}: {message}" if name else f"FAIL: {message}")
    failed = len({name for name, _ in failures if name})
    if failures and not failed:
        failed = len(JUDGED)
    say(f"{len(JUDGED) - failed} passed, {failed} failed")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
