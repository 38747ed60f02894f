#!/usr/bin/env python3
# ============================================================================
# make_wrapper.py : one bank copy in a stand-in top, with its SPEF
# ============================================================================

# The stand-in top passes every bank port straight to a port of its own, and
# adds one flop on clk so that the top has a register. Each of its nets is a
# single resistor from the port to the bank pin, small enough that the bank
# times as it does alone.

import argparse
import re
import sys
from pathlib import Path

RESISTANCE_OHM = 1.0
CAPACITANCE_PF = 1e-6
PROBE = "u_probe"
PROBE_CELL = "DFFHQNx1_ASAP7_75t_R"


def bank_ports(netlist, module):
    text = netlist.read_text()
    start = text.index(f"module {module} ")
    body = text[start:text.index("endmodule", start)]
    ports = re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+);", body, re.M)
    if not ports:
        raise SystemExit(f"no ports of {module} in {netlist}")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Writes a stand-in top around one bank copy.")
    parser.add_argument("--bank-netlist", type=Path, required=True)
    parser.add_argument("--top", default="occ_validator")
    parser.add_argument("--bank", default="occ_bank")
    parser.add_argument("--copy", default="u_bank0")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    ports = bank_ports(arguments.bank_netlist, arguments.bank)
    names = [name for _, _, _, name in ports]
    if "clk" not in names:
        raise SystemExit("the bank has no clk port")
    arguments.out.mkdir(parents=True, exist_ok=True)

    # ---- Netlist -------------------------------------------------------------
    lines = [f"module {arguments.top} ({', '.join(names + ['probe_d', 'probe_q'])});"]
    for direction, high, low, name in ports:
        width = f"[{high}:{low}] " if high else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append("  input probe_d;")
    lines.append("  output probe_q;")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {arguments.bank} {arguments.copy} ({connections});")
    lines.append(f"  {PROBE_CELL} {PROBE} (.CLK(clk), .D(probe_d), .QN(probe_q));")
    lines.append("endmodule")
    (arguments.out / f"{arguments.top}.v").write_text("\n".join(lines) + "\n")

    # ---- Parasitics ----------------------------------------------------------
    bits = []
    for direction, high, low, name in ports:
        code = "I" if direction == "input" else "O"
        if high:
            first, last = sorted((int(high), int(low)))
            bits += [(code, f"{name}[{index}]") for index in range(first, last + 1)]
        else:
            bits.append((code, name))

    spef = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{arguments.top}"', '*DATE ""', '*VENDOR ""',
            '*PROGRAM "make_wrapper.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
            '*DIVIDER /', '*DELIMITER :', '*BUS_DELIMITER []', '*T_UNIT 1 NS', '*C_UNIT 1 PF',
            '*R_UNIT 1 OHM', '*L_UNIT 1 HENRY', '', '*PORTS']
    spef += [f"{bit} {code}" for code, bit in bits]
    spef.append("")
    for code, bit in bits:
        pin = f"{arguments.copy}:{bit}"
        nodes = [bit, pin] + ([f"{PROBE}:CLK"] if bit == "clk" else [])
        spef += [f"*D_NET {bit} {CAPACITANCE_PF * len(nodes):g}", "*CONN", f"*P {bit} {code}",
                 f"*I {pin} {code}"]
        if bit == "clk":
            spef.append(f"*I {PROBE}:CLK I")
        spef.append("*CAP")
        spef += [f"{index} {node} {CAPACITANCE_PF:g}" for index, node in enumerate(nodes, 1)]
        spef.append("*RES")
        spef += [f"{index} {bit} {node} {RESISTANCE_OHM:g}" for index, node in enumerate(nodes[1:], 1)]
        spef += ["*END", ""]
    (arguments.out / f"{arguments.top}.spef").write_text("\n".join(spef) + "\n")

    print(f"{arguments.out}: {arguments.top} around {arguments.copy}, {len(bits)} port nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
