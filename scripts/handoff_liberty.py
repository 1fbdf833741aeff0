#!/usr/bin/env python3
"""Clock gate arcs for the shift mode"""

import argparse
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")

# Drop the condition on the clock gate's falling arc. With the test enable
# held high by case analysis, the kit's gate passes no rising edge and the
# gated registers go unclocked. The block's own timing runs make the same edit.
CONDITION = re.compile(rb'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def say(text):
    print(f"handoff_liberty: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def default_kit():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def main():
    parser = argparse.ArgumentParser(
        description="Write copies of the ASAP7 sequential Liberty files whose clock gates pass the clock "
                    "with the test enable held high.")
    parser.add_argument("output", type=Path, help="folder for the edited copies")
    parser.add_argument("--kit", type=Path, default=default_kit(),
                        help="the kit's NLDM folder, by default $FLOW_HOME/platforms/asap7/lib/NLDM")
    args = parser.parse_args()

    # Check the folders
    names = [f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib" for flavour in FLAVOURS for corner in CORNERS]
    absent = [name for name in names if not (args.kit / name).is_file()]
    if absent:
        fail(f"{len(absent)} of {len(names)} files missing in {args.kit}, first {absent[0]}")
    if args.output.resolve() == args.kit.resolve():
        fail(f"{args.output} is the kit's folder, whose files must stay as they are")

    # Edit every file before writing any
    edited = {}
    for name in names:
        text, count = CONDITION.subn(rb"\1", (args.kit / name).read_bytes())
        if count == 0:
            fail(f"{args.kit / name} has no clock gate arc with the condition, so it is not the kit's file "
                 "that this edit was written for")
        edited[name] = text
        say(f"{name}: condition dropped from {count} arcs")

    # Write the copies
    args.output.mkdir(parents=True, exist_ok=True)
    for name, text in edited.items():
        (args.output / name).write_bytes(text)
    say(f"PASS, {len(edited)} edited files in {args.output}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"stopped: {error}")
