#!/usr/bin/env python3
# ============================================================================
# file_lists.py : simulator file lists of the four-state runs
# ============================================================================

import argparse
import json
import pathlib

BENCH = ["tb/occ_model.sv", "tb/occ_stimulus.sv", "tests/fourstate/occ_fourstate_tb.sv"]
CLOCK_GATE_MODEL = "tests/models/clock_gate_cell.sv"
BANK_PREFIXES = ("rtl/occ_bank", "rtl/occ_version_ram", "rtl/occ_staging_ram", "rtl/occ_clock_gate")


def write_list(path, entries):
    path.write_text("".join(f"{entry}\n" for entry in entries))
    print(f"file_lists: {path} ({len(entries)} lines)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file list of the kit's cell models")
    parser.add_argument("--top-netlist", help="synthesized netlist of the top")
    parser.add_argument("--bank-netlist", help="netlist of the routed bank")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    sources = design["files"]
    memories = sorted(str(path) for path in pathlib.Path("rtl/models").glob("*.sv"))
    packages = [source for source in sources if source.endswith("_pkg.sv")]
    bank = [source for source in sources
            if source.startswith(BANK_PREFIXES) and source not in packages]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = ["--timescale 1ns/1ps"]

    # The project's clock gate model stands in for the kit's in RTL runs. The
    # netlist runs take the kit's own ICG model instead, so it must not be
    # listed twice.
    write_list(out / "rtl.f", header + sources + memories + [CLOCK_GATE_MODEL] + BENCH)

    if args.cells and args.top_netlist:
        netlist_header = header + ["-nospecify"]
        cells = [f"-f {args.cells}"]
        write_list(out / "netlist.f",
                   netlist_header + packages + bank + memories + [args.top_netlist] + cells + BENCH)
        if args.bank_netlist:
            write_list(out / "netlist_banks.f",
                       netlist_header + packages + memories + [args.bank_netlist, args.top_netlist]
                       + cells + BENCH)


if __name__ == "__main__":
    main()
