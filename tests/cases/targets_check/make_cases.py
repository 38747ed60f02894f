#!/usr/bin/env python3
# ============================================================================
# make_cases.py : bad inputs for the cross-level target check
# ============================================================================

import argparse
import copy
import json
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "checks" / "targets_check.py"
sys.path.insert(0, str(CHECK.parent))
import targets_check as check  # noqa: E402

# Figures of the written top report and flat results. They are test inputs
# within every target, not measurements.
TOP_RAILS      = {"VDD": 1.21, "VSS": 1.10}
TOP_SKEW_NS    = 0.024
TOP_ARRIVAL_NS = {"clk": {"SS": 0.277, "TT": 0.194, "FF": 0.147},
                  "reg_clk": {"SS": 0.125, "TT": 0.088, "FF": 0.067}}
FLAT_LATENCY   = {"slow": ([268.0, 286.0], [263.0, 297.0], [120.0, 131.0]),
                  "fast": ([142.0, 152.0], [139.0, 158.0], [64.0, 70.0])}
TOUCHED        = {"occ_bank": (33697, 12, 0, 150, 30, 40), "occ_validator": (138673, 40, 2, 300, 60, 90)}


# ============================================================================
# Good inputs
# ============================================================================

def top_report(bank_report):
    """A top report in the bank report's own layout, with the figures above."""
    report = {key: copy.deepcopy(bank_report[key]) for key in ("version", "verdict", "release", "not_run")
              if key in bank_report}
    report["name"] = report["top"] = "occ_validator"
    figures = {"ir_drop_pct": max(TOP_RAILS.values()), "clock_skew_ns": TOP_SKEW_NS,
               "clock_latency_ns": TOP_ARRIVAL_NS["clk"]["SS"]}
    for clock, corners in TOP_ARRIVAL_NS.items():
        for corner, value in corners.items():
            figures[f"clock_arrival_{clock}_func_{corner}_ns"] = value
    report["figures"] = figures
    items = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value:.5f} % (at most 1.5)"}
             for rail, value in TOP_RAILS.items()]
    report["checks"] = {"ir": {"status": "pass", "items": items}}
    report["inputs"] = {}
    return report


def flat_result(corner):
    top, bank, register = FLAT_LATENCY[corner]
    every = [min(top[0], bank[0]), max(top[1], bank[1])]
    return {
        "corner": corner, "mode": "func",
        "setup_wns_ps": 10.0, "setup_tns_ps": 0.0, "hold_wns_ps": 5.0, "hold_tns_ps": 0.0,
        "clocks": {
            "clk": {"top_latency_ps": top, "bank_latency_ps": bank, "all_latency_ps": every,
                    "top_skew_ps": top[1] - top[0], "bank_skew_ps": bank[1] - bank[0],
                    "all_skew_ps": every[1] - every[0]},
            "reg_clk": {"top_latency_ps": register, "bank_latency_ps": None, "all_latency_ps": register,
                        "top_skew_ps": register[1] - register[0], "bank_skew_ps": None,
                        "all_skew_ps": register[1] - register[0]},
        },
    }


def touched_report(level, start=None, added=None, swapped=0):
    """An ECO's touched-instance report in the layout that revb_eco.tcl writes."""
    first, new, removed, resized, moved, rewired = TOUCHED[level]
    start = first if start is None else start
    new = new if added is None else added
    touched = new + removed + max(resized, moved, rewired)
    return (f"instances at the start (no fillers) {start}\nadded {new}\nremoved {removed}\n"
            f"resized {resized}\nmoved {moved}\npins rewired {rewired}\npins swapped {swapped}\n"
            f"touched {touched}\ntouched share {100.0 * touched / start:.2f} %\n")


# ============================================================================
# Edits
# ============================================================================

def with_slvt(text, kit, share):
    """The DEF with enough logic cells swapped for their SLVT twins to reach a share."""
    cells, _ = kit
    section = re.search(r"^[ \t]*COMPONENTS[ \t]+\d+[ \t]*;.*?^[ \t]*END[ \t]+COMPONENTS\b", text, re.M | re.S)
    logic = slvt = 0
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(0), re.M):
        entry = cells.get(match.group(1))
        if entry and not check.PHYSICAL_ONLY.intersection(entry[1]):
            logic += 1
            slvt += entry[0] == "SL"
    wanted = math.ceil(share / 100.0 * logic) - slvt
    if wanted <= 0:
        raise SystemExit(f"the DEF already holds {slvt} SLVT of {logic} cells")
    left = [wanted]

    def swap(match):
        master = match.group(2)
        twin = re.sub(r"_ASAP7_75t_(R|L)$", "_ASAP7_75t_SL", master)
        entry = cells.get(master)
        if (left[0] and twin != master and twin in cells and entry
                and not check.PHYSICAL_ONLY.intersection(entry[1])):
            left[0] -= 1
            return match.group(1) + twin
        return match.group(0)

    body = re.sub(r"^(\s*-\s+\S+\s+)(\S+)", swap, section.group(0), flags=re.M)
    if left[0]:
        raise SystemExit(f"{left[0]} cells have no SLVT twin")
    return text[:section.start()] + body + text[section.end():]


def without_component(text, name):
    match = re.search(rf"^\s*-\s+{re.escape(name)}\s.*?;\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no component {name}")
    text = text[:match.start()] + text[match.end():]
    return re.sub(r"^(\s*COMPONENTS\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 1}", text,
                  count=1, flags=re.M)


def miscounted(text):
    return re.sub(r"^(\s*COMPONENTS\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) + 1}", text,
                  count=1, flags=re.M)


def unknown_master(text):
    return re.sub(r"^(\s*-\s+\S+\s+)INVx\S+", r"\g<1>NOSUCHCELL", text, count=1, flags=re.M)


def set_drop(report, rail, value, figure=True):
    report = copy.deepcopy(report)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            item["text"] = re.sub(r"^\s*[\d.]+", f"{value:.5f}", item["text"])
    if figure:
        drops = [float(re.match(r"\s*([\d.]+)", i["text"]).group(1))
                 for i in report["checks"]["ir"]["items"] if i["name"].startswith("drop/")]
        report["figures"]["ir_drop_pct"] = max(drops)
    return report


def set_text(report, rail, text):
    report = copy.deepcopy(report)
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            item["text"] = text
    return report


def add_rail(report, rail, value):
    report = copy.deepcopy(report)
    report["checks"]["ir"]["items"].append({"name": f"drop/{rail}", "status": "pass",
                                            "text": f"{value:.5f} % (at most 1.5)"})
    return report


def set_figure(report, name, value):
    report = copy.deepcopy(report)
    report["figures"][name] = value
    return report


def drop_figure(report, name):
    report = copy.deepcopy(report)
    del report["figures"][name]
    return report


def flat_edit(corner, clock, key, value):
    def edit(flats):
        flats = copy.deepcopy(flats)
        if key is None:
            del flats[corner]["clocks"][clock]
        elif value is None:
            del flats[corner]["clocks"][clock][key]
        else:
            flats[corner]["clocks"][clock][key] = value
        return flats
    return edit


def flat_field(corner, key, value):
    def edit(flats):
        flats = copy.deepcopy(flats)
        flats[corner][key] = value
        return flats
    return edit


def flat_missing(corner):
    def edit(flats):
        flats = copy.deepcopy(flats)
        del flats[corner]
        return flats
    return edit


# ============================================================================
# Run
# ============================================================================

def run(out, inputs):
    command = [sys.executable, str(CHECK), "--revision", "B"]
    for option in ("bank_def", "top_def", "bank_report", "top_report", "flat", "bank_touched", "top_touched"):
        command += [f"--{option.replace('_', '-')}", str(inputs[option])]
    if inputs.get("pending"):
        command += ["--pending", str(inputs["pending"])]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "check.log").write_text(result.stdout + result.stderr)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("PASS", "FAIL", "OPEN", "INFO"):
            verdicts[words[1]] = line
    return result.returncode, verdicts


def write_json(path, value):
    path.write_text(json.dumps(value, indent=1) + "\n")


def write_flats(folder, flats):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.json"):
        old.unlink()
    for corner, result in flats.items():
        if isinstance(result, str):
            (folder / f"{corner}_func.json").write_text(result)
        else:
            write_json(folder / f"{corner}_func.json", result)


def report(case, items, good, verdicts, code, expect):
    faults = 0
    for item in items:
        before = good.get(item, "MISSING").split()[0]
        after = verdicts.get(item, "MISSING").split()[0]
        fault = after != expect or (expect == "FAIL" and code != 1) or (expect == "OPEN" and code != 0)
        verdict = "ok" if not fault else "NOT SEEN"
        if not fault and expect == "FAIL" and before == "FAIL":
            verdict = "ok (already failing on the good copy)"
        print(f"{case:28} {item:22} {before:5} {after:8} {verdict}")
        if after != "MISSING":
            print(f"{'':28}   {verdicts[item]}")
        faults += fault
    return faults


def main():
    final_top = ROOT / "build/occ_validator/final/occ_validator.def"
    parser = argparse.ArgumentParser(description="Write bad inputs for the target check and run it on each.")
    parser.add_argument("--bank-def", type=Path, default=ROOT / "build/occ_bank/final/occ_bank.def")
    parser.add_argument("--top-def", type=Path,
                        default=final_top if final_top.is_file() else ROOT / "build/occ_validator/occ_validator_placed.def")
    parser.add_argument("--bank-report", type=Path, default=ROOT / "build/signoff/occ_bank/report.json")
    parser.add_argument("--out", type=Path, default=ROOT / "build/targets/cases")
    arguments = parser.parse_args()

    # Copies, so that a rebuild during the run changes nothing
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    for name in ("bank_def", "top_def", "bank_report"):
        source = getattr(arguments, name)
        if not source.is_file():
            raise SystemExit(f"no {source}")
        target = out / f"input_{name}{source.suffix}"
        target.write_bytes(source.read_bytes())
        setattr(arguments, name, target)

    kit = check.kit_cells(check.Context(arguments).platform_dir)
    bank_text = arguments.bank_def.read_text()
    top_text = arguments.top_def.read_text()

    # The bank report is told that it judged the copy, so that its hash is checked.
    bank = json.loads(arguments.bank_report.read_text())
    bank["inputs"][check.shown(arguments.bank_def)] = check.file_digest(arguments.bank_def)
    top = top_report(bank)
    top["inputs"][check.shown(arguments.top_def)] = check.file_digest(arguments.top_def)
    flats = {corner: flat_result(corner) for corner in check.FLAT_CORNERS}

    good = {"bank_def": arguments.bank_def, "top_def": arguments.top_def,
            "bank_report": out / "good_bank_report.json", "top_report": out / "good_top_report.json",
            "flat": out / "good_flat", "bank_touched": out / "good_bank_touched.rpt",
            "top_touched": out / "good_top_touched.rpt"}
    write_json(good["bank_report"], bank)
    write_json(good["top_report"], top)
    write_flats(good["flat"], flats)
    good["bank_touched"].write_text(touched_report("occ_bank"))
    good["top_touched"].write_text(touched_report("occ_validator"))

    # ---- Cases -------------------------------------------------------------
    # Each case: items, what it changes, and the verdict that the items must give.
    stale = copy.deepcopy(bank)
    stale["inputs"][check.shown(arguments.bank_def)] = "0" * 64
    cases = [
        (["slvt_bank"],              {"bank_def": lambda: with_slvt(bank_text, kit, 27.0)}, "PASS"),
        (["slvt_bank"],              {"bank_def": lambda: with_slvt(bank_text, kit, 29.0)}, "FAIL"),
        (["slvt_top"],               {"top_def": lambda: with_slvt(top_text, kit, 29.0)}, "FAIL"),
        (["slvt_all"],               {"bank_def": lambda: with_slvt(bank_text, kit, 40.0)}, "FAIL"),
        (["slvt_all"],               {"top_def": lambda: without_component(top_text, "u_bank7")}, "FAIL"),
        (["slvt_bank"],              {"bank_def": lambda: miscounted(bank_text)}, "FAIL"),
        (["slvt_top", "slvt_all"],   {"top_def": lambda: unknown_master(top_text)}, "FAIL"),
        (["slvt_top", "slvt_all"],   {"top_def": None}, "FAIL"),
        (["ir_bank"],                {"bank_report": lambda: set_drop(bank, "VDD", 1.05)}, "FAIL"),
        (["ir_bank"],                {"bank_report": lambda: set_text(bank, "VSS", "no drop was computed")}, "FAIL"),
        (["ir_bank"],                {"bank_report": lambda: set_drop(bank, "VDD", 0.3, figure=False)}, "FAIL"),
        (["ir_bank", "clk_skew_bank", "clk_insertion_bank"], {"bank_report": lambda: stale}, "FAIL"),
        (["ir_top"],                 {"top_report": lambda: set_drop(top, "VSS", 1.6)}, "FAIL"),
        (["ir_total"],               {"bank_report": lambda: set_drop(bank, "VDD", 1.35)}, "FAIL"),
        (["ir_total"],               {"top_report": lambda: add_rail(top, "VDDM", 0.2)}, "FAIL"),
        (["ir_top", "ir_total", "clk_skew_top", "clk_insertion_top", "reg_clk_insertion_top"],
                                     {"top_report": None}, "FAIL"),
        (["ir_top", "clk_skew_top"], {"top_report": lambda: "{\"figures\": {"}, "FAIL"),
        (["clk_skew_bank"],          {"bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.025)}, "PASS"),
        (["clk_skew_bank"],          {"bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.045)}, "FAIL"),
        (["clk_insertion_bank"],     {"bank_report": lambda: drop_figure(bank, "clock_arrival_clk_func_TT_ns")}, "FAIL"),
        (["clk_skew_top"],           {"top_report": lambda: drop_figure(top, "clock_skew_ns")}, "FAIL"),
        (["clk_skew_top"],           {"top_report": lambda: set_figure(top, "clock_skew_ns", "24 ps")}, "FAIL"),
        (["clk_insertion_top"],      {"top_report": lambda: drop_figure(top, "clock_arrival_clk_func_FF_ns")}, "FAIL"),
        (["reg_clk_insertion_top"],  {"top_report": lambda: drop_figure(top, "clock_arrival_reg_clk_func_SS_ns")}, "FAIL"),
        (["clk_skew_across"],        {"flat": flat_edit("slow", "clk", "top_latency_ps", [250.0, 290.0])}, "FAIL"),
        (["clk_skew_across"],        {"flat": flat_edit("fast", "clk", "bank_latency_ps", [139.0, 175.0])}, "FAIL"),
        (["clk_skew_across", "clk_skew_all", "clk_insertion_all"], {"flat": flat_missing("fast")}, "FAIL"),
        (["clk_skew_across"],        {"flat": flat_field("slow", "corner", "fast")}, "FAIL"),
        (["clk_skew_across", "clk_insertion_all"], {"flat": flat_edit("fast", "clk", "top_latency_ps", [0.0, 0.0])}, "FAIL"),
        (["reg_clk_skew_all"],       {"flat": flat_edit("slow", "reg_clk", "top_latency_ps", [0.0, 0.0])}, "FAIL"),
        (["clk_skew_all"],           {"flat": flat_edit("slow", "clk", "all_skew_ps", None)}, "FAIL"),
        (["clk_insertion_all"],      {"flat": flat_edit("fast", "clk", "all_latency_ps", [158.0, 139.0])}, "FAIL"),
        (["reg_clk_skew_all", "reg_clk_insertion_all"], {"flat": flat_edit("slow", "reg_clk", None, None)}, "FAIL"),
        (["reg_clk_insertion_all"],  {"flat": flat_edit("fast", "reg_clk", "all_latency_ps", "64..70")}, "FAIL"),
        (["clk_skew_across"],        {"flat": lambda flats: dict(flats, fast="{\"corner\": \"fast\"")}, "FAIL"),
        # Revision B's touched instances: within 4% of the start and no pin swap
        (["eco_touched_bank"],       {"bank_touched": lambda: touched_report("occ_bank", added=1100)}, "PASS"),
        (["eco_touched_bank"],       {"bank_touched": lambda: touched_report("occ_bank", added=1200)}, "FAIL"),
        (["eco_touched_top"],        {"top_touched": lambda: touched_report("occ_validator", added=5300)}, "FAIL"),
        (["eco_touched_top"],        {"top_touched": lambda: touched_report("occ_validator", swapped=2)}, "FAIL"),
        (["eco_touched_bank"],       {"bank_touched": lambda: touched_report("occ_bank").replace(
                                          "pins swapped 0\n", "")}, "FAIL"),
        (["eco_touched_bank"],       {"bank_touched": lambda: touched_report("occ_bank") + "cells moved 3\n"}, "FAIL"),
        (["eco_touched_top"],        {"top_touched": None}, "FAIL"),
        # Pending list: a measured miss that it names is open while it is no
        # worse than the figure that its row records; anything else still fails
        (["clk_skew_bank"],          {"bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.045),
                                      "pending": lambda: "clk_skew_bank  45.0 ps against 30 ps\n"}, "OPEN"),
        (["clk_skew_bank"],          {"bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.045),
                                      "pending": lambda: "clk_skew_bank  40.0 ps against 30 ps\n"}, "FAIL"),
        (["clk_skew_bank"],          {"bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.045),
                                      "pending": lambda: "clk_skew_bank  listed\n"}, "FAIL"),
        (["clk_skew_across"],        {"flat": flat_edit("fast", "clk", "bank_latency_ps", [139.0, 175.0]),
                                      "bank_report": lambda: set_figure(bank, "clock_skew_ns", 0.025),
                                      "pending": lambda: "clk_skew_across  40.0 ps at SS and 35.0 ps at FF\n"},
                                     "OPEN"),
        (["clk_skew_across"],        {"flat": flat_edit("fast", "clk", "bank_latency_ps", [139.0, 175.0]),
                                      "pending": lambda: "clk_skew_across  40.0 ps at SS and 30.0 ps at FF\n"},
                                     "FAIL"),
        (["ir_top"],                 {"top_report": lambda: set_drop(top, "VSS", 1.6),
                                      "pending": lambda: "ir_top  1.55 % at VSS and 1.21 % at VDD\n"}, "FAIL"),
        (["clk_skew_bank"],          {"bank_report": lambda: drop_figure(bank, "clock_skew_ns"),
                                      "pending": lambda: "clk_skew_bank  45.0 ps\n"}, "FAIL"),
        (["slvt_bank"],              {"bank_def": lambda: with_slvt(bank_text, kit, 29.0),
                                      "pending": lambda: "clk_skew_bank  45.0 ps\n"}, "FAIL"),
    ]

    print(f"{'case':28} {'item':22} {'good':5} {'bad':8} verdict")
    good_dir = out / "good"
    good_dir.mkdir(exist_ok=True)
    _, good_verdicts = run(good_dir, good)
    for item, _ in check.ITEMS + check.ECO_ITEMS:
        print(f"{'good':28} {item:22} {good_verdicts.get(item, 'MISSING').split()[0]}")

    faults = 0
    for number, (items, edits, expect) in enumerate(cases):
        case = f"{number:02d}_{items[0]}"
        case_dir = out / case
        case_dir.mkdir(exist_ok=True)
        inputs = dict(good)
        for name, edit in edits.items():
            if edit is None:
                inputs[name] = case_dir / f"absent_{name}"
            elif name in ("pending", "bank_touched", "top_touched"):
                inputs[name] = case_dir / Path(str(good.get(name, name))).name
                inputs[name].write_text(edit())
            elif name == "flat":
                inputs[name] = case_dir / "flat"
                write_flats(inputs[name], edit(flats))
            else:
                value = edit()
                inputs[name] = case_dir / Path(str(good[name])).name
                if isinstance(value, str):
                    inputs[name].write_text(value)
                else:
                    write_json(inputs[name], value)
        code, verdicts = run(case_dir, inputs)
        faults += report(case, items, good_verdicts, verdicts, code, expect)

    print(f"{faults} cases did not end as they should")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
