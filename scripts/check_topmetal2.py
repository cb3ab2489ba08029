#!/usr/bin/env python3
# TopMetal2 wide-line spacing

import argparse
import os
import sys

# TopMetal2 and inductor layers of the PDK's layer table
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)

# Rule TM2.bR of the PDK
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

PLACES_SHOWN = 5


def say(message):
    print(f"check_topmetal2: {message}", flush=True)


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} topmetal2: {text}", flush=True)
    return ok


# Sample pairs of lines (width, space, run), all of which must pass
SAMPLE_PASSING = [
    ("wide_spaced", 6.0, 6.0, 100.0),
    ("wide_short_run", 6.0, 3.0, 40.0),
    ("wide_run_at_limit", 6.0, 3.0, 50.0),
    ("width_at_limit", 5.0, 3.0, 100.0),
    ("space_at_limit", 6.0, 5.0, 100.0),
    ("straps", 4.0, 21.2, 400.0),
]
SAMPLE_BREAKING = [("wide_close", 6.0, 3.0, 100.0)]


def write_sample(path, breaking):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_sample")
    layer = layout.layer(*TOPMETAL2)
    cases = SAMPLE_PASSING + (SAMPLE_BREAKING if breaking else [])

    # Place each pair in its own row, 100 um clear of the next
    y = 0.0
    for name, width, space, run in cases:
        lower = db.DBox(0.0, y, run, y + width)
        upper = db.DBox(0.0, y + width + space, run, y + 2 * width + space)
        top.shapes(layer).insert(lower)
        top.shapes(layer).insert(upper)
        top.shapes(layout.layer(TOPMETAL2[0], 25)).insert(db.DText(name, 1.0, y + 1.0))
        y += 2 * width + space + 100.0

    layout.write(path)
    say(f"wrote {path}: {len(cases)} pairs of TopMetal2 lines, {'one' if breaking else 'none'} breaking TM2.bR")


def check(path, cell_name, allow_empty):
    try:
        import klayout.db as db
    except ImportError as error:
        return verdict(False, f"the klayout module cannot be loaded ({error}); run with $PYTHON_EXE")

    layout = db.Layout()
    if not os.path.isfile(path):
        return verdict(False, f"{path} is missing")
    try:
        layout.read(path)
    except RuntimeError as error:
        return verdict(False, f"{path} cannot be read ({error})")

    # Pick the cell to check
    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            return verdict(False, f"{path} has no cell {cell_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            return verdict(False, f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops)}); name one with --cell")
        cell = tops[0]
    say(f"read {path}, cell {cell.name}, database unit {layout.dbu:g} um")

    # Merge TopMetal2 outside inductors, flattened through the hierarchy
    metal = db.Region()
    inductor = db.Region()
    index = layout.find_layer(*TOPMETAL2)
    if index is not None:
        metal = db.Region(cell.begin_shapes_rec(index))
    index = layout.find_layer(*INDUCTOR)
    if index is not None:
        inductor = db.Region(cell.begin_shapes_rec(index))
    shapes = metal.count()
    metal = (metal - inductor).merged()
    say(f"TopMetal2 {TOPMETAL2[0]}/{TOPMETAL2[1]}: {shapes} shapes, {metal.count()} merged polygons")
    if metal.is_empty():
        if allow_empty:
            return verdict(True, f"{cell.name} holds no TopMetal2, which --allow-empty accepts")
        return verdict(False, f"{cell.name} holds no TopMetal2 at all; a level with TopMetal2 straps must show them")

    # Keep the parts wider than the rule's width by shrinking and growing back
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half) & metal
    say(f"parts wider than {WIDE_UM:g} um: {wide.count()}")

    # Find every space or notch under the limit over runs longer than the limit
    space = round(SPACE_UM / layout.dbu)
    run = round(RUN_UM / layout.dbu) + 1
    close = metal.space_check(space, False, db.Metrics.Projection, None, run, None)
    say(f"pairs of edges closer than {SPACE_UM:g} um over a run longer than {RUN_UM:g} um: {close.count()}")

    # Keep the pairs with one side on a wide part for longer than the run. A
    # separation check of the wide parts against the whole layer finds
    # nothing, because each wide part overlaps its own polygon and shields it.
    wide_edges = wide.edges()

    def beside_wide(pair):
        return any((db.Edges(edge) & wide_edges).length() >= run for edge in (pair.first, pair.second))

    markers = [pair for pair in close.each() if beside_wide(pair)]
    say(f"of which beside a wide part: {len(markers)}")

    # Report the first places
    for pair in markers[:PLACES_SHOWN]:
        box = pair.bbox()
        length = max(pair.first.length(), pair.second.length()) * layout.dbu
        say(f"  at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) to "
            f"({box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f}): "
            f"{pair.distance() * layout.dbu:.3f} um apart over {length:.3f} um")
    return verdict(not markers,
                   f"TM2.bR {len(markers)} place{'' if len(markers) == 1 else 's'} under {SPACE_UM:g} um beside a line wider than {WIDE_UM:g} um, "
                   f"{wide.count()} wide parts among {metal.count()} polygons of {cell.name}")


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (rule TM2.bR)")
    parser.add_argument("gds", help="GDS to check, or to write with --write-sample")
    parser.add_argument("--cell", help="cell to check (default: the only top cell)")
    parser.add_argument("--allow-empty", action="store_true", help="accept a cell with no TopMetal2")
    parser.add_argument("--write-sample", action="store_true", help="write sample pairs of lines to GDS instead")
    parser.add_argument("--breaking", action="store_true", help="with --write-sample, add a pair that breaks the rule")
    args = parser.parse_args()

    if args.write_sample:
        write_sample(args.gds, args.breaking)
        return 0
    return 0 if check(args.gds, args.cell, args.allow_empty) else 1


if __name__ == "__main__":
    sys.exit(main())
