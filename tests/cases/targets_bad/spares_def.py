#!/usr/bin/env python3
# a level with two scan flip-flops and one spare cluster, clean and damaged.
# The damaged copy opens a spare input, feeds one from logic and one from
# scan_en, gives a spare output a load, moves a flip-flop 480 um away and
# adds cells until the spares are under 1.5 % of cell area. A third copy is
# clean but for 64 more buffers, so its spares are 1.40 % of cell area, or
# 1.59 % if their tie were counted.
import sys
from pathlib import Path

from def_text import write_def

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)


def level(damaged, buffers):
    components = [
        ("spare_0_0", "sg13g2_dfrbpq_1", 20, 20),
        ("spare_0_1", "sg13g2_nand2_1", 34, 20),
        ("spare_0_tie_0", "sg13g2_tielo", 37, 20),
        ("f0", "sg13g2_sdfrbpq_1", 30, 40),
        ("f1", "sg13g2_sdfrbpq_1", 360 if damaged else 60, 360 if damaged else 60),
        ("u_load", "sg13g2_inv_1", 50, 40),
    ]
    components += [(f"u_buf_{index}", "sg13g2_buf_16", 100, 100) for index in range(buffers)]
    tie = [("spare_0_tie_0", "L_LO"), ("spare_0_0", "CLK"), ("spare_0_1", "A")]
    tie += [] if damaged else [("spare_0_0", "D"), ("spare_0_0", "RESET_B"), ("spare_0_1", "B")]
    nets = [
        ("spare_tie_0_0", tie),
        ("clk", [(None, "clk"), ("f0", "CLK"), ("f1", "CLK")]),
        ("scan_en", [(None, "scan_en"), ("f0", "SCE"), ("f1", "SCE")] + ([("spare_0_1", "B")] if damaged else [])),
        ("scan_in", [(None, "scan_in"), ("f0", "SCD")]),
        ("chain_0", [("f0", "Q"), ("f1", "SCD"), ("u_load", "A")]),
        ("scan_out", [(None, "scan_out"), ("f1", "Q")]),
    ]
    if damaged:
        components.append(("u_load2", "sg13g2_inv_1", 54, 40))
        nets.append(("spare_out", [("spare_0_1", "Y"), ("u_load2", "A")]))
        nets.append(("logic_0", [("u_load", "Y"), ("spare_0_0", "D")]))
    ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("scan_out", "OUTPUT")]
    return components, ports, nets


for variant, buffers in (("clean", 20), ("bad", 200), ("tied", 84)):
    components, ports, nets = level(variant == "bad", buffers)
    write_def(out / f"{variant}.def", "spares_case", (400, 400), components, ports, nets)
print(f"DEFs written to {out}")
