#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold flavour
# ============================================================================

import argparse
import pathlib
import re

FLAVOURS = ("R", "L", "SL")
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b[^\n]*\n?", re.M | re.S)
CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, help="build folder for the models")
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise SystemExit(f"cell_models: no RVT models in {args.kit}")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every RVT file repeats the same UDP tables. They are written once, and
    # the cells of each flavour are renamed copies of the RVT cells, since
    # the kit ships models for RVT alone and the flavours share a function.
    primitives = {}
    cells = []
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        cells.append(PRIMITIVE.sub("", text))

    written = [out / "primitives.v"]
    written[0].write_text("".join(primitives.values()))
    for flavour in FLAVOURS:
        path = out / f"cells_{flavour}.v"
        body = "".join(cells)
        if flavour != "R":
            body = CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_{flavour}", body)
        path.write_text(body)
        written.append(path)

    (out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in written))
    print(f"cell_models: {len(primitives)} primitives, {sum(t.count('endmodule') for t in cells)} cells "
          f"in each of {', '.join(FLAVOURS)}")


if __name__ == "__main__":
    main()
