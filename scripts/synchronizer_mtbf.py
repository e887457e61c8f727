#!/usr/bin/env python3
# Synchronizer settling check

import argparse
import concurrent.futures
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
from bisect import bisect_left

import rst_table

CELL = "DFFHQNx1_ASAP7_75t_{}"
FLAVOURS = {"RVT": "R", "LVT": "L"}
EDGES = ("rise", "fall")
PERIODS = (833.0, 1000.0)
HCLK_PERIOD = 4000.0
DATA_RATE = 125e6
INTO_CLK, INTO_HCLK = 4, 3
# toggle rates of the four crossings into clk, for the report alone: the
# specification gives the status acknowledge's; the others toggle only on
# software commands and resets, at rates assumed here
EXPECTED_RATES = (("status acknowledge", 83.3e6, "the specification's figure"),
                  ("command request", 2e6, "assumed: a command each microsecond, two transitions"),
                  ("clk reset echo", 2e3, "assumed: a clk reset each millisecond"),
                  ("host reset", 2e3, "assumed: an hresetn each millisecond"))
UNCERTAINTY = 30.0
WIRE = 3.0
YEAR = 365.25 * 24 * 3600

# first stage at SS
SUPPLY = 0.63
TEMPERATURE = 100
CORNER = "SS"

# Liberty look-up point
CLOCK_SLEW = 20.0
LOAD = 0.72

# testbench timing (ps)
RAMP = 25.0
STEP = 1.0
CLOCK_EDGE = 230.0
SETTLE = 700.0
EARLY, LATE = 60.0, -30.0

# bisection and sweep
BRACKET = 1e-6
TIGHTEN = 2
SWEEP = [10 ** (-exponent / 6) for exponent in range(0, 25)]

# The latch's state is the voltage between the master's two storage nodes,
# the input and output of its forward inverter (M6). Each node alone bends
# by a few per cent above 10 mV, while the voltage between them stays
# linear to 100 mV.
STORAGE = ("n_m6_g", "n_m6_d")
DIVERGENCE = (1e-3, 1e-1)
DIVERGENCE_CHECKS = (("lower half", (1e-3, 1e-2)), ("upper half", (1e-2, 1e-1)),
                     ("a decade lower", (1e-4, 1e-2)))
DIVERGENCE_SHIFT = 0.02
DIVERGENCE_POINTS = 20
DIVERGENCE_RESIDUAL = 0.02
QUIET = 50.0

# Clock-to-output is clean down to 1e-4 ps from the balance point at reltol
# 1e-4 and scatters by a few ps below it, and a tighter reltol costs many
# minutes a run, so the intercept takes the deepest clean decade. The shallower decade gives the old slope figure,
# which is printed only.
INTERCEPT_SPAN = (1e-4, 1e-3)
INTERCEPT_RESIDUAL = 2.0
SLOPE_SPAN = (1e-3, 1e-2)
SLOPE_RESIDUAL = 0.5
SPAN_POINTS = 7

# agreement with the specification's table
SPEC_TABLE = "Synchronizer failure rates at SS"
TAU_TOLERANCE = 0.01
T0_TOLERANCE = 0.10
RESOLVE_TOLERANCE = 0.5
MTBF_FACTOR = 2.0
LVT_BOUND = 1e6


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL synchronizer-mtbf: {message}", flush=True)
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


# kit cell netlist
def cell_netlist(path, cell):
    lines, keep, found = [], False, False
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0].lower() == ".subckt":
            keep = words[1] == cell or words[1].startswith(f"PM_{cell}%")
            found = found or words[1] == cell
        if keep:
            # Drop the extractor's $X= and $w= annotations, which ngspice
            # would read as parameters, and the W= that BSIM-CMG lacks.
            text = re.sub(r"\$.*", "", line).rstrip()
            text = re.sub(r"\s[Ww]=\S+", "", text)
            if text.startswith("*") or text.strip() in ("", "+"):
                continue
            if re.match(r"[Mm]\w*\s", text):
                text = "N" + text
            lines.append(text)
        if words and words[0].lower() == ".ends":
            keep = False
    if not found:
        raise CheckError(f"no subcircuit {cell} in {path}")
    return "\n".join(lines) + "\n"


# testbench deck
def deck(flavour, edge, lead, models, cell_file, waves=None):
    cell = CELL.format(FLAVOURS[flavour])
    data_low, data_high = (0.0, SUPPLY) if edge == "rise" else (SUPPLY, 0.0)
    data_at = CLOCK_EDGE - lead
    half = RAMP / 2
    clock = [(0, 0), (20, 0), (20 + RAMP, SUPPLY), (120, SUPPLY), (120 + RAMP, 0),
             (CLOCK_EDGE - half, 0), (CLOCK_EDGE + half, SUPPLY)]
    data = [(0, data_low), (data_at - half, data_low), (data_at + half, data_high)]
    stop = CLOCK_EDGE + SETTLE
    direction = "fall" if edge == "rise" else "rise"

    def pwl(points):
        return " ".join(f"{time!r}p {value}" for time, value in points)

    return f"""* {cell} settling at {CORNER}, {edge} data {lead!r} ps ahead of the clock
.include {models}
.include {cell_file}
.temp {TEMPERATURE}
.option reltol=1e-4
vdd vdd 0 {SUPPLY}
vclk clk 0 pwl({pwl(clock)})
vd d 0 pwl({pwl(data)})
xstage1 0 vdd clk d qn1 {cell}
xstage2 0 vdd clk qn1 qn2 {cell}
.tran {STEP!r}p {stop!r}p
.meas tran start find v(qn1) at={CLOCK_EDGE - half - 1}p
.meas tran end find v(qn1) at={stop - 1!r}p
.meas tran cq trig v(clk) val={SUPPLY / 2} rise=2 targ v(qn1) val={SUPPLY / 2} {direction}=last
{write(waves)}.end
"""


def write(waves):
    if not waves:
        return ""
    nodes = " ".join(f"v(xstage1.{node})" for node in STORAGE)
    return f".control\nrun\nwrdata {waves} {nodes}\n.endc\n"


MEASURE = re.compile(r"^(start|end|cq)\s*=\s*(\S+)", re.MULTILINE)


def simulate(folder, name, text):
    deck_file = os.path.join(folder, f"{name}.sp")
    log_file = os.path.join(folder, f"{name}.log")
    with open(deck_file, "w") as handle:
        handle.write(text)
    with open(log_file, "w") as log:
        result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT)
    measured = {key: float(value) for key, value in MEASURE.findall(read_text(log_file))}
    if result.returncode != 0 or "start" not in measured or "end" not in measured:
        raise CheckError(f"ngspice run {deck_file} failed or gave no measures (exit {result.returncode}), "
                         f"see {log_file}")
    return measured


class Case:
    def __init__(self, flavour, edge, folder, models, cell_file):
        self.flavour, self.edge = flavour, edge
        self.name = f"{flavour.lower()}_{edge}"
        self.folder, self.models, self.cell_file = folder, models, cell_file
        self.runs = self.steps = 0
        self.old = SUPPLY if edge == "rise" else 0.0

    def run(self, lead, label, waves=False):
        self.runs += 1
        name = f"{self.name}_{label}"
        measured = simulate(self.folder, name, deck(self.flavour, self.edge, lead, self.models, self.cell_file,
                                                    f"{name}.wave" if waves else None))
        if abs(measured["start"] - self.old) > 0.1 * SUPPLY:
            raise CheckError(f"{self.name}: stage 1 did not hold the old value before the clock "
                             f"(qn1 {measured['start']:.3f} V), see {self.folder}/{name}.log")
        settled = abs(measured["end"] - self.old)
        if 0.2 * SUPPLY < settled < 0.8 * SUPPLY:
            return None, None
        captured = settled >= 0.8 * SUPPLY
        if captured and "cq" not in measured:
            raise CheckError(f"{self.name}: no clock-to-output in {self.folder}/{name}.log")
        return captured, measured.get("cq", 0.0) * 1e12 if captured else None

    def bisect(self):
        captured, self.normal = self.run(EARLY, "early", waves=True)
        if not captured:
            raise CheckError(f"{self.name}: data {EARLY} ps ahead of the clock was not captured")
        if self.run(LATE, "late", waves=True)[0] is not False:
            raise CheckError(f"{self.name}: data {-LATE} ps after the clock was captured")
        self.early, self.late = (EARLY, "early"), (LATE, "late")
        self.tighten(BRACKET)

    def tighten(self, bracket):
        while self.early[0] - self.late[0] > bracket:
            middle = (self.early[0] + self.late[0]) / 2
            label = f"bisect{self.steps:02d}"
            self.steps += 1
            captured, _ = self.run(middle, label, waves=True)
            if captured is None:
                break
            if captured:
                self.early = (middle, label)
            else:
                self.late = (middle, label)
        self.balance = (self.early[0] + self.late[0]) / 2
        self.bracket = self.early[0] - self.late[0]
        print(f"  {self.name}: balance point {self.balance:.9f} ps ahead of the clock after {self.steps} runs "
              f"(bracket {self.bracket:.1e} ps), clock-to-output {self.normal:.1f} ps at {EARLY:g} ps",
              flush=True)
        if self.bracket > INTERCEPT_SPAN[0] / 100:
            raise CheckError(f"{self.name}: the bisection stopped at a bracket of {self.bracket:.1e} ps, "
                             f"wider than {INTERCEPT_SPAN[0] / 100:.0e} ps")

    def diverge(self):
        lowest = min(low for low, high in [DIVERGENCE, *(bounds for name, bounds in DIVERGENCE_CHECKS)])
        for attempt in range(TIGHTEN + 1):
            early = waveform(os.path.join(self.folder, f"{self.name}_{self.early[1]}.wave"))
            late = waveform(os.path.join(self.folder, f"{self.name}_{self.late[1]}.wave"))
            grid = [CLOCK_EDGE + STEP * number for number in range(int(SETTLE / STEP))]
            difference = [abs(sample(*early, time) - sample(*late, time)) for time in grid]
            first = self.levels(grid, difference, (lowest, DIVERGENCE[1]))[0]
            if grid[first] >= CLOCK_EDGE + QUIET:
                break

            # Runs that part too soon have left the small-signal range before
            # the window, so bisect closer to the balance point.
            if attempt == TIGHTEN:
                raise CheckError(f"{self.name}: the bracket's runs differ by {lowest * 1e3:g} mV "
                                 f"{grid[first] - CLOCK_EDGE:.0f} ps after the clock, sooner than {QUIET:g} ps, "
                                 f"at a bracket of {self.bracket:.1e} ps")
            print(f"  {self.name}: the bracket's runs differ by {lowest * 1e3:g} mV {grid[first] - CLOCK_EDGE:.0f} ps "
                  f"after the clock, tightening the bisection", flush=True)
            self.tighten(self.bracket / 100)

        self.tau, self.span, self.divergence_points, self.divergence_residual = \
            self.exponential(grid, difference, DIVERGENCE)
        self.checks = []
        for name, bounds in DIVERGENCE_CHECKS:
            tau = self.exponential(grid, difference, bounds)[0]
            self.checks.append((name, bounds, tau))
            if abs(tau / self.tau - 1) > DIVERGENCE_SHIFT:
                raise CheckError(f"{self.name}: divergence tau {tau:.2f} ps over {bounds[0] * 1e3:g} to "
                                 f"{bounds[1] * 1e3:g} mV ({name}) is not within {DIVERGENCE_SHIFT:.0%} of "
                                 f"{self.tau:.2f} ps")
        shown = ", ".join(f"{tau:.2f} ps {name}" for name, bounds, tau in self.checks)
        print(f"  {self.name}: divergence tau {self.tau:.2f} ps from {self.divergence_points} points, "
              f"{self.span[0] - CLOCK_EDGE:.0f} to {self.span[1] - CLOCK_EDGE:.0f} ps after the clock, "
              f"rms {self.divergence_residual:.4f} ({shown})", flush=True)

    def levels(self, grid, difference, bounds):
        low, high = bounds
        top = next((number for number, value in enumerate(difference) if value >= high), None)
        if top is None:
            raise CheckError(f"{self.name}: the bracket's runs ({self.early[1]}, {self.late[1]}) never differ "
                             f"by {high * 1e3:g} mV")
        below = [number for number in range(top) if difference[number] < low]
        if not below:
            raise CheckError(f"{self.name}: the bracket's runs differ by {low * 1e3:g} mV from the clock edge on")
        return below[-1] + 1, top

    def exponential(self, grid, difference, bounds):
        first, last = self.levels(grid, difference, bounds)
        times = grid[first:last]
        if len(times) < DIVERGENCE_POINTS:
            raise CheckError(f"{self.name}: {len(times)} points between {bounds[0] * 1e3:g} and "
                             f"{bounds[1] * 1e3:g} mV of divergence, fewer than {DIVERGENCE_POINTS}")
        slope, intercept, residual = line(times, [math.log(value) for value in difference[first:last]])
        if slope <= 0 or residual > DIVERGENCE_RESIDUAL:
            raise CheckError(f"{self.name}: the divergence fit over {bounds[0] * 1e3:g} to {bounds[1] * 1e3:g} mV "
                             f"did not converge (rms {residual:.4f} over {len(times)} points)")
        return 1 / slope, (times[0], times[-1]), len(times), residual

    def sweep_point(self, offset, number):
        captured, delay = self.run(self.balance + offset, f"sweep{number:02d}")
        return offset, captured, delay

    def chosen(self, bounds):
        chosen = [(offset, delay) for offset, captured, delay in self.points
                  if captured and bounds[0] * 0.999 <= offset <= bounds[1] * 1.001]
        if len(chosen) < SPAN_POINTS:
            raise CheckError(f"{self.name}: {len(chosen)} captured points between {bounds[0]:g} and "
                             f"{bounds[1]:g} ps, fewer than {SPAN_POINTS}")
        return chosen

    def fit(self, points):
        self.points = sorted(points)

        # intercept at the divergence slope
        chosen = self.chosen(INTERCEPT_SPAN)
        values = [delay + self.tau * math.log(offset) for offset, delay in chosen]
        intercept = sum(values) / len(values)
        self.residual = math.sqrt(sum((value - intercept) ** 2 for value in values) / len(values))
        if self.residual > INTERCEPT_RESIDUAL:
            raise CheckError(f"{self.name}: clock-to-output departs from the divergence slope by "
                             f"{self.residual:.2f} ps rms between {INTERCEPT_SPAN[0]:g} and {INTERCEPT_SPAN[1]:g} ps")

        # The window is taken as twice the side that captures, because the
        # side that keeps the old value has no output edge to time.
        self.window = 2 * math.exp((intercept - self.normal) / self.tau)
        values = [delay + self.tau * math.log(offset) for offset, delay in self.chosen(SLOPE_SPAN)]
        self.window_above = 2 * math.exp((sum(values) / len(values) - self.normal) / self.tau)

        # old clock-to-output slope
        chosen = self.chosen(SLOPE_SPAN)
        slope, intercept, residual = line([math.log(offset) for offset, delay in chosen],
                                          [delay for offset, delay in chosen])
        self.slope_tau = -slope
        if self.slope_tau <= 0 or residual > SLOPE_RESIDUAL:
            raise CheckError(f"{self.name}: the clock-to-output slope did not converge (tau {self.slope_tau:.2f} ps, "
                             f"rms residual {residual:.2f} ps)")
        self.slope_window = 2 * math.exp((intercept - self.normal) / self.slope_tau)
        print(f"  {self.name}: T0 {self.window:.2f} ps (rms {self.residual:.2f} ps over {len(values)} points); "
              f"clock-to-output slope {self.slope_tau:.2f} ps, T0 {self.slope_window:.2f} ps; {self.runs} runs",
              flush=True)


def line(xs, ys):
    count = len(xs)
    mean_x, mean_y = sum(xs) / count, sum(ys) / count
    slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys)) / sum((x - mean_x) ** 2 for x in xs)
    intercept = mean_y - slope * mean_x
    residual = math.sqrt(sum((y - intercept - slope * x) ** 2 for x, y in zip(xs, ys)) / count)
    return slope, intercept, residual


# stored node waveforms
def waveform(path):
    times, states = [], []
    for line_text in read_text(path).splitlines():
        words = line_text.split()
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = []
        if len(values) != 2 * len(STORAGE):
            raise CheckError(f"cannot read '{line_text.strip()}' in {path}")
        times.append(values[0] * 1e12)
        states.append(values[1] - values[3])
    if len(times) < 2 or times[-1] < CLOCK_EDGE + SETTLE - 2 * STEP:
        raise CheckError(f"{path} stops at {times[-1] if times else 0:.0f} ps")
    return times, states


def sample(times, values, time):
    upper = min(max(bisect_left(times, time), 1), len(times) - 1)
    part = (time - times[upper - 1]) / (times[upper] - times[upper - 1])
    return values[upper - 1] + part * (values[upper] - values[upper - 1])


def sweep_case(case):
    case.bisect()
    case.diverge()
    return case


# Liberty groups
def groups(text, keyword):
    found = []
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*{{", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        found.append((match.group(1).strip().strip('"'), text[match.end():position - 1]))
    return found


def table(body, name, where):
    tables = groups(body, name)
    if len(tables) != 1:
        raise CheckError(f"{len(tables)} {name} tables in {where}")
    text = tables[0][1]

    def numbers(key):
        found = re.search(rf"\b{key}\s*\(([^)]*)\)", text)
        rows = re.findall(r'"([^"]*)"', found.group(1)) if found else []
        if not rows:
            raise CheckError(f"no {key} in {name} of {where}")
        return [[float(value) for value in row.split(",")] for row in rows]

    return numbers("index_1")[0], numbers("index_2")[0], numbers("values")


def between(index, value, where):
    if not index[0] <= value <= index[-1]:
        raise CheckError(f"{value} lies outside {index[0]} to {index[-1]} in {where}")
    upper = next(number for number in range(1, len(index)) if value <= index[number])
    return upper - 1, upper, (value - index[upper - 1]) / (index[upper] - index[upper - 1])


def look_up(body, name, first, second, where):
    index_1, index_2, values = table(body, name, where)
    low_1, high_1, part_1 = between(index_1, first, where)
    low_2, high_2, part_2 = between(index_2, second, where)
    rows = [values[low_1][low_2] + part_2 * (values[low_1][high_2] - values[low_1][low_2]),
            values[high_1][low_2] + part_2 * (values[high_1][high_2] - values[high_1][low_2])]
    return rows[0] + part_1 * (rows[1] - rows[0])


def liberty(directory, flavour):
    pattern = os.path.join(directory, f"asap7sc7p5t_SEQ_{flavour}_{CORNER}_nldm_*.lib*")
    files = sorted(glob.glob(pattern))
    if len(files) != 1:
        raise CheckError(f"{len(files)} files match {pattern}")
    path = files[0]
    text = read_text(path)
    if not re.search(rf"nom_voltage\s*:\s*{SUPPLY}\s*;", text) or \
            not re.search(rf"nom_temperature\s*:\s*{TEMPERATURE}\s*;", text):
        raise CheckError(f"{path} is not characterized at {SUPPLY} V, {TEMPERATURE} C")
    cell = CELL.format(FLAVOURS[flavour])
    cells = [body for name, body in groups(text, "cell") if name == cell]
    if len(cells) != 1:
        raise CheckError(f"{len(cells)} cells {cell} in {path}")
    pins = {name: body for name, body in groups(cells[0], "pin")}
    if "QN" not in pins or "D" not in pins:
        raise CheckError(f"{cell} in {path} lacks pin QN or D")

    def arc(pin, kind):
        arcs = [body for name, body in groups(pins[pin], "timing")
                if re.search(rf"timing_type\s*:\s*{kind}\s*;", body)]
        if len(arcs) != 1:
            raise CheckError(f"{len(arcs)} {kind} arcs on {cell}/{pin} in {path}")
        return arcs[0]

    where = f"{cell} of {path}"
    output = arc("QN", "rising_edge")
    clock_to_output = max(look_up(output, kind, CLOCK_SLEW, LOAD, where) for kind in ("cell_rise", "cell_fall"))
    data_slew = max(look_up(output, kind, CLOCK_SLEW, LOAD, where) for kind in ("rise_transition", "fall_transition"))
    setup_arc = arc("D", "setup_rising")
    setup = max(look_up(setup_arc, kind, data_slew, CLOCK_SLEW, where) for kind in ("rise_constraint", "fall_constraint"))
    return {"file": path, "clock_to_output": clock_to_output, "data_slew": data_slew, "setup": setup}


# failure rates
def resolve_time(period, timing):
    return period - timing["clock_to_output"] - timing["setup"] - UNCERTAINTY - WIRE


def mtbf_years(resolve, tau, window, period):
    return math.exp(resolve / tau) / (window * 1e-12 * 1e12 / period * DATA_RATE) / YEAR


def figures(flavour, cases, timing):
    rows = []
    for period in PERIODS:
        resolve = resolve_time(period, timing)
        worst = min(cases, key=lambda case: mtbf_years(resolve, case.tau, case.window, period))
        one = mtbf_years(resolve, worst.tau, worst.window, period)
        resolve_hclk = resolve_time(HCLK_PERIOD, timing)
        hclk = mtbf_years(resolve_hclk, worst.tau, worst.window, HCLK_PERIOD)
        seven = 1 / (INTO_CLK / one + INTO_HCLK / hclk)
        rows.append({"flavour": flavour, "period": period, "edge": worst.edge, "tau": worst.tau,
                     "window": worst.window, "resolve": resolve, "one": one, "hclk": hclk, "seven": seven,
                     "fit": 1e9 / (seven * YEAR / 3600), "slope_tau": worst.slope_tau,
                     "slope_window": worst.slope_window,
                     "slope_one": mtbf_years(resolve, worst.slope_tau, worst.slope_window, period)})
    return rows


def years(value):
    if value >= 1e5:
        return f"{value:.2g}".replace("e+0", "e").replace("e+", "e") + " years"
    if value >= 100:
        return f"{value:,.0f} years"
    return f"{value:.3g} years"


# specification table
def spec_rows(path):
    try:
        rows = [[text for number, text in row] for row in rst_table.list_table(path, SPEC_TABLE)[1]]
    except rst_table.TableError as error:
        raise CheckError(str(error))
    header = [re.sub(r"``", "", name) for name in rows[0]]
    names = ("First stage", "clk period", "Worse edge", "tau (ps)", "T0 (ps)", "t_r", "MTBF of one", "MTBF of all seven")
    columns = []
    for name in names:
        matches = [number for number, text in enumerate(header) if text.startswith(name)]
        if len(matches) != 1:
            raise CheckError(f"{len(matches)} columns '{name}' in the table of {path}")
        columns.append(matches[0])
    table_rows = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"row '{row[0]}' of the table in {path} has {len(row)} cells, not {len(header)}")
        cells = [row[column] for column in columns]
        flavour = re.search(r"\b(RVT|LVT)\b", cells[0])
        if not flavour:
            raise CheckError(f"row '{cells[0]}' of the table in {path} names no flavour")

        def number(text):
            found = re.match(r"\s*([0-9][0-9,]*\.?[0-9]*(?:e-?[0-9]+)?)", text)
            if not found:
                raise CheckError(f"cannot read '{text}' in row '{cells[0]}' of the table in {path}")
            return float(found.group(1).replace(",", ""))

        key = (flavour.group(1), number(cells[1]))
        table_rows[key] = {"edge": cells[2].strip(), "tau": number(cells[3]), "window": number(cells[4]),
                           "resolve": number(cells[5]), "one": number(cells[6]), "seven": number(cells[7])}
    return table_rows


def compare(rows, expected, spec):
    faults = []
    for row in rows:
        key = (row["flavour"], row["period"])
        label = f"{row['flavour']} at {row['period']:,.0f} ps"
        if key not in expected:
            faults.append(f"no row for {label} in {spec}")
            continue
        given = expected[key]
        if given["edge"] != row["edge"]:
            faults.append(f"{label}: worse edge {row['edge']}, the specification gives {given['edge']}")
        checks = [("tau", "tau", abs(row["tau"] / given["tau"] - 1) <= TAU_TOLERANCE, f"{TAU_TOLERANCE:.0%}", "ps"),
                  ("T0", "window", abs(row["window"] / given["window"] - 1) <= T0_TOLERANCE, f"{T0_TOLERANCE:.0%}", "ps"),
                  ("t_r", "resolve", abs(row["resolve"] - given["resolve"]) <= RESOLVE_TOLERANCE,
                   f"{RESOLVE_TOLERANCE} ps", "ps"),
                  ("MTBF of one", "one", abs(math.log(row["one"] / given["one"])) <= math.log(MTBF_FACTOR),
                   f"a factor of {MTBF_FACTOR:g}", "years"),
                  ("MTBF of all seven", "seven", abs(math.log(row["seven"] / given["seven"])) <= math.log(MTBF_FACTOR),
                   f"a factor of {MTBF_FACTOR:g}", "years")]
        for title, field, agrees, tolerance, unit in checks:
            if agrees:
                print(f"PASS {label}: {title} {row[field]:.4g} {unit}, the specification gives "
                      f"{given[field]:g} (within {tolerance})")
            else:
                faults.append(f"{label}: {title} {row[field]:.4g} {unit}, the specification gives "
                              f"{given[field]:g} (not within {tolerance})")
    return faults


def report(rows, cases, timings):
    lines = [f"Synchronizer settling at {CORNER} ({SUPPLY} V, {TEMPERATURE} C), data at {DATA_RATE / 1e6:g} MHz", ""]
    lines.append(f"stage 1 divergence: V({STORAGE[0]}) - V({STORAGE[1]}) between the bracket's two runs, "
                 f"{DIVERGENCE[0] * 1e3:g} to {DIVERGENCE[1] * 1e3:g} mV")
    names = "".join(f"{name:>16s}" for name, bounds in DIVERGENCE_CHECKS)
    lines.append(f"  {'case':10s}{'tau (ps)':>10s}{'after clk (ps)':>16s}{'points':>8s}{'rms':>8s}{names}"
                 f"{'bracket (ps)':>14s}{'runs':>20s}")
    for case in cases:
        shifts = "".join(f"{tau:9.2f} {tau / case.tau - 1:+6.1%}" for name, bounds, tau in case.checks)
        lines.append(f"  {case.name:10s}{case.tau:10.2f}{case.span[0] - CLOCK_EDGE:9.0f} to {case.span[1] - CLOCK_EDGE:3.0f}"
                     f"{case.divergence_points:8d}{case.divergence_residual:8.4f}{shifts}{case.bracket:14.1e}"
                     f"{case.early[1] + ', ' + case.late[1]:>20s}")
    lines.append("")
    lines.append(f"stage 1 window: clock-to-output at the divergence tau, {INTERCEPT_SPAN[0]:g} to "
                 f"{INTERCEPT_SPAN[1]:g} ps from the balance point")
    lines.append(f"  {'case':10s}{'T0 (ps)':>10s}{'rms (ps)':>10s}{'T0 a decade higher':>20s}{'normal c-q':>12s}"
                 f"{'balance (ps)':>16s}")
    for case in cases:
        lines.append(f"  {case.name:10s}{case.window:10.2f}{case.residual:10.2f}{case.window_above:20.2f}"
                     f"{case.normal:12.1f}{case.balance:16.9f}")
    lines.append("")
    lines.append(f"Liberty at CLK slew {CLOCK_SLEW:g} ps, load {LOAD:g} fF, setup at the first stage's output slew")
    for flavour, timing in timings.items():
        lines.append(f"  {flavour}: clock-to-output {timing['clock_to_output']:.1f} ps, output slew "
                     f"{timing['data_slew']:.1f} ps, setup {timing['setup']:.1f} ps ({timing['file']})")
    lines.append("")
    lines.append(f"  {'flavour':9s}{'clk':>9s}{'worse edge':>12s}{'tau (ps)':>10s}{'T0 (ps)':>9s}{'t_r (ps)':>10s}"
                 f"{'t_r/tau':>9s}{'MTBF, one into clk':>22s}{'MTBF, all seven':>20s}{'FIT, seven':>12s}")
    for row in rows:
        lines.append(f"  {row['flavour']:9s}{row['period']:6.0f} ps{row['edge']:>12s}{row['tau']:10.2f}"
                     f"{row['window']:9.2f}{row['resolve']:10.1f}{row['resolve'] / row['tau']:9.1f}"
                     f"{years(row['one']):>22s}{years(row['seven']):>20s}{row['fit']:12.3g}")
    lines.append("")
    lines.append("at the toggle rates of each crossing into clk, not compared (the table above takes "
                 f"{DATA_RATE / 1e6:g} MHz for every one):")
    for name, rate, source in EXPECTED_RATES:
        lines.append(f"  {name}: {rate / 1e6:g} MHz, {source}")
    for row in rows:
        each = [row["one"] * DATA_RATE / rate for name, rate, source in EXPECTED_RATES]
        together = 1 / sum(1 / value for value in each)
        shown = ", ".join(f"{name} {years(value)}" for (name, rate, source), value in zip(EXPECTED_RATES, each))
        lines.append(f"  {row['flavour']} at {row['period']:.0f} ps: {shown}; the four together "
                     f"{years(together)} ({1e9 / (together * YEAR / 3600):.3g} FIT)")
    lines.append("")
    lines.append(f"cross-check, not compared: clock-to-output slope over {SLOPE_SPAN[0]:g} to {SLOPE_SPAN[1]:g} ps")
    lines.append(f"  {'case':10s}{'tau (ps)':>10s}{'T0 (ps)':>10s}")
    for case in cases:
        lines.append(f"  {case.name:10s}{case.slope_tau:10.2f}{case.slope_window:10.2f}")
    for row in rows:
        lines.append(f"  {row['flavour']} at {row['period']:.0f} ps, {row['edge']}: MTBF of one into clk "
                     f"{years(row['slope_one'])}")
    lines.append("")
    lines.append("stage 1 sweeps: offset from the balance point (ps), clock-to-output (ps)")
    for case in cases:
        shown = ", ".join(f"{offset:.1e} {delay:.1f}" if captured else f"{offset:.1e} -"
                          for offset, captured, delay in case.points)
        lines.append(f"  {case.name}: {shown}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Synchronizer settling time and failure rate at SS")
    parser.add_argument("--work", required=True, help="folder for the decks and logs")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--report", help="text table, by default WORK/synchronizer_mtbf.txt")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design-counts", metavar="CLK,HCLK",
                        help="synchronizers into clk and into hclk of a design with more than the released seven, "
                             "whose failure rate is reported beside the table")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))

    try:
        # inputs
        for variable in ("PDK_ROOT", "FLOW_HOME"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        kit = os.path.join(os.environ["PDK_ROOT"], "asap7")
        models = os.path.join(kit, "models", "ngspice", f"7nm_{CORNER}.pm")
        osdi = os.path.join(kit, "models", "osdi", "bsimcmg.osdi")
        netlists = {flavour: os.path.join(kit, "netlist", f"asap7sc7p5t_28_{letter}.sp")
                    for flavour, letter in FLAVOURS.items()}
        for path in [models, osdi, arguments.spec, *netlists.values()]:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        if not shutil.which("ngspice"):
            raise CheckError("ngspice is not on PATH")
        expected = spec_rows(arguments.spec)
        print(f"synchronizer-mtbf: {len(expected)} rows in the table of {arguments.spec}", flush=True)

        # Liberty figures
        library = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
        timings = {flavour: liberty(library, flavour) for flavour in FLAVOURS}
        for flavour, timing in timings.items():
            print(f"synchronizer-mtbf: {flavour} clock-to-output {timing['clock_to_output']:.1f} ps, setup "
                  f"{timing['setup']:.1f} ps from {timing['file']}", flush=True)

        # work folder
        folder = os.path.abspath(arguments.work)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"set num_threads=1\nosdi {osdi}\n")
        cell_files = {}
        for flavour, path in netlists.items():
            cell_files[flavour] = os.path.join(folder, f"{CELL.format(FLAVOURS[flavour])}.sp")
            with open(cell_files[flavour], "w") as handle:
                handle.write(cell_netlist(path, CELL.format(FLAVOURS[flavour])))

        # balance points
        cases = [Case(flavour, edge, folder, models, cell_files[flavour]) for flavour in FLAVOURS for edge in EDGES]
        print(f"synchronizer-mtbf: bisecting {len(cases)} cases and fitting their divergence, {jobs} ngspice runs "
              f"at a time", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            list(pool.map(sweep_case, cases))

            # sweeps near the balance point
            print(f"synchronizer-mtbf: sweeping {len(SWEEP)} offsets per case from {SWEEP[-1]:.0e} to "
                  f"{SWEEP[0]:g} ps", flush=True)
            work = {case: [pool.submit(case.sweep_point, offset, number) for number, offset in enumerate(SWEEP)]
                    for case in cases}
            for case, futures in work.items():
                case.fit([future.result() for future in futures])

        # failure rates
        rows = []
        for flavour in FLAVOURS:
            rows += figures(flavour, [case for case in cases if case.flavour == flavour], timings[flavour])
        text = report(rows, cases, timings)
        target = arguments.report or os.path.join(folder, "synchronizer_mtbf.txt")
        with open(target, "w") as handle:
            handle.write(text)
        print(text, end="")
        print(f"synchronizer-mtbf: table written to {target}", flush=True)
    except CheckError as error:
        fail(str(error))

    # judge
    faults = compare(rows, expected, arguments.spec)
    lvt = [row for row in rows if row["flavour"] == "LVT" and row["period"] == PERIODS[0]][0]
    if lvt["seven"] < LVT_BOUND:
        faults.append(f"LVT MTBF of all seven at {PERIODS[0]:.0f} ps is {years(lvt['seven'])}, under {LVT_BOUND:.0e} years")
    else:
        print(f"PASS LVT MTBF of all seven at {PERIODS[0]:.0f} ps is {years(lvt['seven'])}, at least "
              f"{LVT_BOUND:.0e} years")
    if arguments.design_counts:
        try:
            into_clk, into_hclk = (int(value) for value in arguments.design_counts.split(","))
        except ValueError:
            fail(f"--design-counts {arguments.design_counts!r} is not CLK,HCLK")
        with open(target, "a") as handle:
            handle.write(f"\nthe design's {into_clk + into_hclk} synchronizers, {into_clk} into clk and {into_hclk} "
                         f"into hclk, at the bound of {DATA_RATE / 1e6:g} MHz:\n")
            for row in rows:
                together = 1 / (into_clk / row["one"] + into_hclk / row["hclk"])
                line = (f"  {row['flavour']} at {row['period']:.0f} ps: all {into_clk + into_hclk} "
                        f"{years(together)} ({1e9 / (together * YEAR / 3600):.3g} FIT)")
                handle.write(line + "\n")
                print(f"synchronizer-mtbf: {line.strip()}")
    for fault in faults:
        print(f"FAIL synchronizer-mtbf: {fault}")
    if faults:
        sys.exit(1)
    print("synchronizer-mtbf: PASS")


if __name__ == "__main__":
    main()
