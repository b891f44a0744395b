#!/usr/bin/env python3
"""Critical path excerpt of a sign-off run"""

import argparse
import json
import os
import re
import sys
from collections import Counter

# (title, mode, corner role, path type)
CHECKS = [
    ("Setup, functional mode", "func", "slow", "max"),
    ("Hold, functional mode", "func", "fast", "min"),
    ("Hold, shift mode", "shift", "fast", "min"),
]
TABLE_ROWS = 5
STAGE_ROWS = 5
UNIT_WINDOW = 100
# Times in the reports carry four decimals in ns, so a sum may be off by a few tenths of a ps
ROUNDING_NS = 0.0003

NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PIN_TEXT = re.compile(r"^(\S+) \((.+)\)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
CELL_SUFFIX = re.compile(r"\$_\w+?_(?=/|$)")
ADJUSTMENT_NOUNS = {
    "library setup time": "the setup time",
    "library hold time": "the hold time",
    "clock uncertainty": "the uncertainty",
    "output external delay": "the output delay",
}


class ExcerptError(Exception):
    pass


def progress(text):
    print(f"path excerpt: {text}", file=sys.stderr, flush=True)


def shown(name):
    return CELL_SUFFIX.sub("", name)


def unit_of(name, is_port=False):
    if is_port:
        return "port"
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def literal(text):
    return f"``{text}``"


def ps(value_ns, signed=False):
    value = round(1000 * value_ns, 1) + 0.0
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def listing(items):
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


class Row:
    def __init__(self, line):
        words = line.split()
        numbers = []
        while words and NUMBER.match(words[0]):
            numbers.append(float(words.pop(0)))
        self.edge = words.pop(0) if words and words[0] in ("^", "v") else None
        self.text = " ".join(words)
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1] if numbers else None
        self.fanout = int(numbers[0]) if len(numbers) == 5 else None
        self.cap = numbers[1] if len(numbers) == 5 else None
        match = PIN_TEXT.match(self.text) if self.edge else None
        self.pin = match.group(1) if match else None
        self.cell = match.group(2) if match else None


class Path:
    """One path of a report_checks listing, split into the terms that make up its slack"""

    def __init__(self, block, source):
        self.source = source
        header = {}
        for line in block.splitlines():
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (.*)$", line)
            if match:
                header[match.group(1)] = match.group(2)
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if key not in header:
                raise ExcerptError(f"{source}: a path has no '{key}' line")
        self.start = header["Startpoint"].split()[0]
        self.start_is_port = "input port" in header["Startpoint"]
        self.end = header["Endpoint"].split()[0]
        self.end_is_port = "output port" in header["Endpoint"]
        self.group = header["Path Group"].strip()
        self.kind = header["Path Type"].strip()
        if self.kind not in ("max", "min"):
            raise ExcerptError(f"{source}: unknown path type '{self.kind}'")
        self.sign = 1 if self.kind == "max" else -1

        arrival, required, self.slack = self.split_sections(block)
        self.check_times(arrival, "data arrival")
        self.check_times(required, "data required")
        self.read_arrival(arrival)
        self.read_required(required)
        self.reconcile()

    def fail(self, text):
        raise ExcerptError(f"{self.source}: path {self.start} to {self.end}: {text}")

    def split_sections(self, block):
        lines = block.splitlines()
        try:
            first = next(index for index, line in enumerate(lines) if line.startswith("Fanout")) + 2
        except StopIteration:
            self.fail("no path table")
        arrival, required, slack = [], [], None
        target = arrival
        rest = iter(lines[first:])
        for line in rest:
            if not line.strip() or line.startswith("---"):
                continue
            row = Row(line)
            target.append(row)
            if row.text == "data arrival time":
                target = required
            elif row.text == "data required time":
                break
        for line in rest:
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
                break
        if slack is None:
            self.fail("no slack line")
        if not arrival or arrival[-1].text != "data arrival time":
            self.fail("no data arrival time")
        if not required or required[-1].text != "data required time":
            self.fail("no data required time")
        return arrival, required, slack

    def check_times(self, rows, name):
        previous = 0.0
        for row in rows[:-1]:
            if row.delay is None or row.time is None:
                self.fail(f"unread line in the {name} section: '{row.text}'")
            if abs(previous + row.delay - row.time) > ROUNDING_NS:
                self.fail(f"times do not add up at '{row.text}'")
            previous = row.time
        if rows[-1].time is None or abs(rows[-1].time - previous) > ROUNDING_NS:
            self.fail(f"the {name} time does not match its last line")

    def read_arrival(self, rows):
        rows = rows[:-1]
        self.launch_edge = 0.0
        self.launch_clock = None
        index = 0

        # Take the launch edge and any lumped latency
        while index < len(rows) and rows[index].edge is None:
            text = rows[index].text
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", text):
                self.launch_edge = rows[index].time
                self.launch_clock = text.split()[1]
            elif not text.startswith("clock "):
                self.fail(f"unexpected line '{text}' ahead of the launch clock")
            index += 1

        # Find where the data leaves the clock
        external = next((number for number in range(index, len(rows))
                         if rows[number].text == "input external delay"), None)
        if external is not None:
            clock_end = external
            self.input_delay = rows[external].delay
            data_first = external + 1
        else:
            clock_pin = next((number for number in range(index, len(rows))
                              if rows[number].pin and rows[number].pin.startswith(self.start + "/")), None)
            if clock_pin is None:
                self.fail("the start point's clock pin is not in the path")
            clock_end = clock_pin + 1
            self.input_delay = 0.0
            data_first = clock_pin + 1
        reached = rows[clock_end - 1].time if clock_end > 0 else 0.0
        self.launch_latency = reached - self.launch_edge
        self.launch_pin = rows[clock_end - 1].pin if clock_end > 0 and rows[clock_end - 1].pin else None

        self.stages = [row for row in rows[data_first:] if row.pin]
        if not self.stages:
            self.fail("no data stages")
        data_start = rows[data_first - 1].time
        self.data = rows[-1].time - data_start
        self.end_pin = self.stages[-1].pin
        self.end_cell = self.stages[-1].cell

    def read_required(self, rows):
        rows = rows[:-1]
        if not rows:
            self.fail("an empty required section")
        first = rows[0]
        if re.match(r"^clock \S+ \((rise|fall) edge\)$", first.text):
            self.capture_clock = first.text.split()[1]
            self.bound = None
        elif first.text in ("max_delay", "min_delay"):
            self.capture_clock = None
            self.bound = first.text
        else:
            self.fail(f"the required section starts with '{first.text}'")
        self.budget = first.time - self.launch_edge

        # Sum the capture clock, then keep each adjustment after it
        latency_end = first.time
        self.capture_pin = None
        self.adjustments = []
        in_clock = True
        for row in rows[1:]:
            if in_clock and (row.pin or row.text in ("clock source latency", "clock network delay (propagated)",
                                                       "clock network delay (ideal)")):
                latency_end = row.time
                if row.pin:
                    self.capture_pin = row.pin
                continue
            in_clock = False
            if row.edge:
                self.fail(f"a pin line after the capture clock: '{row.text}'")
            self.adjustments.append((row.text, row.delay))
        self.capture_latency = latency_end - first.time

    def reconcile(self):
        total = (self.sign * self.budget - self.sign * (self.launch_latency + self.input_delay + self.data)
                 + self.sign * self.capture_latency + sum(self.sign * delay for _, delay in self.adjustments))
        if abs(total - self.slack) > ROUNDING_NS * 3:
            self.fail(f"its terms add up to {ps(total)} ps, not to its slack of {ps(self.slack)} ps")

    def adjustment(self, label):
        return sum(delay for text, delay in self.adjustments if text == label)

    @property
    def skew(self):
        """Capture minus launch latency, with the reconvergence pessimism given back"""
        return self.capture_latency - self.launch_latency + self.adjustment("clock reconvergence pessimism")

    @property
    def levels(self):
        """Cells between the launch register or port and the end point"""
        return len(self.stages) - 2

    @property
    def unit(self):
        first = unit_of(self.start, self.start_is_port)
        last = unit_of(self.end, self.end_is_port)
        first, last = (literal(unit) if unit.startswith("u_") else unit for unit in (first, last))
        return first if first == last else f"{first} to {last}"

    def terms(self):
        rows = []
        if self.bound:
            rows.append((f"{self.bound} bound", self.sign * self.budget, f"set_{self.bound}"))
        else:
            edges = f"{self.launch_clock or '?'} to {self.capture_clock}"
            rows.append(("Clock edges", self.sign * self.budget, edges))
        if self.launch_pin:
            reference = "to the input delay's reference pin" if self.start_is_port else "to"
            where = f"{reference} {literal(shown(self.launch_pin))}"
        else:
            where = ""
        rows.append(("Launch clock latency", -self.sign * self.launch_latency, where))
        if self.input_delay:
            rows.append(("Input delay", -self.sign * self.input_delay, f"at {literal(self.start)}"))
        rows.append(("Data path", -self.sign * self.data, f"{self.levels} logic levels"))
        if self.capture_pin:
            reference = "to the output delay's reference pin" if self.end_is_port else "to"
            where = f"{reference} {literal(shown(self.capture_pin))}"
        else:
            where = ""
        rows.append(("Capture clock latency", self.sign * self.capture_latency, where))
        for text, delay in self.adjustments:
            detail = literal(self.end_cell) if text.startswith("library") else ""
            rows.append((text[0].upper() + text[1:], self.sign * delay, detail))
        return rows

    def stage_name(self, row):
        if row is self.stages[0]:
            if self.start_is_port:
                return f"input port {literal(self.start)}"
            return f"clock to output of {literal(shown(self.start))}"
        if row is self.stages[-1]:
            return f"wire to {literal(shown(row.pin))}"
        return literal(shown(row.pin))

    def stage_cell(self, row):
        if row is self.stages[-1]:
            return ""
        return "port" if row is self.stages[0] and self.start_is_port else row.cell

    def limit_line(self):
        costs = []
        if self.input_delay:
            costs.append(("the input delay", self.input_delay))
        for text, delay in self.adjustments:
            if text in ADJUSTMENT_NOUNS:
                costs.append((ADJUSTMENT_NOUNS[text], -self.sign * delay))
            elif text != "clock reconvergence pessimism":
                costs.append((text, -self.sign * delay))
        skew_cost = -self.sign * self.skew
        paid = [f"{noun} {ps(cost)} ps" for noun, cost in sorted(costs, key=lambda item: -item[1]) if cost > 0.00005]
        largest = max(self.stages[:-1] or self.stages, key=lambda row: row.delay)
        cell = self.stage_cell(largest)
        detail = f"{self.stage_name(largest)} ({cell}, fanout {largest.fanout})" if largest.fanout else self.stage_name(largest)

        if self.kind == "max":
            budget = f"{self.bound} bound" if self.bound else "clock period"
            items = [f"the data path of {self.levels} logic levels takes {ps(self.data)} ps"] + paid
            if skew_cost > 0.00005:
                items.append(f"clock skew {ps(skew_cost)} ps after pessimism removal")
            text = f"Of the {ps(self.budget)} ps {budget}, {listing(items)}."
            if skew_cost < -0.00005:
                text += f" The clocks give back {ps(-skew_cost)} ps after pessimism removal."
            share = 100 * self.data / self.budget if self.budget else 0
            text += (f" The data path is {share:.0f}% of the budget, and its slowest stage is {detail}"
                     f" at {ps(largest.delay)} ps.")
        else:
            if skew_cost > 0.00005:
                paid.append(f"a capture clock {ps(skew_cost)} ps later than the launch clock after pessimism removal")
            text = f"The data path of {self.levels} logic levels ({ps(self.data)} ps) must cover "
            text += listing(paid) if paid else "nothing beyond the clock edges"
            if skew_cost < -0.00005:
                text += f", with a capture clock {ps(-skew_cost)} ps earlier than the launch clock after pessimism removal"
            text += f". Its slowest stage is {detail} at {ps(largest.delay)} ps."
        return text


def read_report(path):
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise ExcerptError(f"{path}: no paths in the report")
    return [Path(block, path) for block in blocks]


def read_endpoints(path, kind):
    """Endpoint slacks of one path type from the timing table, and the macro instances"""
    progress(f"reading {path}")
    endpoints = []
    macros = set()
    worst = None
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "macro_pin" and len(fields) >= 2:
                    macros.add(fields[1].rsplit("/", 1)[0])
                elif fields[0] == "slack" and len(fields) >= 7 and fields[1] == kind:
                    endpoints.append((float(fields[4]), fields[5], fields[6], fields[3] == "1"))
                elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == kind:
                    worst = float(fields[2])
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")
    except ValueError:
        raise ExcerptError(f"{path}: unread slack line")
    if not endpoints or worst is None:
        raise ExcerptError(f"{path}: no {kind} slacks or no worst {kind} slack")

    # Keep one entry for an endpoint that two path groups reach
    endpoints.sort()
    seen = set()
    endpoints = [entry for entry in endpoints if not (entry[1] in seen or seen.add(entry[1]))]
    if abs(endpoints[0][0] - worst) > 1e-6:
        raise ExcerptError(f"{path}: worst {kind} slack {worst} differs from its endpoints' {endpoints[0][0]}")
    return endpoints, macros


def read_slack_check(out):
    path = os.path.join(out, "report.json")
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["slack"]
        return report["verdict"], len(report.get("not_run", [])), check["status"], check.get("notes", []), \
            report.get("figures", {})
    except OSError as error:
        raise ExcerptError(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise ExcerptError(f"{path}: no slack check in the run's report")


def excerpt_check(lines, title, mode, corner, folder, kind, figures, estimates):
    report = os.path.join(folder, "setup.rpt" if kind == "max" else "hold.rpt")
    paths = sorted(read_report(report), key=lambda path: path.slack)
    seen = set()
    paths = [path for path in paths if path.kind == kind and not (path.end_pin in seen or seen.add(path.end_pin))]
    if not paths:
        raise ExcerptError(f"{report}: no {kind} paths")
    endpoints, macros = read_endpoints(os.path.join(folder, "sta.tsv"), kind)
    figure = f"{'setup' if kind == 'max' else 'hold'}_slack_{mode}_{corner}_ns"
    if figure not in figures or abs(figures[figure] - endpoints[0][0]) > 1e-6:
        raise ExcerptError(f"the run's figure {figure} is missing or differs from the timing table")

    # Check that the listing holds the worst endpoints of the table
    for path, endpoint in zip(paths[:TABLE_ROWS], endpoints[:TABLE_ROWS]):
        if abs(path.slack - endpoint[0]) > 0.00006:
            raise ExcerptError(f"{report}: slack {path.slack} ns of {path.end} is not the table's "
                               f"{endpoint[0]} ns at {endpoint[1]}")

    worst = endpoints[0][0]
    near = [sum(1 for slack, *_ in endpoints if slack < worst + margin) for margin in (0.010, 0.025)]
    negative = sum(1 for slack, *_ in endpoints if slack < 0)
    units = Counter(unit_of(end, is_port) for _, end, _, is_port in endpoints[:UNIT_WINDOW])
    lines += [title, "-" * len(title), ""]
    lines.append(f"Sign-off timed {len(endpoints):,} endpoints for {'setup' if kind == 'max' else 'hold'} here. "
                 f"The worst slack is {ps(worst, True)} ps, {negative:,} endpoints are negative, "
                 f"{near[0]:,} lie within 10 ps of the worst and {near[1]:,} within 25 ps.")
    lines.append(f"The {min(UNIT_WINDOW, len(endpoints))} worst endpoints lie in " + ", ".join(
        f"{literal(unit)} ({count})" for unit, count in units.most_common()) + ".")
    lines.append("")

    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 8 36 36 20", "",
              "   * - Slack", "     - Start", "     - End", "     - Unit"]
    for path in paths[:TABLE_ROWS]:
        at_macro = {path.start, path.end_pin.rsplit("/", 1)[0]} & macros
        estimate = " (estimate)" if estimates and at_macro else ""
        lines += [f"   * - {ps(path.slack, True)}{estimate}", f"     - {literal(shown(path.start))}",
                  f"     - {literal(shown(path.end_pin))}", f"     - {path.unit}"]
    lines.append("")

    worst_path = paths[0]
    lines.append(f"The worst path ({worst_path.group} group) adds up to its slack as follows.")
    lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 30 14 56", "",
              "   * - Term", "     - Slack (ps)", "     - Where"]
    for name, effect, detail in worst_path.terms():
        lines += [f"   * - {name}", f"     - {ps(effect, True)}", f"     - {detail}"]
    lines += ["   * - Slack", f"     - {ps(worst_path.slack, True)}", "     - "]
    lines.append("")

    lines.append("Its slowest stages are these.")
    lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 52 26 8 8 6", "",
              "   * - Stage", "     - Cell", "     - Delay (ps)", "     - Load (fF)", "     - Fanout"]
    for row in sorted(worst_path.stages, key=lambda row: -row.delay)[:STAGE_ROWS]:
        load = f"{row.cap:.1f}" if row.cap is not None else ""
        fanout = str(row.fanout) if row.fanout is not None else ""
        cell = worst_path.stage_cell(row)
        lines += [f"   * - {worst_path.stage_name(row)}", f"     - {literal(cell) if cell else ''}",
                  f"     - {ps(row.delay)}", f"     - {load}", f"     - {fanout}"]
    lines.append("")
    lines.append(worst_path.limit_line())
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", nargs="?", default="build/signoff/blesbok_itr", help="the sign-off run's folder")
    parser.add_argument("--run", help="the run's number, for the title")
    parser.add_argument("--title", help="a title in place of the run's number")
    parser.add_argument("--slow", default="SS", help="slow corner")
    parser.add_argument("--fast", default="FF", help="fast corner")
    parser.add_argument("-o", "--output", help="write the excerpt here instead of to standard output")
    args = parser.parse_args()

    timing_dir = os.path.join(args.out, "timing")
    title = args.title or (f"Critical paths of sign-off run {args.run}" if args.run else "Critical paths of a sign-off run")
    lines = [title, "=" * len(title), ""]
    lines.append("This page is generated by ``scripts/path_excerpt.py`` from the timing reports of one "
                 "sign-off run, and ``make path-excerpt`` writes it again. Slacks and delays are in ps. "
                 "Each table lists the worst endpoints of one check, and the unit is the top-level instance "
                 "that holds the start and the end. A stage is a cell together with the wire into it, because "
                 "the sign-off report leaves out input pins.")
    lines.append("")
    try:
        verdict, left_out, status, notes, figures = read_slack_check(args.out)
        if left_out:
            lines.append(f"The run left out {left_out} checks and ended with SIGNOFF {verdict}. "
                         f"Its slack check ended with {status.upper()}.")
        else:
            lines.append(f"The run ended with SIGNOFF {verdict}, and its slack check with {status.upper()}.")
        for note in notes:
            lines.append(f"The slack check noted: \"{note}\".")
        estimates = any("estimate" in note for note in notes)
        if estimates:
            lines.append("The tables therefore mark a path that starts or ends at a macro as an estimate.")
        lines.append("")
        for heading, mode, role, kind in CHECKS:
            corner = args.slow if role == "slow" else args.fast
            folder = os.path.join(timing_dir, mode, corner)
            if not os.path.isdir(folder):
                raise ExcerptError(f"no timing folder for mode {mode} at corner {corner} ({folder})")
            excerpt_check(lines, f"{heading}, {role} corner ({corner})", mode, corner, folder, kind, figures,
                          estimates)
    except ExcerptError as error:
        print(f"FAIL path_excerpt: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines).rstrip() + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
