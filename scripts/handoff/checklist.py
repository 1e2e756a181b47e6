#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import importlib.util
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

MET = "met"
MISSED = "missed"
NOT_RUN = "not run"
LEVELS = {"part": "partition", "top": "top"}
DESIGNS = {"part": "sccc_part", "top": "sccc_top"}
SOURCES = ("part", "top", "targets", "flat", "gatesim", "unit")
CHECK_STATES = {"pass", "fail", "open", "error", "n/a"}

# the requirements' cell estimates and the partition count
ESTIMATES = {"part": 17000, "top": 14000}
PARTITIONS = 4
FRAME_BITS = 2048


class Unparsed(Exception):
    pass


class Row:
    def __init__(self, item, level, target, measured, state, source, keys=()):
        self.item = item
        self.level = level
        self.target = target
        self.measured = measured
        self.state = state
        self.source = source
        self.keys = set(keys)
        self.pending = []


def signed(value):
    return f"{value:+.3f}"


def grouped(value):
    return f"{value:,.0f}"


def worst(states):
    if MISSED in states:
        return MISSED
    if NOT_RUN in states:
        return NOT_RUN
    return MET


DIGESTS = {}


def sha256(path):
    if path in DIGESTS:
        return DIGESTS[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    DIGESTS[path] = digest.hexdigest()
    return DIGESTS[path]


def clip(text, length=160):
    text = " ".join(text.split())
    return text if len(text) <= length else text[:length - 3].rstrip() + "..."


# sign-off reports

class Report:
    def __init__(self, key, path):
        self.key = key
        self.path = path
        self.data = None
        self.reason = None
        if not path.is_file():
            self.reason = f"no sign-off report at {path}"
            return
        try:
            data = json.loads(path.read_text())
        except (json.JSONDecodeError, UnicodeDecodeError) as error:
            raise Unparsed(f"{path} is not JSON: {error}")
        for key_name, kind in (("name", str), ("verdict", str), ("figures", dict), ("checks", dict)):
            if not isinstance(data, dict) or not isinstance(data.get(key_name), kind):
                raise Unparsed(f"{path} has no {key_name}")
        for name, check in data["checks"].items():
            if not isinstance(check, dict) or check.get("status") not in CHECK_STATES:
                raise Unparsed(f"{path}: check {name} has no known status")
            if not isinstance(check.get("items", []), list):
                raise Unparsed(f"{path}: check {name} has no item list")
            for item in check.get("items", []):
                if not isinstance(item, dict) or not {"name", "status", "text"} <= item.keys():
                    raise Unparsed(f"{path}: check {name} holds an item without name, status or text")
        self.data = data

    @property
    def name(self):
        return self.data["name"] if self.data else DESIGNS[self.key]

    # the design whose locked limits the configuration includes, also under a configuration of another name
    @property
    def design(self):
        return self.data.get("top", DESIGNS[self.key]) if self.data else DESIGNS[self.key]

    def check(self, name):
        return self.data["checks"].get(name) if self.data else None

    def items(self, name):
        check = self.check(name)
        return check.get("items", []) if check else []

    def figure(self, name):
        if not self.data:
            return None
        value = self.data["figures"].get(name)
        return float(value) if isinstance(value, (int, float)) else None

    def absent(self, name):
        if not self.data:
            return self.reason
        if name in self.data.get("not_run", []):
            return f"sign-off did not run {name}"
        return f"the run left {name} out (verdict {self.data['verdict']})"

    def inputs(self, suffix):
        if not self.data:
            return []
        return [name for name in self.data.get("inputs", {}) if name.endswith(suffix)]


# A configuration that runs in a patched copy of the project has no lock beside it, so the
# lock check compared nothing there, which the checklist does not count as met.
def lock_not_compared(report, name):
    check = report.check(name)
    return name == "lock" and check is not None and check["status"] == "n/a" and report.name != report.design


def check_state(report, name):
    check = report.check(name)
    if check is None or lock_not_compared(report, name):
        return NOT_RUN
    return MET if check["status"] in ("pass", "n/a") else MISSED


def check_summary(report, name, limit=2):
    check = report.check(name)
    items = check.get("items", [])
    failed = [item for item in items if item["status"] != "pass"]
    if lock_not_compared(report, name):
        return ("not compared: the configuration runs in the patched copy of the project, which has no lock beside it; "
                "make eco-src fails unless the copy's limits equal the checkout's, whose runs compare them with the lock")
    if check["status"] == "n/a" and not items:
        notes = check.get("notes") or ["nothing to judge"]
        return f"nothing to judge: {clip(notes[0])}"
    parts = [f"{len(items) - len(failed)} of {len(items)} items pass"]
    for item in failed[:limit]:
        parts.append(f"{item['name']} {item['status']}: {clip(item['text'])}")
    if len(failed) > limit:
        parts.append(f"{len(failed) - limit} more not passing")
    return "; ".join(parts)


def item_keys(report, check, items=None):
    keys = {f"{report.name}:{check}"}
    for item in report.items(check) if items is None else items:
        keys.add(f"{report.name}:{check}:{item['name']}")
    return keys


def rule_text(item):
    match = re.match(r"(\d+) of '(?:[\d.]+ )?([^:']+): ([^']*)'", item["text"])
    if not match:
        return f"{item['name']} {item['status']}: {clip(item['text'], 90)}"
    count = int(match.group(1))
    return f"{match.group(2)} ({grouped(count)} {'marker' if count == 1 else 'markers'}: {match.group(3).rstrip('. ')})"


def bound(text):
    match = re.search(r"\(at (most|least) (-?[\d.]+)\)", text)
    return (match.group(1), float(match.group(2))) if match else (None, None)


def leading_number(text):
    match = re.match(r"\s*(-?[\d.]+)", text)
    if not match:
        raise Unparsed(f"no figure at the start of '{clip(text)}'")
    return float(match.group(1))


def limits(design):
    path = Path("signoff") / f"{design}.limits.toml"
    if not path.is_file():
        return {}
    try:
        return tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unparsed(f"{path}: {error}")


def limit_value(design, name):
    value = limits(design).get("limits", {}).get(name)
    return float(value) if isinstance(value, (int, float)) else None


# commit of a run

def git(*arguments, stdin=None):
    run = subprocess.run(["git", *arguments], input=stdin, capture_output=True)
    if run.returncode:
        return None
    return run.stdout


def commit_from_inputs(report):
    tracked = []
    for name, digest in report.data.get("inputs", {}).items():
        if git("ls-files", "--error-unmatch", name) is not None:
            tracked.append((name, digest))
    if not tracked:
        return None
    listing = git("rev-list", "--max-count=400", "HEAD", "--", *[name for name, _ in tracked])
    if listing is None:
        return None
    for commit in listing.decode().split():
        request = "".join(f"{commit}:{name}\n" for name, _ in tracked).encode()
        output = git("cat-file", "--batch", stdin=request)
        if output is None:
            return None
        position = 0
        equal = True
        for name, digest in tracked:
            header_end = output.index(b"\n", position)
            header = output[position:header_end].split()
            if header[-1] == b"missing":
                equal = False
                position = header_end + 1
                continue
            size = int(header[2])
            content = output[header_end + 1:header_end + 1 + size]
            position = header_end + 1 + size + 1
            if hashlib.sha256(content).hexdigest() != digest:
                equal = False
        if equal:
            return commit[:7]
    return None


# project pending list

def read_pending(path):
    if not path.is_file():
        return None
    rows = []
    for number_, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        if line[0].isspace():
            if not rows:
                raise Unparsed(f"{path}:{number_}: continuation before any row")
            rows[-1][1] += " " + line.strip()
            continue
        parts = line.split(None, 1)
        if len(parts) < 2:
            raise Unparsed(f"{path}:{number_}: row {parts[0]} has no reason")
        rows.append([parts[0], parts[1].strip()])
    return rows


# target scripts

def target_log(directory, level, name):
    log = directory / level / f"{name}.log"
    status = directory / level / f"{name}.rc"
    if not log.is_file():
        return None, f"no {name} output in {directory / level}"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {name}\b", line)]
    if not verdicts:
        raise Unparsed(f"{log} has no verdict line")
    code = status.read_text().strip() if status.is_file() else ""
    verdict = verdicts[-1]
    passed = verdict.startswith("PASS") and code in ("0", "")
    return {"lines": lines, "verdict": verdict, "passed": passed,
            "text": verdict.split(":", 1)[1].strip() if ":" in verdict else verdict}, None


# row builders

class Checklist:
    def __init__(self, arguments):
        self.arguments = arguments
        self.rows = []
        self.reports = {key: Report(key, path) for key, path in arguments.report.items()}
        self.labels = {}
        self.notes = []

    def add(self, *arguments, **options):
        row = Row(*arguments, **options)
        self.rows.append(row)
        return row

    def level_reports(self):
        return [(key, self.reports[key]) for key in ("part", "top") if key in self.reports]

    def timing(self):
        for key, report in self.level_reports():
            for kind, corner, item in (("setup", "slow", "Setup at the slow corner"),
                                       ("hold", "fast", "Hold at the fast corner")):
                target = (f"slack at least 0 in {', '.join(self.arguments.modes)} at the {corner} corner, "
                          "extracted wires, 5 % OCV")
                keys = item_keys(report, "slack", [i for i in report.items("slack") if i["name"].startswith(kind)])
                if report.check("slack") is None:
                    self.add(item, LEVELS[key], target, report.absent("slack"), NOT_RUN, key, keys)
                    continue
                found = {}
                for name in report.data["figures"]:
                    match = re.fullmatch(rf"{kind}_slack_([a-z]+)_({corner}[^ ]*)_ns", name)
                    if match:
                        found[match.group(1)] = (report.figure(name), match.group(2))
                missing = [mode for mode in self.arguments.modes if mode not in found]
                parts = [f"{mode} {signed(found[mode][0])}" for mode in self.arguments.modes if mode in found]
                corners = sorted({found[mode][1] for mode in found})
                measured = f"{', '.join(parts)} ns ({', '.join(corners)})" if parts else ""
                if missing:
                    measured = (measured + "; " if measured else "") + f"no figure for {', '.join(missing)}"
                    state = NOT_RUN
                else:
                    state = MET if all(found[mode][0] >= 0 for mode in self.arguments.modes) else MISSED
                self.add(item, LEVELS[key], target, measured, state, key, keys)

    def flat(self):
        summary = self.arguments.flat / "flat" / "summary.txt"
        target = "slack at least 0 flat across the hierarchy, setup at slow and hold at fast, every mode"
        if not summary.is_file():
            self.add("Flat timing", "all", target, f"no flat timing summary at {summary}", NOT_RUN, "flat")
        else:
            self.flat_timing(summary, target)
        clocks = self.arguments.flat / "clock" / "summary.txt"
        target = "clock insertion of the timing views and the layout within 0.02 ns"
        if not clocks.is_file():
            self.add("Clock insertion across the hierarchy", "all", target, f"no clock report at {clocks}", NOT_RUN, "flat")
        else:
            self.clock_insertion(clocks, target)

    def flat_timing(self, summary, target):
        runs = {}
        failures = []
        wires = set()
        row = re.compile(r"^(\w+)\s+(slow|fast)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)"
                         r"\s+(-?[\d.]+|n/a|-)\s+(-?[\d.]+|n/a|-)\s+(\S+)\s+(\S+)")
        lines = summary.read_text().splitlines()
        if not lines or not lines[0].startswith("timing of level"):
            raise Unparsed(f"{summary} does not start with its title line")
        if not lines[0].startswith("timing of level flat"):
            self.add("Flat timing", "all", target, f"{summary} is of another level: {lines[0]}", NOT_RUN, "flat")
            return
        for line in lines[1:]:
            if not line.strip() or line.lstrip().startswith(("all paths", "mode ")):
                continue
            match = row.match(line)
            if match:
                mode, corner = match.group(1), match.group(2)
                runs[(mode, corner)] = {"setup": float(match.group(3)), "hold": float(match.group(6)),
                                        "boundary_setup": match.group(9), "boundary_hold": match.group(10),
                                        "result": match.group(11)}
                wires.add(match.group(12))
                continue
            failed = re.match(r"^(\w+)\s+(slow|fast)\s+(.*)$", line)
            if not failed:
                raise Unparsed(f"{summary}: unparsed line '{line}'")
            failures.append(f"{failed.group(1)} {failed.group(2)}: {clip(failed.group(3), 100)}")
        expected = [(mode, corner) for corner in ("slow", "fast") for mode in self.arguments.modes]
        missing = [f"{mode} {corner}" for mode, corner in expected if (mode, corner) not in runs]
        parts = []
        slow = [(runs[(mode, "slow")]["setup"], mode) for mode in self.arguments.modes if (mode, "slow") in runs]
        fast = [(runs[(mode, "fast")]["hold"], mode) for mode in self.arguments.modes if (mode, "fast") in runs]
        if slow:
            value, mode = min(slow)
            parts.append(f"setup {signed(value)} ns at slow ({mode})")
        if fast:
            value, mode = min(fast)
            parts.append(f"hold {signed(value)} ns at fast ({mode})")
        boundary = [runs[run]["boundary_setup"] for run in runs if runs[run]["boundary_setup"] not in ("n/a", "-")]
        if boundary:
            parts.append(f"paths across partition edges setup {signed(min(map(float, boundary)))} ns")
        if wires - {"extracted"}:
            parts.append(f"wires {', '.join(sorted(wires))}")
        parts += failures
        if missing:
            parts.append(f"no result for {', '.join(missing)}")
        if failures:
            state = MISSED
        elif missing or wires - {"extracted"}:
            state = NOT_RUN
        else:
            bad = [value for value, _ in slow + fast if value < 0]
            state = MISSED if bad else MET
        self.add("Flat timing", "all", target, "; ".join(parts), state, "flat")

    def clock_insertion(self, clocks, target):
        pattern = re.compile(r"^clock (\w+) (slow|fast)[^:]*: (\S+) (\S+) (?:flat )?against view: "
                             r"early (-?[\d.]+) against (-?[\d.]+) ns \(([-+\d.]+)\), "
                             r"late (-?[\d.]+) against (-?[\d.]+) ns \(([-+\d.]+)\)")
        differences = []
        failures = []
        for line in clocks.read_text().splitlines():
            match = pattern.match(line)
            if match:
                level, corner, clock, owner = match.group(1, 2, 3, 4)
                for edge, value in (("early", match.group(7)), ("late", match.group(10))):
                    differences.append((abs(float(value)), float(value), f"{clock} {owner}", edge, f"{level} {corner}"))
            elif re.match(r"^clock \S+ \S+: FAIL", line):
                failures.append(clip(line, 120))
        if not differences and not failures:
            self.add("Clock insertion across the hierarchy", "all", target,
                     f"{clocks} compares no view with the layout", NOT_RUN, "flat")
            return
        parts = []
        if differences:
            largest = max(differences)
            parts.append(f"largest {signed(largest[1])} ns ({largest[2]}, {largest[3]}, {largest[4]}) "
                         f"over {len(differences)} comparisons")
        parts += failures[:2]
        state = MISSED if failures or max(differences)[0] > 0.02 + 1e-9 else MET
        self.add("Clock insertion across the hierarchy", "all", target, "; ".join(parts), state, "flat")

    def port_budgets(self):
        budgets = {"part": "the partition's own input and output budgets in its limits",
                   "top": "LLR inputs 3.3 ns, decision outputs and dec_tready 3.75 ns, ring I/O 25 ns, in func and bist"}
        for key, report in self.level_reports():
            sdc = [i for i in report.items("sdc") if re.match(r"(input|output)_delay/", i["name"])]
            slack = [i for i in report.items("slack") if re.match(r"output_(setup|hold)/", i["name"])]
            skew = [i for i in report.items("clocks") if i["name"].startswith("port_skew/")]
            keys = item_keys(report, "sdc", sdc) | item_keys(report, "slack", slack)
            if report.check("sdc") is None or report.check("slack") is None:
                self.add("Port budgets", LEVELS[key], budgets[key], report.absent("sdc"), NOT_RUN, key, keys)
                continue
            parts = []
            modes = sorted({i["name"].split("/")[1] for i in sdc})
            failed = [i for i in sdc + slack + skew if i["status"] != "pass"]
            parts.append(f"delays no easier than the specification's in {', '.join(modes) or 'no mode'}")
            for kind in ("output_setup", "output_hold"):
                values = [(leading_number(i["text"]), i["name"]) for i in slack if i["name"].startswith(kind)]
                if values:
                    value, name = min(values)
                    parts.append(f"{kind.replace('_', ' ')} slack {signed(value)} ns ({name.split('/', 1)[1]})")
            if skew:
                value, name = max((leading_number(i["text"]), i["name"]) for i in skew)
                parts.append(f"port-register skew at most {value:.3f} ns")
            parts += [f"{i['name']} {i['status']}: {clip(i['text'], 100)}" for i in failed[:2]]
            state = MISSED if failed else (MET if sdc else NOT_RUN)
            if not sdc:
                parts.append("no port delay item in the sdc check")
            self.add("Port budgets", LEVELS[key], budgets[key], "; ".join(parts), state, key, keys)

    def unit_bench(self):
        logs = {"two-state": self.arguments.unit / "verilator_run.log",
                "four-state": self.arguments.unit / "four_state_run.log"}
        cases = {
            "e": ("Extrinsic read latency", "within 8 cycles of the request, without contention",
                  r"case e latency: (\d+) responses checked, (\d+) failed; (\d+) of (\d+) lone reads due and answered "
                  r"(\d+) cycles after leaving \(partition register at (\d+)\)"),
            "f": ("Write visibility", "readable 4 cycles after it leaves its SISO, without contention",
                  r"case f write visibility: (\d+) responses checked, (\d+) failed; (\d+) of (\d+) reads leaving "
                  r"(\d+) or more cycles after a write return it"),
        }
        results = {}
        for simulator, path in logs.items():
            if not path.is_file():
                continue
            text = path.read_text(errors="replace")
            verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
            if not verdicts:
                raise Unparsed(f"{path} has no BENCH verdict")
            results[simulator] = {"passed": verdicts[-1] == "PASS", "text": text}
        for case, (item, target, pattern) in cases.items():
            if not results:
                self.add(item, "top", target, f"no unit testbench log in {self.arguments.unit}", NOT_RUN, "unit")
                continue
            parts = []
            states = []
            for simulator, result in results.items():
                match = re.search(pattern, result["text"])
                if not match:
                    if result["passed"]:
                        raise Unparsed(f"{logs[simulator]} passes without a case {case} line")
                    parts.append(f"{simulator}: bench failed before case {case}")
                    states.append(MISSED)
                    continue
                checked, failed, hit, due = (int(match.group(n)) for n in (1, 2, 3, 4))
                if case == "e":
                    cycles = int(match.group(6))
                    parts.append(f"{simulator}: {hit} of {due} lone reads at the partition's input port after "
                                 f"{match.group(5)} cycles, in its register after {cycles}; {failed} of {checked} "
                                 "responses wrong")
                    good = cycles <= 8 and hit == due and due > 0
                else:
                    parts.append(f"{simulator}: {hit} of {due} reads leaving {match.group(5)} or more cycles after "
                                 f"a write return it; {failed} of {checked} responses wrong")
                    good = int(match.group(5)) <= 4 and hit == due and due > 0
                states.append(MET if good and failed == 0 and result["passed"] else MISSED)
            missing = [simulator for simulator in logs if simulator not in results]
            if missing:
                parts.append(f"no {', '.join(missing)} run")
            self.add(item, "top", target, "; ".join(parts), worst(states), "unit")

    def throughput(self):
        report = self.reports.get("top") if self.reports.get("top") and self.reports["top"].data else self.reports.get("part")
        target = "8 iterations in at most 5,400 cycles a frame"
        if report is None or not report.data:
            self.add("Throughput", "top", target, "no sign-off report", NOT_RUN, "top")
            return
        cycles = report.figure("bench_frame_cycles")
        period = report.figure("period_clk_ns") or report.figure("period_ns")
        keys = item_keys(report, "goals", [i for i in report.items("goals") if i["name"] == "bench_frame_cycles"])
        if cycles is None:
            self.add("Throughput", LEVELS[report.key], target, report.absent("bench"), NOT_RUN, report.key, keys)
            return
        measured = f"{grouped(cycles)} cycles a frame on the workload"
        if period:
            measured += f", {FRAME_BITS / (cycles * period) * 1000:.1f} Mb/s at {period:g} ns"
        self.add("Throughput", LEVELS[report.key], target, measured, MET if cycles <= 5400 else MISSED, report.key, keys)

    def drop(self):
        for key, report in self.level_reports():
            target = "static drop per rail within the level's share"
            keys = item_keys(report, "ir")
            if report.check("ir") is None:
                self.add("Static IR drop", LEVELS[key], target, report.absent("ir"), NOT_RUN, key, keys)
                continue
            parts = []
            limits = set()
            for item in report.items("ir"):
                if item["name"].startswith("drop/"):
                    value = leading_number(item["text"])
                    _, limit = bound(item["text"])
                    limits.add(limit)
                    parts.append(f"{item['name'][5:]} {value:.3f} %")
            if not parts:
                raise Unparsed(f"{report.path}: ir check has no drop item")
            power = report.figure("power_mw")
            measured = ", ".join(parts) + (f" at {power:.1f} mW" if power else "")
            share = limit_value(report.design, "ir_drop_pct")
            if share is None and limits and None not in limits:
                share = max(limits)
            state = check_state(report, "ir")
            if share is not None:
                target = f"at most {share:g} % per rail at the workload's power"
                values = [leading_number(i["text"]) for i in report.items("ir") if i["name"].startswith("drop/")]
                if state == MET and max(values) > share:
                    state = MISSED
                if limits - {share}:
                    measured += f" (the run judged it against {', '.join(f'{v:g}' for v in sorted(limits - {None}))} %)"
            self.add("Static IR drop", LEVELS[key], target, measured, state, key, keys)
        result, reason = target_log(self.arguments.targets, "top", "ir_total")
        target = "at most 2 % per rail at 1.25 times the power, partition and top added"
        if result is None:
            self.add("Static IR drop, levels added", "all", target, reason, NOT_RUN, "targets")
        else:
            self.add("Static IR drop, levels added", "all", target, clip(result["text"], 240),
                     MET if result["passed"] else MISSED, "targets")

    def targets(self):
        for key in ("part", "top"):
            level = LEVELS[key]
            result, reason = target_log(self.arguments.targets, key, "spares")
            target = "at least 1.5 % of cell area, tied off, unscanned, every flip-flop within 120 um of a cluster"
            if result is None:
                self.add("Spare cells", level, target, reason, NOT_RUN, "targets")
            else:
                self.add("Spare cells", level, target, clip(result["text"], 240),
                         MET if result["passed"] else MISSED, "targets")

        for key in ("part", "top"):
            level = LEVELS[key]
            result, reason = target_log(self.arguments.targets, key, "utilization")
            goal = {"part": 54, "top": 50}[key]
            target = f"{goal} % at the floorplan" + (" over the top's own area" if key == "top" else "")
            if result is None:
                self.add("Starting utilization", level, target, reason, NOT_RUN, "targets")
                if key == "top":
                    self.add("Channels between partitions", "top", "at most 40 um", reason, NOT_RUN, "targets")
            else:
                figure = None
                for line in result["lines"]:
                    match = re.match(rf"{key}: cells .* over (\d+) um2: ([\d.]+) % \(target (\d+) %\)", line)
                    if match:
                        figure = (float(match.group(2)), float(match.group(3)))
                if figure is None:
                    raise Unparsed(f"{self.arguments.targets / key / 'utilization.log'} has no utilization line")
                self.add("Starting utilization", level, target, f"{figure[0]:.2f} %",
                         MET if abs(figure[0] - figure[1]) < 0.5 else MISSED, "targets")
                if key == "top":
                    channels = []
                    for line in result["lines"]:
                        match = re.match(r"(?:FAIL )?channel (\S+): ([\d.]+) um", line)
                        if match:
                            channels.append((match.group(1), float(match.group(2))))
                    if channels:
                        measured = ", ".join(f"{name} {width:.2f} um" for name, width in channels)
                        state = MET if all(width <= 40.0 for _, width in channels) else MISSED
                    else:
                        measured, state = "no channel between partitions reported", NOT_RUN
                    self.add("Channels between partitions", "top", "at most 40 um", measured, state, "targets")

        for key in ("part", "top"):
            level = LEVELS[key]
            result, reason = target_log(self.arguments.targets, key, "tm2")
            target = "no TopMetal2 shape, which the chip grid owns"
            if result is None:
                self.add("TopMetal2 left to the chip", level, target, reason, NOT_RUN, "targets")
            else:
                self.add("TopMetal2 left to the chip", level, target, clip(result["text"], 200),
                         MET if result["passed"] else MISSED, "targets")

    def area_goals(self):
        for key, report in self.level_reports():
            goal = None
            for entry in limits(report.design).get("goal", []):
                if entry.get("figure") == "die_area_um2" and "max" in entry:
                    goal = float(entry["max"])
            for item in report.items("goals"):
                if item["name"] == "die_area_um2" and goal is None:
                    goal = bound(item["text"])[1]
            target = f"at most {goal / 1e6:.2f} mm2 (bounding rectangle)" if goal else "the specification's die-area goal"
            keys = item_keys(report, "goals", [i for i in report.items("goals") if i["name"] == "die_area_um2"])
            area = report.figure("die_area_um2")
            if area is None or goal is None:
                reason = report.absent("placement") if area is None else f"no die-area goal for {report.name}"
                self.add("Die area", LEVELS[key], target, reason, NOT_RUN, key, keys)
                continue
            width, height = report.figure("die_width_um"), report.figure("die_height_um")
            measured = f"{area / 1e6:.3f} mm2" + (f" ({width:.2f} x {height:.2f} um)" if width and height else "")
            self.add("Die area", LEVELS[key], target, measured, MET if area <= goal else MISSED, key, keys)
        for key, report in self.level_reports():
            for item in report.items("goals"):
                if item["name"] in ("die_area_um2", "bench_frame_cycles"):
                    continue
                self.add(f"Goal {item['name']}", LEVELS[key], "the specification's goal", clip(item["text"]),
                         MET if item["status"] == "pass" else MISSED, key, item_keys(report, "goals", [item]))

    def layout_file(self, report, suffix, top_cell=None):
        candidates = report.inputs(suffix)
        if not candidates:
            return None, f"the report names no {suffix} input"
        chosen = None
        reasons = []
        for name in candidates:
            path = Path(name)
            if not path.is_file():
                reasons.append(f"{name} is missing")
                continue
            if sha256(path) != report.data["inputs"][name]:
                reasons.append(f"{name} changed since sign-off read it")
                continue
            if top_cell is None or top_cell(path):
                chosen = path
                break
        if chosen is None:
            return None, "; ".join(reasons) or f"no {suffix} input of {report.name} found"
        return chosen, None

    def decap(self):
        spacers = read_spacers(self.arguments.cell_lef)
        for key, report in self.level_reports():
            target = "decap cells wherever filler goes, filler only in gaps narrower than a decap cell"
            if not report.data:
                self.add("Decap", LEVELS[key], target, report.reason, NOT_RUN, key)
                continue
            if spacers is None:
                self.add("Decap", LEVELS[key], target, f"no cell LEF at {self.arguments.cell_lef}", NOT_RUN, key)
                continue
            path, reason = self.layout_file(report, ".def")
            if path is None:
                self.add("Decap", LEVELS[key], target, reason, NOT_RUN, key)
                continue
            counts = count_components(path, spacers)
            decaps = {name: count for name, count in counts.items() if "decap" in name}
            narrowest = min((spacers[name] for name in spacers if "decap" in name), default=None)
            wide_fillers = {name: count for name, count in counts.items()
                            if "decap" not in name and narrowest is not None and spacers[name] >= narrowest - 1e-6}
            parts = [f"{grouped(sum(decaps.values()))} decap cells"
                     + (f" ({', '.join(f'{grouped(c)} {n}' for n, c in sorted(decaps.items()))})" if decaps else "")]
            if wide_fillers:
                parts.append(f"{grouped(sum(wide_fillers.values()))} fillers as wide as a decap cell ("
                             + ", ".join(f"{grouped(c)} {n}" for n, c in sorted(wide_fillers.items())) + ")")
            state = MET if decaps and not wide_fillers else MISSED
            self.add("Decap", LEVELS[key], target, f"{'; '.join(parts)} in {path.name}", state, key)

    def fill(self):
        layers = self.arguments.fill_layers
        for key, report in self.level_reports():
            target = f"fill shapes on {', '.join(layers)}"
            if not report.data:
                self.add("Fill", LEVELS[key], target, report.reason, NOT_RUN, key)
                continue
            if importlib.util.find_spec("klayout") is None:
                self.add("Fill", LEVELS[key], target, "the klayout module is missing (run with PYTHON_EXE)", NOT_RUN, key)
                continue
            names = kit_fill_layers()
            if names is None:
                self.add("Fill", LEVELS[key], target, "PDK_ROOT names no kit layer map", NOT_RUN, key)
                continue
            path, reason = self.layout_file(report, ".gds", lambda path: gds_top(path) == report.data["top"])
            if path is None:
                self.add("Fill", LEVELS[key], target, reason, NOT_RUN, key)
                continue
            counts = count_fill(path, report.data["top"], names, "sccc_part" if key == "top" else None)
            empty = [layer for layer in layers if not counts.get(layer)]
            shown = [f"{layer} {grouped(counts[layer])}" for layer in layers if counts.get(layer)]
            measured = "fill shapes " + (", ".join(shown) if shown else "none")
            if key == "top":
                measured += " in the top's own area, the partitions' aside"
            if empty:
                measured += f"; none on {', '.join(empty)}"
            self.add("Fill", LEVELS[key], target, f"{measured} ({path.name})", MISSED if empty else MET, key)

    def drc(self):
        for key, report in self.level_reports():
            items = [i for i in report.items("drc") if i["name"].startswith("rule/")]
            density = [i for i in items if re.search(r"density|coverage", i["text"], re.I)]
            geometric = [i for i in items if i not in density]
            others = [i for i in report.items("drc") if not i["name"].startswith("rule/")]
            check = report.check("drc")
            if check is None:
                for item in ("Density", "DRC"):
                    self.add(item, LEVELS[key], "", report.absent("drc"), NOT_RUN, key, item_keys(report, "drc"))
                continue
            notes = "; ".join(clip(note, 120) for note in check.get("notes", []))
            failing = [i for i in density if i["status"] != "pass"]
            if density:
                measured = (f"{len(failing)} of {len(density)} density rules fail"
                            + (": " + "; ".join(rule_text(i) for i in failing) if failing else ""))
                self.add("Density", LEVELS[key], "the kit's density rules on the final GDS, no waiver", measured,
                         MISSED if failing else MET, key, item_keys(report, "drc", density))
            failing = [i for i in geometric + others if i["status"] != "pass"]
            markers = 0
            for item in failing:
                match = re.match(r"(\d+) of ", item["text"])
                markers += int(match.group(1)) if match else 0
            parts = [f"{len(failing)} {'rule or step fails' if len(failing) == 1 else 'rules or steps fail'}"
                     + (f", {grouped(markers)} markers" if markers else "")]
            parts += [rule_text(i) for i in failing[:3]]
            if notes:
                parts.append(notes)
            state = MISSED if failing or check["status"] == "error" else MET
            self.add("DRC", LEVELS[key], "the kit's DRC deck on the final GDS, no waiver", "; ".join(parts), state, key,
                     item_keys(report, "drc", geometric + others))

    def checks_as_rows(self, name, item, target, figure=None):
        for key, report in self.level_reports():
            keys = item_keys(report, name)
            if report.check(name) is None:
                self.add(item, LEVELS[key], target, report.absent(name), NOT_RUN, key, keys)
                continue
            measured = check_summary(report, name)
            if figure:
                extra = figure(report)
                if extra:
                    measured = f"{extra}; {measured}"
            self.add(item, LEVELS[key], target, measured, check_state(report, name), key, keys)

    def verification(self):
        self.checks_as_rows("antenna", "Antenna", "no antenna violation on the routed wires")
        self.checks_as_rows("lvs", "LVS", "extracted GDS equal to the netlist at every pin and port, no waiver",
                            lambda report: next((clip(i["text"], 100) for i in report.items("lvs")
                                                 if i["name"].startswith("top/")), None))
        self.scan()
        self.bist()
        self.checks_as_rows("coverage", "Testbench coverage", "90 % of lines and branches",
                            lambda report: ", ".join(f"{label} {report.figure(name):.1f} %" for name, label in
                                                     (("lines_percent", "lines"), ("branches_percent", "branches"))
                                                     if report.figure(name) is not None))
        self.checks_as_rows("mutants", "Mutants", "85 % of all mutants and 70 % of those in control logic caught",
                            lambda report: ", ".join(f"{label} {report.figure(name):.1f} %" for name, label in
                                                     (("mutants_percent", "all"), ("control_mutants_percent", "control"))
                                                     if report.figure(name) is not None))
        for key, report in self.level_reports():
            keys = item_keys(report, "equiv") | item_keys(report, "rtl")
            target = "final netlist proved equal to the synthesized netlist and to the RTL"
            states = [check_state(report, name) for name in ("equiv", "rtl")]
            if NOT_RUN in states:
                self.add("Equivalence", LEVELS[key], target, report.absent("equiv"), NOT_RUN, key, keys)
                continue
            parts = [f"{name}: {check_summary(report, name)}" for name in ("equiv", "rtl")]
            notes = report.check("equiv").get("notes", [])
            if notes:
                parts.append(clip("; ".join(notes), 140))
            self.add("Equivalence", LEVELS[key], target, "; ".join(parts), worst(states), key, keys)
        self.checks_as_rows("crossings", "Clock-domain crossings",
                            "every crossing and asynchronous input has a listed scheme",
                            lambda report: (f"{grouped(report.figure('crossings'))} crossings"
                                            if report.figure("crossings") is not None else None))
        self.reset_run()

    def scan(self):
        chains_expected = {"part": 2, "top": 8}
        for key in ("part", "top"):
            work = self.arguments.gatesim / f"scan_{key}"
            target = (f"{chains_expected[key]} chains" + (", each through one partition chain" if key == "top" else "")
                      + ", every chain shifts at its traced length, SRAM enables low in shift")
            chains_path, log_path = work / "chains.json", work / "scan.log"
            if not chains_path.is_file() or not log_path.is_file():
                self.add("Scan chains", LEVELS[key], target, f"no scan run in {work}", NOT_RUN, "gatesim")
                continue
            try:
                trace = json.loads(chains_path.read_text())
                chains = trace["chains"]
                lengths = {chain["index"]: chain["length"] for chain in chains}
                latches = sum(len(chain.get("latches", [])) for chain in chains)
                faults = trace.get("faults", [])
            except (json.JSONDecodeError, KeyError, TypeError) as error:
                raise Unparsed(f"{chains_path}: {error!r}")
            verdicts = {}
            sram = {"PASS": 0, "FAIL": 0}
            for line in log_path.read_text(errors="replace").splitlines():
                match = re.match(r"gatesim scan: chain (\d+) (PASS|FAIL)", line)
                if match:
                    verdicts[int(match.group(1))] = match.group(2)
                match = re.match(r"gatesim sram: \S+ \S+ (PASS|FAIL)", line)
                if match:
                    sram[match.group(1)] += 1
            if not verdicts:
                raise Unparsed(f"{log_path} has no chain verdict")
            missing = [index for index in lengths if index not in verdicts]
            failed = [index for index, verdict in verdicts.items() if verdict != "PASS"]
            parts = [f"{len(chains)} chains of {grouped(min(lengths.values()))} to {grouped(max(lengths.values()))} flip-flops"]
            if latches:
                parts.append(f"{latches} lockup latches")
            parts.append(f"{len(verdicts) - len(failed)} of {len(chains)} shift at their traced length")
            parts.append(f"{sram['PASS']} of {sram['PASS'] + sram['FAIL']} SRAM enable pins low in shift")
            parts += [f"trace fault: {clip(fault, 100)}" for fault in faults[:2]]
            if missing:
                parts.append(f"no result for chain {', '.join(map(str, missing))}")
            good = (len(chains) == chains_expected[key] and not failed and not missing and not faults
                    and sram["FAIL"] == 0 and sram["PASS"] > 0)
            self.add("Scan chains", LEVELS[key], target, "; ".join(parts), MET if good else MISSED, "gatesim")

    def bist(self):
        report = self.reports.get("top")
        target = "all 20 macros pass memory BIST started and read over the ring"
        if report is None or not report.data:
            self.add("Memory BIST", "top", target, report.reason if report else "no top report", NOT_RUN, "top")
            return
        runs = {}
        netlists = {"run": "the RTL", "synth": "the synthesized netlist", "final": "the final netlist"}
        for check in ("bench", "gatesim"):
            for item in report.items(check):
                stage, _, test = item["name"].partition("/")
                if test.startswith("test=bist"):
                    runs[netlists.get(stage, stage)] = item["status"]
        keys = {f"{report.name}:bench", f"{report.name}:gatesim"}
        if not runs:
            self.add("Memory BIST", "top", target, "no test=bist run in the bench or gatesim checks", NOT_RUN, "top", keys)
            return
        passed = [name for name, status in runs.items() if status == "pass"]
        failed = [name for name, status in runs.items() if status != "pass"]
        measured = (f"test=bist passes on {', '.join(passed) or 'nothing'}"
                    + (f", fails on {', '.join(failed)}" if failed else "")
                    + "; the run reads BIST status and the 8 bank and 12 partition signatures over the ring")
        signatures = sorted(set(re.findall(r"^BIST signatures: (.*)$", bench_log(report), re.M)))
        if signatures:
            measured += f" ({'; '.join(signatures)})"
        self.add("Memory BIST", "top", target, measured, MISSED if failed else MET, "top", keys)

    def reset_run(self):
        for key in ("part", "top"):
            log = self.arguments.gatesim / f"reset_{key}" / "reset.log"
            target = "four-state simulation of the final netlist: no control output unknown after reset"
            if not log.is_file():
                self.add("Four-state reset run", LEVELS[key], target, f"no reset run at {log}", NOT_RUN, "gatesim")
                continue
            verdicts = re.findall(r"^gatesim reset: (PASS|FAIL)\b(.*)$", log.read_text(errors="replace"), re.M)
            unknown = re.findall(r"^gatesim reset: (\S+) is x at (.*)$", log.read_text(errors="replace"), re.M)
            if not verdicts and not unknown:
                raise Unparsed(f"{log} has no verdict")
            if verdicts and verdicts[-1][0] == "PASS" and not unknown:
                self.add("Four-state reset run", LEVELS[key], target, verdicts[-1][1].strip(), MET, "gatesim")
            else:
                text = "; ".join(f"{name} unknown at {when}" for name, when in unknown[:3]) or verdicts[-1][1].strip()
                self.add("Four-state reset run", LEVELS[key], target, text, MISSED, "gatesim")

    def cells(self):
        counts = {}
        for key, report in self.level_reports():
            estimate = ESTIMATES[key]
            target = f"about {grouped(estimate)} placed cells (requirements' estimate), within the locked ceiling"
            keys = item_keys(report, "size")
            synthesized, placed = report.figure("synth_cells"), report.figure("placed_cells")
            if synthesized is None or placed is None or report.check("size") is None:
                self.add("Cell count", LEVELS[key], target, report.absent("size"), NOT_RUN, key, keys)
                continue
            counts[key] = placed
            ceiling = next((clip(i["text"], 90) for i in report.items("size") if i["name"] == "cells"), "")
            measured = (f"estimate {grouped(estimate)}; synthesized {grouped(synthesized)}, placed {grouped(placed)} "
                        f"({placed / estimate:.2f} times the estimate); sign-off: {ceiling}")
            self.add("Cell count", LEVELS[key], target, measured, check_state(report, "size"), key, keys)
        total_estimate = PARTITIONS * ESTIMATES["part"] + ESTIMATES["top"]
        target = f"about {grouped(total_estimate)} placed cells (requirements' estimate), each level within its ceiling"
        if len(counts) == 2:
            total = PARTITIONS * counts["part"] + counts["top"]
            states = [check_state(report, "size") for _, report in self.level_reports()]
            self.add("Cell count", "all", target,
                     f"estimate {grouped(total_estimate)}; placed {grouped(total)} ({PARTITIONS} partitions and the top, "
                     f"{total / total_estimate:.2f} times the estimate)", worst(states), "top")
        else:
            self.add("Cell count", "all", target, "a level's sign-off report is missing", NOT_RUN, "top")

    def remaining_checks(self):
        covered = {"slack", "sdc", "ir", "goals", "drc", "antenna", "lvs", "coverage", "mutants", "equiv", "rtl",
                   "crossings", "size"}
        targets = {
            "lock": "locked files and limits unchanged",
            "design": "design description true of the sources",
            "bench": "every testbench run passes on the RTL",
            "gatesim": "testbench passes on the synthesized and final netlists",
            "structure": "no unlisted latch, loop, constant output or badly driven net",
            "frozen": "frozen parts unchanged",
            "placement": "every instance placed legally",
            "macros": "macros placed, connected, and their views agree",
            "grid": "every supply pin on its net, every net in one piece and fed",
            "routing": "routed without open, short or rule violation",
            "power": "power of the workload on the final netlist",
            "corners": "every mode at a slow max-RC and a fast min-RC corner",
            "parasitics": "every loaded net extracted",
            "clocks": "propagated tree, sharp edges, port registers near the mean arrival",
            "electrical": "slew, capacitance and fanout within limits, ports buffered",
            "constrained": "no unconstrained endpoint, every crossing bounded",
            "exceptions": "every exception has a reason and matches paths",
            "rebuilt": "committed views equal the rebuilt ones",
            "levels": "each hardened block passed its own run on this GDS and RTL",
            "faults": "every planted fault caught",
            "record": "main figures within 2 % of the recorded ones",
        }
        figures = {
            "power": lambda report: f"{report.figure('power_mw'):.1f} mW" if report.figure("power_mw") else None,
            "clocks": lambda report: (f"latency {report.figure('clock_latency_ns'):.3f} ns, skew "
                                      f"{report.figure('clock_skew_ns'):.3f} ns"
                                      if report.figure("clock_latency_ns") is not None
                                      and report.figure("clock_skew_ns") is not None else None),
        }
        names = []
        for _, report in self.level_reports():
            for name in (report.data or {}).get("checks", {}):
                if name not in covered and name not in names:
                    names.append(name)
        for name in targets:
            if name not in names:
                names.append(name)
        for name in names:
            self.checks_as_rows(name, f"Sign-off check {name}", targets.get(name, "sign-off's own check"), figures.get(name))

    def attach_pending(self, pending):
        project = {
            "ir_top": ("Static IR drop", "top"), "ir_total": ("Static IR drop, levels added", "all"),
            "channels": ("Channels between partitions", "top"), "utilization_top": ("Starting utilization", "top"),
            "utilization_part": ("Starting utilization", "partition"), "spares_top": ("Spare cells", "top"),
            "spares_part": ("Spare cells", "partition"), "decap": ("Decap", None), "fill": ("Fill", None),
            "cells": ("Cell count", None),
        }
        unmatched = []
        for key, reason in pending:
            rows = []
            if ":" in key:
                rows = [row for row in self.rows if any(fnmatch.fnmatchcase(k, key) for k in row.keys)]
            else:
                for prefix, (item, level) in project.items():
                    if key == prefix or key.startswith(prefix + "_"):
                        rows = [row for row in self.rows if row.item == item and (level is None or row.level == level)]
                        break
            if not rows:
                unmatched.append((key, reason))
            for row in rows[:1]:
                row.pending.append((key, reason))
        for key, reason in unmatched:
            self.add(f"Pending {key}", "", "listed in the pending file", "", MISSED, "", ()).pending.append((key, reason))

    def build(self):
        pending = read_pending(self.arguments.pending)
        self.timing()
        self.flat()
        self.port_budgets()
        self.unit_bench()
        self.throughput()
        self.drop()
        self.targets()
        self.area_goals()
        self.decap()
        self.fill()
        self.drc()
        self.verification()
        self.cells()
        self.remaining_checks()
        if pending is None:
            self.notes.append(f"The pending file {self.arguments.pending} was not found, so no row carries a pending reason.")
        else:
            self.attach_pending(pending)
        for row in self.rows:
            if row.pending and row.state == MET:
                row.state = MISSED

    def label(self, source):
        if source == "":
            return "", ""
        run = self.arguments.run.get(source)
        commit = self.arguments.commit.get(source)
        report = self.reports.get(source)
        if run is None:
            run = {"targets": str(self.arguments.targets), "flat": str(self.arguments.flat),
                   "gatesim": str(self.arguments.gatesim), "unit": str(self.arguments.unit)}.get(source)
            if report is not None:
                run = str(report.path.parent)
        if commit is None and report is not None and report.data:
            if source not in self.labels:
                self.labels[source] = commit_from_inputs(report)
            derived = self.labels[source]
            commit = f"{derived} (sources)" if derived else "not recorded"
        return run, commit or "not recorded"


# layout readers

def read_spacers(path):
    if path is None or not Path(path).is_file():
        return None
    spacers = {}
    macro = None
    spacer = False
    for line in Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, spacer = words[1], False
        elif words[0] == "CLASS" and macro and words[1:3] == ["CORE", "SPACER"]:
            spacer = True
        elif words[0] == "SIZE" and macro and spacer:
            spacers[macro] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = None
    if not spacers:
        raise Unparsed(f"{path} defines no CORE SPACER cell")
    return spacers


def count_components(path, masters):
    counts = {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] in masters:
                    counts[words[2]] = counts.get(words[2], 0) + 1
    if not inside:
        raise Unparsed(f"{path} has no COMPONENTS section")
    return counts


def kit_fill_layers():
    import xml.etree.ElementTree as ElementTree
    if "PDK_ROOT" not in os.environ:
        return None
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    if not path.is_file():
        return None
    layers = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if name.endswith(".filler") and match:
            layers[(int(match.group(1)), int(match.group(2)))] = name[:-len(".filler")]
    return layers


def gds_top(path):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    return tops[0].name if len(tops) == 1 else None


def count_fill(path, top_name, layers, block):
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layers.get((info.layer, info.datatype))
        if name is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if block and layout.has_cell(block):
            shapes.unselect_cells([layout.cell(block).cell_index()])
        total = 0
        while not shapes.at_end():
            total += 1
            shapes.next()
        counts[name] = counts.get(name, 0) + total
    return counts


def bench_log(report):
    directory = report.path.parent / "bench"
    if not directory.is_dir():
        return ""
    return "\n".join(path.read_text(errors="replace") for path in sorted(directory.glob("run.test=bist*.log")))


# output

def portable(text):
    text = re.sub(r"[;,]? see /\S+", "", text)
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        value = os.environ.get(variable)
        if value:
            text = text.replace(value.rstrip("/") + "/", f"${variable}/")
    text = re.sub(r"/\S*?/(build/\S*)", r"\1", text)
    return re.sub(r"(?<![\w$])/(?:work|var|opt|root|home|tmp|usr)/\S*/(\S+)", r"\1", text)


def rst_cell(text):
    text = portable(" ".join(str(text).split()))
    text = text.replace("\\", "\\\\")
    text = re.sub(r"([*`|])", r"\\\1", text)
    text = re.sub(r"_(?=\W|$)", r"\\_", text)
    if re.match(r"[-+*] |\d+\. |#", text):
        text = "\\" + text
    return text or " "


def write(checklist, arguments):
    rows = checklist.rows
    counts = {state: sum(1 for row in rows if row.state == state) for state in (MET, MISSED, NOT_RUN)}
    lines = [
        ".. generated by scripts/handoff/checklist.py, do not edit",
        "",
        "Sandbar-SCCC hand-off checklist",
        "===============================",
        "",
        "Each target of the requirements and each sign-off check of both levels is listed with the figure that its run "
        "measured, the run and commit that produced it, and its state. The file is written by "
        "``scripts/handoff/checklist.py`` (``make checklist``) and is never edited by hand. A row whose input is missing "
        "reads not run, and a row that the pending file lists reads missed whatever its figure.",
        "",
    ]
    if arguments.note:
        lines += [arguments.note, ""]
    lines += [f"{counts[MET]} rows are met, {counts[MISSED]} missed and {counts[NOT_RUN]} not run.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Source", "     - Run", "     - Commit"]
    for source in SOURCES:
        run, commit = checklist.label(source)
        lines += [f"   * - {source}", f"     - {rst_cell(run)}", f"     - {rst_cell(commit)}"]
    lines.append("")
    for note in checklist.notes:
        lines += [note, ""]
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 14 8 22 40 10 6", "",
              "   * - Item", "     - Level", "     - Target", "     - Measured", "     - Run, commit", "     - State"]
    for row in rows:
        run, commit = checklist.label(row.source)
        measured = row.measured
        for key, reason in row.pending:
            measured = (measured + ". " if measured else "") + f"Pending ({key}): {reason}"
        source = f"{run}, {commit}" if run else ""
        lines += [f"   * - {rst_cell(row.item)}", f"     - {rst_cell(row.level)}", f"     - {rst_cell(row.target)}",
                  f"     - {rst_cell(measured)}", f"     - {rst_cell(source)}", f"     - {row.state}"]
    lines.append("")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines))
    return counts


def relative(path, root):
    path = Path(os.path.abspath(path))
    try:
        return path.relative_to(root)
    except ValueError:
        return path


def pairs(values, allowed=None):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit(f"checklist: '{value}' is not KEY=VALUE")
        key, text = value.split("=", 1)
        if allowed and key not in allowed:
            raise SystemExit(f"checklist: unknown key {key} (one of {', '.join(allowed)})")
        result[key] = text
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off checklist from the runs' reports.")
    parser.add_argument("--report", action="append", metavar="LEVEL=PATH",
                        help="sign-off report.json of a level (part, top); default build/signoff/<design>/report.json")
    parser.add_argument("--targets", type=Path, default=Path("build/targets"))
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--gatesim", type=Path, default=Path("build/gatesim"))
    parser.add_argument("--unit", type=Path, default=Path("build/unit"))
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--cell-lef", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    parser.add_argument("--run", action="append", metavar="SOURCE=NAME", help=f"run name of a source ({', '.join(SOURCES)})")
    parser.add_argument("--commit", action="append", metavar="SOURCE=COMMIT")
    parser.add_argument("--modes", default="func,bist,shift")
    parser.add_argument("--fill-layers", default="Activ,GatPoly,Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--note", help="a paragraph under the title, e.g. which floorplan the runs are of")
    parser.add_argument("--out", type=Path, default=Path("doc/checklist.rst"))
    arguments = parser.parse_args()

    reports = {key: Path(f"build/signoff/{design}/report.json") for key, design in DESIGNS.items()}
    reports.update({key: Path(path) for key, path in pairs(arguments.report, LEVELS).items()})
    arguments.report = reports
    arguments.run = pairs(arguments.run, SOURCES)
    arguments.commit = pairs(arguments.commit, SOURCES)
    arguments.modes = [mode for mode in arguments.modes.split(",") if mode]
    arguments.fill_layers = [layer for layer in arguments.fill_layers.split(",") if layer]

    root = Path(os.path.abspath(__file__)).parents[2]
    for name in ("targets", "flat", "gatesim", "unit", "pending", "cell_lef", "out"):
        setattr(arguments, name, relative(getattr(arguments, name), root))
    arguments.report = {key: relative(path, root) for key, path in arguments.report.items()}
    os.chdir(root)

    try:
        checklist = Checklist(arguments)
        checklist.build()
    except Unparsed as error:
        print(f"checklist: FAIL unparsed input: {error}")
        return 1
    counts = write(checklist, arguments)
    print(f"checklist: {arguments.out}: {counts[MET]} met, {counts[MISSED]} missed, {counts[NOT_RUN]} not run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
