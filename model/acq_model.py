#!/usr/bin/env python3
"""Dolomite-ACQ reference model"""

import argparse
import math
import os
import sys

WINDOW = 1024
HALF = 512
DOPPLER = 256
FFT_STAGES = 10
DOPPLER_STAGES = 8
WRITE_LATENCY = 7
PEAK_LATENCY = 7
QUEUE_WORDS = 8
DEFAULT_WIDTH = 16
DEFAULT_THRESHOLD = 0x40

# Engine cycles of the nominal schedule
FFT_FIRST_ISSUE = 3
PRODUCT_FIRST_ISSUE = 5123
IFFT_FIRST_ISSUE = 6147
DOPPLER1_FIRST_ISSUE = 11285
DOPPLER2_FIRST_ISSUE = 11540
NOMINAL_DECISION = 11280

# Case settings
NO_CODE_WRITE = 0xFFFFFFFF
CODE_WRITE_DELAY = 100

# Port cycles from the last sample of a window
HANDOVER_DELAY = 3
START_DELAY = 4


# Integer helpers

def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def parity(value):
    return bin(value).count("1") & 1


def wrap16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def check_fits(values, width, where):
    for index, (re, im) in enumerate(values):
        if not (fits(re, width) and fits(im, width)):
            raise OverflowError(f"{where}: position {index} = ({re}, {im}) exceeds {width} bits")


def growth(values, width):
    outer = 1 << (width - 2)
    inner = 1 << (width - 3)
    monitor = 0
    for re, im in values:
        for component in (re, im):
            if component < -outer or component > outer - 1:
                return 2
            if component < -inner or component > inner - 1:
                monitor = 1
    return monitor


# Tables written by software

class Tables:
    """Twiddle table, code spectrum and code chips as the engine reads them."""

    def __init__(self, twiddle_words, spectrum_words, chip_words):
        if len(twiddle_words) != 256 or len(spectrum_words) != WINDOW or len(chip_words) != 32:
            raise ValueError("table sizes must be 256 twiddle, 1024 spectrum and 32 chip words")
        self.cosine = [signed(word, 16) for word in twiddle_words]
        self.sine = [signed(word >> 16, 16) for word in twiddle_words]
        self.spectrum = [(signed(word, 16), signed(word >> 16, 16)) for word in spectrum_words]
        self.chips = [(chip_words[n >> 5] >> (n & 31)) & 1 for n in range(WINDOW)]
        self.twiddle_words = list(twiddle_words)
        self.spectrum_words = list(spectrum_words)
        self.chip_words = list(chip_words)


def nominal_twiddle_words():
    words = []
    for k in range(256):
        angle = 2.0 * math.pi * k / WINDOW
        cosine = int(math.floor(32767.0 * math.cos(angle) + 0.5))
        sine = int(math.floor(32767.0 * math.sin(angle) + 0.5))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def chip_words_from_bits(bits):
    words = [0] * 32
    for n, bit in enumerate(bits):
        words[n >> 5] |= (bit & 1) << (n & 31)
    return words


def twiddle(tables, exponent, inverse=False, sign_error=False):
    quarter = (exponent >> 8) & 3
    k = exponent & 255
    cosine = tables.cosine[k]
    sine = tables.sine[k]
    if quarter == 0:
        wr, wi = cosine, wrap16(-sine)
    elif quarter == 1:
        wr, wi = wrap16(-sine), wrap16(-cosine)
    elif quarter == 2:
        wr, wi = wrap16(-cosine), sine
    else:
        wr, wi = sine, cosine
    if inverse != sign_error:
        wi = wrap16(-wi)
    return wr, wi


# Datapath

def butterfly(a, b, w, shift):
    a_re, a_im = a
    b_re, b_im = b
    wr, wi = w
    out_a = (rnd(a_re + b_re, shift), rnd(a_im + b_im, shift))
    d_re = a_re - b_re
    d_im = a_im - b_im
    out_b = (rnd(d_re * wr - d_im * wi, 15 + shift), rnd(d_re * wi + d_im * wr, 15 + shift))
    return out_a, out_b


def stage_butterflies(size, stage):
    span = (size >> 1) >> (stage - 1)
    scale = WINDOW // size
    for j in range(size >> 1):
        group, offset = divmod(j, span)
        a = 2 * group * span + offset
        yield j, a, a + span, (offset << (stage - 1)) * scale


def differential_product(samples, width):
    shift = 19 - width
    result = []
    for n in range(WINDOW):
        x_re, x_im = samples[n]
        p_re, p_im = samples[n - 1]
        full_re = x_re * p_re + x_im * p_im
        full_im = x_im * p_re - x_re * p_im
        result.append((asr(full_re, shift), asr(full_im, shift)))
    return result


class Stage:
    """Values that one stage or pass writes, in position order and in write order."""

    def __init__(self, name, size, pair, shift, values, order):
        self.name = name
        self.size = size
        self.pair = pair
        self.shift = shift
        self.values = values
        self.order = order
        self.monitor = None

    def bank_images(self):
        """Return the four work banks as lists of 512 words (None where this stage wrote nothing)."""
        banks = [[None] * HALF for _ in range(4)]
        bits = 10 if self.size == WINDOW else 8
        for position, (re, im) in enumerate(self.values):
            bank, index = physical(position, bits, self.pair)
            banks[bank][index] = ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        return banks


def physical(position, bits, pair):
    bank = 2 * pair + parity(position & ((1 << bits) - 1))
    index = position & (HALF - 1) if bits == 10 else position & 0xFF
    return bank, index


def run_fft_stage(name, data, size, stage, shift, pair, tables, width, inverse, sign_error):
    values = [None] * size
    order = []
    for _, a, b, exponent in stage_butterflies(size, stage):
        w = twiddle(tables, exponent, inverse, sign_error)
        out_a, out_b = butterfly(data[a], data[b], w, shift)
        values[a] = out_a
        values[b] = out_b
        order.append(a)
        order.append(b)
    check_fits(values, width, name)
    result = Stage(name, size, pair, shift, values, order)
    result.monitor = growth(values, width)
    return result


def run_product(data, shift, tables, width):
    values = [None] * WINDOW
    order = []
    for p in range(WINDOW):
        x_re, x_im = data[p]
        s_re, s_im = tables.spectrum[p]
        target = bitrev(p, 10)
        values[target] = (rnd(x_re * s_re - x_im * s_im, 15 + shift),
                          rnd(x_re * s_im + x_im * s_re, 15 + shift))
        order.append(target)
    check_fits(values, width, "product")
    result = Stage("product", WINDOW, 0, shift, values, order)
    result.monitor = growth(values, width)
    return result


def find_peak(stage):
    peak = -1
    where = 0
    total = 0
    for position in stage.order:
        re, im = stage.values[position]
        magnitude = abs(re) + abs(im)
        total += magnitude
        if magnitude > peak:
            peak = magnitude
            where = position
    return peak, where, total


def despread(samples, chips, phase):
    sums = []
    for m in range(DOPPLER):
        s_re = 0
        s_im = 0
        for i in range(4):
            n = 4 * m + i
            sign = -1 if chips[(n - phase) % WINDOW] else 1
            s_re += sign * samples[n][0]
            s_im += sign * samples[n][1]
        sums.append((s_re, s_im))
    return sums


class WindowResult:
    """Fields of one result and the stage dumps that led to it."""

    def __init__(self):
        self.stages = []
        self.detected = False
        self.exponent = 0
        self.phase = 0
        self.peak = 0
        self.mean = 0
        self.total = 0
        self.doppler_bin = 0
        self.doppler_exponent = 0
        self.doppler_peak = 0
        self.doppler_mean = 0
        self.schedule = None

    @property
    def cycles(self):
        return self.schedule.cycles

    def word_a(self, window, code_changed=0, overrun=0, dropped=0):
        return ((1 << 62) | ((window & 0xFF) << 54) | (int(self.detected) << 53)
                | (code_changed << 52) | (overrun << 51) | (dropped << 50)
                | (self.exponent << 44) | (self.phase << 34) | (self.peak << 17) | self.mean)

    def word_b(self, window):
        return ((2 << 62) | ((window & 0xFF) << 54) | (self.doppler_bin << 46)
                | (self.doppler_exponent << 40) | (self.doppler_peak << 23) | self.doppler_mean)

    def stage(self, name):
        for item in self.stages:
            if item.name == name:
                return item
        raise KeyError(name)


def process_window(samples, tables, threshold=DEFAULT_THRESHOLD, width=DEFAULT_WIDTH,
                   sign_error=False, write_latency=WRITE_LATENCY):
    """Run one window of 1,024 (I, Q) samples through the engine."""
    if not 13 <= width <= 16:
        raise ValueError("BUTTERFLY_WIDTH must be 13 to 16")
    if len(samples) != WINDOW:
        raise ValueError("a window holds 1024 samples")
    result = WindowResult()

    # Differential product and FFT
    data = differential_product(samples, width)
    check_fits(data, width, "differential product")
    shift = 0
    exponent = 0
    for stage in range(1, FFT_STAGES + 1):
        written = run_fft_stage(f"fft{stage}", data, WINDOW, stage, shift, (stage + 1) % 2,
                                tables, width, False, sign_error)
        result.stages.append(written)
        exponent += shift
        shift = written.monitor
        data = written.values

    # Product with the code spectrum
    written = run_product(data, shift, tables, width)
    result.stages.append(written)
    exponent += shift
    shift = written.monitor
    data = written.values

    # IFFT
    for stage in range(1, FFT_STAGES + 1):
        written = run_fft_stage(f"ifft{stage}", data, WINDOW, stage, shift, stage % 2,
                                tables, width, True, sign_error)
        result.stages.append(written)
        exponent += shift
        shift = written.monitor
        data = written.values

    # Correlation peak and threshold test
    peak, where, total = find_peak(result.stages[-1])
    result.exponent = exponent
    result.peak = peak
    result.total = total
    result.phase = bitrev(where, 10)
    result.mean = total >> 10
    result.detected = peak * (1 << 14) > threshold * total

    # Despread and Doppler FFT
    if result.detected:
        data = despread(samples, tables.chips, result.phase)
        check_fits(data, width, "despread")
        shift = 0
        exponent = 0
        for stage in range(1, DOPPLER_STAGES + 1):
            written = run_fft_stage(f"doppler{stage}", data, DOPPLER, stage, shift, stage % 2,
                                    tables, width, False, sign_error)
            result.stages.append(written)
            exponent += shift
            shift = written.monitor
            data = written.values
        peak, where, total = find_peak(result.stages[-1])
        result.doppler_bin = bitrev(where, 8)
        result.doppler_exponent = exponent
        result.doppler_peak = peak
        result.doppler_mean = total >> 8

    result.schedule = schedule(result.detected, write_latency)
    return result


# Engine schedule

class Schedule:
    """Issue and write cycles of one window, stalls and read-after-write distances."""

    def __init__(self):
        self.cycles = 0
        self.stalls = 0
        self.decision = 0
        self.doppler_decision = None
        self.distances = {}
        self.phases = []
        self.trace = []


def schedule_events(detected):
    """Yield (nominal issue, stage, index, reads, writes, producer of the reads, twiddle exponent)."""
    # FFT stage 1 reads the sample buffer
    for j, a, b, exponent in stage_butterflies(WINDOW, 1):
        writes = [physical(a, 10, 0), physical(b, 10, 0)]
        yield FFT_FIRST_ISSUE + j, "fft1", j, [], writes, None, exponent
    for stage in range(2, FFT_STAGES + 1):
        source = stage % 2
        for j, a, b, exponent in stage_butterflies(WINDOW, stage):
            reads = [physical(a, 10, source), physical(b, 10, source)]
            writes = [physical(a, 10, 1 - source), physical(b, 10, 1 - source)]
            yield (FFT_FIRST_ISSUE + HALF * (stage - 1) + j, f"fft{stage}", j, reads, writes,
                   f"fft{stage - 1}", exponent)

    # Product pass
    for p in range(WINDOW):
        yield (PRODUCT_FIRST_ISSUE + p, "product", p, [physical(p, 10, 1)],
               [physical(bitrev(p, 10), 10, 0)], "fft10", None)

    # IFFT
    for stage in range(1, FFT_STAGES + 1):
        source = (stage + 1) % 2
        producer = "product" if stage == 1 else f"ifft{stage - 1}"
        for j, a, b, exponent in stage_butterflies(WINDOW, stage):
            reads = [physical(a, 10, source), physical(b, 10, source)]
            writes = [physical(a, 10, 1 - source), physical(b, 10, 1 - source)]
            yield (IFFT_FIRST_ISSUE + HALF * (stage - 1) + j, f"ifft{stage}", j, reads, writes,
                   producer, exponent)
    if not detected:
        return

    # Despread and Doppler stage 1
    for j, a, b, exponent in stage_butterflies(DOPPLER, 1):
        writes = [physical(a, 8, 1), physical(b, 8, 1)]
        yield DOPPLER1_FIRST_ISSUE + 2 * j, "doppler1", j, [], writes, None, exponent
    for stage in range(2, DOPPLER_STAGES + 1):
        source = (stage - 1) % 2
        for j, a, b, exponent in stage_butterflies(DOPPLER, stage):
            reads = [physical(a, 8, source), physical(b, 8, source)]
            writes = [physical(a, 8, 1 - source), physical(b, 8, 1 - source)]
            yield (DOPPLER2_FIRST_ISSUE + (DOPPLER >> 1) * (stage - 2) + j, f"doppler{stage}", j,
                   reads, writes, f"doppler{stage - 1}", exponent)


def schedule(detected, write_latency=WRITE_LATENCY, keep_trace=False):
    """Simulate issue and write cycles with the hazard stall and return the Schedule."""
    result = Schedule()
    last_write = {}
    port_use = {}
    offset = 0
    previous = -1
    phase_start = {}
    last_issue = {}
    last_write_cycle = 0

    for nominal, name, index, reads, writes, producer, exponent in schedule_events(detected):
        # Start the despread from the correlation decision
        if name == "doppler1" and index == 0:
            offset = result.decision - NOMINAL_DECISION
        issue = nominal + offset
        if issue <= previous:
            raise AssertionError(f"{name} {index}: issue order broken at cycle {issue}")

        # Stall while a read matches a write in flight
        while any(last_write.get(address, (-1, None))[0] >= issue for address in reads):
            offset += 1
            issue += 1
            result.stalls += 1

        # Record read-after-write distance and check the producer
        for address in reads:
            written_at, written_by = last_write[address]
            if written_by != producer:
                raise AssertionError(f"{name} {index}: bank {address} holds {written_by}, expected {producer}")
            distance = issue - written_at
            best = result.distances.get(name)
            if best is None or distance < best[0]:
                result.distances[name] = (distance, producer, index, address, written_at, issue)

        # Check bank ports: reads on port 1, writes on port 0
        write_cycle = issue + write_latency
        for address in reads:
            key = (issue, address[0], 1)
            if key in port_use:
                raise AssertionError(f"{name} {index}: read port of bank {address[0]} busy at {issue}")
            port_use[key] = name
        if len(reads) == 2 and reads[0][0] == reads[1][0]:
            raise AssertionError(f"{name} {index}: both reads in bank {reads[0][0]}")
        for address in writes:
            key = (write_cycle, address[0], 0)
            if key in port_use:
                raise AssertionError(f"{name} {index}: write port of bank {address[0]} busy at {write_cycle}")
            port_use[key] = name
            last_write[address] = (write_cycle, name)

        if name not in phase_start:
            phase_start[name] = issue
        last_issue[name] = issue
        last_write_cycle = max(last_write_cycle, write_cycle)
        previous = issue
        if keep_trace:
            result.trace.append((issue, name, index, reads, writes, write_cycle, exponent))

        # Decide on the correlation once the last IFFT write is in
        if name == "ifft10" and index == HALF - 1:
            result.decision = last_write_cycle + PEAK_LATENCY
        if name == "doppler8" and index == (DOPPLER >> 1) - 1:
            result.doppler_decision = last_write_cycle + PEAK_LATENCY

    result.phases = [(name, phase_start[name], last_issue[name]) for name in phase_start]
    if detected:
        result.cycles = result.doppler_decision + 1
    else:
        result.cycles = result.decision + 1
    return result


# Ingress, windows and the result link

class WindowRecord:
    """One block of 1,024 accepted samples at the port."""

    def __init__(self, block, last_cycle):
        self.block = block
        self.last_cycle = last_cycle
        self.handover = last_cycle + HANDOVER_DELAY
        self.started = False
        self.number = None
        self.buffer = None
        self.start = None
        self.result = None
        self.push = None
        self.dropped = False
        self.word_a = None
        self.word_b = None
        self.valid_a = None
        self.valid_b = None
        self.taken_a = None
        self.taken_b = None


def always_ready(cycle):
    return True


def run_stream(samples, arrivals, tables, threshold=DEFAULT_THRESHOLD, width=DEFAULT_WIDTH,
               res_ready=always_ready, code_writes=(), sign_error=False):
    """Model the port: samples with their arrival cycles in, window records with result words out.

    Window k holds accepted samples 1024k to 1024k+1023. code_writes holds the cycles in which
    a code-spectrum write is performed. Every cycle is a clk_core port cycle.
    """
    if len(samples) != len(arrivals):
        raise ValueError("one arrival cycle per sample")
    records = []
    busy_until = None
    filling = 0
    started = 0
    events = [(cycle, "code_changed") for cycle in code_writes]

    # Start or discard every complete window
    for block in range(len(samples) // WINDOW):
        record = WindowRecord(block, arrivals[block * WINDOW + WINDOW - 1])
        if busy_until is not None and record.handover <= busy_until:
            events.append((record.handover, "overrun"))
        else:
            record.started = True
            record.number = started & 0xFF
            record.buffer = filling
            filling ^= 1
            started += 1
            record.start = record.last_cycle + START_DELAY
            record.result = process_window(samples[block * WINDOW:(block + 1) * WINDOW], tables,
                                           threshold, width, sign_error)
            record.push = record.start + record.result.cycles
            busy_until = record.push
        records.append(record)

    # Result queue and output register, cycle by cycle
    pushes = {record.push: record for record in records if record.started}
    if not pushes:
        return records
    flags = {"code_changed": 0, "overrun": 0, "dropped": 0}
    flag_events = {}
    for cycle, kind in events:
        flag_events.setdefault(cycle, []).append(kind)
    queue = []
    output = None
    cycle = min(min(pushes), min(flag_events) if flag_events else min(pushes))
    end = max(pushes)
    while cycle <= end or queue or output is not None:
        if cycle > end + 100000:
            raise RuntimeError("result link never drained; res_ready stays low")
        ready = res_ready(cycle)
        free = QUEUE_WORDS - len(queue)
        taken = output is not None and ready
        if taken:
            record, which = output
            setattr(record, "taken_" + which, cycle)
        if output is None or ready:
            output = queue.pop(0) if queue else None
            if output is not None:
                record, which = output
                setattr(record, "valid_" + which, cycle + 1)

        # Push or drop the result of the window that ends here
        record = pushes.get(cycle)
        new_flags = flag_events.get(cycle, [])
        if record is not None:
            if free >= 2:
                record.word_a = record.result.word_a(record.number, flags["code_changed"],
                                                     flags["overrun"], flags["dropped"])
                record.word_b = record.result.word_b(record.number)
                queue.append((record, "a"))
                queue.append((record, "b"))
                flags = {key: 0 for key in flags}
            else:
                record.dropped = True
                new_flags = new_flags + ["dropped"]
        for kind in new_flags:
            flags[kind] = 1
        cycle += 1
    return records


def decode(word):
    """Split a result word into its fields."""
    if word >> 62 == 1:
        return {"kind": "A", "window": (word >> 54) & 0xFF, "detected": (word >> 53) & 1,
                "code_changed": (word >> 52) & 1, "overrun": (word >> 51) & 1,
                "dropped": (word >> 50) & 1, "exponent": (word >> 44) & 0x3F,
                "phase": (word >> 34) & 0x3FF, "peak": (word >> 17) & 0x1FFFF, "mean": word & 0x1FFFF}
    if word >> 62 == 2:
        return {"kind": "B", "window": (word >> 54) & 0xFF, "bin": (word >> 46) & 0xFF,
                "exponent": (word >> 40) & 0x3F, "peak": (word >> 23) & 0x1FFFF,
                "zero": (word >> 17) & 0x3F, "mean": word & 0x1FFFF}
    return {"kind": "invalid"}


def arrival_cycles(count, back_to_back=0, interval=15, first=0, gaps=()):
    """Arrival cycle of each sample: back_to_back samples one per cycle, then one every interval.

    gaps holds (sample, idle cycles) pairs: the idle cycles are added before that sample.
    """
    extra = [0] * (count + 1)
    for sample, idle in gaps:
        extra[sample] += idle
    arrivals = []
    delay = 0
    for i in range(count):
        delay += extra[i]
        arrivals.append(first + min(i, back_to_back) + max(0, i - back_to_back) * interval + delay)
    return arrivals


def setup_gaps(setup):
    count = setup[9] if len(setup) > 9 else 0
    return [(setup[10 + 2 * i], setup[11 + 2 * i]) for i in range(count)]


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def load_case(directory):
    """Read a test case directory and return (samples, arrivals, tables, setup)."""
    setup = read_hex(os.path.join(directory, "setup.hex"))
    words = read_hex(os.path.join(directory, "samples.hex"))
    samples = [(signed(word, 8), signed(word >> 8, 8)) for word in words]
    tables = Tables(read_hex(os.path.join(directory, "twiddle.hex")),
                    read_hex(os.path.join(directory, "spectrum.hex")),
                    read_hex(os.path.join(directory, "chips.hex")))
    back_to_back = setup[4] if len(setup) > 4 else 0
    interval = setup[5] if len(setup) > 5 else 15
    arrivals = arrival_cycles(len(samples), back_to_back, interval, gaps=setup_gaps(setup))
    return samples, arrivals, tables, setup


def run_case(samples, arrivals, tables, setup, sign_error=False):
    """Run a stream under the res_ready and code-write settings of setup.hex (entries 7 and 8).

    The tables are written after reset and before sample 0, so the first result carries code_changed.
    """
    threshold = setup[1]
    width = setup[2] if len(setup) > 2 else DEFAULT_WIDTH
    ready_cycle = arrivals[setup[7]] if len(setup) > 7 else arrivals[0]
    code_write_after = setup[8] if len(setup) > 8 else NO_CODE_WRITE
    code_writes = [arrivals[0] - 1]
    records = run_stream(samples, arrivals, tables, threshold, width,
                         res_ready=lambda cycle: cycle >= ready_cycle, code_writes=code_writes,
                         sign_error=sign_error)
    if code_write_after == NO_CODE_WRITE:
        return records

    # Rewrite the code spectrum once the chosen result has left
    delivered = [record for record in records if record.started and not record.dropped]
    code_writes.append(delivered[code_write_after].valid_b + CODE_WRITE_DELAY)
    return run_stream(samples, arrivals, tables, threshold, width,
                      res_ready=lambda cycle: cycle >= ready_cycle, code_writes=code_writes,
                      sign_error=sign_error)


def write_dumps(result, directory):
    """Write every stage as position-order words and as the four work-bank images."""
    os.makedirs(directory, exist_ok=True)
    for number, stage in enumerate(result.stages, 1):
        stem = os.path.join(directory, f"{number:02d}_{stage.name}")
        with open(stem + ".hex", "w") as handle:
            for re, im in stage.values:
                handle.write(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}\n")
        for bank, image in enumerate(stage.bank_images()):
            with open(f"{stem}_bank{bank}.hex", "w") as handle:
                for word in image:
                    handle.write("xxxxxxxx\n" if word is None else f"{word:08x}\n")
    with open(os.path.join(directory, "shifts.txt"), "w") as handle:
        for stage in result.stages:
            handle.write(f"{stage.name} pair {stage.pair} shift {stage.shift} monitor {stage.monitor}\n")


def write_trace(sched, path):
    with open(path, "w") as handle:
        handle.write("issue stage index read_bank:index write_bank:index write_cycle exponent\n")
        for issue, name, index, reads, writes, write_cycle, exponent in sched.trace:
            read_text = ",".join(f"{bank}:{address}" for bank, address in reads) or "-"
            write_text = ",".join(f"{bank}:{address}" for bank, address in writes)
            exponent_text = "-" if exponent is None else str(exponent)
            handle.write(f"{issue} {name} {index} {read_text} {write_text} {write_cycle} {exponent_text}\n")


def describe_schedule(sched):
    lines = [f"cycles {sched.cycles} stalls {sched.stalls} decision {sched.decision}"]
    if sched.doppler_decision is not None:
        lines[0] += f" doppler_decision {sched.doppler_decision}"
    for name, first, last in sched.phases:
        lines.append(f"  {name:9s} issue {first:5d}..{last:5d}")
    lines.append("read-after-write distance (read cycle minus write cycle), minimum per reading stage:")
    for name, (distance, producer, index, address, written_at, issue) in sched.distances.items():
        lines.append(f"  {producer:>8s} -> {name:9s} {distance:4d}  (write {written_at}, read {issue}, "
                     f"index {index}, bank {address[0]} word {address[1]})")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Dolomite-ACQ reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    sched_parser = commands.add_parser("schedule", help="print the engine schedule")
    sched_parser.add_argument("--trace", help="write every issue to this file")
    run_parser = commands.add_parser("run", help="run a case directory and compare with its results")
    run_parser.add_argument("case")
    run_parser.add_argument("--width", type=int)
    dump_parser = commands.add_parser("dump", help="write the stage dumps of one window of a case")
    dump_parser.add_argument("case")
    dump_parser.add_argument("window", type=int, help="block of 1,024 samples in samples.hex")
    dump_parser.add_argument("directory")
    dump_parser.add_argument("--width", type=int)
    arguments = parser.parse_args()

    # Print the schedule
    if arguments.command == "schedule":
        for detected in (False, True):
            sched = schedule(detected, keep_trace=bool(arguments.trace))
            print("detected" if detected else "not detected")
            print(describe_schedule(sched))
            if arguments.trace and detected:
                write_trace(sched, arguments.trace)
        return 0

    samples, arrivals, tables, setup = load_case(arguments.case)
    width = arguments.width or (setup[2] if len(setup) > 2 else DEFAULT_WIDTH)

    # Dump one window
    if arguments.command == "dump":
        block = samples[arguments.window * WINDOW:(arguments.window + 1) * WINDOW]
        result = process_window(block, tables, setup[1], width)
        write_dumps(result, arguments.directory)
        print(f"wrote {len(result.stages)} stages to {arguments.directory}")
        return 0

    # Run a case and compare
    setup = setup[:2] + [width] + setup[3:]
    records = run_case(samples, arrivals, tables, setup)
    expected = read_hex(os.path.join(arguments.case, "results.hex"))
    got = []
    for record in records:
        if record.started and not record.dropped:
            got += [record.word_a, record.word_b]
            print(f"window {record.number:3d} block {record.block} N {record.result.cycles} "
                  f"A {record.word_a:016x} B {record.word_b:016x}")
        elif not record.started:
            print(f"block {record.block} discarded (overrun)")
        else:
            print(f"window {record.number:3d} block {record.block} dropped (queue full)")
    if got != expected:
        print("MISMATCH against results.hex")
        return 1
    print("results.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
