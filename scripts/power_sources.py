#!/usr/bin/env python3
# Supply feed points for the IR drop check

import argparse
import os
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
BUILD = ROOT / "build" / "power_dev"
RAILS = ["VDD", "VSS"]
SLICE = "u_slice0"
STRAP_LAYER = "TopMetal2"
PIN_LAYER = "TopMetal1"
OPENROAD_SECONDS = 600
POINTS_PER_LINE = 4
PLACES_SHOWN = 5

# Orientation matrices of OpenDB, applied to master coordinates
ORIENTATIONS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0),
}

# Supply shapes of the top, with the slice's view as placed, one per line
DUMP_TOP = r"""
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_TSV) w]
puts $out [join [list units [$block getDbUnitsPerMicron]] \t]
puts $out [join [list die {*}[corners [$block getDieArea]]] \t]
puts $out [join [list core {*}[corners [$block getCoreArea]]] \t]
set inst [$block findInst $::env(POWER_SLICE)]
if {$inst ne "NULL"} {
  set master [$inst getMaster]
  puts $out [join [list slice [$master getName] [$inst getOrient] {*}[corners [$inst getBBox]] [$master getWidth] [$master getHeight]] \t]
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        puts $out [join [list master_pin [$term getName] [[$box getTechLayer] getName] {*}[corners $box]] \t]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        puts $out [join [list via [$net getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}[$box getViaXY]] \t]
      } else {
        puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[corners $box]] \t]
      }
    }
  }
}
close $out
"""

# Supply pins and wires of the slice's own database
DUMP_SLICE = r"""
proc corners {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set out [open $::env(POWER_TSV) w]
puts $out [join [list units [$block getDbUnitsPerMicron]] \t]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] { puts $out [join [list pin [$net getName] [[$box getTechLayer] getName] {*}[corners $box]] \t] }
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} { puts $out [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[corners $box]] \t] }
    }
  }
}
close $out
"""


class Failure(Exception):
    pass


def say(message):
    print(f"power_sources: {message}", flush=True)


def local(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def read_tsv(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        kind, *fields = line.split("\t")
        rows.setdefault(kind, []).append(fields)
    return rows


def dump(level, script, database):
    if not Path(database).is_file():
        raise Failure(f"{local(database)} is missing")
    BUILD.mkdir(parents=True, exist_ok=True)
    tcl, log, tsv = BUILD / f"{level}_dump.tcl", BUILD / f"{level}_dump.log", BUILD / f"{level}_shapes.tsv"
    tcl.write_text(script)
    tsv.unlink(missing_ok=True)
    environment = dict(os.environ, POWER_ODB=str(database), POWER_TSV=str(tsv), POWER_SLICE=SLICE)
    say(f"reading {local(database)} with openroad (log {local(log)})")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(tcl)],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=OPENROAD_SECONDS)
    except FileNotFoundError:
        raise Failure("openroad is not on the PATH")
    except subprocess.TimeoutExpired:
        raise Failure(f"openroad took more than {OPENROAD_SECONDS} s on {local(database)}; see {local(log)}")
    if result.returncode != 0 or not tsv.is_file():
        raise Failure(f"openroad ended with code {result.returncode} on {local(database)}; see {local(log)}")
    return read_tsv(tsv)


# Map master coordinates into the top and back
def placement(slice_row):
    _, orient, left, bottom, right, top, width, height = slice_row
    if orient not in ORIENTATIONS:
        raise Failure(f"{SLICE} has the orientation {orient}, which this script does not map")
    a, b, c, d = ORIENTATIONS[orient]
    corners = [(a * x + b * y, c * x + d * y) for x in (0, int(width)) for y in (0, int(height))]
    shift = (int(left) - min(x for x, _ in corners), int(bottom) - min(y for _, y in corners))

    def forward(point):
        x, y = point
        return (a * x + b * y + shift[0], c * x + d * y + shift[1])

    def backward(point):
        x, y = point[0] - shift[0], point[1] - shift[1]
        return (a * x + c * y, b * x + d * y)

    return forward, backward, (int(left), int(bottom), int(right), int(top))


def boxes(rows, kind, layer):
    found = {rail: [] for rail in RAILS}
    for net, on, *box in rows.get(kind, []):
        if on == layer and net in found:
            found[net].append(tuple(int(value) for value in box))
    return found


def slice_sources(top, own, fault):
    """TopVia2 cuts between the top's straps and the slice's pins, in the slice's coordinates."""
    if "slice" not in top:
        raise Failure(f"the top has no instance {SLICE}")
    master, orient = top["slice"][0][0], top["slice"][0][1]
    forward, backward, outline = placement(top["slice"][0])
    units = int(top["units"][0][0])
    if int(own["units"][0][0]) != units:
        raise Failure("the top's and the slice's databases have different units")
    say(f"{SLICE} ({master}, {orient}) spans ({outline[0] / units:g}, {outline[1] / units:g}) to "
        f"({outline[2] / units:g}, {outline[3] / units:g}) um in the top")

    # Gather the slice's pins, as its view and as its own database has them
    view_pins = {rail: [] for rail in RAILS}
    for term, layer, *box in top.get("master_pin", []):
        if layer == PIN_LAYER and term in view_pins:
            view_pins[term].append(tuple(int(value) for value in box))
    own_shapes = {rail: boxes(own, "pin", PIN_LAYER)[rail] + boxes(own, "wire", PIN_LAYER)[rail] for rail in RAILS}

    # Plant the fault: the slice's view with its two supplies exchanged
    if fault:
        say("fault: the slice's view has VDD and VSS exchanged, so every cut must land on the wrong net")
        view_pins = dict(zip(RAILS, reversed([view_pins[rail] for rail in RAILS])))
    for rail in RAILS:
        say(f"  {rail}: {len(view_pins[rail])} {PIN_LAYER} pin shapes in the slice's view, "
            f"{len(own_shapes[rail])} {PIN_LAYER} shapes in its database")
        if not view_pins[rail] or not own_shapes[rail]:
            raise Failure(f"the slice has no {PIN_LAYER} shape on {rail}")

    # Take each cut from the straps down to the slice, and find its pin
    points, misses = {}, []
    straps = boxes(top, "wire", STRAP_LAYER)
    for rail in RAILS:
        points[rail] = []
        cuts = [(int(x), int(y)) for net, bottom, upper, x, y in top.get("via", [])
                if net == rail and bottom == PIN_LAYER and upper == STRAP_LAYER and inside((int(x), int(y)), outline)]
        for cut in sorted(set(cuts)):
            point = backward(cut)
            if not any(inside(cut, box) for box in straps[rail]):
                misses.append(f"{rail} cut at ({cut[0] / units:g}, {cut[1] / units:g}) lies on no {STRAP_LAYER} strap of {rail}")
            elif not any(inside(point, box) for box in view_pins[rail]):
                wrong = [net for net in RAILS if net != rail and any(inside(point, box) for box in view_pins[net])]
                misses.append(f"{rail} cut at ({point[0] / units:g}, {point[1] / units:g}) in the slice lands on "
                              + (f"a {wrong[0]} pin" if wrong else f"no {PIN_LAYER} pin"))
            elif not any(inside(point, box) for box in own_shapes[rail]):
                misses.append(f"{rail} cut at ({point[0] / units:g}, {point[1] / units:g}) lies on no {PIN_LAYER} "
                              f"shape of {rail} in the slice's database")
            else:
                points[rail].append((PIN_LAYER, point[0] / units, point[1] / units))

        # Count the crossings, to show any that the grid left without a cut
        crossings = sum(1 for strap in straps[rail] for pin in view_pins[rail]
                        if crosses(strap, [forward(pin[:2]), forward(pin[2:])]))
        say(f"  {rail}: {len(cuts)} cuts over {SLICE}, {crossings} crossings of {rail} straps over {rail} pins")
    return points, misses


def crosses(strap, corners):
    left, right = sorted(x for x, _ in corners)
    bottom, top = sorted(y for _, y in corners)
    return strap[0] < right and left < strap[2] and strap[1] < top and bottom < strap[3]


def top_sources(top):
    """One point at each end of each strap that reaches the west or east edge of the die."""
    units = int(top["units"][0][0])
    die = [int(value) for value in top["die"][0]]
    core = [int(value) for value in top["core"][0]]
    reach = {"west": core[0] - die[0] + units, "east": die[2] - core[2] + units}
    points, short = {}, []
    straps = boxes(top, "wire", STRAP_LAYER)
    for rail in RAILS:
        points[rail] = []
        horizontal = [box for box in straps[rail] if box[2] - box[0] > box[3] - box[1]]
        for box in sorted(horizontal, key=lambda box: box[1]):
            width = box[3] - box[1]
            middle = (box[1] + box[3]) / 2
            for side, edge, end, at in (("west", die[0], box[0], box[0] + width / 2), ("east", die[2], box[2], box[2] - width / 2)):
                if abs(end - edge) <= reach[side]:
                    points[rail].append((STRAP_LAYER, at / units, middle / units))
                else:
                    short.append(f"{rail} strap at y = {middle / units:g} um ends {abs(end - edge) / units:g} um short of the {side} edge")
        say(f"  {rail}: {len(horizontal)} horizontal {STRAP_LAYER} straps, {len(straps[rail]) - len(horizontal)} other shapes")
    return points, short


def table(level, points, generator):
    lines = [f"# {level}: feed points written by {generator}", "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        for start in range(0, len(points[rail]), POINTS_PER_LINE):
            chunk = points[rail][start:start + POINTS_PER_LINE]
            lines.append("  " + " ".join(f'["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in chunk))
        lines.append("]")
    text = "\n".join(lines) + "\n"

    # Read the table back, as the sign-off will
    parsed = tomllib.loads(text)["power"]["sources"]
    for rail in RAILS:
        if len(parsed[rail]) != len(points[rail]):
            raise Failure(f"the {level} table reads back {len(parsed[rail])} points of {rail}, not {len(points[rail])}")
    return text


def main():
    results = ROOT / "build" / "flow"
    parser = argparse.ArgumentParser(description="feed points of VDD and VSS for each level's IR drop check")
    parser.add_argument("--top-odb", default=str(results / "tfe_top/results/ihp-sg13g2/tfe_top/base/3_place.odb"))
    parser.add_argument("--slice-odb", default=str(results / "tfe_slice/results/ihp-sg13g2/tfe_slice/base/6_final.odb"))
    parser.add_argument("--fault", action="store_true", help="exchange VDD and VSS in the slice's view; must end in FAIL")
    args = parser.parse_args()

    failed = False
    try:
        top = dump("top", DUMP_TOP, args.top_odb)
        own = dump("slice", DUMP_SLICE, args.slice_odb)
        say("slice: cuts of the top's straps onto the slice's pins")
        slice_points, misses = slice_sources(top, own, args.fault)
        say("top: ends of the straps at the die's edges")
        top_points, short = top_sources(top)
    except Failure as error:
        print(f"FAIL power_sources: {error}", flush=True)
        return 1

    # Judge the two lists
    for miss in misses[:PLACES_SHOWN]:
        say(f"  {miss}")
    if len(misses) > PLACES_SHOWN:
        say(f"  and {len(misses) - PLACES_SHOWN} more cuts off their pins")
    for note in short:
        say(f"  note: {note}, so it has no feed point there")
    for level, points, extra in (("tfe_slice", slice_points, len(misses)), ("tfe_top", top_points, 0)):
        ok = all(points[rail] for rail in RAILS) and not extra
        failed |= not ok
        counts = ", ".join(f"{len(points[rail])} on {rail}" for rail in RAILS)
        print(f"{'PASS' if ok else 'FAIL'} power_sources {level}: {counts}"
              + (f", {extra} cuts off the slice's pins of their net" if extra else ""), flush=True)
    if failed:
        return 1

    # Print and keep both tables
    for level, points in (("tfe_slice", slice_points), ("tfe_top", top_points)):
        try:
            text = table(level, points, "scripts/power_sources.py")
        except Failure as error:
            print(f"FAIL power_sources: {error}", flush=True)
            return 1
        (BUILD / f"{level}.power.toml").write_text(text)
        say(f"wrote {local(BUILD / f'{level}.power.toml')}")
        print(text, end="", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
