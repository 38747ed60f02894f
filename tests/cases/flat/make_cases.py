#!/usr/bin/env python3
# ============================================================================
# make_cases.py : bad inputs that flat timing must reject
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_instance(text, cell, name):
    start = re.search(rf"^\s*{re.escape(cell)}\s+{re.escape(name)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"no {cell} {name} in the netlist")
    end = text.index(");", start.end()) + 2
    return text[:start.start()] + text[end:]


def write_case(out, name, netlist, banks, expect):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "netlist").write_text(f"{netlist}\n")
    (folder / "banks").write_text(" ".join(banks) + "\n")
    (folder / "expect").write_text(expect + "\n")
    return name


def main():
    parser = argparse.ArgumentParser(description="Writes the rejected inputs of flat timing.")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--banks", required=True, help="bank copies, as FLAT_BANKS gives them")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    banks = arguments.banks.split()
    if len(banks) < 2:
        raise SystemExit("give at least two bank copies")
    text = arguments.top_netlist.read_text()
    arguments.out.mkdir(parents=True, exist_ok=True)
    cases = []

    # ---- Netlist without its last bank copy ----------------------------------
    missing = banks[-1]
    copy = arguments.out / "missing_bank" / "occ_validator.v"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(drop_instance(text, "occ_bank", missing))
    cases.append(write_case(arguments.out, "missing_bank", copy, banks,
                            f"occ_validator has no occ_bank copy {missing}"))

    # ---- Bank SPEF placed on a copy that does not exist ----------------------
    unknown = f"u_bank{len(banks)}"
    if unknown in banks:
        raise SystemExit(f"{unknown} is a real copy")
    cases.append(write_case(arguments.out, "unknown_copy", arguments.top_netlist,
                            banks[:-1] + [unknown], f"occ_validator has no occ_bank copy {unknown}"))

    # ---- Extra copy beyond the list ------------------------------------------
    cases.append(write_case(arguments.out, "unlisted_copy", arguments.top_netlist, banks[:-1],
                            f"occ_validator holds {len(banks)} occ_bank copies"))

    (arguments.out / "list").write_text("\n".join(cases) + "\n")
    print(f"{len(cases)} cases in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
