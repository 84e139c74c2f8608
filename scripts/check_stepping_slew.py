"""Check the transitions on a metal stepping's changed nets against the constraints' limit.

Reads the list that flow/stepping_slew.tcl writes (net, pin, transition in ns, a line each) and fails on a pin
over the limit, on a line that it can't read, and on an empty list.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slews", help="net pin transition_ns, one pin a line")
    parser.add_argument("--limit", required=True, help="the constraints' max transition, ns")
    arguments = parser.parse_args()
    try:
        limit = float(arguments.limit)
    except ValueError:
        print(f"check-stepping-slew: FAIL, no limit ({arguments.limit!r})")
        return 1
    pins = []
    with open(arguments.slews) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                if len(fields) != 3:
                    raise ValueError
                pins.append((float(fields[2]), fields[1], fields[0]))
            except ValueError:
                print(f"check-stepping-slew: FAIL, {arguments.slews}:{number}: unparsed line: {text}")
                return 1
    if not pins:
        print(f"check-stepping-slew: FAIL, {arguments.slews} lists no pin")
        return 1
    over = sorted((pin for pin in pins if pin[0] > limit), reverse=True)
    nets = {net for _, _, net in pins}
    for slew, pin, net in over:
        print(f"check-stepping-slew: {pin} on {net}: {slew:.3f} ns over {limit:.3f} ns")
    worst = max(pins)
    if over:
        print(f"check-stepping-slew: FAIL, {len(over)} of {len(pins)} pins on {len(nets)} changed nets over "
              f"{limit:.3f} ns, worst {worst[0]:.3f} ns at {worst[1]}")
        return 1
    print(f"check-stepping-slew: PASS, {len(pins)} pins on {len(nets)} changed nets within {limit:.3f} ns, "
          f"worst {worst[0]:.3f} ns at {worst[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
