#!/usr/bin/env python3
# Cells per unit, synthesized and routed

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
RESULTS = "build/flow/{level}/results/ihp-sg13g2/{level}/base"
OUTPUT = "doc/generated/unit_cells.rst"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

# Recorded standard-cell counts of the runs that the plan cites
SLICE_RUN = ("route-11", 26990)
TOP_RUN = ("top-route-21", 16287)

UNITS = {
    "tfe_sample_fifo": "Sample FIFO",
    "tfe_mixer": "Mixer",
    "tfe_accumulator": "Accumulators",
    "tfe_node_update": "Node update",
    "tfe_peak_search": "Peak search",
    "tfe_sram_256x32": "SRAM wrappers",
    "tfe_sram_512x16": "SRAM wrappers",
    "tfe_reg_port": "Register port",
    "tfe_regs": "Registers",
    "tfe_slot_scheduler": "Slot scheduler",
    "tfe_pen_centroid": "Pen centroid",
    "tfe_frame_writer": "Frame writer",
    "tfe_sram_512x32": "Delta buffer wrappers",
}

GLUE_REGISTERS = [
    ("u_nco", "NCO"),
    ("u_magnitude", "Magnitude"),
    ("g_pen_parity", "Pen register sets"),
    ("u_core_reset_sync", "Reset synchronizers"),
    ("u_adc_reset_sync", "Reset synchronizers"),
]
GLUE_REST = "Port, configuration, SRAM pin and control registers"

# Spare cells stand at the level's top, and their flops are counted apart
# from the design's registers
SPARE_PREFIX = "spare_"

# Cells the flow adds, by the start of the instance name's leaf. The longest
# matching prefix wins, so the clock net splits are told from the tree's own
# buffers.
ADDED_KINDS = [
    ("Clock tree buffers (clock tree synthesis)", ["clkbuf_", "delaybuf_"], None),
    ("Clock net splits of the flow's clock tree fixes", ["clkbuf_sinks_", "clkbuf_split_"], None),
    ("Fanout, slew, capacitance and wire repair buffers",
     ["place", "fanout", "wire", "max_cap", "max_length", "load_slew"], None),
    ("Setup repair buffers", ["rebuffer", "split"], None),
    ("Hold repair buffers and delay cells", ["hold"], None),
    ("Port buffers", ["input", "output"], None),
    ("Scan port buffers", ["scan_port_buffer_"], None),
    ("Shared tie cells", ["tie_L_HI_", "tie_L_LO_"], None),
    ("Antenna diodes, router repair", ["ANTENNA_"], "CORE_ANTENNACELL"),
    ("Antenna diodes at the slice edges", ["slice_diode_"], "CORE_ANTENNACELL"),
    ("ECO delay cells", ["eco_sram_data_"], None),
    ("ECO clock buffers", ["eco_slice3_clock_"], None),
    ("Spare cells and their tie cells", [SPARE_PREFIX], None),
]

DUMP_TCL = """\
read_db {{{database}}}
set out [open {{{output}}} w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts $out "[$inst getName]\\t[$master getName]\\t[$master getType]"
  incr count
}}
puts $out "END\\t$count"
close $out
"""


class Failure(Exception):
    pass


def say(message):
    print(f"unit_cells: {message}", flush=True)


def local(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} {local(path)} is missing")
    return Path(path)


def number(value):
    return f"{value:,}" if value >= 0 else f"-{-value:,}"


def read_liberty(path):
    text = need(path, "Liberty file").read_text()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)', text, re.M)]
    if not starts:
        raise Failure(f"no cells in {local(path)}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if "clock_gating_integrated_cell" in body:
            cells[name] = "gate"
        elif re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            cells[name] = "register"
        else:
            cells[name] = "logic"
    return cells


def read_netlist(path):
    text = need(path, "netlist").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\\\S+|[\w$]+)\s*\((.*?)^\s*endmodule", text, re.M | re.S):
        name = match.group(1).lstrip("\\")
        body = match.group(2)
        header_end = body.find(");")
        if header_end < 0:
            raise Failure(f"{local(path)}: module {name} has no port list end")
        cells = []
        for statement in body[header_end + 2:].split(";"):
            statement = " ".join(statement.split())
            if not statement or re.match(r"(input|output|inout|wire|reg|assign)\b", statement):
                continue
            cell = re.fullmatch(r"(\\\S+|[\w$]+) (\\\S+|[\w$]+) ?\((.*)\)", statement)
            if not cell:
                raise Failure(f"{local(path)}: module {name}: can't read '{statement[:100]}'")
            cells.append((cell.group(1).lstrip("\\"), cell.group(2).lstrip("\\")))
        modules[name] = cells
    if not modules:
        raise Failure(f"{local(path)}: no modules")
    return modules


def flatten(modules, top, liberty):
    if top not in modules:
        raise Failure(f"netlist has no module {top}")
    cells = {}

    # Walk the kept units below the level's own module
    def walk(module, path, unit):
        for master, instance in modules[module]:
            here = path + (instance,)
            if master in modules:
                walk(master, here, unit or (master.split("$")[0], instance))
            else:
                kind = liberty.get(master, "macro")
                cells[here] = (master, kind, unit or ("", ""))

    walk(top, (), None)
    return cells


def dump_database(database, openroad):
    need(database, "routed database")
    with tempfile.TemporaryDirectory(prefix="unit_cells_") as scratch:
        script = Path(scratch) / "dump.tcl"
        output = Path(scratch) / "insts.txt"
        script.write_text(DUMP_TCL.format(database=database, output=output))
        try:
            result = subprocess.run([openroad, "-no_init", "-threads", "2", "-exit", str(script)],
                                    capture_output=True, text=True, timeout=900)
        except FileNotFoundError:
            raise Failure(f"{openroad} not found")
        except subprocess.TimeoutExpired:
            raise Failure(f"openroad timed out on {local(database)}")
        if result.returncode != 0 or not output.is_file():
            raise Failure(f"openroad could not read {local(database)}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        lines = output.read_text().splitlines()
    if not lines or not lines[-1].startswith("END\t"):
        raise Failure(f"instance list of {local(database)} is incomplete")
    count = int(lines[-1].split("\t")[1])
    instances = {}
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 3:
            raise Failure(f"{local(database)}: can't read instance line '{line[:100]}'")
        name, master, kind = fields

        # Split the hierarchy at unescaped slashes, then drop the escapes
        path = tuple(part.replace("\\", "") for part in re.split(r"(?<!\\)/", name))
        instances[path] = (master, kind)
    if len(instances) != count:
        raise Failure(f"{local(database)}: {count} instances, {len(instances)} names read")
    return instances


def added_kind(path, master, master_type, liberty):
    leaf = path[-1]
    matches = [(len(prefix), label) for label, prefixes, required_type in ADDED_KINDS
               for prefix in prefixes
               if leaf.startswith(prefix) and required_type in (None, master_type)]
    if matches:
        return max(matches)[1]
    if liberty.get(master) == "gate":
        return "Clock gates added"
    prefix = re.sub(r"[\d\[].*$", "", leaf) or leaf
    return f"Other (``{prefix}*``)"


def reconcile(level, netlist_cells, instances, liberty, expected):
    run, recorded = expected
    synthesized = {path: cell for path, cell in netlist_cells.items() if cell[1] != "macro"}
    macros = {path for path, cell in netlist_cells.items() if cell[1] == "macro"}

    # Check that every macro and register of the netlist is still there
    for path in macros:
        if path not in instances or instances[path][1] != "BLOCK":
            raise Failure(f"{level}: macro {'/'.join(path)} is not in the routed database")
    for path, (master, kind, unit) in synthesized.items():
        if kind == "register" and path not in instances:
            raise Failure(f"{level}: register {'/'.join(path)} is not in the routed database, "
                          "so scan conversion was not in place")

    # Sort what the flow removed
    removed = collections.Counter()
    for path, (master, kind, unit) in synthesized.items():
        if path in instances:
            continue
        if master.startswith("sg13g2_buf_"):
            removed["buffers"] += 1
        elif master in ("sg13g2_tiehi", "sg13g2_tielo"):
            removed["ties"] += 1
        else:
            raise Failure(f"{level}: {master} {'/'.join(path)} of the netlist is missing from the "
                          "routed database, and the flow removes only buffers and ties")

    # Note the cells changed in place
    scan = resized = 0
    for path, (master, kind, unit) in synthesized.items():
        if path in instances and instances[path][0] != master:
            if kind == "register":
                scan += 1
            else:
                resized += 1

    # Sort what the flow added
    added = collections.Counter()
    fill = tap = 0
    for path, (master, master_type) in instances.items():
        if path in netlist_cells:
            continue
        if master_type == "CORE_SPACER":
            fill += 1
        elif master_type.startswith("ENDCAP") or master_type == "CORE_WELLTAP":
            tap += 1
        elif master_type == "BLOCK":
            raise Failure(f"{level}: macro {'/'.join(path)} is not in the netlist")
        else:
            added[added_kind(path, master, master_type, liberty)] += 1

    routed = sum(1 for master, master_type in instances.values()
                 if master_type not in ("CORE_SPACER", "BLOCK", "CORE_WELLTAP") and not master_type.startswith("ENDCAP"))
    registers = sum(1 for path, (master, master_type) in instances.items()
                    if liberty.get(master) == "register" and not (len(path) == 1 and path[0].startswith(SPARE_PREFIX)))
    netlist_registers = sum(1 for cell in synthesized.values() if cell[1] == "register")
    if registers != netlist_registers:
        raise Failure(f"{level}: {registers} registers routed, {netlist_registers} synthesized")

    # Check that the rows add up and match the run's record
    total = len(synthesized) - removed["buffers"] - removed["ties"] + sum(added.values())
    if total != routed:
        raise Failure(f"{level}: {len(synthesized)} synthesized, -{sum(removed.values())} removed, "
                      f"+{sum(added.values())} added gives {total}, but {routed} cells are routed")
    if routed != recorded:
        raise Failure(f"{level}: the routed database has {routed:,} standard cells, the record of run "
                      f"{run} has {recorded:,}; rebuild that run or give this one's name and count")
    say(f"{level}: {len(synthesized):,} synthesized - {sum(removed.values()):,} removed + "
        f"{sum(added.values()):,} added = {routed:,} routed standard cells ({run})")
    return {"synthesized": len(synthesized), "removed": removed, "added": added, "fill": fill,
            "tap": tap, "macros": len(macros), "routed": routed, "scan": scan, "resized": resized,
            "registers": registers}


def unit_rows(netlist_cells, glue_label):
    rows = collections.OrderedDict()
    for path, (master, kind, (module, instance)) in netlist_cells.items():
        if kind == "macro":
            continue
        label = UNITS.get(module, f"``{module}``") if module else glue_label
        row = rows.setdefault(label, {"instances": set(), "cells": 0, "register": 0, "gate": 0})
        if module:
            row["instances"].add(instance)
        row["cells"] += 1
        if kind in ("register", "gate"):
            row[kind] += 1
    order = list(dict.fromkeys(UNITS.values()))
    return sorted(rows.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order))


def glue_registers(netlist_cells):
    groups = collections.Counter()
    for path, (master, kind, (module, instance)) in netlist_cells.items():
        if module or kind != "register":
            continue
        first = re.split(r"[.\[$]", path[-1])[0]
        groups[dict(GLUE_REGISTERS).get(first, GLUE_REST)] += 1
    order = [label for prefix, label in GLUE_REGISTERS] + [GLUE_REST]
    return sorted(groups.items(), key=lambda item: order.index(item[0]))


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    lines.append("")
    return lines


def unit_table(title, rows, extra=None):
    body = []
    totals = [0, 0, 0]
    for label, row in rows:
        instances = ", ".join(f"``{name}``" for name in sorted(row["instances"])) or "own logic"
        body.append([label, instances, number(row["cells"]), number(row["register"]), number(row["gate"])])
        totals = [totals[0] + row["cells"], totals[1] + row["register"], totals[2] + row["gate"]]
    if extra:
        body.append(extra[0])
        totals = [totals[index] + extra[1][index] for index in range(3)]
    body.append(["Total", "", *[number(value) for value in totals]])
    return table(title, ["Unit", "Instances", "Standard cells", "Registers", "Clock gates"], body, [30, 34, 12, 12, 12])


def flow_table(slice_counts, top_counts):
    labels = list(dict.fromkeys([label for label, prefixes, required in ADDED_KINDS] + ["Clock gates added"]))
    for counts in (slice_counts, top_counts):
        for label in counts["added"]:
            if label not in labels:
                labels.append(label)
    names = {label: [f"``{prefix}*``" for prefix in prefixes] for label, prefixes, required in ADDED_KINDS}
    names["Clock gates added"] = ["``sg13g2_slgcp_*``"]
    both = (slice_counts, top_counts)
    rows = [["Synthesized standard cells", "netlist", *[number(c["synthesized"]) for c in both]],
            ["Synthesis buffers removed at floorplan", "``sg13g2_buf_*``", *[number(-c["removed"]["buffers"]) for c in both]],
            ["Synthesis tie cells replaced", "``sg13g2_tiehi``, ``sg13g2_tielo``", *[number(-c["removed"]["ties"]) for c in both]]]
    for label in labels:
        rows.append([label, ", ".join(names.get(label, [])) or "unmatched",
                     *[number(c["added"].get(label, 0)) for c in both]])
    rows.append(["**Routed standard cells**", "", *[f"**{number(c['routed'])}**" for c in both]])
    rows.append(["Not counted: fill cells", "``sg13g2_fill_*``", *[number(c["fill"]) for c in both]])
    rows.append(["Not counted: tap and end-cap cells", "none in the kit", *[number(c["tap"]) for c in both]])
    rows.append(["Not counted: macros", "SRAMs, slices", *[number(c["macros"]) for c in both]])
    rows.append(["Changed in place: registers made scan flops", "same names", *[number(c["scan"]) for c in both]])
    rows.append(["Changed in place: other cells resized", "same names", *[number(c["resized"]) for c in both]])
    return table("Cells the flow removed and added, by kind", ["Kind", "Instance or master names", "Slice", "Top"],
                 rows, [36, 40, 12, 12])


def main():
    parser = argparse.ArgumentParser(description="Write the table of cells per unit of both levels.")
    parser.add_argument("--slice-netlist", default=str(ROOT / RESULTS.format(level="tfe_slice") / "1_2_yosys.v"))
    parser.add_argument("--slice-db", default=str(ROOT / RESULTS.format(level="tfe_slice") / "6_final.odb"))
    parser.add_argument("--top-netlist", default=str(ROOT / RESULTS.format(level="tfe_top") / "1_2_yosys.v"))
    parser.add_argument("--top-db", default=str(ROOT / RESULTS.format(level="tfe_top") / "6_final.odb"))
    parser.add_argument("--slice-run", nargs=2, metavar=("NAME", "CELLS"), default=SLICE_RUN)
    parser.add_argument("--top-run", nargs=2, metavar=("NAME", "CELLS"), default=TOP_RUN)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), LIBERTY))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--output", default=str(ROOT / OUTPUT))
    args = parser.parse_args()
    slice_run = (args.slice_run[0], int(args.slice_run[1]))
    top_run = (args.top_run[0], int(args.top_run[1]))

    try:
        # Check every input before the slow reads
        for path, what in [(args.liberty, "Liberty file"), (args.slice_netlist, "slice netlist"),
                           (args.slice_db, "slice routed database"), (args.top_netlist, "top netlist"),
                           (args.top_db, "top routed database")]:
            need(path, what)
        liberty = read_liberty(args.liberty)

        # Read both netlists
        say(f"reading {local(args.slice_netlist)}")
        slice_cells = flatten(read_netlist(args.slice_netlist), "tfe_slice", liberty)
        say(f"reading {local(args.top_netlist)}")
        top_cells = flatten(read_netlist(args.top_netlist), "tfe_top", liberty)

        # Read both routed databases
        say(f"reading {local(args.slice_db)} in openroad")
        slice_instances = dump_database(args.slice_db, args.openroad)
        say(f"reading {local(args.top_db)} in openroad")
        top_instances = dump_database(args.top_db, args.openroad)

        slice_counts = reconcile("slice", slice_cells, slice_instances, liberty, slice_run)
        top_counts = reconcile("top", top_cells, top_instances, liberty, top_run)
    except Failure as failure:
        print(f"unit_cells: FAIL: {failure}", file=sys.stderr, flush=True)
        return 1

    # Write the tables
    slice_rows = unit_rows(slice_cells, "Slice's own logic")
    top_rows = unit_rows(top_cells, "Top's own logic")
    slice_netlist_registers = sum(row["register"] for label, row in slice_rows)
    slice_netlist_gates = sum(row["gate"] for label, row in slice_rows)
    slices = [f"Slices, hardened ({number(slice_counts['synthesized'])} each)",
              ", ".join(f"``u_slice{index}``" for index in range(4)),
              number(4 * slice_counts["synthesized"]), number(4 * slice_netlist_registers),
              number(4 * slice_netlist_gates)]
    lines = [".. Generated by scripts/unit_cells.py from the synthesized netlists and routed databases of "
             "both levels. Do not edit. Rerun with: python3 scripts/unit_cells.py", ""]
    lines += unit_table(f"Synthesized cells of the slice, netlist of {slice_run[0]}", slice_rows)
    lines += table("Registers of the slice's own logic, by instance name", ["Group", "Registers"],
                   [[label, number(count)] for label, count in glue_registers(slice_cells)], [70, 30])
    lines += unit_table(f"Synthesized cells of the top, netlist of {top_run[0]}", top_rows,
                        (slices, [4 * slice_counts["synthesized"], 4 * slice_netlist_registers,
                                  4 * slice_netlist_gates]))
    lines += flow_table(slice_counts, top_counts)
    block = 4 * slice_counts["routed"] + top_counts["routed"]
    lines += table("Routed standard cells of the block", ["Level", "Run", "Standard cells", "Registers"],
                   [["Slice", slice_run[0], f"4 x {number(slice_counts['routed'])}", f"4 x {number(slice_counts['registers'])}"],
                    ["Top", top_run[0], number(top_counts["routed"]), number(top_counts["registers"])],
                    ["Block", "", number(block), number(4 * slice_counts["registers"] + top_counts["registers"])]],
                   [20, 30, 25, 25])
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip() + "\n")
    say(f"block: 4 x {slice_counts['routed']:,} + {top_counts['routed']:,} = {block:,} standard cells")
    say(f"wrote {local(output)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
