#!/usr/bin/env python3
"""Writes a copy of the RTL, with one mutant of the sign-off mutant run put in by a scripted edit."""
import argparse
import json
import pathlib
import re
import sys

# Each mutant lists (file, text, replacement). Every text must occur exactly once in the real RTL, so
# that an RTL change which moves the mutant stops the copy instead of building the wrong design.
# Mutants inside a shared module take a parameter that only the mutated instance sets.
MUTANTS = {
    # phi_cell[4] stuck at 1 in the ghost column of strip 2, lane 0
    "3": [
        ("rtl/ocs_score.sv",
         "  parameter int LANE = 0\n",
         "  parameter int LANE = 0,\n  parameter bit MUTANT = 1'b0\n"),
        ("rtl/ocs_score.sv",
         "  assign ghost_column = phi_cell - 5'(phi_step);\n",
         "  assign ghost_column = (MUTANT ? (phi_cell | 5'b10000) : phi_cell) - 5'(phi_step);\n"),
        ("rtl/ocs_distance.sv",
         "module ocs_distance\n  import onega_cs_pkg::*;\n(\n",
         "module ocs_distance\n  import onega_cs_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n) (\n"),
        ("rtl/ocs_distance.sv",
         "      .LANE (lane)\n",
         "      .LANE (lane),\n      .MUTANT (MUTANT && lane == 0)\n"),
        ("rtl/ocs_capture.sv",
         "    ocs_distance u_distance (\n",
         "    ocs_distance #(.MUTANT(strip == 2)) u_distance (\n"),
    ],
    # read enable stuck at 1 at the macro pin of pair memory 1
    "18": [
        ("rtl/ocs_tp_ram128.sv",
         "module ocs_tp_ram128 (\n",
         "module ocs_tp_ram128 #(\n  parameter bit MUTANT = 1'b0\n) (\n"),
        ("rtl/ocs_tp_ram128.sv",
         "    .ren_in    (read_enable),\n",
         "    .ren_in    (MUTANT ? 1'b1 : read_enable),\n"),
        ("rtl/onega_cs.sv",
         "    ocs_tp_ram128 u_pair_ram (\n",
         "    ocs_tp_ram128 #(.MUTANT(s == 1)) u_pair_ram (\n"),
    ],
    # read enable stuck at 1 at the macro pin of particle memory 1
    "19": [
        ("rtl/ocs_tp_ram64.sv",
         "module ocs_tp_ram64 (\n",
         "module ocs_tp_ram64 #(\n  parameter bit MUTANT = 1'b0\n) (\n"),
        ("rtl/ocs_tp_ram64.sv",
         "    .ren_in    (read_enable),\n",
         "    .ren_in    (MUTANT ? 1'b1 : read_enable),\n"),
        ("rtl/ocs_update.sv",
         "    ocs_tp_ram64 u_particle_ram (\n",
         "    ocs_tp_ram64 #(.MUTANT(s == 1)) u_particle_ram (\n"),
    ],
    # reset term of the strip 2 clock gate inverted
    "95": [
        ("rtl/ocs_capture.sv",
         "      .enable       (strip_active[strip]),\n      .reset_active (reset_active),\n",
         "      .enable       (strip_active[strip]),\n      .reset_active ((strip == 2) ? !reset_active : reset_active),\n"),
    ],
    # same edits for a proof on the memory wrapper alone, where every instance is the mutated one
    "18-block": [
        ("rtl/ocs_tp_ram128.sv", "    .ren_in    (read_enable),\n", "    .ren_in    (1'b1),\n"),
    ],
    "19-block": [
        ("rtl/ocs_tp_ram64.sv", "    .ren_in    (read_enable),\n", "    .ren_in    (1'b1),\n"),
    ],
    # not equivalent: the read enable of the wrapper stuck at 0
    "18-stuck-0-block": [
        ("rtl/ocs_tp_ram128.sv", "    .ren_in    (read_enable),\n", "    .ren_in    (1'b0),\n"),
    ],
    # not equivalent: phi_cell[4] stuck at 0 in the ghost column of strip 2, lane 0
    "3-stuck-0": [
        ("rtl/ocs_score.sv",
         "  parameter int LANE = 0\n",
         "  parameter int LANE = 0,\n  parameter bit MUTANT = 1'b0\n"),
        ("rtl/ocs_score.sv",
         "  assign ghost_column = phi_cell - 5'(phi_step);\n",
         "  assign ghost_column = (MUTANT ? (phi_cell & 5'b01111) : phi_cell) - 5'(phi_step);\n"),
        ("rtl/ocs_distance.sv",
         "module ocs_distance\n  import onega_cs_pkg::*;\n(\n",
         "module ocs_distance\n  import onega_cs_pkg::*;\n#(\n  parameter bit MUTANT = 1'b0\n) (\n"),
        ("rtl/ocs_distance.sv",
         "      .LANE (lane)\n",
         "      .LANE (lane),\n      .MUTANT (MUTANT && lane == 0)\n"),
        ("rtl/ocs_capture.sv",
         "    ocs_distance u_distance (\n",
         "    ocs_distance #(.MUTANT(strip == 2)) u_distance (\n"),
    ],
    # not equivalent: the read enable of pair memory 1 stuck at 0
    "18-stuck-0": [
        ("rtl/ocs_tp_ram128.sv",
         "module ocs_tp_ram128 (\n",
         "module ocs_tp_ram128 #(\n  parameter bit MUTANT = 1'b0\n) (\n"),
        ("rtl/ocs_tp_ram128.sv",
         "    .ren_in    (read_enable),\n",
         "    .ren_in    (MUTANT ? 1'b0 : read_enable),\n"),
        ("rtl/onega_cs.sv",
         "    ocs_tp_ram128 u_pair_ram (\n",
         "    ocs_tp_ram128 #(.MUTANT(s == 1)) u_pair_ram (\n"),
    ],
}


# A proof can take a two-port memory as logic instead of a box. The model's power-up block draws random
# contents, which a proof cannot elaborate, so the copy loses it and starts from any contents.
MODELS = {"fakeregfile_64x64": "macros/fakeregfile_64x64.v", "fakeregfile_128x64": "macros/fakeregfile_128x64.v"}
POWER_UP = re.compile(r"\n  // Random contents at power-up\n  initial begin\n.*?\n  end\n", re.S)


def write_models(out, names):
    for name in names:
        text, found = POWER_UP.subn("\n", pathlib.Path(name).read_text())
        if found != 1:
            sys.exit(f"FAIL: {name} holds the power-up block {found} times, not once")
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", choices=sorted(MUTANTS), help="none for a copy of the real RTL")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--model", action="append", default=[], choices=sorted(MODELS),
                        help="memory model to add to the copy")
    parser.add_argument("--list", help="file that gets the copy's source list, memory models last")
    args = parser.parse_args()

    files = json.load(open("design.json"))["files"]
    out = pathlib.Path(args.out)
    texts = {name: pathlib.Path(name).read_text() for name in files}

    edits = MUTANTS[args.mutant] if args.mutant else []
    for name, text, replacement in edits:
        if name not in texts:
            sys.exit(f"FAIL: mutant {args.mutant}: {name} is not a design file")
        found = texts[name].count(text)
        if found != 1:
            sys.exit(f"FAIL: mutant {args.mutant}: {name} holds the text to edit {found} times, not once: {text!r}")
        texts[name] = texts[name].replace(text, replacement)

    for name, text in texts.items():
        path = out / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    models = [MODELS[name] for name in args.model]
    write_models(out, models)
    if args.list:
        pathlib.Path(args.list).write_text("".join(str(out / name) + "\n" for name in files + models))
    changed = sorted({name for name, _, _ in edits})
    print(f"mutant {args.mutant or 'none'}: {', '.join(changed) or 'nothing'} edited in {out}")


if __name__ == "__main__":
    main()
