#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_sim as netlists  # noqa: E402
from scan_shift_sim import Failure, local, run  # noqa: E402

# Label the shared netlist steps with this check's name
netlists.TOOL = "reset_sim"
ROOT = netlists.ROOT
BUILD = Path(os.environ.get("OWNSIM_OUT", ROOT / "build" / "ownsim")) / "reset"
BENCH = ROOT / "tests" / "ownsim" / "reset_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "sim" / "sg13g2_slgcp_1.v"
SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
COMPILE_SECONDS = {"rtl": 120, "final": 600}
SIMULATION_SECONDS = {"rtl": 300, "final": 600}
PHASES = 7
RUNS = [
    ("all", []),
    ("core", ["+first=core"]),
]

FAULT_FILE = "rtl/tfe_slot_scheduler.sv"
FAULT_LINE = "      afe_drive_sel <= '0;\n"
FAULT_PORT = "afe_drive_sel"
PACKAGE = "rtl/tfe_pkg.sv"
PROBE_NET = "u_regs/pen_detected_only"


def say(message):
    print(f"reset_sim: {message}", flush=True)


# Copy the scheduler with the reset of afe_drive_sel taken out
def plant_fault(folder):
    source = ROOT / FAULT_FILE
    text = source.read_text()
    if text.count(FAULT_LINE) != 1:
        raise Failure(f"fault: the reset of afe_drive_sel is not found once in {FAULT_FILE}")
    faulty = folder / source.name
    faulty.write_text(text.replace(FAULT_LINE, ""))
    say(f"fault: afe_drive_sel has no reset in {local(faulty)}")
    return faulty


# Follow a net back through buffers and inverters to the register driving it
def register_of(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in netlist.assigned_to:
            net = netlist.assigned_to[net]
            continue
        if net not in netlist.drivers:
            return None
        index = netlist.drivers[net][0]
        cell = netlist.module.instances[index].cell
        if netlists.SEQUENTIAL.fullmatch(cell):
            return index
        if not (netlists.BUFFER.fullmatch(cell) or netlists.INVERTER.fullmatch(cell)):
            return None
        net = netlist.module.instances[index].pins.get("A", "")
    return None


# Copy the top netlist with the reset pin of every afe_drive_sel register tied high
def plant_netlist_fault(path, netlist, folder):
    instances = netlist.module.instances
    registers = set()
    for bit in netlist.module.bits(FAULT_PORT):
        index = register_of(netlist, bit)
        if index is None:
            raise Failure(f"fault: no register drives {bit} in {local(path)}")
        registers.add(index)
    text = path.read_text()
    for index in sorted(registers, key=lambda index: instances[index].start, reverse=True):
        instance = instances[index]
        statement = text[instance.start:instance.end]
        changed, count = re.subn(r"\.RESET_B\((?:[^()]*)\)", ".RESET_B(1'b1)", statement)
        if count != 1:
            raise Failure(f"fault: {instance.name} has no reset pin to tie off")
        text = text[:instance.start] + changed + text[instance.end:]
    faulty = folder / f"{path.stem}_fault.v"
    faulty.write_text(text)
    names = ", ".join(sorted(instances[index].name for index in registers))
    say(f"fault: {len(registers)} {FAULT_PORT} registers have their reset tied off ({names}) in {local(faulty)}")
    return faulty


# Write both final netlists from their databases, check them against the
# flow's own netlists, and list the sources with the cell models
def final_sources(folder, fault, variant="base", probe_fault=False):
    slice_path = netlists.write_netlist("tfe_slice", folder, "final")
    say("tfe_slice: reading netlist")
    slice_module = netlists.Parser(slice_path.read_text()).modules({})["tfe_slice"]
    netlists.check_final("tfe_slice", slice_module, folder)

    top_path = netlists.write_netlist("tfe_top", folder, "final")
    say("tfe_top: reading netlist")
    top_module = netlists.Parser(top_path.read_text()).modules(netlists.slice_pin_ranges(slice_module))["tfe_top"]
    netlists.check_final("tfe_top", top_module, folder)
    top_netlist = netlists.Netlist(top_module, netlists.cell_outputs())
    if fault:
        top_path = plant_netlist_fault(top_path, top_netlist, folder)

    # The ECO's CONTROL.pen_detected_only register, found by the net it drives
    probe = None
    if variant == "eco":
        nets = [net for net in top_netlist.drivers if net.lstrip("\\").strip() == PROBE_NET]
        index = register_of(top_netlist, nets[0]) if len(nets) == 1 else None
        if index is None:
            raise Failure(f"tfe_top: no register drives {PROBE_NET} in {local(top_path)}")
        probe = top_netlist.module.instances[index].name
        if not re.fullmatch(r"[A-Za-z_]\w*", probe):
            raise Failure(f"tfe_top: the register {probe} has a name that the bench can't reach")
        say(f"tfe_top: probing {probe}, the register of {PROBE_NET}, after the first reset")
        if probe_fault:
            instance = top_netlist.module.instances[index]
            text = top_path.read_text()
            statement = text[instance.start:instance.end]
            changed, count = re.subn(r"\.RESET_B\((?:[^()]*)\)", ".RESET_B(1'b1)", statement)
            if count != 1:
                raise Failure(f"fault: {probe} has no reset pin to tie off")
            top_path = folder / f"{top_path.stem}_probe_fault.v"
            top_path.write_text(text[:instance.start] + changed + text[instance.end:])
            say(f"fault: {probe} has its reset tied off in {local(top_path)}")

    cells = netlists.delayed_cell_models(folder)
    return [ROOT / PACKAGE, top_path, slice_path, cells, netlists.CELL_PRIMITIVES], probe


# Run the bench once and read its counts
def check_run(image, folder, name, plusargs, stage, probe=None):
    say(f"run {name}: first reset {'core_rst_n only' if plusargs else 'all three'}")
    log = folder / f"sim_{name}.log"
    run(["vvp", "-n", image, *plusargs], SIMULATION_SECONDS[stage], log, echo=r"reset_sim: ")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^(?:VVP ERROR|ERROR|FATAL|Error).*$", text, re.M)
    if errors:
        raise Failure(f"the simulator reported {len(errors)} errors, the first: {errors[0]}")
    start = re.search(r"(\d+) of 7 control outputs unknown before reset", text)
    phases = re.findall(r"reset_sim: [\d.]+ ns, ([^:]+): (\d+) unknown output samples", text)
    done = re.search(r"reset_sim: bench: done, (\d+) unknown output samples, (\d+) failures", text)
    if not start or not done or len(phases) != PHASES:
        raise Failure(f"run {name}: the bench log has {len(phases)} of {PHASES} phases and "
                      f"{'a' if done else 'no'} final line")
    if probe:
        probed = re.search(r"probed register after the first reset: (\S+)", text)
        if not probed:
            raise Failure(f"run {name}: the bench log has no value of {probe}")
        say(f"run {name}: {probe} ({PROBE_NET}) is {probed.group(1)} after the first reset")
    say(f"run {name}: {int(start.group(1))} of 7 control outputs unknown before reset")
    say(f"run {name}: phase                      unknown samples")
    for phase, count in phases:
        say(f"run {name}: {phase:26s} {int(count):15d}")
    passed = (int(start.group(1)) > 0 and int(done.group(1)) == 0 and int(done.group(2)) == 0
              and all(int(count) == 0 for _, count in phases))
    say(f"run {name}: {'pass' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of tfe_top")
    parser.add_argument("--stage", choices=["rtl", "final"], default="rtl",
                        help="simulate the RTL (default) or the final netlists of the top and its slices")
    parser.add_argument("--fault", action="store_true",
                        help="take the reset of afe_drive_sel out of a copy of the RTL or the top netlist")
    parser.add_argument("--top-variant", choices=["base", "eco"], default="base",
                        help="the released top (base) or its metal-only ECO (eco), whose new register is probed")
    parser.add_argument("--probe-fault", action="store_true",
                        help="with --top-variant eco, tie the probed register's reset pin high in a copy of the netlist")
    options = parser.parse_args()
    netlists.TOP_VARIANT = options.top_variant
    folder = BUILD / ("fault" if options.fault else "run")
    if options.stage == "final":
        folder = BUILD / ("final_fault" if options.fault else "final")
    if options.top_variant != "base":
        if options.stage != "final":
            raise SystemExit("reset_sim: --top-variant needs --stage final")
        folder = folder.with_name(f"{folder.name}_{options.top_variant}")
    if options.probe_fault:
        if options.top_variant != "eco" or options.fault:
            raise SystemExit("reset_sim: --probe-fault needs --top-variant eco and no --fault")
        folder = folder.with_name(f"{folder.name}_probe_fault")
    folder.mkdir(parents=True, exist_ok=True)

    start = time.time()
    passed = False
    try:
        design = json.loads((ROOT / "design.json").read_text())
        if design["top"] != "tfe_top":
            raise Failure(f"design.json names {design['top']} as top")
        image = folder / "reset_tb.vvp"
        image.unlink(missing_ok=True)
        compile_log = folder / "compile.log"
        probe = None
        if options.stage == "rtl":
            rtl = [ROOT / name for name in design["files"]]
            if options.fault:
                faulty = plant_fault(folder)
                rtl = [faulty if path == ROOT / FAULT_FILE else path for path in rtl]
            sources = [*rtl, BENCH, CLOCK_GATE_MODEL, *(SRAM_DIR / name for name in SRAM_MODELS)]
            for source in sources:
                if not source.is_file():
                    raise Failure(f"{source} is missing")

            # Icarus cannot run the RTL's concurrent assertions, so they are skipped
            run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "reset_tb", "-o", image,
                 *sources], COMPILE_SECONDS["rtl"], compile_log)
        else:
            final, probe = final_sources(folder, options.fault, options.top_variant, options.probe_fault)
            sources = [*final, BENCH, *(SRAM_DIR / name for name in SRAM_MODELS)]
            for source in sources:
                if not source.is_file():
                    raise Failure(f"{source} is missing")
            defines = [f"-DPROBE_REGISTER=dut.{probe}.Q"] if probe else []
            run(["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-s", "reset_tb", "-o", image, *sources],
                COMPILE_SECONDS["final"], compile_log)

            # A port of the wrong width is only a warning in Icarus
            ports = re.findall(r"^.*warning: Port .*$", compile_log.read_text(errors="replace"), re.M)
            if ports:
                raise Failure(f"iverilog found {len(ports)} port mismatches, the first: {ports[0]}")
        probe = probe if options.stage == "final" else None
        results = [check_run(image, folder, name, plusargs, options.stage, probe) for name, plusargs in RUNS]
        passed = all(results)
    except Failure as error:
        say(f"error: {error}")
    except Exception as error:
        say(f"error: the check crashed: {error!r}")

    say(f"finished in {time.time() - start:.0f} s")
    print("PASS" if passed else "FAIL", flush=True)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
