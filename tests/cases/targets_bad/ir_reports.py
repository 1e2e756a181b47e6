#!/usr/bin/env python3
# sign-off IR reports of both levels, small enough to read, in three variants:
# clean (passes), over (the top's VSS drop at u_part2 takes the sum over 2 %)
# and garbled (the partition's VSS item cannot be read)
import json
import sys
from pathlib import Path

SUPPLY = 1.2


def item(rail, drop_mv, limit):
    return {"name": f"drop/{rail}", "status": "pass",
            "text": f"{100 * drop_mv / 1000 / SUPPLY:.5g} % (at most {limit}), {drop_mv:g} mV at cell_{rail} (10.0, 20.0)"}


def level(directory, power_mw, drops_mv, limit, pins=None, vss_text=None):
    (directory / "ir").mkdir(parents=True, exist_ok=True)
    items = [item(rail, drop, limit) for rail, drop in drops_mv.items()]
    if vss_text is not None:
        items[1]["text"] = vss_text
    report = {
        "verdict": "PASS",
        "figures": {"power_mw": power_mw},
        "inputs": {},
        "checks": {
            "power": {"status": "pass", "figures": {"power_mw": {"value": power_mw}}},
            "ir": {"status": "pass", "items": items},
        },
    }
    (directory / "report.json").write_text(json.dumps(report, indent=1))
    for rail, drop in drops_mv.items():
        (directory / "ir" / f"{rail}.log").write_text(
            f"Net              : {rail}\n"
            f"Total power      : {power_mw / 1000:.2e} W\n"
            f"Supply voltage   : {SUPPLY if rail == 'VDD' else 0.0:.2e} V\n"
            f"Worstcase IR drop: {drop / 1000:.2e} V\n")
        if pins is None:
            continue
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for name, drop_at in pins[rail].items():
            volts = SUPPLY - drop_at / 1000 if rail == "VDD" else drop_at / 1000
            lines.append(f"{name},{rail},Metal1,100.0,200.0,{volts:.6f}")
        lines.append(f"cell_{rail},{rail},Metal1,10.0,20.0,{SUPPLY - drop / 1000 if rail == 'VDD' else drop / 1000:.6f}")
        (directory / "ir" / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def pins(vdd, vss):
    return {"VDD": {f"u_part{index}": value for index, value in enumerate(vdd)},
            "VSS": {f"u_part{index}": value for index, value in enumerate(vss)}}


out = Path(sys.argv[1])
part_drops = {"VDD": 3.0, "VSS": 2.55}
for variant in ("clean", "over", "garbled"):
    vss_text = "0.21 percent at cell_VSS" if variant == "garbled" else None
    level(out / variant / "part", 39.5, part_drops, 0.6, vss_text=vss_text)
for variant, vss in (("clean", [6.0, 7.0, 8.0, 5.0]), ("over", [6.0, 7.0, 18.0, 5.0]), ("garbled", [6.0, 7.0, 8.0, 5.0])):
    level(out / variant / "top", 250.0, {"VDD": 10.0, "VSS": max(vss + [10.0])}, 5,
          pins=pins([7.0, 8.0, 9.0, 6.0], vss))
print(f"IR reports written to {out}")
