#!/usr/bin/env python3
# ============================================================================
# break_chain.py : copy of a netlist with one scan stage broken
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

# Both faults sit on the middle stage of the chosen chain. With "enable" the
# stage's SE pin is tied low, so the tracer still accepts the chain and only
# the shift simulation can catch it. With "cut" the SI pin is tied low and
# the tracer must refuse the netlist.
PIN = {"enable": "SE", "cut": "SI"}


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one scan stage broken.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json traced from the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=sorted(PIN), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    chains = json.loads(Path(args.chains).read_text())["chains"]
    flops = chains[args.chain]["flops"]
    if len(flops) < 3:
        sys.exit(f"break_chain: chain {args.chain} holds {len(flops)} flops of its own")
    stage = len(flops) // 2
    flop = flops[stage]

    # ---- Instance text -------------------------------------------------------
    text = Path(args.netlist).read_text()
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(flop) + r"\s+\(", re.MULTILINE)
    found = header.search(text)
    if found is None:
        sys.exit(f"break_chain: {flop} not found in {args.netlist}")
    end = text.index(");", found.end())
    body = text[found.start():end]

    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    pin = PIN[args.fault]
    if pin not in pins or "D" not in pins:
        sys.exit(f"break_chain: {flop} has no {pin} or D connection")
    if args.fault == "enable" and pins["D"] == pins["SI"]:
        sys.exit(f"break_chain: {flop} takes the same net on D and SI, so SE would not matter")

    broken = re.sub(r"\." + pin + r"\(\s*[^()]*?\s*\)", f".{pin}(1'b0)", body, count=1)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:found.start()] + broken + text[end:])
    print(f"break_chain: chain {args.chain} stage {stage} ({flop}): {pin} was "
          f"{pins[pin]}, now tied low")


if __name__ == "__main__":
    main()
