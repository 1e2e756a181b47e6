#!/usr/bin/env python3
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 2.0
POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")


class Failure(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")


def figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{path} has no figure {name}")


# the PDN analysis log of one rail, as sign-off's ir check leaves it
LOG_FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
}


def read_log(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    values = {}
    for key, pattern in LOG_FIELDS.items():
        match = re.search(pattern, text)
        if not match:
            raise Failure(f"{path}: no line matches '{pattern}'")
        try:
            values[key] = float(match.group(1))
        except ValueError:
            raise Failure(f"{path}: unparsed value '{match.group(1)}'")
    return values


# an item of the ir check, e.g. "0.25 % (at most 0.6), 3 mV at clkbuf_leaf_6__00214_ (18.22, 703.571)"
ITEM = re.compile(r"^(\S+) % \(at most (\S+)\), (\S+) mV at (.+)$")


def read_level(directory, label):
    report_path = directory / "report.json"
    if not directory.is_dir() or not report_path.is_file():
        raise Failure(f"{label} IR report missing: {report_path}")
    report = read_json(report_path)
    try:
        check = report["checks"]["ir"]
        items = {item["name"]: item for item in check["items"]}
    except (KeyError, TypeError):
        raise Failure(f"{report_path} has no ir check with items")
    if check.get("status") not in ("pass", "fail"):
        raise Failure(f"{label}: sign-off's ir check did not run (status {check.get('status')})")

    # the sign-off run must be of the layout that is there now
    for name, digest in report.get("inputs", {}).items():
        if Path(name).suffix not in (".def", ".odb", ".gds"):
            continue
        path = Path(name)
        if not path.is_file():
            raise Failure(f"{label}: {name}, which sign-off read, is missing")
        if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
            raise Failure(f"{label}: {name} changed since sign-off ran, the IR report is stale")

    try:
        power_mw = float(report["checks"]["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"{report_path} has no power figure power_mw")

    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Failure(f"{report_path} has no item drop/{rail}")
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise Failure(f"{report_path}: unparsed item drop/{rail}: '{item.get('text')}'")
        try:
            drop_mv = float(match.group(3))
        except ValueError:
            raise Failure(f"{report_path}: unparsed drop in '{item['text']}'")
        log = read_log(directory / "ir" / f"{rail}.log")
        if abs(log["worst_drop_v"] * 1000 - drop_mv) > max(0.01 * drop_mv, 0.01):
            raise Failure(f"{label} {rail}: report gives {drop_mv} mV, the log {log['worst_drop_v'] * 1000:.3g} mV")
        rails[rail] = {"drop_mv": drop_mv, "where": match.group(4), "log": log}

    supply = rails["VDD"]["log"]["supply_v"]
    if supply <= 0:
        raise Failure(f"{label}: VDD supply {supply} V")

    # Sign-off solves each rail at the workload's power. The log prints that power to three
    # digits, so it is matched within 1 %. A drop already solved at 1.25 times it stands as it is.
    analysed_mw = rails["VDD"]["log"]["power_w"] * 1000
    if abs(analysed_mw / power_mw - 1) < 0.01:
        scale = POWER_SCALE
    elif abs(analysed_mw / power_mw - POWER_SCALE) < 0.01:
        scale = 1.0
    else:
        raise Failure(f"{label}: drop solved at {analysed_mw:.4g} mW, neither the workload's {power_mw:.4g} mW "
                      f"nor {POWER_SCALE} times it")
    return {"rails": rails, "supply": supply, "power_mw": power_mw, "analysed_mw": analysed_mw,
            "scale": scale, "directory": directory}


def instance_drops(path, rail, supply, instances):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    worst = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise Failure(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                raise Failure(f"{path}: unparsed line {row}")
            name = row[0].replace("\\", "")
            if name not in instances:
                continue
            try:
                volts = float(row[-1])
            except ValueError:
                raise Failure(f"{path}: unparsed voltage in {row}")
            drop = (supply - volts if rail == "VDD" else volts) * 1000
            worst[name] = max(worst.get(name, drop), drop)
    missing = [name for name in instances if name not in worst]
    if missing:
        raise Failure(f"{path} has no supply pin of {', '.join(missing)}")
    return worst


def main(argv):
    if len(argv) < 3:
        raise Failure("usage: ir_total.py PART_SIGNOFF_DIR TOP_SIGNOFF_DIR [PARTITION_INSTANCE ...]")
    instances = tuple(argv[3:]) or PARTITIONS
    part = read_level(Path(argv[1]), "partition")
    print(f"partition: {part['analysed_mw']:.4g} mW solved, workload {part['power_mw']:.4g} mW, scaled by {part['scale']}")
    top_directory = Path(argv[2])
    for needed in (top_directory / "report.json", top_directory / "ir"):
        if not needed.exists():
            raise Failure(f"top IR report missing: {needed}")
    top = read_level(top_directory, "top")
    print(f"top: {top['analysed_mw']:.4g} mW solved, workload {top['power_mw']:.4g} mW, scaled by {top['scale']}")

    # Each copy counts in the top's power with its own run's power; a top whose sign-off names the
    # partition's transistor netlist leaves that out, and its drop then stands for the top alone.
    least_mw = len(instances) * part["power_mw"]
    if top["power_mw"] < least_mw:
        raise Failure(f"the top's power of {top['power_mw']:.4g} mW is below its {len(instances)} partitions at "
                      f"{part['power_mw']:.4g} mW each ({least_mw:.4g} mW): sign-off left the partitions' own power out")
    if abs(top["supply"] - part["supply"]) > 1e-6:
        raise Failure(f"supplies differ: partition {part['supply']} V, top {top['supply']} V")
    supply = top["supply"]

    # The partition's own drop is the same in every copy, so it adds to the top's drop at the
    # copy where that is worst. The top's own worst point is held against the limit as well.
    worst_pct = 0.0
    failed = []
    summary = []
    for rail in RAILS:
        part_mv = part["rails"][rail]["drop_mv"] * part["scale"]
        top_mv = top["rails"][rail]["drop_mv"] * top["scale"]
        at_instance = instance_drops(top_directory / "ir" / f"{rail}.voltage.csv", rail, supply, instances)
        instance, drop = max(at_instance.items(), key=lambda pair: pair[1])
        stacked_mv = drop * top["scale"] + part_mv
        total_mv = max(top_mv, stacked_mv)
        pct = 100 * total_mv / (supply * 1000)
        worst_pct = max(worst_pct, pct)
        print(f"{rail}: top {top_mv:.2f} mV worst ({top['rails'][rail]['where']}), "
              f"{drop * top['scale']:.2f} mV at {instance} + partition {part_mv:.2f} mV = {stacked_mv:.2f} mV; "
              f"{pct:.3f} % of {supply} V (at most {LIMIT_PCT} %)")
        summary.append(f"{rail} {pct:.3f} %")
        if pct > LIMIT_PCT:
            failed.append(f"{rail} {pct:.3f} % over {LIMIT_PCT} %")
    if failed:
        raise Failure("; ".join(failed))
    return f"{', '.join(summary)} at {POWER_SCALE} times the workload's power, at most {LIMIT_PCT} % per rail"


if __name__ == "__main__":
    try:
        verdict = main(sys.argv)
    except Failure as failure:
        print(f"FAIL ir_total: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL ir_total: crashed: {error!r}")
        sys.exit(1)
    print(f"PASS ir_total: {verdict}")
