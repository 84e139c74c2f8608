#!/usr/bin/env python3
"""Dolomite-ACQ model self-check"""

import os
import sys

import numpy

import acq_model as model
import make_cases

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
WINDOW_LIMIT = 12800

passed = 0
failed = 0


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"PASS {name}", flush=True)
    else:
        failed += 1
        print(f"FAIL {name} {detail}", flush=True)


def found_as_planted(result, burst):
    if burst is None:
        return not result.detected
    phase, doppler, _ = burst
    return result.detected and result.phase == phase and result.doppler_bin == doppler % model.DOPPLER


def planted_windows():
    samples, _, tables, setup = model.load_case(os.path.join(CASES, "workload"))
    bursts = make_cases.CASES["workload"]["bursts"]
    windows = [samples[k * model.WINDOW:(k + 1) * model.WINDOW] for k in range(len(bursts))]
    return windows, bursts, tables, setup[1]


def check_arithmetic():
    # Check rounding and the twiddle quadrants
    report("round half up", model.rnd(5, 1) == 3 and model.rnd(-5, 1) == -2 and model.rnd(7, 0) == 7)
    tables = model.Tables(model.nominal_twiddle_words(), [0] * model.WINDOW, [0] * 32)
    expected = {0: (32767, 0), 256: (0, -32767), 512: (-32767, 0), 768: (0, 32767), 128: (23170, -23170)}
    got = {e: model.twiddle(tables, e) for e in expected}
    report("twiddle quadrants", got == expected, str(got))
    report("inverse twiddle", model.twiddle(tables, 128, inverse=True) == (23170, 23170))

    # Check the 16-bit wrap of a negated table value
    wrap_tables = model.Tables([0x8000 << 16] + [0] * 255, [0] * model.WINDOW, [0] * 32)
    report("twiddle negation wraps", model.twiddle(wrap_tables, 0) == (0, -32768))

    # Check one butterfly by hand
    out_a, out_b = model.butterfly((100, -7), (-20, 3), (23170, -23170), 1)
    report("butterfly", out_a == (40, -2) and out_b == (39, -46), f"{out_a} {out_b}")

    # Check the growth monitor bounds at W = 16
    report("growth monitor", [model.growth([(v, 0)], 16) for v in (8191, 8192, -8192, -8193, 16383, 16384, -16385)]
           == [0, 1, 0, 1, 1, 2, 2])

    # See the width assertion fire on a value that does not fit
    try:
        model.check_fits([(0, 1 << 15)], 16, "test")
        report("width assertion fires", False)
    except OverflowError:
        report("width assertion fires", True)


def check_transform(windows, tables):
    # Compare the FFT and the correlation with floating point at every width
    samples = windows[0]
    spectrum = numpy.array([complex(re, im) for re, im in tables.spectrum]) / 32768.0
    reverse = [model.bitrev(p, 10) for p in range(model.WINDOW)]
    for width in range(13, 17):
        d = numpy.array([complex(re, im) for re, im in model.differential_product(samples, width)])
        d *= 2.0 ** (19 - width)
        result = model.process_window(samples, tables, width=width)
        fft = result.stage("fft10")
        shifts = sum(stage.shift for stage in result.stages[:10])
        got = numpy.array([complex(*fft.values[p]) for p in range(model.WINDOW)]) * 2.0 ** (shifts + 19 - width)
        want = numpy.fft.fft(d)[reverse]
        error = numpy.max(numpy.abs(got - want)) / numpy.max(numpy.abs(want))
        report(f"fft against floating point W={width}", error < 2.0 ** (8 - width), f"error {error:.2e}")

        product = numpy.fft.fft(d) * spectrum[numpy.argsort(reverse)]
        want = numpy.fft.ifft(product) * model.WINDOW
        ifft = result.stage("ifft10")
        got = numpy.array([complex(*ifft.values[p]) for p in reverse]) * 2.0 ** (result.exponent + 19 - width)
        error = numpy.max(numpy.abs(got - want)) / numpy.max(numpy.abs(want))
        report(f"correlation against floating point W={width}", error < 2.0 ** (7 - width), f"error {error:.2e}")


def check_windows(windows, bursts, tables, threshold):
    # Find every planted burst at every width
    for width in range(13, 17):
        misses = []
        for index, (samples, burst) in enumerate(zip(windows, bursts)):
            result = model.process_window(samples, tables, threshold, width)
            if not found_as_planted(result, burst):
                misses.append(index)
            if result.cycles > WINDOW_LIMIT:
                misses.append(f"{index} takes {result.cycles}")
            if result.schedule.stalls:
                misses.append(f"{index} stalls {result.schedule.stalls}")
        report(f"workload windows as planted W={width}", not misses, f"windows {misses}")

    # See the same check reject a model with the wrong twiddle sign
    rejected = 0
    for samples, burst in zip(windows, bursts):
        result = model.process_window(samples, tables, threshold, sign_error=True)
        rejected += not found_as_planted(result, burst)
    report("wrong twiddle sign is caught", rejected > 0, f"{rejected} windows rejected")


def check_schedule():
    # Check both window lengths and the absence of stalls
    for detected, cycles in ((False, 11281), (True, 12450)):
        sched = model.schedule(detected)
        report(f"schedule detected={detected}", sched.cycles == cycles and sched.stalls == 0,
               f"cycles {sched.cycles} stalls {sched.stalls}")
    distances = {name: entry[0] for name, entry in model.schedule(True).distances.items()}
    report("shortest read-after-write distance", min(distances.values()) == 55
           and distances["ifft1"] == 55 and distances["doppler2"] == 57, str(distances))

    # See the stall fire when writes come late
    sched = model.schedule(True, write_latency=100)
    report("stall fires on late writes", sched.stalls > 0, f"stalls {sched.stalls}")


def check_cases():
    # Run every committed case through the port model
    for name in sorted(make_cases.CASES):
        directory = os.path.join(CASES, name)
        samples, arrivals, tables, setup = model.load_case(directory)
        records = model.run_case(samples, arrivals, tables, setup)
        delivered = [record for record in records if record.started and not record.dropped]
        words = []
        for record in delivered:
            words += [record.word_a, record.word_b]
        cycles = [record.result.cycles for record in delivered]
        ok = (words == model.read_hex(os.path.join(directory, "results.hex"))
              and cycles == model.read_hex(os.path.join(directory, "cycles.hex"))
              and setup[0] == len(delivered) and setup[6] == max(cycles))
        report(f"case {name} reproduces", ok)

    # Check the overrun and drop outcomes
    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "overrun"))
    records = model.run_stream(samples, arrivals, tables, setup[1], setup[2])
    outcome = [(record.started, record.number) for record in records]
    flags = [model.decode(record.word_a)["overrun"] for record in records if record.started]
    report("overrun discards blocks 1 and 2", outcome == [(True, 0), (False, None), (False, None), (True, 1)]
           and flags == [1, 0], f"{outcome} {flags}")

    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "dropped"))
    records = model.run_case(samples, arrivals, tables, setup)
    dropped = [record.number for record in records if record.dropped]
    flags = [model.decode(record.word_a)["dropped"] for record in records if not record.dropped]
    report("full queue drops result 4", dropped == [4] and flags == [0, 0, 0, 0, 1], f"{dropped} {flags}")

    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "boundary"))
    records = model.run_case(samples, arrivals, tables, setup)
    outcome = []
    busy_until = None
    for record in records:
        outcome.append((record.started, None if busy_until is None else record.handover - busy_until))
        busy_until = record.push if record.started else busy_until
    flags = [model.decode(record.word_a)["overrun"] for record in records if record.started]
    report("handover one cycle after busy starts, in the last busy cycle discards",
           outcome[1:3] == [(True, 1), (False, 0)] and flags == [0, 0, 1], f"{outcome} {flags}")

    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "codechange"))
    records = model.run_case(samples, arrivals, tables, setup)
    flags = [model.decode(record.word_a)["code_changed"] for record in records]
    report("code writes mark the next result only", flags == [1, 1, 0], str(flags))

    # See the noise window's decision flip between THRESHOLD 0x33 and 0x34
    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "threshold"))
    below = model.process_window(samples, tables, 0x33, setup[2])
    above = model.process_window(samples, tables, 0x34, setup[2])
    report("threshold case flips between 0x33 and 0x34", setup[1] == 0x33 and below.detected
           and not above.detected, f"0x33 {below.detected} 0x34 {above.detected}")

    # See a growth monitor reach 2, so that the shift-2 path is exercised
    samples, arrivals, tables, setup = model.load_case(os.path.join(CASES, "growth"))
    result = model.process_window(samples, tables, setup[1], setup[2])
    monitors = [stage.monitor for stage in result.stages]
    shifts = [stage.shift for stage in result.stages]
    report("growth case reaches monitor 2 and shift 2", result.detected and 2 in monitors and 2 in shifts,
           f"monitors {monitors}")


def run_group(name, check, *arguments):
    print(name, flush=True)
    try:
        check(*arguments)
    except Exception as error:
        report(f"{name} ran to the end", False, f"{type(error).__name__}: {error}")


def main():
    run_group("arithmetic", check_arithmetic)
    try:
        windows, bursts, tables, threshold = planted_windows()
    except Exception as error:
        report("workload case readable", False, f"{type(error).__name__}: {error}")
    else:
        run_group("transform", check_transform, windows, tables)
        run_group("windows", check_windows, windows, bursts, tables, threshold)
    run_group("schedule", check_schedule)
    run_group("cases", check_cases)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
