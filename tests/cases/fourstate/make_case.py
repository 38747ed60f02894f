#!/usr/bin/env python3
# ============================================================================
# make_case.py : response unit with one valid reset removed
# ============================================================================

import argparse
import pathlib
import sys

SOURCE = "rtl/occ_response.sv"
REMOVED = "slot_busy      <= '0;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", required=True, help="file list of the passing run")
    parser.add_argument("--out", required=True, help="folder for the case")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Only the reset branch assigns the whole vector, so exactly one line
    # must match. Anything else means the source moved on and the case must
    # be redrawn rather than silently pass.
    lines = pathlib.Path(SOURCE).read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == REMOVED]
    if len(hits) != 1:
        sys.exit(f"make_case: expected one line '{REMOVED}' in {SOURCE}, found {len(hits)}")
    del lines[hits[0]]
    case_source = out / pathlib.Path(SOURCE).name
    case_source.write_text("".join(lines))

    entries = pathlib.Path(args.files).read_text().splitlines()
    if entries.count(SOURCE) != 1:
        sys.exit(f"make_case: {args.files} does not list {SOURCE} once")
    entries = [str(case_source) if entry == SOURCE else entry for entry in entries]
    (out / "files.f").write_text("\n".join(entries) + "\n")

    print(f"make_case: {SOURCE} line {hits[0] + 1} removed, slot_busy keeps no reset value")


if __name__ == "__main__":
    main()
