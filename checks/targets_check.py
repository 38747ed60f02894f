#!/usr/bin/env python3
# ============================================================================
# targets_check.py : threshold, IR drop and clock targets across levels
# ============================================================================

import argparse
import hashlib
import json
import math
import os
import re
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

SLVT_MOST        = 28.0      # percent of logic cells, each level and in all
IR_SHARE         = {"occ_bank": 1.0, "occ_validator": 1.5}    # percent per rail
IR_TOTAL         = 2.5       # percent per rail, bank and top added
BANK_TREE_SKEW   = 30.0      # ps, the bank's own tree
ACROSS_SKEW      = 30.0      # ps, any top register against any bank register
CORNERS          = ["SS", "TT", "FF"]     # sign-off reports
FLAT_CORNERS     = ["slow", "fast"]        # flat timing
MODE             = "func"
BANK_MASTER      = "occ_bank"
BANK_COUNT       = 8
IR_AGREEMENT     = 0.001     # percentage points, rail items against ir_drop_pct
ECO_TOUCHED_PCT  = 4.0       # revision B: touched instances, percent of the start's

# Cell classes that carry no logic
PHYSICAL_ONLY    = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}


class Unmeasured(Exception):
    pass


def shown(path):
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


# ============================================================================
# Kit cells
# ============================================================================

def kit_cells(platform_dir):
    """Threshold flavour and class of each kit cell, and the names of hard macros."""
    lef_dir = platform_dir / "lef"
    cell_lefs = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not cell_lefs:
        raise Unmeasured(f"no cell LEF in {lef_dir}")
    cells = {}
    blocks = {BANK_MASTER}
    for path in sorted(lef_dir.glob("*.lef")):
        flavour = re.match(r"asap7sc7p5t_28_([A-Z]+)_1x_", path.name)
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]*);", match.group(2), re.M)
            words = kind.group(1).split() if kind else []
            if words[:1] == ["BLOCK"]:
                blocks.add(match.group(1))
            elif flavour:
                cells[match.group(1)] = (flavour.group(1), words)
    return cells, blocks


# ============================================================================
# DEF components
# ============================================================================

def def_masters(path):
    """Instance count of each master in the COMPONENTS section."""
    if not path.is_file():
        raise Unmeasured(f"no DEF {shown(path)}")
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^[ \t]*COMPONENTS[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise Unmeasured(f"{shown(path)} has no COMPONENTS section")
    masters = {}
    found = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        masters[match.group(2)] = masters.get(match.group(2), 0) + 1
        found += 1
    if found != int(section.group(1)):
        raise Unmeasured(f"COMPONENTS of {shown(path)} declares {section.group(1)} and holds {found}")
    return (design.group(1) if design else ""), masters


class CellCount:
    def __init__(self):
        self.logic = 0
        self.slvt = 0
        self.banks = 0
        self.flavours = {}

    def share(self):
        if not self.logic:
            raise Unmeasured("no logic cells")
        return 100.0 * self.slvt / self.logic


def count_cells(path, level, kit):
    cells, blocks = kit
    design, masters = def_masters(path)
    if design and design != level:
        raise Unmeasured(f"{shown(path)} holds {design}, not {level}")
    count = CellCount()
    unknown = []
    for master, number in masters.items():
        if master in cells:
            flavour, words = cells[master]
            if PHYSICAL_ONLY.intersection(words):
                continue
            count.logic += number
            count.flavours[flavour] = count.flavours.get(flavour, 0) + number
            if flavour == "SL":
                count.slvt += number
        elif master == BANK_MASTER:
            count.banks += number
        elif master not in blocks:
            unknown.append(master)
    if unknown:
        raise Unmeasured(f"{shown(path)} uses {', '.join(sorted(unknown)[:5])}, which no kit LEF defines")
    return count


# ============================================================================
# Sign-off reports
# ============================================================================

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, layout):
    """A level's report.json, refused if it judged another version of the layout."""
    if not path.is_file():
        raise Unmeasured(f"no sign-off report {shown(path)}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{shown(path)} is not JSON ({error.msg}, line {error.lineno})") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise Unmeasured(f"{shown(path)} has no figures")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict):
        raise Unmeasured(f"{shown(path)} lists no inputs")
    recorded = inputs.get(shown(layout))
    if recorded is None:
        notes.append(f"{shown(path)} does not list {shown(layout)}, so its figures may be of another layout")
    elif layout.is_file() and recorded != file_digest(layout):
        raise Unmeasured(f"{shown(path)} was made from an older {shown(layout)}")
    return report


def figure(report, name, source):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Unmeasured(f"{shown(source)} has no figure {name}")
    return float(value)


def rail_drops(report, source):
    """Static drop of each supply net in percent, from the items of the ir check."""
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not isinstance(check.get("items"), list):
        raise Unmeasured(f"{shown(source)} has no ir check")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "") if isinstance(item, dict) else ""
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not match:
            raise Unmeasured(f"{shown(source)}: ir item {name} reads '{item.get('text', '')[:40]}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unmeasured(f"{shown(source)} has no drop item in its ir check")

    # The items carry five digits, so agreement with the figure shows they were read right.
    worst = figure(report, "ir_drop_pct", source)
    if abs(max(drops.values()) - worst) > IR_AGREEMENT:
        raise Unmeasured(f"{shown(source)}: worst rail item {max(drops.values()):.5f}% "
                         f"against ir_drop_pct {worst:.5f}%")
    return drops


# ============================================================================
# Flat timing
# ============================================================================

def read_flat(path):
    if not path.is_file():
        raise Unmeasured(f"no flat timing result {shown(path)}")
    try:
        result = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unmeasured(f"{shown(path)} is not JSON ({error.msg}, line {error.lineno})") from None
    corner, mode = path.stem.rsplit("_", 1)
    if not isinstance(result, dict) or result.get("corner") != corner or result.get("mode") != mode:
        raise Unmeasured(f"{shown(path)} does not name corner {corner} and mode {mode}")
    if not isinstance(result.get("clocks"), dict):
        raise Unmeasured(f"{shown(path)} has no clocks")
    return result


def flat_clock(result, clock, path):
    entry = result["clocks"].get(clock)
    if not isinstance(entry, dict):
        raise Unmeasured(f"{shown(path)} has no clock {clock}")

    # A run on the top's netlist from before its tree sees ideal clocks.
    if flat_range(entry, "top_latency_ps", path)[1] == 0:
        raise Unmeasured(f"{shown(path)}: {clock} is ideal at the top")
    return entry


def flat_range(entry, key, path):
    value = entry.get(key)
    if (not isinstance(value, list) or len(value) != 2
            or not all(isinstance(v, (int, float)) and not isinstance(v, bool) for v in value)):
        raise Unmeasured(f"{shown(path)}: {key} is not a pair of numbers")
    low, high = float(value[0]), float(value[1])
    if not (math.isfinite(low) and math.isfinite(high)) or low < 0 or low > high:
        raise Unmeasured(f"{shown(path)}: {key} is [{value[0]}, {value[1]}]")
    return low, high


def flat_number(entry, key, path):
    value = entry.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        raise Unmeasured(f"{shown(path)}: {key} is {value!r}")
    return float(value)


# ============================================================================
# Context
# ============================================================================

class Context:
    """Inputs, read once on first use, so that a missing one fails its items."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.cache = {}
        self.platform_dir = Path(os.environ.get("PLATFORM_DIR") or
                                 Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")

    def lazy(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = build()
            except Unmeasured as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, Unmeasured):
            raise value
        return value

    def kit(self):
        return self.lazy("kit", lambda: kit_cells(self.platform_dir))

    def cells(self, level):
        path = self.layout(level)
        return self.lazy(("cells", level), lambda: count_cells(path, level, self.kit()))

    def layout(self, level):
        return self.arguments.bank_def if level == "occ_bank" else self.arguments.top_def

    def report_path(self, level):
        return self.arguments.bank_report if level == "occ_bank" else self.arguments.top_report

    def report(self, level):
        return self.lazy(("report", level), lambda: read_report(self.report_path(level), self.layout(level)))

    def touched_path(self, level):
        return self.arguments.bank_touched if level == "occ_bank" else self.arguments.top_touched

    def drops(self, level):
        return self.lazy(("drops", level), lambda: rail_drops(self.report(level), self.report_path(level)))

    def flat(self, corner):
        path = self.arguments.flat / f"{corner}_{MODE}.json"
        return self.lazy(("flat", corner), lambda: read_flat(path)), path


notes = []


def ps(value):
    return f"{value:.1f}ps"


def pct(value, digits=2):
    return f"{value:.{digits}f}%"


# ---- Threshold share -------------------------------------------------------

def check_slvt(level):
    def check(context):
        count = context.cells(level)
        share = count.share()
        notes.append(", ".join(f"{name} {number}" for name, number in sorted(count.flavours.items()))
                     + f" of {count.logic} logic cells")
        return share <= SLVT_MOST, pct(share), "<=" + pct(SLVT_MOST), {"": round(share, 2)}
    return check


def check_slvt_all(context):
    bank = context.cells("occ_bank")
    top = context.cells("occ_validator")
    if top.banks != BANK_COUNT:
        raise Unmeasured(f"the top holds {top.banks} instances of {BANK_MASTER}, the plan {BANK_COUNT}")
    logic = top.logic + top.banks * bank.logic
    slvt = top.slvt + top.banks * bank.slvt
    notes.append(f"{slvt} SLVT of {logic} logic cells, the top's and {top.banks} banks'")
    share = 100.0 * slvt / logic
    return share <= SLVT_MOST, pct(share), "<=" + pct(SLVT_MOST), {"": round(share, 2)}


# ---- IR drop ---------------------------------------------------------------

def rails_text(drops):
    return ",".join(f"{rail}:{pct(value, 3)}" for rail, value in sorted(drops.items()))


def check_ir_level(level):
    def check(context):
        drops = context.drops(level)
        share = IR_SHARE[level]
        return (max(drops.values()) <= share, rails_text(drops), "<=" + pct(share, 3),
                {rail: round(value, 3) for rail, value in drops.items()})
    return check


def check_ir_total(context):
    bank = context.drops("occ_bank")
    top = context.drops("occ_validator")
    if set(bank) != set(top):
        raise Unmeasured(f"the bank's rails {sorted(bank)} and the top's {sorted(top)} differ")
    total = {rail: bank[rail] + top[rail] for rail in bank}
    return (max(total.values()) <= IR_TOTAL, rails_text(total), "<=" + pct(IR_TOTAL, 3),
            {rail: round(value, 3) for rail, value in total.items()})


# ---- Clocks of each level --------------------------------------------------

def check_level_skew(level, bound):
    def check(context):
        report = context.report(level)
        skew = 1000.0 * figure(report, "clock_skew_ns", context.report_path(level))
        if bound is None:
            return None, ps(skew), "none-stated"
        return skew <= bound, ps(skew), "<=" + ps(bound), {"": round(skew, 1)}
    return check


def check_level_insertion(level, clock):
    def check(context):
        report = context.report(level)
        source = context.report_path(level)
        arrivals = [f"{corner}:{ps(1000.0 * figure(report, f'clock_arrival_{clock}_{MODE}_{corner}_ns', source))}"
                    for corner in context.arguments.corners]
        return None, ",".join(arrivals), "none-stated"
    return check


# ---- Clocks across levels --------------------------------------------------

def check_across_skew(context):
    """Worst clock arrival difference between a top register and a bank register."""
    values = []
    worst = 0.0
    figures = {}
    for corner in context.arguments.flat_corners:
        result, path = context.flat(corner)
        entry = flat_clock(result, "clk", path)
        top = flat_range(entry, "top_latency_ps", path)
        bank = flat_range(entry, "bank_latency_ps", path)
        skew = max(top[1] - bank[0], bank[1] - top[0])
        notes.append(f"{corner}: top {ps(top[0])}..{ps(top[1])}, banks {ps(bank[0])}..{ps(bank[1])}, "
                     f"top_skew_ps {entry.get('top_skew_ps')}, bank_skew_ps {entry.get('bank_skew_ps')}")
        worst = max(worst, skew)
        values.append(f"{corner}:{ps(skew)}")
        figures[corner] = round(skew, 1)
    return worst <= ACROSS_SKEW, ",".join(values), "<=" + ps(ACROSS_SKEW), figures


def check_across_insertion(clock):
    def check(context):
        values = []
        for corner in context.arguments.flat_corners:
            result, path = context.flat(corner)
            low, high = flat_range(flat_clock(result, clock, path), "all_latency_ps", path)
            values.append(f"{corner}:{ps(low)}..{ps(high)}")
        return None, ",".join(values), "none-stated"
    return check


def check_across_all_skew(clock):
    def check(context):
        values = []
        for corner in context.arguments.flat_corners:
            result, path = context.flat(corner)
            values.append(f"{corner}:{ps(flat_number(flat_clock(result, clock, path), 'all_skew_ps', path))}")
        return None, ",".join(values), "none-stated"
    return check


# ---- Instances that revision B's ECO touched ---------------------------------

TOUCHED_KEYS = ["instances at the start (no fillers)", "added", "removed", "resized", "moved",
                "pins rewired", "pins swapped", "touched", "touched share"]


def read_touched(path):
    """The ECO's count of touched instances: one 'key value' line for each key."""
    if not path.is_file():
        raise Unmeasured(f"no touched-instance report {shown(path)}")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"([a-z() ]+?) (\d+(?:\.\d+)?)( %)?", line.strip())
        if not match or match.group(1) not in TOUCHED_KEYS or match.group(1) in values:
            raise Unmeasured(f"{shown(path)}, line {number}: '{line[:60]}' is not a count")
        values[match.group(1)] = float(match.group(2))
    missing = [key for key in TOUCHED_KEYS if key not in values]
    if missing:
        raise Unmeasured(f"{shown(path)} gives no {', '.join(missing)}")
    start = values["instances at the start (no fillers)"]
    if start <= 0:
        raise Unmeasured(f"{shown(path)} counts no instance at the start")
    return values


def check_touched(level):
    def check(context):
        path = context.touched_path(level)
        values = context.lazy(("touched", level), lambda: read_touched(path))
        start = int(values["instances at the start (no fillers)"])
        bound = math.floor(ECO_TOUCHED_PCT / 100.0 * start)
        touched = int(values["touched"])
        swaps = int(values["pins swapped"])
        notes.append(", ".join(f"{key} {values[key]:g}" for key in TOUCHED_KEYS[1:-2]))
        if swaps:
            notes.append(f"{swaps} pin swaps, which the ECO may not make")
        share = 100.0 * touched / start
        return (touched <= bound and swaps == 0, f"{touched}({pct(share)}),swaps:{swaps}",
                f"<={bound},swaps:0", {"": touched})
    return check


# ============================================================================
# Items
# ============================================================================

ITEMS = [
    ("slvt_bank",                check_slvt("occ_bank")),
    ("slvt_top",                 check_slvt("occ_validator")),
    ("slvt_all",                 check_slvt_all),
    ("ir_bank",                  check_ir_level("occ_bank")),
    ("ir_top",                   check_ir_level("occ_validator")),
    ("ir_total",                 check_ir_total),
    ("clk_skew_bank",            check_level_skew("occ_bank", BANK_TREE_SKEW)),
    ("clk_insertion_bank",       check_level_insertion("occ_bank", "clk")),
    ("clk_skew_top",             check_level_skew("occ_validator", None)),
    ("clk_insertion_top",        check_level_insertion("occ_validator", "clk")),
    ("reg_clk_insertion_top",    check_level_insertion("occ_validator", "reg_clk")),
    ("clk_skew_across",          check_across_skew),
    ("clk_skew_all",             check_across_all_skew("clk")),
    ("clk_insertion_all",        check_across_insertion("clk")),
    ("reg_clk_skew_all",         check_across_all_skew("reg_clk")),
    ("reg_clk_insertion_all",    check_across_insertion("reg_clk")),
]

# Revision B's ECO only
ECO_ITEMS = [
    ("eco_touched_bank",         check_touched("occ_bank")),
    ("eco_touched_top",          check_touched("occ_validator")),
]


REVISIONS = {
    "A": {"bank_def": "build/occ_bank/final/occ_bank.def",
          "top_def": "build/occ_validator/final/occ_validator.def",
          "bank_report": "build/signoff/occ_bank/report.json",
          "top_report": "build/signoff/occ_validator/report.json",
          "flat": "build/flat"},
    "B": {"bank_def": "build/revb/occ_bank/final/occ_bank.def",
          "top_def": "build/revb/occ_validator/final/occ_validator.def",
          "bank_report": "build/signoff/occ_bank_revb/report.json",
          "top_report": "build/signoff/occ_validator_revb/report.json",
          "flat": "build/revb/flat",
          "bank_touched": "build/occ_bank/orfs/reports/asap7/occ_bank/revb/revb_touched.rpt",
          "top_touched": "build/occ_validator/reports/asap7/occ_validator/revb/revb_touched.rpt"},
}


def arguments_of(argv):
    parser = argparse.ArgumentParser(description="Threshold, IR drop and clock targets of both levels.")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="A",
                        help="revision whose layouts and runs are read by default; B adds the ECO's "
                             "touched-instance items")
    parser.add_argument("--bank-def", type=Path, help="the bank's final DEF")
    parser.add_argument("--top-def", type=Path, help="the top's final DEF")
    parser.add_argument("--bank-report", type=Path, help="the bank's sign-off report")
    parser.add_argument("--top-report", type=Path, help="the top's sign-off report")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing results, CORNER_MODE.json")
    parser.add_argument("--bank-touched", type=Path, help="revision B: the bank ECO's touched-instance report")
    parser.add_argument("--top-touched", type=Path, help="revision B: the top ECO's touched-instance report")
    parser.add_argument("--corners", nargs="+", default=CORNERS, help="corners of the sign-off reports")
    parser.add_argument("--flat-corners", nargs="+", default=FLAT_CORNERS, help="corners of flat timing")
    parser.add_argument("--only", nargs="+", metavar="ITEM", help="run these items alone")
    parser.add_argument("--pending", type=Path,
                        help="list of open items, one a row: the item's name, then the figure that it "
                             "was last recorded at, then the reason")
    arguments = parser.parse_args(argv)
    defaults = REVISIONS[arguments.revision]
    for key in ("bank_def", "top_def", "bank_report", "top_report", "flat", "bank_touched", "top_touched"):
        if getattr(arguments, key) is None and key in defaults:
            setattr(arguments, key, ROOT / defaults[key])
    known = {name for name, _ in items_of(arguments)}
    unknown = set(arguments.only or []) - known
    if unknown:
        parser.error(f"no item {', '.join(sorted(unknown))} at revision {arguments.revision}")
    return arguments


def items_of(arguments):
    return ITEMS + (ECO_ITEMS if arguments.revision == "B" else [])


# ---- Pending list ------------------------------------------------------------
# A row names an item, then the figure that a run recorded for it: a number
# with its unit (ps or %), optionally followed by 'at' and a corner (SS, FF)
# or a rail (VDD, VSS), several joined by 'and' or commas. A row of an item
# that prints no figure, such as an item of the sign-off command, needs none.

PENDING_FIGURE = re.compile(r"\s*(?:,|and)?\s*(\d+(?:\.\d+)?)\s*(?:ps|%)(?:\s+at\s+(SS|FF|VDD|VSS)\b)?")
CORNER_KEYS = {"SS": "slow", "FF": "fast"}


def pending_items(path):
    """Each listed name with the figures that its row records, {} if none."""
    if path is None:
        return {}
    if not path.is_file():
        raise SystemExit(f"no pending list {path}")
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        rest = words[1] if len(words) > 1 else ""
        figures = {}
        position = 0
        while True:
            match = PENDING_FIGURE.match(rest, position)
            if not match:
                break
            key = CORNER_KEYS.get(match.group(2), match.group(2) or "")
            figures[key] = float(match.group(1))
            position = match.end()
        rows[words[0]] = figures
    return rows


def against_pending(name, figures, recorded):
    """None if each figure is no worse than the one that the row records,
    else the reason why the item is not open."""
    if not recorded:
        return f"the pending row of {name} records no figure"
    for key, value in sorted(figures.items()):
        limit = recorded.get(key, recorded.get(""))
        if limit is None:
            return f"the pending row of {name} records no figure for {key or 'the item'}"
        if value > limit + 1e-9:
            return f"{value:g}{' at ' + key if key else ''} is worse than the {limit:g} that the pending row records"
    return None


def main(argv):
    arguments = arguments_of(argv)
    context = Context(arguments)
    pending = pending_items(arguments.pending)
    counts = {"PASS": 0, "FAIL": 0, "OPEN": 0, "INFO": 0}
    for name, check in items_of(arguments):
        if arguments.only and name not in arguments.only:
            continue
        notes.clear()
        figures = {}
        try:
            result = check(context)
            ok, value, limit = result[:3]
            if len(result) > 3:
                figures = result[3]
        except Unmeasured as error:
            ok, value, limit = False, "unmeasured", "-"
            notes.append(str(error))
        except Exception:
            ok, value, limit = False, "error", "-"
            notes.append(traceback.format_exc().rstrip())
        verdict = "INFO" if ok is None else "PASS" if ok else "FAIL"
        # A measured miss that the pending list names stays open while it is
        # no worse than the figure that its row records; a worse figure, or
        # one that could not be measured, fails whether listed or not.
        if verdict == "FAIL" and name in pending and value not in ("unmeasured", "error"):
            reason = against_pending(name, figures, pending[name])
            if reason is None:
                verdict = "OPEN"
            else:
                notes.append(reason)
        counts[verdict] += 1
        print(f"{verdict} {name} {value} {limit}", flush=True)
        for note in notes:
            print(f"  {name}: {note}", file=sys.stderr, flush=True)
    open_text = f", {counts['OPEN']} open and listed as pending" if arguments.pending else ""
    print(f"revision {arguments.revision}: {counts['PASS']} passed, {counts['FAIL']} failed{open_text}, "
          f"{counts['INFO']} without a stated target")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
