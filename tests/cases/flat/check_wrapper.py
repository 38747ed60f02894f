#!/usr/bin/env python3
# ============================================================================
# check_wrapper.py : one bank copy timed flat against its own sign-off
# ============================================================================

# Sign-off extracts the bank afresh and reads its DEF, so its figures differ
# from a timing of the flow's SPEF by a few ps. The bounds below allow that
# much and no more: a bank whose edge nets lost their parasitics read hold
# 12 ps low.

import argparse
import json
import sys
from pathlib import Path

SLACK_BOUND_PS = 5.0
SKEW_BOUND_PS  = 5.0


def main():
    parser = argparse.ArgumentParser(description="Flat timing of one bank copy against the bank's sign-off.")
    parser.add_argument("--flat", type=Path, required=True, help="summary of the stand-in top, slow func")
    parser.add_argument("--bank-report", type=Path, required=True)
    arguments = parser.parse_args()

    results = []

    def item(name, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name} {text}")

    try:
        flat = json.loads(arguments.flat.read_text())
        figures = json.loads(arguments.bank_report.read_text())["figures"]
        setup = figures["setup_slack_func_SS_ns"] * 1000.0
        hold = figures["hold_slack_func_SS_ns"] * 1000.0
        arrival = figures["clock_arrival_clk_func_SS_ns"] * 1000.0
        skew = figures["clock_skew_ns"] * 1000.0
        clk = flat["clocks"]["clk"]
        low, high = clk["bank_latency_ps"]
        flat_skew = clk["bank_skew_ps"]
        flat_setup = flat["setup_wns_ps"]
        flat_hold = flat["hold_wns_ps"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL inputs {error}")
        print("0 passed, 1 failed")
        return 1

    item("setup", abs(flat_setup - setup) <= SLACK_BOUND_PS,
         f"flat {flat_setup:.2f} ps, sign-off {setup:.2f} ps, bound {SLACK_BOUND_PS} ps")
    item("hold", abs(flat_hold - hold) <= SLACK_BOUND_PS,
         f"flat {flat_hold:.2f} ps, sign-off {hold:.2f} ps, bound {SLACK_BOUND_PS} ps")
    item("latency", low <= arrival <= high,
         f"flat {low:.2f} .. {high:.2f} ps, sign-off mean {arrival:.2f} ps")
    item("skew", abs(flat_skew - skew) <= SKEW_BOUND_PS,
         f"flat {flat_skew:.2f} ps, sign-off {skew:.2f} ps, bound {SKEW_BOUND_PS} ps")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
