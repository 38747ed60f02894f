#!/usr/bin/env python3
# ============================================================================
# make_cases.py : damaged bank hand-off folders for the read-back
# ============================================================================

import argparse
import hashlib
import shutil
from pathlib import Path

LEVEL = "occ_bank"


def regenerate_sums(folder):
    lines = []
    for path in sorted(folder.iterdir()):
        if path.name == "SHA256SUMS":
            continue
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path.name}")
    (folder / "SHA256SUMS").write_text("\n".join(lines) + "\n")


def copy_case(source, out, name, expect):
    folder = out / name / "handoff" / LEVEL
    shutil.copytree(source, folder)
    (out / name / "expect").write_text(expect + "\n")
    return folder


def main():
    parser = argparse.ArgumentParser(description="Writes damaged copies of the bank's hand-off folder.")
    parser.add_argument("--bank", type=Path, required=True, help="the bank's hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    names = []

    # SPEF cut in half, sums renewed so that only the timer can see it
    folder = copy_case(arguments.bank, arguments.out, "truncated_spef",
                       "FAIL timing slow func: session completed")
    spef = folder / f"{LEVEL}.spef"
    data = spef.read_bytes()
    spef.write_bytes(data[:len(data) // 2])
    regenerate_sums(folder)
    names.append("truncated_spef")

    # Fast Liberty removed, index and sums left as they were
    folder = copy_case(arguments.bank, arguments.out, "missing_liberty",
                       f"FAIL files: {LEVEL}_fast.lib is missing")
    (folder / f"{LEVEL}_fast.lib").unlink()
    names.append("missing_liberty")

    # Netlist changed after the sums were written
    folder = copy_case(arguments.bank, arguments.out, "changed_netlist",
                       f"FAIL files: {LEVEL}.v matches SHA256SUMS")
    with open(folder / f"{LEVEL}.v", "a") as stream:
        stream.write("// changed\n")
    names.append("changed_netlist")

    # SDC that sources a project file again
    folder = copy_case(arguments.bank, arguments.out, "sdc_source",
                       f"FAIL sdc: {LEVEL}_func.sdc sources no file")
    with open(folder / f"{LEVEL}_func.sdc", "a") as stream:
        stream.write("source constraints/occ_bank_common.tcl\n")
    regenerate_sums(folder)
    names.append("sdc_source")

    (arguments.out / "list").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
