#!/usr/bin/env python3
"""Copy an RTL tree and seed one known fault of the power-recovery review into the copy."""

import argparse
import shutil
import sys
from pathlib import Path

# name: what the fault breaks, and the edits as (file, text, replacement, occurrences)
MUTANTS = {
    "engine_restart": (
        "a start is ignored once an engine is done, so a second BIST reports the old signature",
        [("common/sccc_bist_engine.sv", "start && !busy", "start && !busy && !done", 3)],
    ),
    "part_gate_mode": (
        "the partition BIST clock is enabled by the BIST mode instead of the busy state",
        [("part/sccc_part_bist.sv", "cfg_rvalid || active;", "cfg_rvalid || bist_en;", 1)],
    ),
    "part_signature_bit_stuck": (
        "bit 31 of the inner alpha signature read is stuck at 0, which only a faulty inner alpha macro can show",
        [("part/sccc_part_bist.sv", "4'd2: cfg_rdata <= done ? signature[1] : '0;",
          "4'd2: cfg_rdata <= done ? {1'b0, signature[1][30:0]} : '0;", 1)],
    ),
    "cfg_sender_gate_busy": (
        "the partition's read data sender is clocked by its busy flag and misses the load of its first word",
        [("part/sccc_part.sv", "cfg_read_valid || cfg_sender_busy || cfg_rvalid",
          "cfg_sender_busy || cfg_rvalid", 1)],
    ),
    "bank_gate_busy": (
        "the bank BIST clock is enabled by its busy flag alone and misses the start",
        [("top/sccc_bank_bist.sv", "!out_of_reset || start || busy;", "!out_of_reset || busy;", 1)],
    ),
    "bank_phase_kept": (
        "the bank BIST sequence keeps its phase through a core reset and never returns to idle",
        [("top/sccc_bank_bist.sv", "      phase <= IDLE;\n      done <= 1'b0;",
          "      phase <= phase;\n      done <= 1'b0;", 1)],
    ),
    "bist_en_mode_gate": (
        "BIST_EN is held while frame control is idle, as on a clock enabled by the BIST mode alone",
        [("top/sccc_frame_ctl.sv", "    if (!out_of_reset[1]) begin\n      bist_en <= 1'b0;",
          "    if (bist_state == B_IDLE) begin\n      bist_en <= bist_en;\n"
          "    end else if (!out_of_reset[1]) begin\n      bist_en <= 1'b0;", 1)],
    ),
    "queue_data_on_arrival": (
        "a queue entry loads only an arrival, not the word that moves up into it",
        [("top/sccc_bank_queue.sv", "data_load[i] = CW'(i) < kept || land[i] != '0;",
          "data_load[i] = land[i] != '0;", 1)],
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS), nargs="?")
    parser.add_argument("source", type=Path, nargs="?", help="RTL tree to copy")
    parser.add_argument("copy", type=Path, nargs="?", help="folder for the seeded copy")
    parser.add_argument("--list", action="store_true", help="print the names and what each breaks")
    args = parser.parse_args()

    if args.list:
        for name, (what, _) in MUTANTS.items():
            print(f"{name}: {what}")
        return 0
    if args.copy is None:
        parser.error("name, source and copy are required")

    what, edits = MUTANTS[args.name]
    if args.copy.exists():
        shutil.rmtree(args.copy)
    shutil.copytree(args.source, args.copy)
    for file, text, replacement, occurrences in edits:
        path = args.copy / file
        content = path.read_text()
        found = content.count(text)
        if found != occurrences:
            print(f"mutant {args.name} does not apply: {file} holds {found} copies of {text!r}, expected {occurrences}",
                  file=sys.stderr)
            return 1
        path.write_text(content.replace(text, replacement))
    print(f"mutant {args.name}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
