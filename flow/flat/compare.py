#!/usr/bin/env python3
# ============================================================================
# compare.py : flat timing beside the sign-off figures of each level
# ============================================================================

import argparse
import json
import math
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
CLOCK_KEYS = ("top_latency_ps", "bank_latency_ps", "all_latency_ps",
              "top_skew_ps", "bank_skew_ps", "all_skew_ps")
SLACK_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
# Figures of each bank copy and of the port registers, which the table leaves out
COPY_KEYS  = ("copy_latency_ps", "copy_pin_latency_ps", "port_register_latency_ps")

# Clocks that never enter a bank, whose bank figures are null.
TOP_ONLY_CLOCKS = {"reg_clk"}


class Missing(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def load(path):
    if not path.is_file():
        raise Missing(f"{path}: no such file")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path}: not JSON ({error})")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise Missing(f"{where}: {value!r} is not a number")
    return float(value)


def check_flat(summary, path, corner, mode):
    problems = []
    expected = {"corner", "mode", "clocks", *SLACK_KEYS}
    if set(summary) != expected:
        problems.append(f"{path}: keys {sorted(summary)}, expected {sorted(expected)}")
        return problems
    if summary["corner"] != corner or summary["mode"] != mode:
        problems.append(f"{path}: holds {summary['corner']} {summary['mode']}")
    for key in SLACK_KEYS:
        try:
            number(summary[key], f"{path}: {key}")
        except Missing as error:
            problems.append(str(error))
    clocks = summary["clocks"]
    for clock in ("clk", "reg_clk"):
        if clock not in clocks:
            problems.append(f"{path}: no clock {clock}")
            continue
        figures = clocks[clock]
        if not set(CLOCK_KEYS) <= set(figures) <= set(CLOCK_KEYS) | set(COPY_KEYS):
            problems.append(f"{path}: {clock} keys {sorted(figures)}")
            continue
        for key in CLOCK_KEYS:
            value = figures[key]
            where = f"{path}: {clock}.{key}"
            if value is None:
                if not (clock in TOP_ONLY_CLOCKS and key.startswith("bank_")):
                    problems.append(f"{where} is null")
                continue
            try:
                if key.endswith("latency_ps"):
                    if not isinstance(value, list) or len(value) != 2:
                        raise Missing(f"{where}: {value!r} is not [min, max]")
                    low, high = (number(item, where) for item in value)
                    if low > high:
                        raise Missing(f"{where}: min above max")
                else:
                    number(value, where)
            except Missing as error:
                problems.append(str(error))
    return problems


def figure(report, name, key, problems):
    figures = report.get("figures", {})
    if key not in figures:
        problems.append(f"{name} sign-off report: no figure {key}")
        return None
    try:
        return number(figures[key], f"{name} sign-off report: {key}") * 1000.0
    except Missing as error:
        problems.append(str(error))
        return None


# ============================================================================
# Table
# ============================================================================

def show(value):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, list):
        return f"{value[0]:.1f} .. {value[1]:.1f}"
    return f"{value:.1f}"


def rows_for(flat, bank, top, corner, mode, problems):
    letter = CORNERS[corner]
    suffix = f"{mode}_{letter}_ns"

    def level(report, name, key):
        return None if report is None else figure(report, name, key, problems)

    rows = []
    for side in ("setup", "hold"):
        bank_slack = level(bank, "bank", f"{side}_slack_{suffix}")
        top_slack = level(top, "top", f"{side}_slack_{suffix}")
        levels = [value for value in (bank_slack, top_slack) if value is not None]
        flat_slack = flat[f"{side}_wns_ps"]
        difference = flat_slack - min(levels) if levels else None
        rows.append((f"{side} worst slack", flat_slack, bank_slack, top_slack, difference))
        rows.append((f"{side} total negative", flat[f"{side}_tns_ps"], "not given", "not given", None))

    clk = flat["clocks"]["clk"]
    bank_arrival = level(bank, "bank", f"clock_arrival_clk_{suffix}")
    top_arrival = level(top, "top", f"clock_arrival_clk_{suffix}")
    bank_skew = level(bank, "bank", "clock_skew_ns")
    top_skew = level(top, "top", "clock_skew_ns")
    rows.append(("clk latency, top", clk["top_latency_ps"], None,
                 None if top_arrival is None else f"mean {top_arrival:.1f}", None))
    rows.append(("clk latency, banks", clk["bank_latency_ps"],
                 None if bank_arrival is None else f"mean {bank_arrival:.1f}", None, None))
    rows.append(("clk latency, all", clk["all_latency_ps"], None, None, None))
    rows.append(("clk skew, top", clk["top_skew_ps"], None, top_skew,
                 None if top_skew is None else clk["top_skew_ps"] - top_skew))
    rows.append(("clk skew, banks", clk["bank_skew_ps"], bank_skew, None,
                 None if bank_skew is None else clk["bank_skew_ps"] - bank_skew))
    rows.append(("clk skew, all", clk["all_skew_ps"], None, None, None))

    reg_clk = flat["clocks"]["reg_clk"]
    reg_arrival = level(top, "top", f"clock_arrival_reg_clk_{suffix}")
    rows.append(("reg_clk latency, top", reg_clk["top_latency_ps"], None,
                 None if reg_arrival is None else f"mean {reg_arrival:.1f}", None))
    rows.append(("reg_clk skew, top", reg_clk["top_skew_ps"], None, None, None))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Flat timing against the sign-off figures of both levels.")
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--bank-report", type=Path, default=Path("build/signoff/occ_bank/report.json"))
    parser.add_argument("--top-report", type=Path, default=Path("build/signoff/occ_validator/report.json"))
    parser.add_argument("--without-top", action="store_true",
                        help="leave the top's column out, before the top has been signed off")
    arguments = parser.parse_args()

    problems = []
    summaries = {}
    for corner in CORNERS:
        for mode in MODES:
            path = arguments.flat / f"{corner}_{mode}.json"
            try:
                summary = load(path)
            except Missing as error:
                problems.append(str(error))
                continue
            found = check_flat(summary, path, corner, mode)
            problems += found
            if not found:
                summaries[corner, mode] = summary

    reports = {}
    for name, path in (("bank", arguments.bank_report), ("top", arguments.top_report)):
        if name == "top" and arguments.without_top:
            reports[name] = None
            continue
        try:
            reports[name] = load(path)
        except Missing as error:
            problems.append(str(error))
            reports[name] = None

    header = ("figure (ps)", "flat", "bank sign-off", "top sign-off", "flat - worst level")
    widths = (24, 22, 16, 16, 18)
    for (corner, mode), summary in summaries.items():
        rows = rows_for(summary, reports["bank"], reports["top"], corner, mode, problems)
        print(f"{corner} {mode} ({CORNERS[corner]})")
        print("  " + "".join(text.ljust(width) for text, width in zip(header, widths)))
        for row in rows:
            print("  " + "".join(show(value).ljust(width) for value, width in zip(row, widths)))
        print()

    print("Sign-off latency is the mean arrival over a level's own flops, and its skew")
    print("one figure over all corners. Flat arrivals count flops and memory clock pins.")
    if arguments.without_top:
        print("The top's sign-off column is left out (--without-top).")

    if problems:
        print()
        for problem in dict.fromkeys(problems):
            print(f"missing: {problem}", file=sys.stderr)
        print(f"{len(set(problems))} figures or files missing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
