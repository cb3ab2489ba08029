#!/usr/bin/env python3
# Static IR drop, slice and top added

import argparse
import copy
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parent.parent
RAILS = ["VDD", "VSS"]
LIMIT_PCT = 3.0

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP_TEXT = re.compile(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (.*)$")


class Failure(Exception):
    pass


def say(message):
    print(f"ir_total: {message}", flush=True)


def local(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def load(path):
    if not Path(path).is_file():
        raise Failure(f"{local(path)} is missing; run the sign-off of that level first")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{local(path)} is not JSON ({error})")


def drops(path, name):
    """Each rail's drop in percent of the supply and in millivolts, from one level's report."""
    report = load(path)
    if report.get("name") != name:
        raise Failure(f"{local(path)} is the report of {report.get('name')!r}, not of {name}")
    if report.get("early"):
        raise Failure(f"{local(path)} is an early run, which has no ir check")
    if "ir" in report.get("not_run", []) or "ir" not in report.get("checks", {}):
        raise Failure(f"the run in {local(path)} left out the ir check")

    # Take the ir check's state and figures
    check = report["checks"]["ir"]
    if check.get("status") not in ("pass", "fail", "open"):
        reasons = "; ".join(item.get("text", "") for item in check.get("items", []) if item.get("status") != "pass")
        raise Failure(f"the ir check of {name} is {check.get('status')!r}: {reasons or 'no reason given'}")
    figures = check.get("figures", {})
    if "ir_drop_pct" not in figures or "ir_drop_mv" not in figures:
        raise Failure(f"the ir check of {name} gave no ir_drop_pct and ir_drop_mv")

    # Read each rail's item
    found = {}
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Failure(f"the ir check of {name} has no item drop/{rail}")
        if item.get("status") == "error":
            raise Failure(f"the ir check of {name} could not measure {rail}: {item.get('text')}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Failure(f"drop/{rail} of {name} cannot be read: {item.get('text')!r}")
        found[rail] = (float(match[1]), float(match[2]), float(match[3]), match[4])

        # Look for the solver's files of the rail
        voltages = Path(path).parent / "ir" / f"{rail}.voltage.csv"
        if not voltages.is_file():
            raise Failure(f"{local(voltages)} is missing, so the ir check of {name} did not analyse {rail}")

    # Cross-check the items against the check's figure
    worst = max(share for share, _, _, _ in found.values())
    if abs(worst - figures["ir_drop_pct"]["value"]) > 1e-3 * max(1.0, worst):
        raise Failure(f"the worst rail of {name} is {worst:.5g} %, but its figure ir_drop_pct is {figures['ir_drop_pct']['value']:.5g} %")
    return found


def write_raised(source, target, percent):
    """Copy a report with every rail's drop set to the given share."""
    report = load(source)
    drops(source, report.get("name"))
    raised = copy.deepcopy(report)
    check = raised["checks"]["ir"]
    highest = 0.0
    for item in check["items"]:
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("name", "").startswith("drop/") and match:
            if float(match[1]) <= 0:
                raise Failure(f"{item['name']} of {local(source)} shows no drop to scale")
            millivolts = float(match[3]) * percent / float(match[1])
            item["text"] = f"{percent:.5g} % (at most {float(match[2]):.5g}), {millivolts:.3g} mV at {match[4]}"
            item["status"] = "pass" if percent <= float(match[2]) else "fail"
            highest = max(highest, millivolts)
    check["figures"]["ir_drop_pct"]["value"] = percent
    check["figures"]["ir_drop_mv"]["value"] = highest
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(json.dumps(raised, indent=1) + "\n")

    # Link the solver's files beside the copy
    (Path(target).parent / "ir").mkdir(exist_ok=True)
    for rail in RAILS:
        voltages = Path(os.path.abspath(source)).parent / "ir" / f"{rail}.voltage.csv"
        link = Path(target).parent / "ir" / voltages.name
        link.unlink(missing_ok=True)
        link.symlink_to(voltages)
    say(f"wrote {local(target)}: {local(source)} with each rail's drop set to {percent:g} %")


def main():
    parser = argparse.ArgumentParser(description="static IR drop of slice and top, added per rail")
    parser.add_argument("--slice", default=str(ROOT / "build/signoff/tfe_slice/report.json"), help="report.json of the slice's sign-off")
    parser.add_argument("--top", default=str(ROOT / "build/signoff/tfe_top/report.json"), help="report.json of the top's sign-off")
    parser.add_argument("--top-name", default="tfe_top", choices=["tfe_top", "tfe_top_eco"],
                        help="the configuration that the top's report must come from: the released top or its ECO")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="total drop per rail, in percent of the supply")
    parser.add_argument("--write-raised", metavar="OUT", help="write a copy of --top with every drop set to --percent, and stop")
    parser.add_argument("--percent", type=float, default=3.5, help="drop for --write-raised, in percent")
    args = parser.parse_args()

    try:
        if args.write_raised:
            write_raised(args.top, args.write_raised, args.percent)
            return 0

        # Read both levels
        levels = {}
        for name, path, configuration in (("tfe_slice", args.slice, "tfe_slice"), ("tfe_top", args.top, args.top_name)):
            say(f"reading {local(path)}")
            levels[name] = drops(path, configuration)
            for rail, (share, bar, millivolts, where) in levels[name].items():
                say(f"  {name} {rail}: {share:.4g} % ({millivolts:.3g} mV) at {where}, level budget {bar:g} %")
    except Failure as error:
        print(f"FAIL ir_total: {error}", flush=True)
        return 1

    # Add slice and top per rail
    failed = False
    for rail in RAILS:
        inner, outer = levels["tfe_slice"][rail], levels["tfe_top"][rail]
        total = inner[0] + outer[0]
        ok = total <= args.limit
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'} ir_total {rail}: {total:.4g} % = slice {inner[0]:.4g} % + top {outer[0]:.4g} % "
              f"(at most {args.limit:g} %), {inner[2] + outer[2]:.3g} mV", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
