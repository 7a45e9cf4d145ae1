#!/usr/bin/env python3
# ============================================================================
# check_leads.py
# Pad-to-lead list against the specification's lead table
# ============================================================================

import argparse
import csv
import pathlib
import sys

LEADS = 80


def lead_table(path, heading):
    # The first simple table after the heading: rulers of '=' give the
    # columns, the second ruler ends the header and the third the table.
    if not path.is_file():
        sys.exit(f"check_leads: {path} not found")
    lines = path.read_text().splitlines()
    try:
        start = lines.index(heading)
    except ValueError:
        sys.exit(f"check_leads: no section '{heading}' in {path}")
    rulers = [index for index in range(start, len(lines))
              if lines[index].startswith("====") and set(lines[index]) <= {"=", " "}
              and index > start + 1]
    if len(rulers) < 3:
        sys.exit(f"check_leads: no lead table under '{heading}' in {path}")
    ruler = lines[rulers[0]]
    spans = []
    column = 0
    for word in ruler.split():
        column = ruler.index(word, column)
        spans.append((column, column + len(word)))
        column += len(word)
    table = {}
    for line in lines[rulers[1] + 1:rulers[2]]:
        cells = []
        for number, (first, last) in enumerate(spans):
            end = last if number < len(spans) - 1 else len(line)
            cells.append(line[first:end].strip())
        lead, side, signal, instance, cell = cells
        table[int(lead)] = {"side": side.lower(), "net": signal,
                            "pad_instance": instance, "pad_cell": cell}
    return table


parser = argparse.ArgumentParser()
parser.add_argument("leads", type=pathlib.Path, help="pad-to-lead list (CSV)")
parser.add_argument("--table", type=pathlib.Path, required=True,
                    help="document that holds the lead table")
parser.add_argument("--section", default="12. Pad ring")
arguments = parser.parse_args()

expected = lead_table(arguments.table, arguments.section)
if not arguments.leads.is_file():
    sys.exit(f"check_leads: {arguments.leads} not found")
with arguments.leads.open() as stream:
    found = {int(row["lead"]): row for row in csv.DictReader(stream)}

misses = []
if sorted(expected) != list(range(1, LEADS + 1)):
    misses.append(f"the table lists {len(expected)} leads, not 1 to {LEADS}")
for lead in range(1, LEADS + 1):
    want = expected.get(lead)
    have = found.get(lead)
    if want is None or have is None:
        misses.append(f"lead {lead}: missing from the {'table' if want is None else 'list'}")
        continue
    for field in ("side", "net", "pad_instance", "pad_cell"):
        if have[field] != want[field]:
            misses.append(f"lead {lead} {field}: list {have[field] or '-'}, table {want[field] or '-'}")

pads = sum(1 for row in found.values() if row["pad_instance"])
for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"LEADS FAIL ({len(misses)} differences)")
    sys.exit(1)
print(f"LEADS PASS: {len(found)} leads, {pads} pads as in the lead table")
