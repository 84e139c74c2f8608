#!/usr/bin/env python3
"""Dolomite-ACQ test cases"""

import argparse
import math
import os
import random
import sys

import numpy

import acq_model as model

CODE_SEED = 20481
AMPLITUDE = 40
NOISE_SIGMA = 20
SUSTAINED_INTERVAL = 15
GROWTH_SPREAD = 8

# Noise-only windows must stay this far below THRESHOLD to count as clearly undetected
NOISE_MARGIN = 0.85
SIGNAL_MARGIN = 2.0


# Signal generation

def code_bits(seed=CODE_SEED):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(model.WINDOW)]


def spectrum_words(bits):
    chips = numpy.array([1 - 2 * bit for bit in bits], dtype=float)
    encoded = chips * numpy.roll(chips, 1)
    spectrum = numpy.fft.fft(encoded)

    # Scale the largest component to full scale
    scale = 32767.0 / max(numpy.max(numpy.abs(spectrum.real)), numpy.max(numpy.abs(spectrum.imag)))
    words = []
    for p in range(model.WINDOW):
        value = numpy.conj(spectrum[model.bitrev(p, 10)]) * scale
        real = int(math.floor(value.real + 0.5))
        imag = int(math.floor(value.imag + 0.5))
        words.append(((imag & 0xFFFF) << 16) | (real & 0xFFFF))
    return words


def gaussian(generator):
    # Box-Muller on random() keeps the stream identical across Python versions
    radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
    return radius * math.cos(2.0 * math.pi * generator.random())


def saturate(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def make_window(bits, generator, burst):
    """Return 1,024 samples; burst is (code phase, Doppler bin, carrier phase) or None for noise."""
    samples = []
    for n in range(model.WINDOW):
        re = NOISE_SIGMA * gaussian(generator)
        im = NOISE_SIGMA * gaussian(generator)
        if burst is not None:
            phase, doppler, carrier = burst
            chip = 1 - 2 * bits[(n - phase) % model.WINDOW]
            angle = 2.0 * math.pi * doppler * n / model.WINDOW + carrier
            re += AMPLITUDE * chip * math.cos(angle)
            im += AMPLITUDE * chip * math.sin(angle)
        samples.append((saturate(re), saturate(im)))
    return samples


def growth_window(seed):
    """Return a window whose Doppler FFT drives a stage's growth monitor to 2.

    With every chip at +1, groups of four equal samples give partial sums of (508, 508) at sum
    indices 2 and -(508, 508) at 10 (mod 16). Doppler stages 1 to 4 add sixteen of them coherently
    to (8128, 8128) and -(8128, 8128) without a shift, and stage 5 turns their difference by the
    45 degree twiddle onto the real axis at about 23,000, beyond 2^(W-2). Small random samples in the
    other groups give the shift-2 stage varied values in both banks. The seed is one for which an
    error in the last bit of a shift-2 result reaches the Doppler peak in word B."""
    generator = random.Random(seed)
    samples = []
    for n in range(model.WINDOW):
        group = (n // 4) % 16
        if group == 2:
            samples.append((127, 127))
        elif group == 10:
            samples.append((-127, -127))
        else:
            samples.append((generator.randint(-GROWTH_SPREAD, GROWTH_SPREAD),
                            generator.randint(-GROWTH_SPREAD, GROWTH_SPREAD)))
    return samples


def window_passes(samples, tables, burst, threshold):
    """Return True if a burst is found where planted, or noise stays well below the threshold, at every width."""
    for width in range(13, 17):
        result = model.process_window(samples, tables, threshold, width)
        ratio = result.peak * 16384 / (threshold * result.total)
        if burst is None:
            if result.detected or ratio > NOISE_MARGIN:
                return False
            continue
        phase, doppler, _ = burst
        if not result.detected or ratio < SIGNAL_MARGIN:
            return False
        if result.phase != phase or result.doppler_bin != doppler % model.DOPPLER:
            return False
    return True


# Case definitions

CASES = {
    "workload": {
        "seed": 101,
        "bursts": [(300, 12, 0.3), (37, -45, 1.9), None, (1000, 90, 4.0), (512, -101, 2.6), (5, 3, 5.5)],
    },
    "nodetect": {
        "seed": 202,
        "bursts": [None],
    },
    "overrun": {
        "seed": 303,
        "bursts": [(700, 20, 0.8), (64, -70, 2.2), (900, 33, 3.1), (123, -8, 4.7)],
        "back_to_back": 3 * model.WINDOW,
    },
    "dropped": {
        "seed": 404,
        "bursts": [(11, 1, 0.1), (222, -2, 1.2), None, (444, 50, 3.3), (555, -60, 4.4), (666, 7, 5.0)],
        "ready_sample": 6 * model.WINDOW - 1,
    },
    "boundary": {
        "seed": 606,
        "bursts": [(250, 40, 0.2), None, (260, -40, 1.4), (270, 100, 2.5)],
        "back_to_back": 4 * model.WINDOW,
        "handover_after_busy": {1: 1, 2: 0},
    },
    "growth": {
        "pattern": "growth",
        "seed": 700,
        "threshold": 0,
        "chips": "plus",
    },
    "threshold": {
        "pattern": "copy",
        "source": ("workload", 2),
        "threshold": 0x33,
    },
    "codechange": {
        "seed": 505,
        "bursts": [(800, -30, 0.6), (801, 30, 2.9), (802, -3, 4.1)],
        "code_write_after": 0,
    },
}


def place_handovers(samples, definition, tables, threshold, width):
    """Return (sample, idle cycles) gaps that hand a block over a set number of cycles after the
    engine's last busy cycle."""
    gaps = []
    back_to_back = definition.get("back_to_back", 0)
    for block, distance in sorted(definition.get("handover_after_busy", {}).items()):
        arrivals = model.arrival_cycles(len(samples), back_to_back, SUSTAINED_INTERVAL, gaps=gaps)
        records = model.run_stream(samples[:block * model.WINDOW], arrivals[:block * model.WINDOW],
                                   tables, threshold, width)
        busy_until = max(record.push for record in records if record.started)
        handover = arrivals[(block + 1) * model.WINDOW - 1] + model.HANDOVER_DELAY
        gaps.append((block * model.WINDOW, busy_until + distance - handover))
    return gaps


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def draw_samples(name, definition, tables, bits, threshold):
    generator = random.Random(definition["seed"])
    samples = []
    for burst in definition["bursts"]:
        # Draw noise again until the window is clearly undetected, since noise alone
        # crosses the default threshold in a few percent of windows
        for _ in range(20):
            window = make_window(bits, generator, burst)
            if window_passes(window, tables, burst, threshold):
                break
            if burst is not None:
                raise RuntimeError(f"case {name}: burst {burst} not clearly detected")
        else:
            raise RuntimeError(f"case {name}: no clear noise window in 20 draws")
        samples += window
    return samples


def make_case(name, definition, tables, bits, threshold, width, root):
    case_threshold = definition.get("threshold", threshold)
    if definition.get("chips") == "plus":
        tables = model.Tables(tables.twiddle_words, tables.spectrum_words, [0] * 32)
    if definition.get("pattern") == "growth":
        print(f"case {name}: 1 window", flush=True)
        samples = growth_window(definition["seed"])
    elif definition.get("pattern") == "copy":
        source, window = definition["source"]
        print(f"case {name}: window {window} of {source} at THRESHOLD {case_threshold:#04x}", flush=True)
        samples = draw_samples(source, CASES[source], tables, bits, threshold)
        samples = samples[window * model.WINDOW:(window + 1) * model.WINDOW]
    else:
        print(f"case {name}: {len(definition['bursts'])} windows", flush=True)
        samples = draw_samples(name, definition, tables, bits, threshold)
    threshold = case_threshold

    # Run the port model
    back_to_back = definition.get("back_to_back", 0)
    ready_sample = definition.get("ready_sample", 0)
    code_write_after = definition.get("code_write_after", model.NO_CODE_WRITE)
    gaps = place_handovers(samples, definition, tables, threshold, width)
    setup = [0, threshold, width, len(samples), back_to_back, SUSTAINED_INTERVAL, 0, ready_sample,
             code_write_after, len(gaps)]
    for sample, idle in gaps:
        setup += [sample, idle]
    arrivals = model.arrival_cycles(len(samples), back_to_back, SUSTAINED_INTERVAL, gaps=gaps)
    records = model.run_case(samples, arrivals, tables, setup)

    results = []
    cycles = []
    valid = []
    for record in records:
        if not record.started:
            print(f"  block {record.block}: discarded (overrun)")
            continue
        if record.dropped:
            print(f"  block {record.block}: window {record.number} dropped (queue full)")
            continue
        results += [record.word_a, record.word_b]
        cycles.append(record.result.cycles)
        valid += [record.valid_a - arrivals[0], record.valid_b - arrivals[0]]
        print(f"  block {record.block}: window {record.number} N {record.result.cycles} "
              f"A {record.word_a:016x} B {record.word_b:016x}")

    # Write the files
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    setup[0] = len(cycles)
    setup[6] = max(cycles)
    write_lines(os.path.join(directory, "setup.hex"), setup, 8)
    write_lines(os.path.join(directory, "samples.hex"),
                [((q & 0xFF) << 8) | (i & 0xFF) for i, q in samples], 4)
    write_lines(os.path.join(directory, "chips.hex"), tables.chip_words, 8)
    write_lines(os.path.join(directory, "twiddle.hex"), tables.twiddle_words, 8)
    write_lines(os.path.join(directory, "spectrum.hex"), tables.spectrum_words, 8)
    write_lines(os.path.join(directory, "results.hex"), results, 16)
    write_lines(os.path.join(directory, "cycles.hex"), cycles, 8)
    write_lines(os.path.join(directory, "valid.hex"), valid, 8)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--width", type=int, default=model.DEFAULT_WIDTH)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=model.DEFAULT_THRESHOLD)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    bits = code_bits()
    tables = model.Tables(model.nominal_twiddle_words(), spectrum_words(bits),
                          model.chip_words_from_bits(bits))
    for name in arguments.cases:
        make_case(name, CASES[name], tables, bits, arguments.threshold, arguments.width,
                  arguments.output)
    print(f"wrote {len(arguments.cases)} cases to {os.path.normpath(arguments.output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
