# Memory characterization harness

import math
import multiprocessing
import os
import re
import signal
import subprocess
import tempfile

import numpy

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.tech", "combined",
                      "sky130.lib.spice")

CORNERS = {
    "ss_100C_1v60": {"models": "ss", "vdd": 1.60, "temp": 100.0},
    "tt_025C_1v80": {"models": "tt", "vdd": 1.80, "temp": 25.0},
    "ff_n40C_1v95": {"models": "ff", "vdd": 1.95, "temp": -40.0},
}

# The kit's models need the BSIM compatibility mode before the deck is read,
# so it goes in the .spiceinit of the run folder and not in the deck.
SPICEINIT = "set ngbehavior=hsa\nset ng_nomodcheck\nset num_threads={threads}\n"

ERROR_PATTERNS = [
    re.compile(r"^\s*error", re.IGNORECASE),
    re.compile(r"\berror:", re.IGNORECASE),
    re.compile(r"timestep too small", re.IGNORECASE),
    re.compile(r"simulation\(s\) aborted", re.IGNORECASE),
    re.compile(r"can't find", re.IGNORECASE),
    re.compile(r"no such vector", re.IGNORECASE),
    re.compile(r"unknown subckt", re.IGNORECASE),
    re.compile(r"could not find", re.IGNORECASE),
]


class SimulationError(RuntimeError):
    pass


class BracketError(RuntimeError):
    pass


def corner_of(corner):
    if isinstance(corner, dict):
        return corner
    if corner not in CORNERS:
        raise KeyError("unknown corner %r (known: %s)"
                       % (corner, ", ".join(CORNERS)))
    return CORNERS[corner]


def vdd(corner):
    return float(corner_of(corner)["vdd"])


# Tolerances of a run. The macro profile is ten times looser and uses KLU,
# because a macro circuit of 30,000 devices or more takes hours at the cell
# tolerances and minutes for its operating point without KLU.
PROFILES = {
    "cell": [".option reltol=1e-4 abstol=1e-14 vntol=1e-7 chgtol=1e-16"],
    "macro": [".option reltol=1e-3 abstol=1e-12 vntol=1e-6 chgtol=1e-14",
              ".options klu"],
    # The macros' read tables: reltol of the cell profile with KLU. On the
    # marginal far read at tt it reproduced the cell profile within 0.06%
    # where the looser macro profile latched the old word.
    "read": [".option reltol=1e-4 abstol=1e-12 vntol=1e-6 chgtol=1e-14",
             ".options klu"],
}


def deck_header(title, corner, models=None, profile="cell"):
    if profile not in PROFILES:
        raise KeyError("unknown profile %r (known: %s)"
                       % (profile, ", ".join(PROFILES)))
    settings = corner_of(corner)
    if models is None:
        models = settings["models"]
    elif models in CORNERS:
        models = CORNERS[models]["models"]
    title = " ".join(str(title).split()) or "untitled"
    lines = [
        title,
        ".lib %s %s" % (MODELS, models),
        ".temp %g" % settings["temp"],
    ] + PROFILES[profile] + [
        ".option method=gear maxord=2 itl4=100",
        ".option nomod nopage",
        "",
    ]
    return "\n".join(lines)


def eng(value):
    if value == 0:
        return "0"
    exponent = int(math.floor(math.log10(abs(value)) / 3.0)) * 3
    mantissa = value / 10.0 ** exponent
    if abs(round(mantissa, 9)) >= 1000.0:
        exponent += 3
        mantissa /= 1000.0
    text = "%.9g" % mantissa
    return text if exponent == 0 else "%se%d" % (text, exponent)


# Slews are measured between these shares of the swing, as in the kit's cell views, so that the
# macros' views and the cells' read slews on one scale.
SLEW_LOW = 0.2
SLEW_HIGH = 0.8


def ramp(t50, slew, v_from, v_to):
    if slew <= 0:
        raise ValueError("slew must be positive, got %r" % slew)
    half = 0.5 * slew / (SLEW_HIGH - SLEW_LOW)
    return [(t50 - half, float(v_from)), (t50 + half, float(v_to))]


def transition(t, v, supply, direction, after=0.0):
    low = SLEW_LOW * supply
    high = SLEW_HIGH * supply
    if direction == "rise":
        start = cross(t, v, low, "rise", after)
        end = cross(t, v, high, "rise", start) if start is not None else None
    else:
        start = cross(t, v, high, "fall", after)
        end = cross(t, v, low, "fall", start) if start is not None else None
    if start is None or end is None:
        return None
    return end - start


# Points closer than this are merged or pushed apart.
PWL_RESOLUTION = 1e-15


def pwl(points):
    cleaned = []
    for time, volt in points:
        time = float(time)
        volt = float(volt)
        if cleaned:
            last_time, last_volt = cleaned[-1]
            if time < last_time - PWL_RESOLUTION:
                raise ValueError("PWL times go backwards at %g s" % time)
            if time <= last_time:
                if volt == last_volt:
                    continue
                time = last_time + PWL_RESOLUTION
        cleaned.append((time, volt))
    if not cleaned:
        raise ValueError("PWL without points")
    return "PWL(%s)" % " ".join("%s %s" % (eng(t), eng(v)) for t, v in cleaned)


def vector_name(node):
    text = node.strip().lower()
    match = re.fullmatch(r"i\((.+)\)", text)
    if match:
        return "i(%s)" % match.group(1).strip()
    if text.endswith("#branch"):
        return "i(%s)" % text[:-len("#branch")]
    match = re.fullmatch(r"v\((.+)\)", text)
    if match:
        text = match.group(1).strip()
    return "v(%s)" % text


def read_raw(path):
    with open(path, "rb") as handle:
        data = handle.read()
    marker_binary = data.find(b"Binary:\n")
    marker_values = data.find(b"Values:\n")
    if marker_binary < 0 and marker_values < 0:
        raise SimulationError("%s: no data section" % path)
    binary = marker_binary >= 0
    start = marker_binary if binary else marker_values
    header = data[:start].decode("ascii", "replace").splitlines()
    body = data[start + len("Binary:\n" if binary else "Values:\n"):]

    names = []
    points = None
    flags = ""
    in_variables = False
    for line in header:
        if in_variables and line.startswith("\t"):
            fields = line.split()
            names.append(fields[1].lower())
            continue
        in_variables = False
        if line.startswith("No. Points:"):
            points = int(line.split(":")[1])
        elif line.startswith("Flags:"):
            flags = line.split(":")[1].strip()
        elif line.startswith("Variables:"):
            in_variables = True
    if "complex" in flags:
        raise SimulationError("%s: complex data is not handled" % path)
    if not names or points is None:
        raise SimulationError("%s: header without variables or points" % path)

    count = len(names)
    if binary:
        expected = points * count * 8
        if len(body) < expected:
            raise SimulationError("%s: %d of %d bytes of data"
                                  % (path, len(body), expected))
        table = numpy.frombuffer(body[:expected], dtype="<f8")
        table = table.reshape(points, count)
    else:
        numbers = body.decode("ascii", "replace").split()
        values = []
        for index, token in enumerate(numbers):
            if index % (count + 1) == 0:
                continue
            values.append(float(token.split(",")[0]))
        if len(values) < points * count:
            raise SimulationError("%s: %d of %d values"
                                  % (path, len(values), points * count))
        table = numpy.array(values[:points * count]).reshape(points, count)
    return {name: table[:, index].copy() for index, name in enumerate(names)}


def write_spiceinit(workdir, threads):
    path = os.path.join(workdir, ".spiceinit")
    text = SPICEINIT.format(threads=threads)
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    handle, temporary = tempfile.mkstemp(dir=workdir, prefix=".spiceinit.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def run(deck, workdir, name, nodes, tstop, tstep, max_step=None, timeout=600,
        threads=1):
    os.makedirs(workdir, exist_ok=True)
    write_spiceinit(workdir, threads)
    deck_path = os.path.join(workdir, name + ".sp")
    raw_path = os.path.join(workdir, name + ".raw")
    log_path = os.path.join(workdir, name + ".log")
    for stale in (raw_path, log_path):
        if os.path.exists(stale):
            os.remove(stale)

    wanted = [vector_name(node) for node in nodes]
    if not wanted:
        raise ValueError("no nodes to save")
    vectors = " ".join(wanted)
    tran = "tran %s %s" % (eng(tstep), eng(tstop))
    if max_step is not None:
        tran += " 0 %s" % eng(max_step)
    control = [
        ".control",
        "set filetype=binary",
        "save %s" % vectors,
        tran,
        "write %s %s" % (os.path.basename(raw_path), vectors),
        ".endc",
        ".end",
        "",
    ]
    text = deck.rstrip("\n")
    if re.search(r"^\s*\.end\s*$", text, re.IGNORECASE | re.MULTILINE):
        raise ValueError("%s: deck must not hold its own .end" % name)
    with open(deck_path, "w") as handle:
        handle.write(text + "\n\n" + "\n".join(control))

    environment = dict(os.environ, OMP_NUM_THREADS=str(threads))
    with open(log_path, "w") as log:
        process = subprocess.Popen(
            ["ngspice", "-b", os.path.basename(deck_path)], cwd=workdir,
            stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
            env=environment, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError("%s: ngspice timed out after %g s (see %s)"
                                  % (name, timeout, log_path))
    with open(log_path, errors="replace") as handle:
        log_text = handle.read()

    problems = [line.strip() for line in log_text.splitlines()
                if any(pattern.search(line) for pattern in ERROR_PATTERNS)]
    if status != 0 or problems:
        detail = "; ".join(problems[:5]) or "exit status %d" % status
        raise SimulationError("%s: ngspice failed: %s (see %s)"
                              % (name, detail, log_path))
    if not os.path.exists(raw_path):
        raise SimulationError("%s: no raw file written (see %s)"
                              % (name, log_path))

    vectors_read = read_raw(raw_path)
    time = vectors_read.get("time")
    if time is None or len(time) < 2:
        raise SimulationError("%s: raw file without time" % name)
    if time[-1] < tstop * (1 - 1e-9):
        raise SimulationError("%s: run stopped at %g s before %g s"
                              % (name, time[-1], tstop))
    result = {}
    for node, vector in zip(nodes, wanted):
        if vector not in vectors_read:
            raise SimulationError("%s: node %s missing from the results"
                                  % (name, node))
        result[node] = (time, vectors_read[vector])
    return result


def cross(t, v, level, direction, after=0.0):
    t = numpy.asarray(t, dtype=float)
    v = numpy.asarray(v, dtype=float)
    if direction == "rise":
        hits = (v[:-1] < level) & (v[1:] >= level)
    elif direction == "fall":
        hits = (v[:-1] > level) & (v[1:] <= level)
    else:
        raise ValueError("direction must be 'rise' or 'fall', got %r"
                         % direction)
    for index in numpy.nonzero(hits & (t[1:] >= after))[0]:
        fraction = (level - v[index]) / (v[index + 1] - v[index])
        time = t[index] + fraction * (t[index + 1] - t[index])
        if time >= after:
            return float(time)
    return None


def bisect(passes, early, late, tolerance, points=1):
    # With points > 1, passes takes a list of edge times and returns a list
    # of verdicts, so that one run can hold several copies of the circuit.
    if tolerance <= 0:
        raise ValueError("tolerance must be positive")
    if points < 1:
        raise ValueError("points must be at least 1")

    def judge(times):
        if points == 1:
            return [bool(passes(time)) for time in times]
        verdicts = [bool(verdict) for verdict in passes(list(times))]
        if len(verdicts) != len(times):
            raise ValueError("passes returned %d verdicts for %d times"
                             % (len(verdicts), len(times)))
        return verdicts

    def check_order(times, verdicts, passing_end, failing_end):
        ordered = sorted(zip(times, verdicts),
                         reverse=passing_end > failing_end)
        seen_fail = False
        for time, verdict in ordered:
            if not verdict:
                seen_fail = True
            elif seen_fail:
                raise BracketError("predicate is not monotonic near %g s"
                                   % time)

    ends = [early, late]
    if points > 1:
        inner = numpy.linspace(early, late, points + 2)[1:-1].tolist()
        verdicts = judge(ends + inner)
    else:
        inner = []
        verdicts = judge(ends)
    if verdicts[0] == verdicts[1]:
        raise BracketError(
            "bracket does not hold: %s at %g s and %s at %g s"
            % ("pass" if verdicts[0] else "fail", early,
               "pass" if verdicts[1] else "fail", late))
    passing, failing = (early, late) if verdicts[0] else (late, early)

    times = ends + inner
    while True:
        if inner:
            check_order(times, verdicts, passing, failing)
            for time, verdict in zip(inner, verdicts[2:]):
                if verdict and abs(time - failing) < abs(passing - failing):
                    passing = time
            for time, verdict in zip(inner, verdicts[2:]):
                if not verdict and abs(time - passing) < abs(failing - passing):
                    failing = time
        if abs(failing - passing) <= tolerance:
            return passing
        inner = numpy.linspace(passing, failing, points + 2)[1:-1].tolist()
        times = [passing, failing] + inner
        verdicts = [True, False] + judge(inner)


def charge(t, i, t0, t1):
    t = numpy.asarray(t, dtype=float)
    i = numpy.asarray(i, dtype=float)
    if t1 < t0:
        raise ValueError("charge window ends before it starts")
    if t0 < t[0] or t1 > t[-1]:
        raise ValueError("charge window [%g, %g] outside the run [%g, %g]"
                         % (t0, t1, t[0], t[-1]))
    inside = (t > t0) & (t < t1)
    times = numpy.concatenate(([t0], t[inside], [t1]))
    currents = numpy.concatenate(([numpy.interp(t0, t, i)], i[inside],
                                  [numpy.interp(t1, t, i)]))
    return float(numpy.sum(0.5 * (currents[1:] + currents[:-1])
                           * numpy.diff(times)))


# Filled just before the pool forks, so closures need no pickling.
_PENDING = []


def _call(index):
    return _PENDING[index]()


def run_many(functions, threads):
    functions = list(functions)
    threads = max(1, int(threads))
    if (threads == 1 or len(functions) <= 1
            or multiprocessing.current_process().daemon):
        return [function() for function in functions]

    _PENDING[:] = functions
    try:
        context = multiprocessing.get_context("fork")
        with context.Pool(processes=threads) as pool:
            return pool.map(_call, range(len(functions)), chunksize=1)
    finally:
        _PENDING[:] = []
