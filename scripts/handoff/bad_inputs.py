#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def run(command, log):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


class Cases:
    def __init__(self, work):
        self.work = work
        self.count = 0
        self.failed = []

    def expect_failure(self, name, command, message, output=None):
        self.count += 1
        log = self.work / f"{name}.log"
        code, text = run(command, log)
        found = re.search(message, text)
        written = output is not None and output.exists()
        if code != 0 and found and not written:
            print(f"bad case {self.count} {name}: exit {code}, fails as expected")
            print(f"  {found.group(0)}")
        else:
            reason = ("exit 0" if code == 0 else f"no line matches '{message}'") + (", output written" if written else "")
            print(f"bad case {self.count} {name}: FAIL {reason} (see {log})")
            self.failed.append(name)

    def expect(self, name, condition, text):
        self.count += 1
        if condition:
            print(f"bad case {self.count} {name}: {text}")
        else:
            print(f"bad case {self.count} {name}: FAIL {text}")
            self.failed.append(name)


def checklist_rows(path):
    text = path.read_text()
    rows = []
    for block in text.split("   * - ")[1:]:
        cells = [cell.strip() for cell in block.split("\n     - ")]
        rows.append(cells)
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run the hand-off generators on damaged inputs; each must fail.")
    parser.add_argument("--report", type=Path, required=True, help="an intact sign-off report.json of the top")
    parser.add_argument("--lef", type=Path, required=True, help="an intact abstract of the top")
    parser.add_argument("--signoff", type=Path, help="an intact sign-off directory of the top with its drop run")
    parser.add_argument("--work", type=Path, default=Path("build/docs8/bad"))
    arguments = parser.parse_args()

    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    (work / "empty").mkdir(parents=True)
    cases = Cases(work)
    for needed in (arguments.report, arguments.lef):
        if not needed.is_file():
            print(f"bad cases: FAIL the intact input {needed} is missing, so no case can run")
            return 1
    empty = work / "empty"
    missing = str(empty / "report.json")

    def checklist(targets=empty, flat=empty):
        return [str(HERE / "checklist.py"), "--targets", str(targets), "--flat", str(flat), "--gatesim", str(empty),
                "--unit", str(empty), "--cell-lef", str(empty / "none.lef")]

    # sign-off report cut short
    text = arguments.report.read_bytes()
    (work / "truncated").mkdir()
    (work / "truncated" / "report.json").write_bytes(text[:len(text) // 2])
    output = work / "truncated" / "checklist.rst"
    cases.expect_failure("checklist-truncated-report", checklist() + [
        "--report", f"top={work / 'truncated' / 'report.json'}", "--report", f"part={missing}", "--out", str(output)],
        r"FAIL unparsed input: .*report\.json is not JSON", output)

    # sign-off report without its checks
    report = json.loads(text)
    del report["checks"]
    (work / "no_checks").mkdir()
    (work / "no_checks" / "report.json").write_text(json.dumps(report))
    output = work / "no_checks" / "checklist.rst"
    cases.expect_failure("checklist-report-without-checks", checklist() + [
        "--report", f"top={work / 'no_checks' / 'report.json'}", "--report", f"part={missing}", "--out", str(output)],
        r"FAIL unparsed input: .*report\.json has no checks", output)

    # target script log without its verdict line
    targets = work / "targets"
    (targets / "top").mkdir(parents=True)
    (targets / "top" / "ir_total.log").write_text("partition: 39.4 mW solved, workload 39.45 mW, scaled by 1.25\n")
    (targets / "top" / "ir_total.rc").write_text("0\n")
    output = work / "targets" / "checklist.rst"
    cases.expect_failure("checklist-target-without-verdict", checklist(targets=targets) + [
        "--report", f"top={missing}", "--report", f"part={missing}", "--out", str(output)],
        r"FAIL unparsed input: .*ir_total\.log has no verdict line", output)

    # flat timing summary with a line of no known form
    flat = work / "flat"
    (flat / "flat").mkdir(parents=True)
    (flat / "flat" / "summary.txt").write_text("timing of level flat, in ns; logs in flat\nfunc slow\n")
    output = work / "flat" / "checklist.rst"
    cases.expect_failure("checklist-flat-unparsed", checklist(flat=flat) + [
        "--report", f"top={missing}", "--report", f"part={missing}", "--out", str(output)],
        r"FAIL unparsed input: .*summary\.txt: unparsed line 'func slow'", output)

    # missing partition report: its rows read not run, never met
    output = work / "missing" / "checklist.rst"
    code, _ = run(checklist() + ["--report", f"top={arguments.report}", "--report", f"part={missing}", "--out", str(output)],
                  work / "checklist-missing-report.log")
    rows = checklist_rows(output) if code == 0 and output.is_file() else []
    partition = [row for row in rows if len(row) >= 6 and row[1] == "partition"]
    met = [row[0] for row in partition if row[5] == "met"]
    named = all("no sign-off report" in row[3] for row in partition
                if row[5] == "not run" and not row[0].startswith(("Spare", "Starting", "TopMetal2", "Scan", "Four")))
    cases.expect("checklist-missing-report", code == 0 and partition and not met and named,
                 f"{len(partition)} partition rows, {len(met)} met"
                 + (", each not run for the missing report" if named else ", a row without the reason"))

    # abstract that blocks the notch
    lef = arguments.lef.read_text()
    width, height = size_of(lef)
    blocked = re.sub(r"\bOBS\b.*?\bEND\b", f"OBS\n    LAYER Metal1 ;\n     RECT  0 0 {width:g} {height:g} ;\n  END",
                     lef, count=1, flags=re.S)
    (work / "notch_blocked.lef").write_text(blocked)
    cases.expect_failure("pin-table-notch-blocked", [
        str(HERE / "pin_table.py"), "--lef", str(work / "notch_blocked.lef"),
        "--outline-out", str(work / "notch_outline.rst"), "--pins-out", str(work / "notch_pins.rst")],
        r"FAIL the abstract blocks the whole die on \w+", work / "notch_pins.rst")

    # abstract with a pin off the outline
    moved = re.sub(r"(PIN dec_tvalid\b.*?RECT\s+)[\d.]+ [\d.]+ [\d.]+ [\d.]+",
                   lambda match: f"{match.group(1)}{width / 4:.2f} {height / 4:.2f} {width / 4 + 0.2:.2f} {height / 4 + 0.7:.2f}",
                   lef, count=1, flags=re.S)
    (work / "pin_inside.lef").write_text(moved)
    cases.expect_failure("pin-table-pin-inside", [
        str(HERE / "pin_table.py"), "--lef", str(work / "pin_inside.lef"),
        "--outline-out", str(work / "inside_outline.rst"), "--pins-out", str(work / "inside_pins.rst")],
        r"FAIL pin dec_tvalid at .* does not lie on exactly one edge of the outline", work / "inside_pins.rst")

    # drop run whose current table lost half its lines
    if arguments.signoff is None or not (arguments.signoff / "ir" / "VDD.current.csv").is_file():
        cases.expect("power-taps-thinned-currents", False, f"no intact drop run in {arguments.signoff}")
    else:
        thinned = work / "signoff"
        (thinned / "ir").mkdir(parents=True)
        shutil.copy(arguments.signoff / "report.json", thinned / "report.json")
        for name in os.listdir(arguments.signoff / "ir"):
            source = arguments.signoff / "ir" / name
            if name == "VDD.current.csv":
                lines = source.read_text().splitlines(keepends=True)
                (thinned / "ir" / name).write_text(lines[0] + "".join(lines[1::2]))
            elif name.endswith((".tcl", ".log", ".csv")):
                os.symlink(source.resolve(), thinned / "ir" / name)
        cases.expect_failure("power-taps-thinned-currents", [
            str(HERE / "power_taps.py"), "--signoff", str(thinned), "--lef", str(arguments.lef),
            "--out", str(work / "power.rst")],
            r"FAIL VDD: the taps carry [\d.]+ mA, the solved power [\d.]+ mA", work / "power.rst")

    if cases.failed:
        print(f"bad cases: FAIL {len(cases.failed)} of {cases.count}: {', '.join(cases.failed)}")
        return 1
    print(f"bad cases: PASS, {cases.count} of {cases.count} fail as they must")
    return 0


def size_of(lef):
    match = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    if not match:
        raise SystemExit("bad cases: FAIL the intact abstract has no SIZE")
    return float(match.group(1)), float(match.group(2))


if __name__ == "__main__":
    sys.exit(main())
