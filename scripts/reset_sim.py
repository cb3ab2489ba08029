#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "ownsim" / "reset"
BENCH = ROOT / "tests" / "ownsim" / "reset_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tb" / "sim" / "sg13g2_slgcp_1.v"
SRAM_DIR = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
SRAM_MODELS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x16_c2_bm_bist.v",
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
COMPILE_SECONDS = 120
SIMULATION_SECONDS = 300
PHASES = 7
RUNS = [
    ("all", []),
    ("core", ["+first=core"]),
]

FAULT_FILE = "rtl/tfe_slot_scheduler.sv"
FAULT_LINE = "      afe_drive_sel <= '0;\n"


class Failure(Exception):
    pass


def local(path):
    return os.path.relpath(path, ROOT)


def say(message):
    print(f"reset_sim: {message}", flush=True)


# Run a tool with a time limit, keep its output in a log, and echo the
# bench's own progress lines
def run(command, seconds, log, echo=False):
    say(f"running {' '.join(str(part) for part in command[:4])} ... (log {local(log)})")
    start = time.time()
    with open(log, "w") as stream:
        process = subprocess.Popen([str(part) for part in command], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace", cwd=ROOT)
        timer = threading.Timer(seconds, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                stream.write(line)
                if echo and line.startswith("reset_sim: "):
                    print(line, end="", flush=True)
            process.wait()
        finally:
            timer.cancel()
    elapsed = time.time() - start
    if elapsed >= seconds:
        raise Failure(f"{command[0]} timed out after {seconds} s")
    if process.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {process.returncode}: " + " | ".join(tail))
    say(f"{command[0]} took {elapsed:.1f} s")
    return elapsed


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


# Run the bench once and read its counts
def check_run(image, folder, name, plusargs):
    say(f"run {name}: first reset {'core_rst_n only' if plusargs else 'all three'}")
    log = folder / f"sim_{name}.log"
    run(["vvp", "-n", image, *plusargs], SIMULATION_SECONDS, log, echo=True)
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
    parser.add_argument("--fault", action="store_true", help="take the reset of afe_drive_sel out of a copy of the RTL")
    options = parser.parse_args()
    folder = BUILD / ("fault" if options.fault else "run")
    folder.mkdir(parents=True, exist_ok=True)

    start = time.time()
    passed = False
    try:
        design = json.loads((ROOT / "design.json").read_text())
        if design["top"] != "tfe_top":
            raise Failure(f"design.json names {design['top']} as top")
        rtl = [ROOT / name for name in design["files"]]
        if options.fault:
            faulty = plant_fault(folder)
            rtl = [faulty if path == ROOT / FAULT_FILE else path for path in rtl]
        sources = [*rtl, BENCH, CLOCK_GATE_MODEL, *(SRAM_DIR / name for name in SRAM_MODELS)]
        for source in sources:
            if not source.is_file():
                raise Failure(f"{source} is missing")

        # Icarus cannot run the RTL's concurrent assertions, so they are skipped
        image = folder / "reset_tb.vvp"
        run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "reset_tb", "-o", image, *sources],
            COMPILE_SECONDS, folder / "compile.log")
        results = [check_run(image, folder, name, plusargs) for name, plusargs in RUNS]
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
