#!/usr/bin/env python3
# ============================================================================
# inline_sdc.py
# One self-contained SDC from a mode file
# ============================================================================

import argparse
import pathlib
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")


def sourced_file(argument, folder):
    # The mode files name their neighbour as [file join [file dirname [info
    # script]] NAME], so the last word is the file beside the SDC.
    name = argument.replace("]", " ").replace("[", " ").split()[-1]
    return folder / name


def inline(path, dropped, seen):
    if path in seen:
        sys.exit(f"inline_sdc: {path} sources itself")
    if not path.is_file():
        sys.exit(f"inline_sdc: {path} not found")
    seen = seen | {path}
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            included = sourced_file(match.group(1), path.parent)
            lines.append(f"# Begin of {included.name}")
            lines.extend(inline(included, dropped, seen))
            lines.append(f"# End of {included.name}")
            continue
        words = line.split()
        if words and words[0] in dropped:
            lines.append(f"# Left out here: {line.strip()}")
            continue
        lines.append(line)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("sdc", type=pathlib.Path)
parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
parser.add_argument("--drop", action="append", default=[],
                    help="command whose lines are left out")
arguments = parser.parse_args()

text = inline(arguments.sdc.resolve(), set(arguments.drop), frozenset())
if any(SOURCE.match(line) for line in text):
    sys.exit("inline_sdc: a source line is left")
arguments.output.write_text("\n".join(text) + "\n")
print(f"inline_sdc: {arguments.output} ({len(text)} lines)")
