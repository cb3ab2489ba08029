#!/usr/bin/env python3
"""Stricter antenna check of a GDS."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The kit's deck passes a net when any diode joins it, even one that only a
# higher metal reaches. These edits count no diode as present and give a
# gate's ratio as zero only where a diode of the net lies on the same level
# of the stack, which shows the nets that cross a hardened block's edge.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# A ratio up to this far over the kit's limit of 200 may stand
RATIO_ALLOWED = 220.0


def fail(message):
    print(f"FAIL antenna-strict: {message}", flush=True)
    sys.exit(1)


def write_deck(kit_deck, deck):
    lines = kit_deck.read_text().splitlines(keepends=True)
    for old, new in EDITS:
        hits = 0
        for index, line in enumerate(lines):
            if old in line:
                lines[index] = line.replace(old, new, 1)
                hits += 1
        if not hits:
            fail(f"the kit's deck {kit_deck} no longer holds '{old}'")
    text = "".join(lines)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{kit_deck.parent}'", text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck {kit_deck} sets script_dir {count} times")
    deck.write_text(text)


def markers(report):
    """Markers by rule, each with the highest ratio it gives (None without one)."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the report {report}: {error}")
    categories = root.find("categories")
    if categories is None or not len(categories):
        fail(f"the report {report} lists no rules")
    found = {}
    items = root.find("items")
    for item in ([] if items is None else items):
        rule = item.findtext("category", "").strip("'")
        values = " ".join(value.text or "" for value in item.iter("value"))
        ratios = [float(number) for number in re.findall(r"float:\s*([0-9.eE+-]+)", values)]
        found.setdefault(rule, []).append(max(ratios) if ratios else None)
    return len(categories), found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="2")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--remove-cell", help="delete the top cell's instances of this cell first (a bad input)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds)
    if not gds.is_file():
        fail(f"no GDS at {gds}")
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    if not kit_deck.is_file():
        fail(f"no kit deck at {kit_deck}")
    deck = out / "strict.drc"
    write_deck(kit_deck, deck)
    print(f"antenna-strict: deck {deck} written from {kit_deck}", flush=True)

    # Make the bad input
    if args.remove_cell:
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(gds))
        cell = layout.cell(args.remove_cell)
        if cell is None:
            fail(f"no cell {args.remove_cell} in {gds}")
        top = layout.cell(args.top)
        removed = 0
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.delete()
                removed += 1
        gds = out / "input.gds"
        layout.write(str(gds))
        print(f"antenna-strict: {removed} instances of {args.remove_cell} removed from {args.top}", flush=True)

    # Run the deck
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    print(f"antenna-strict: {' '.join(command)}", flush=True)
    start = time.time()
    with open(out / "klayout.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"klayout timed out after {args.timeout} s")
    print(f"antenna-strict: klayout took {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode} (see {out / 'klayout.log'})")
    if not report.is_file():
        fail(f"klayout wrote no report {report}")

    # Judge the markers
    rules, found = markers(report)
    over = 0
    for rule, ratios in sorted(found.items()):
        high = [ratio for ratio in ratios if ratio is None or ratio > RATIO_ALLOWED]
        over += len(high)
        shown = max((ratio for ratio in ratios if ratio is not None), default=None)
        print(f"antenna-strict: {rule}: {len(ratios)} markers, {len(high)} over {RATIO_ALLOWED:g}"
              + (f", highest ratio {shown:g}" if shown is not None else ""), flush=True)
    total = sum(len(ratios) for ratios in found.values())
    if over:
        fail(f"{over} of {total} markers over a ratio of {RATIO_ALLOWED:g} in {gds.name} ({rules} rules read)")
    print(f"PASS antenna-strict: {total} markers, none over a ratio of {RATIO_ALLOWED:g} in {gds.name} ({rules} rules read)")


if __name__ == "__main__":
    main()
