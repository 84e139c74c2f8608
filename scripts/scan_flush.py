#!/usr/bin/env python3
"""Scan flush of a stitched netlist"""

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 8
MARGIN = 16
RANDOM_CYCLES = 64
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_flush_tb.sv")


def say(message):
    print(f"scan_flush: {message}", flush=True)


def read_report(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\d+) (\S+) (\S+)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            chains.setdefault(int(match.group(1)), []).append(netlist.plain_name(match.group(2)))
    return chains


def trace_chain(design, index):
    """Flops from scan_in[index] to scan_out[index] in shift order, and whether the chain inverts."""
    flops = []
    inverted = False
    net = design.canonical(f"scan_in[{index}]")
    where = f"scan_in[{index}]"
    while True:
        loads = design.reach(net)
        scan_inputs = [(instance, parity) for instance, pin, parity in loads
                       if instance is not None and pin == "SCD" and netlist.SCAN_FLOP.search(instance.cell)]
        scan_outputs = [(pin, parity) for instance, pin, parity in loads
                        if instance is None and pin.startswith("scan_out[")]
        names = [instance.name for instance, _ in scan_inputs] + [pin for pin, _ in scan_outputs]
        if [pin for pin, _ in scan_outputs] == [f"scan_out[{index}]"] and not scan_inputs:
            return flops, inverted ^ scan_outputs[0][1]
        if not names:
            raise ValueError(f"{where} reaches no scan input and not scan_out[{index}], after {len(flops)} flops")
        if len(names) > 1 or scan_outputs:
            raise ValueError(f"{where} reaches {', '.join(names[:3])}, after {len(flops)} flops")

        # step to the next flop
        flop, parity = scan_inputs[0]
        if flop.name in flops:
            raise ValueError(f"{where} loops back to {flop.name}, after {len(flops)} flops")
        flops.append(flop.name)
        inverted ^= parity
        where = flop.name
        net = design.net(flop, "Q")
        if net is None:
            net = design.net(flop, "Q_N")
            inverted = not inverted
        if net is None:
            raise ValueError(f"{flop.name} has no output net, after {len(flops)} flops")


def cut_link(design, chain, output):
    """Write a copy in which the flop in the middle of a chain is skipped, and return its name."""
    position = len(chain) // 2
    before, skipped, after = (design.instances[name] for name in chain[position - 1:position + 2])
    with open(output, "w") as handle:
        handle.write(design.rewrite([(after, "SCD", design.pin_text(before, "Q"))]))
    return skipped.name


def make_vectors(lengths, inversions, path):
    """Write one word a shift cycle: scan_in, the expected scan_out, and the chains judged in that cycle."""
    longest = max(lengths.values())
    pattern_cycles = longest + MARGIN
    streams = {}
    for index in range(CHAINS):
        walking_one = [0] * pattern_cycles
        walking_one[1 + index] = 1
        walking_zero = [1 - bit for bit in walking_one]
        draw = random.Random(index)
        streams[index] = walking_one + walking_zero + [draw.getrandbits(1) for _ in range(RANDOM_CYCLES)]
    cycles = 2 * pattern_cycles + RANDOM_CYCLES + longest + MARGIN
    with open(path, "w") as handle:
        for cycle in range(cycles):
            scan_in = expected = judged = 0
            for index, stream in streams.items():
                scan_in |= (stream[cycle] if cycle < len(stream) else 0) << index
                length = lengths.get(index)
                if length is None or cycle < length:
                    continue
                shifted = cycle - length
                bit = stream[shifted] if shifted < len(stream) else 0
                expected |= (bit ^ inversions.get(index, False)) << index
                judged |= 1 << index
            handle.write(f"{scan_in:02x}{expected:02x}{judged:02x}\n")
    return cycles


def simulate(command, log, timeout, lengths):
    """Run the testbench and return the failures, as (chain or None, message)."""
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
    for line in lines:
        match = re.fullmatch(r"scan_flush: chain (\d+): (\d+) cycles checked, (\d+) wrong", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
        elif line.startswith("scan_flush: chain "):
            print(line, flush=True)
    if status != 0 or "scan_flush: simulation done" not in lines:
        print("\n".join(lines[-20:]), flush=True)
        return [(None, f"the simulation ended with status {status} before its last line")]

    failures = []
    for index, length in sorted(lengths.items()):
        checked, wrong = results.get(index, (0, 0))
        if checked == 0:
            failures.append((index, "FAIL in simulation, no cycle was checked"))
        elif wrong:
            failures.append((index, f"FAIL in simulation, {wrong} of {checked} cycles wrong at scan_out "
                                    f"after {length} shifts"))
        else:
            say(f"chain {index}: the pattern left scan_out after exactly {length} shifts ({checked} cycles checked)")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="the flow's chain report (chain, flop, clock a line)")
    parser.add_argument("--models", nargs="+", default=[], help="simulation models of the macros")
    parser.add_argument("--work", required=True, help="folder for vectors, logs and copies")
    parser.add_argument("--simulate", required=True, help="simulator command, followed by the top and files")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    parser.add_argument("--cut-link", type=int, metavar="CHAIN",
                        help="check a copy in which the flop in the middle of CHAIN is skipped")
    arguments = parser.parse_args()
    started = time.time()
    failures = []

    for path in [arguments.netlist, arguments.chains] + arguments.models:
        if not os.path.isfile(path):
            say(f"FAIL: {path} is missing")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    # read the chain report
    try:
        report = read_report(arguments.chains)
    except ValueError as error:
        say(f"FAIL: {error}")
        return 1
    lengths = {index: len(report[index]) for index in range(CHAINS) if index in report}
    for index in range(CHAINS):
        if index not in lengths:
            failures.append((index, "FAIL, its length is unknown (the report has no such chain)"))
    for index in sorted(set(report) - set(range(CHAINS))):
        failures.append((None, f"the report has a chain {index}, which has no scan port"))
    say(f"report {arguments.chains}: {' '.join(str(lengths.get(index, '?')) for index in range(CHAINS))} flops")

    # read the netlist, and make the bad copy if asked
    say(f"reading {arguments.netlist}")
    netlist_path = arguments.netlist
    try:
        design = netlist.Netlist(netlist_path)
        if arguments.cut_link is not None:
            if lengths.get(arguments.cut_link, 0) < 3:
                raise ValueError(f"chain {arguments.cut_link} is too short to cut")
            netlist_path = os.path.join(arguments.work, f"cut_chain{arguments.cut_link}.v")
            skipped = cut_link(design, report[arguments.cut_link], netlist_path)
            say(f"wrote {netlist_path}, in which chain {arguments.cut_link} skips {skipped}")
            design = netlist.Netlist(netlist_path)
    except (netlist.NetlistError, ValueError, KeyError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    scan_flops = design.scan_flops()
    say(f"{design.module}: {len(design.instances)} cells, {len(scan_flops)} scan flops")

    # trace every chain against the report
    inversions = {}
    on_chains = set()
    for index, length in sorted(lengths.items()):
        try:
            traced, inverted = trace_chain(design, index)
        except ValueError as error:
            failures.append((index, f"FAIL in the netlist, {error}"))
            continue
        inversions[index] = inverted
        on_chains.update(traced)
        if traced != report[index]:
            position = next((at for at, (left, right) in enumerate(zip(traced, report[index])) if left != right),
                            min(len(traced), length))
            failures.append((index, f"FAIL in the netlist, {len(traced)} flops traced against {length} in the "
                                    f"report, first difference at flop {position}"))
            continue
        say(f"chain {index}: {length} flops traced, as in the report{', inverting' if inverted else ''}")
    off_chains = [instance.name for instance in scan_flops if instance.name not in on_chains]
    if off_chains and len(inversions) == CHAINS:
        failures.append((None, f"{len(off_chains)} scan flops are on no chain ({off_chains[0]} first)"))

    # simulate the shift
    if lengths:
        vectors = os.path.join(arguments.work, "vectors.hex")
        cycles = make_vectors(lengths, inversions, vectors)
        log = os.path.join(arguments.work, "simulation.log")
        command = shlex.split(arguments.simulate) + ["scan_flush_tb", TESTBENCH, netlist_path] + \
            arguments.models + [f"+vectors={vectors}", f"+cycles={cycles}"]
        say(f"simulating {cycles} shift cycles, log in {log}")
        failures += simulate(command, log, arguments.timeout, lengths)

    # report
    say(f"took {time.time() - started:.0f} s")
    for index, message in failures:
        say(f"chain {index}: {message}" if index is not None else f"FAIL: {message}")
    failed = len({index for index, _ in failures if index is not None})
    if failures and not failed:
        failed = CHAINS
    say(f"{CHAINS - failed} passed, {failed} failed")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
