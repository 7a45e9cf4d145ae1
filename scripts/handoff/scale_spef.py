#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Corner copy of a SPEF with scaled capacitance
# ============================================================================

import argparse
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef", type=pathlib.Path)
parser.add_argument("--cap-scale", type=float, required=True)
parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# Only the header's capacitance unit changes, which scales every ground and
# coupling capacitance of the file alike.
with arguments.spef.open("rb") as source, arguments.output.open("wb") as target:
    for number in range(64):
        line = source.readline()
        words = line.split()
        if words[:1] == [b"*C_UNIT"]:
            if len(words) != 3:
                sys.exit(f"scale_spef: unread unit line {line!r}")
            value = float(words[1]) * arguments.cap_scale
            target.write(b"*C_UNIT %s %s\n" % (f"{value:g}".encode(), words[2]))
            break
        if line.startswith(b"*NAME_MAP") or not line:
            sys.exit(f"scale_spef: no *C_UNIT in the header of {arguments.spef}")
        target.write(line)
    else:
        sys.exit(f"scale_spef: no *C_UNIT in the header of {arguments.spef}")
    shutil.copyfileobj(source, target, 1 << 24)

print(f"scale_spef: {arguments.output} (capacitance x {arguments.cap_scale:g})")
