#!/usr/bin/env python3
# ============================================================================
# make_cases.py : damaged copies of placed levels for the floorplan check
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "checks" / "floorplan_check.py"
sys.path.insert(0, str(CHECK.parent))
import floorplan_check as check  # noqa: E402


# ============================================================================
# DEF edits
# ============================================================================

def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"the DEF has no {name} section")
    return match


def move_component(text, name, dx=0, dy=0, orient=None, master=None):
    pattern = re.compile(rf"^(    - {re.escape(name)} )(\S+)( .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$", re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"no placed component {name}")
    line = (match.group(1) + (master or match.group(2)) + match.group(3)
            + f"{int(match.group(4)) + dx} {int(match.group(5)) + dy}"
            + match.group(6) + (orient or match.group(7)) + match.group(8))
    return text[:match.start()] + line + text[match.end():]


def memories(text, master):
    """Name, x, y and orientation of each instance of a macro, west to east, then south to north."""
    found = re.findall(rf"^    - (\S+) {master} \+ .*?\( (-?\d+) (-?\d+) \) (\S+) ;$", text, re.M)
    return sorted(((name, int(x), int(y), orient) for name, x, y, orient in found), key=lambda m: (m[1], m[2]))


def add_components(text, lines):
    match = section(text, "COMPONENTS")
    body = match.group(2) + "".join(f"    {line}\n" for line in lines)
    count = int(match.group(1)) + len(lines)
    return text[:match.start()] + f"COMPONENTS {count} ;\n{body}END COMPONENTS\n" + text[match.end():]


def edit_pin(text, name, edit):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?;\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"no pin {name}")
    return text[:match.start()] + edit(match.group(0)) + text[match.end():]


def move_pin(text, name, x=None, y=None):
    def edit(statement):
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        new_x = place.group(2) if x is None else str(x)
        new_y = place.group(3) if y is None else str(y)
        return statement[:place.start()] + f"+ {place.group(1)} ( {new_x} {new_y} )" + statement[place.end():]
    return edit_pin(text, name, edit)


def pin_point(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M | re.S)
    return int(match.group(1)), int(match.group(2))


def pin_shape(text, name):
    match = re.search(rf"^    - {re.escape(name)} \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                      text, re.M | re.S)
    return tuple(int(v) for v in match.groups())


def fitted_core(config, utilization):
    """A core area of the same height whose width gives the utilization, by the
    areas that the good run of the check reported."""
    x1, y1, x2, y2 = [float(n) for n in re.search(r"^export\s+CORE_AREA\s*=(.*)$", config, re.M).group(1).split()]
    areas = re.search(r"cells ([\d.]+) um2, taps ([\d.]+) um2, macros ([\d.]+) um2", GOOD_LOG[0])
    if not areas:
        raise SystemExit("the good run of the bank gave no areas")
    total = sum(float(a) for a in areas.groups())
    return f"{x1} {y1} {x1 + total / utilization / (y2 - y1):.3f} {y2}"


GOOD_LOG = [""]


def set_die(text, width, height):
    return re.sub(r"^DIEAREA .*$", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;", text, count=1, flags=re.M)


def die_of(text):
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"^DIEAREA (.*)$", text, re.M).group(1))]
    return numbers


def replace_nets(text, nets):
    """Write the NETS section anew from a dict of connections."""
    match = section(text, "NETS")
    lines = []
    for name, connections in nets.items():
        pins = " ".join(f"( {component} {pin} )" for component, pin in connections)
        lines.append(f"    - {name} {pins} + USE SIGNAL ;\n")
    return text[:match.start()] + f"NETS {len(nets)} ;\n" + "".join(lines) + "END NETS\n" + text[match.end():]


def set_setting(text, name, value):
    result, count = re.subn(rf"^(export\s+{name}\s*=).*$", rf"\g<1> {value}", text, flags=re.M)
    if not count:
        raise SystemExit(f"the settings have no {name}")
    return result


# ============================================================================
# Stitched top
# ============================================================================

def unstitched(top_def, out):
    """A top placed after scan insertion, with its scan flops turned back into
    plain ones and their SI and SE pins taken off the nets, so that the cases
    below can stitch it again. A top without scan flops is returned as it is."""
    text = top_def.read_text()
    components = section(text, "COMPONENTS")
    if re.search(r"^    - \S+ DFFHQNx", components.group(0), re.M):
        return top_def
    flops = set()

    def plain(match):
        flops.add(match.group(2))
        return f"{match.group(1)}DFFHQN{match.group(3)}"

    body = re.sub(r"^(    - (\S+) )SDFH(x[123]_ASAP7_75t_\w+)", plain, components.group(0), flags=re.M)
    if not flops:
        return top_def
    text = text[:components.start()] + body + text[components.end():]
    nets = section(text, "NETS")
    body = re.sub(r"\( (\S+) S[IE] \) ?", lambda m: "" if m.group(1) in flops else m.group(0), nets.group(0))
    text = text[:nets.start()] + body + text[nets.end():]
    copy = out / "top_unstitched.def"
    copy.write_text(text)
    return copy


def stitch_top(top_def, library, mix_clocks=False, leave_plain=False):
    """A copy of the top with its own flops swapped for scan flops and stitched
    into eight chains on scan_in[32..39], the reg_clk flops on the last one."""
    text = top_def.read_text()
    design = check.read_def(top_def)
    trace = check.ScanTrace(design, library)

    swapped = {}
    left_plain = None
    for component in sorted(design.components.values(), key=lambda c: c.name):
        match = re.match(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$", component.master)
        if not match:
            continue
        twin = f"SDFH{match.group(1)}_{match.group(2)}"
        if twin not in library.macros:
            raise SystemExit(f"no scan twin for {component.master}")
        if leave_plain and left_plain is None:
            left_plain = component.name
            continue
        swapped[component.name] = twin
    def swap(match):
        return match.group(1) + swapped.get(match.group(2), match.group(3))

    components = section(text, "COMPONENTS")
    body = re.sub(r"^(    - (\S+) )(\S+)", swap, components.group(0), flags=re.M)
    text = text[:components.start()] + body + text[components.end():]

    register_side = [n for n in swapped if trace.clock_root(n) == "reg_clk"]
    clock_side = [n for n in swapped if trace.clock_root(n) != "reg_clk"]
    if not register_side:
        raise SystemExit("no reg_clk flops in the top")
    if mix_clocks:
        register_side.append(clock_side.pop())
    chains = [clock_side[k::7] for k in range(7)] + [register_side]

    nets = {name: list(connections) for name, connections in design.nets.items()}
    net_of = {connection: name for name, connections in nets.items() for connection in connections}
    for chain, flops in enumerate(chains):
        port_in = f"scan_in[{32 + chain}]"
        port_out = f"scan_out[{32 + chain}]"
        net = net_of[("PIN", port_in)]
        for flop in flops:
            nets[net].append((flop, "SI"))
            net = net_of.get((flop, "QN"))
            if net is None:
                net = f"{flop}_shift"
                nets[net] = [(flop, "QN")]
        old = net_of[("PIN", port_out)]
        nets[old].remove(("PIN", port_out))
        nets[net].append(("PIN", port_out))
    return replace_nets(text, nets), nets


# ============================================================================
# Cases
# ============================================================================

def run(level, out, definition, **files):
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(definition)]
    for option, path in files.items():
        command += [f"--{option.replace('_', '-')}", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "check.log").write_text(result.stdout + result.stderr)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in ("PASS", "FAIL"):
            verdicts[words[1]] = line
    return result.returncode, verdicts


def main():
    parser = argparse.ArgumentParser(description="Damage placed DEFs and settings, and run the check on each.")
    parser.add_argument("--bank-def", type=Path, default=ROOT / "build/occ_bank/placed.def")
    parser.add_argument("--top-def", type=Path, default=ROOT / "build/occ_validator/occ_validator_placed.def")
    parser.add_argument("--bank-lef", type=Path, default=ROOT / "build/occ_bank/views/occ_bank.lef")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/occ_bank/orfs/results/asap7/occ_bank/base/1_2_yosys.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/cases")
    arguments = parser.parse_args()

    # Copies, so that a rebuild during the run changes nothing
    arguments.out.mkdir(parents=True, exist_ok=True)
    for name in ("bank_def", "top_def", "bank_lef", "netlist"):
        source = getattr(arguments, name)
        if not source.is_file():
            raise SystemExit(f"no {source}")
        copy = arguments.out / f"input_{name}{source.suffix}"
        copy.write_bytes(source.read_bytes())
        setattr(arguments, name, copy)

    platform = Path("/opt/orfs/flow/platforms/asap7")
    library = check.kit_library(platform, [platform / "lef/fakeregfile_128x64.lef",
                                           platform / "lef/fakeram7_64x256.lef"])

    # ---- Bank inputs -------------------------------------------------------
    bank_text = arguments.bank_def.read_text()
    bank_config = (ROOT / "flow/occ_bank/config.mk").read_text()
    bank_die = die_of(bank_text)
    version = memories(bank_text, "fakeregfile_128x64")
    staging = memories(bank_text, "fakeram7_64x256")
    west_lower, west_upper = version[0], version[1]
    version_x, version_y = west_lower[1], west_lower[2]
    some_cell = re.search(r"^    - (\S+) (BUFx\S+) \+ (?:SOURCE \S+ \+ )?PLACED", bank_text, re.M).group(1)
    records, _ = check.ScanTrace(check.read_def(arguments.bank_def), library).chains()
    if not records.get(0, {}).get("flops"):
        raise SystemExit("the bank has no chain on scan_in[0] to break")
    first_flop = records[0]["flops"][0]
    sin_shape = pin_shape(bank_text, "sin_valid")
    clk_x, _ = pin_point(bank_text, "clk")

    bank_cases = [
        ("die_area",          None, lambda c: set_setting(c, "DIE_AREA", "0 0 150 124.2")),
        ("utilization_fp",    None, lambda c: set_setting(c, "CORE_AREA", fitted_core(c, 0.54)), "PASS"),
        ("utilization_fp",    None, lambda c: set_setting(c, "CORE_AREA", fitted_core(c, 0.56))),
        ("utilization_fp",    None, lambda c: set_setting(c, "CORE_AREA", fitted_core(c, 0.52))),
        ("aspect",            lambda t: set_die(t, 180000, bank_die[3]), None),
        ("macro_kinds",       lambda t: move_component(t, version[3][0], master="fakeram7_64x256"), None),
        ("version_columns",   lambda t: move_component(t, west_upper[0], dx=30000), None),
        ("version_pins",      lambda t: move_component(t, west_lower[0], orient="N"), None),
        ("staging_stack",     lambda t: move_component(t, staging[1][0], dx=-10000), None),
        ("staging_pins",      lambda t: move_component(t, staging[0][0], orient="FN"), None),
        ("keepout_rows",      None, lambda c: set_setting(c, "MACRO_ROWS_HALO_X", "0")),
        ("keepout_rows",      lambda t: re.sub(r"^(ROW ROW_0 .*\n)", rf"\g<1>ROW ROW_extra asap7sc7p5t 1080 {version_y + 270} N DO 400 BY 1 STEP 54 0 ;\n", t, count=1, flags=re.M), None),
        ("keepout_cells",     lambda t: re.sub(rf"^(    - {re.escape(some_cell)} \S+ .*?\( )-?\d+ -?\d+( \))", rf"\g<1>{version_x - 540} {version_y + 2700}\g<2>", t, count=1, flags=re.M), None),
        ("pin_sides",         lambda t: move_pin(t, "sin_valid", y=bank_die[3] - sin_shape[3]), None),
        ("clk_pin",           lambda t: move_pin(t, "clk", x=clk_x + 10000), None),
        ("max_routing_layer", None, lambda c: set_setting(c, "MAX_ROUTING_LAYER", "M7")),
        ("pin_layers",        lambda t: edit_pin(t, "op_valid", lambda s: re.sub(r"LAYER M\d", "LAYER M7", s)), None),
        ("scan_chains",       lambda t: t.replace(f"( {first_flop} SI )", "", 1), None),
        ("scan_chains",       lambda t: t.replace("( PIN scan_out[0] )", "( PIN SWAP )").replace("( PIN scan_out[1] )", "( PIN scan_out[0] )").replace("( PIN SWAP )", "( PIN scan_out[1] )"), None),
        ("scan_flops",        lambda t: add_components(t, [f"- extra_scan SDFHx1_ASAP7_75t_R + PLACED ( {bank_die[2] // 2} 54000 ) N ;"]), None),
        ("plain_flops",       lambda t: add_components(t, [f"- extra_plain DFFHQNx1_ASAP7_75t_R + PLACED ( {bank_die[2] // 2} 54270 ) FS ;"]), None),
    ]

    # ---- Top inputs --------------------------------------------------------
    arguments.top_def = unstitched(arguments.top_def, arguments.out)
    top_text = arguments.top_def.read_text()
    stitched_text, _ = stitch_top(arguments.top_def, library)
    stitched = arguments.out / "top_stitched.def"
    stitched.write_text(stitched_text)
    mixed = arguments.out / "top_mixed.def"
    mixed.write_text(stitch_top(arguments.top_def, library, mix_clocks=True)[0])
    plain = arguments.out / "top_plain.def"
    plain.write_text(stitch_top(arguments.top_def, library, leave_plain=True)[0])

    top_config = (ROOT / "flow/occ_validator/config.mk").read_text()
    bank_lef = arguments.bank_lef
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", bank_lef.read_text())
    bank_config_good = set_setting(bank_config, "DIE_AREA", f"0 0 {size.group(1)} {size.group(2)}")
    top_die = die_of(top_text)
    north = [f"u_bank{b}" for b in (0, 2, 4, 6)]
    every = [f"u_bank{b}" for b in range(8)]
    top_cell = re.search(r"^    - (\S+) (BUFx\S+) \+ (?:SOURCE \S+ \+ )?PLACED", top_text, re.M).group(1)
    bank0 = re.search(r"^    - u_bank0 occ_bank \+ FIXED \( (-?\d+) (-?\d+) \)", top_text, re.M)
    reg_shape = pin_shape(top_text, "reg_req")
    first_si = re.search(r"\( (\S+) SI \)", stitched_text).group(1)
    west = min(int(x) for x in re.findall(r"^    - u_bank\d occ_bank \+ FIXED \( (-?\d+) ", top_text, re.M))

    def moved(text, names, dx=0, dy=0):
        for name in names:
            text = move_component(text, name, dx=dx, dy=dy)
        return text

    def stitched_edit(edit):
        edit.stitched = True
        return edit

    def clashing_via(text):
        # The bank's VIA45_1_2_58_58 with the top's 0.504 um M5 landing
        match = section(text, "VIAS")
        line = ("    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -252 -23 ) ( 252 23 )"
                " + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;\n")
        count = int(match.group(1)) + 1
        return text[:match.start()] + f"VIAS {count} ;\n{match.group(2)}{line}END VIAS\n" + text[match.end():]

    def swapped_pins(text, first, second):
        a = pin_point(text, first)
        b = pin_point(text, second)
        return move_pin(move_pin(text, first, x=b[0]), second, x=a[0])

    top_cases = [
        ("aspect",            lambda t: set_die(t, top_die[2] + 40000, top_die[3]), None, None),
        ("bank_outline",      None, None, lambda c: set_setting(c, "DIE_AREA", "0 0 140 114")),
        ("bank_count",        lambda t: re.sub(r"^    - u_bank7 occ_bank .*$", "    - u_bank7 DFFHQNx1_ASAP7_75t_R + PLACED ( 500000 10000 ) N ;", t, count=1, flags=re.M), None, None),
        ("bank_array",        lambda t: moved(t, ["u_bank3"], dy=20000), None, None),
        ("column_channels",   lambda t: moved(t, ["u_bank6", "u_bank7"], dx=5000), None, None),
        ("row_channel",       lambda t: moved(t, north, dy=5000), None, None),
        ("strip_height",      lambda t: moved(t, every, dy=5000), None, None),
        ("west_margin",       lambda t: moved(t, every, dx=30000 - west), None, None),
        ("keepout_rows",      None, lambda c: set_setting(c, "MACRO_ROWS_HALO_Y", "0"), None),
        ("keepout_cells",     lambda t: re.sub(rf"^(    - {re.escape(top_cell)} \S+ .*?\( )-?\d+ -?\d+( \))", rf"\g<1>{int(bank0.group(1)) - 540} {int(bank0.group(2)) + 2700}\g<2>", t, count=1, flags=re.M), None, None),
        ("pin_sides",         lambda t: move_pin(t, "reg_req", x=top_die[2] // 2, y=top_die[3] - reg_shape[3]), None, None),
        ("north_order",       lambda t: swapped_pins(t, "treq_data[0]", "treq_data[1]"), None, None),
        ("north_order",       lambda t: swapped_pins(t, "treq_valid", "trsp_valid"), None, None),
        ("north_buses",       lambda t: swapped_pins(t, "mrq_ready", "mrq_tag[0]"), None, None),
        ("north_buses",       lambda t: swapped_pins(t, "treq_ready", "treq_valid"), None, None),
        ("max_routing_layer", None, lambda c: set_setting(c, "MAX_ROUTING_LAYER", "M8"), None),
        ("pin_layers",        lambda t: edit_pin(t, "treq_valid", lambda s: re.sub(r"LAYER M\d", "LAYER M8", s)), None, None),
        ("scan_chains",       stitched_edit(lambda t: t.replace(f"( {first_si} SI )", "", 1)), None, None),
        ("bank_chains",       stitched_edit(lambda t: t.replace("( u_bank0 scan_in[0] )", "( u_bank0 SWAP )").replace("( u_bank0 scan_in[1] )", "( u_bank0 scan_in[0] )").replace("( u_bank0 SWAP )", "( u_bank0 scan_in[1] )")), None, None),
        ("bank_chains",       stitched_edit(lambda t: t.replace("( u_bank2 scan_in[3] )", "( u_bank1 scan_in[3] )")), None, None),
        ("reg_clk_chain",     mixed, None, None),
        ("scan_flops",        stitched_edit(lambda t: add_components(t, ["- extra_scan SDFHx1_ASAP7_75t_R + PLACED ( 20000 290000 ) N ;"])), None, None),
        ("plain_flops",       plain, None, None),
        ("via_names",         clashing_via, None, None),
    ]

    # ---- Run ---------------------------------------------------------------
    faults = 0
    print(f"{'level':14} {'case':24} {'item':18} {'good':5} {'damaged':8} verdict")

    good_dir = arguments.out / "occ_bank_good"
    good_dir.mkdir(exist_ok=True)
    _, good = run("occ_bank", good_dir, arguments.bank_def, netlist=arguments.netlist)
    GOOD_LOG[0] = (good_dir / "check.log").read_text()
    for number, (item, edit_def, edit_config, *expect) in enumerate(bank_cases):
        out = arguments.out / f"occ_bank_{number:02d}_{item}"
        out.mkdir(exist_ok=True)
        definition = arguments.bank_def
        config = ROOT / "flow/occ_bank/config.mk"
        if edit_def:
            definition = out / "placed.def"
            definition.write_text(edit_def(bank_text))
        if edit_config:
            config = out / "config.mk"
            config.write_text(edit_config(bank_config))
        code, verdicts = run("occ_bank", out, definition, config=config, netlist=arguments.netlist)
        faults += report("occ_bank", out.name, item, good, verdicts, code, *expect)

    # ---- Unreadable inputs -------------------------------------------------
    # Every item that reads the DEF must fail, and the run must exit with 1.
    miscounted = arguments.out / "occ_bank_miscounted.def"
    miscounted.write_text(re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;",
                                 bank_text, count=1, flags=re.M))
    for case, definition in (("missing_def", arguments.out / "absent.def"),
                             ("no_nets_section", Path(__file__).parent / "no_nets.def"),
                             ("miscounted", miscounted)):
        out = arguments.out / f"occ_bank_input_{case}"
        out.mkdir(exist_ok=True)
        code, verdicts = run("occ_bank", out, definition, netlist=arguments.netlist)
        passing = [item for item, line in verdicts.items()
                   if line.startswith("PASS") and item != "max_routing_layer"]
        fault = code != 1 or passing or len(verdicts) < 2
        print(f"{'occ_bank':14} {out.name:24} {'every DEF item':18} {'-':5} "
              f"{'FAIL' if not passing else 'PASS':8} {'NOT SEEN' if fault else 'ok'}")
        faults += 1 if fault else 0

    # The stitched copy is the base of the scan cases only: its scan flops are
    # wider than the flops that they replace, and some reach into keep-outs.
    good_bank_config = arguments.out / "bank_config.mk"
    good_bank_config.write_text(bank_config_good)
    good = {}
    for base, definition in (("placed", arguments.top_def), ("stitched", stitched)):
        good_dir = arguments.out / f"occ_validator_good_{base}"
        good_dir.mkdir(exist_ok=True)
        _, good[base] = run("occ_validator", good_dir, definition, bank_lef=bank_lef, bank_config=good_bank_config,
                            bank_def=arguments.bank_def)
    for number, (item, edit_def, edit_config, edit_bank_config) in enumerate(top_cases):
        out = arguments.out / f"occ_validator_{number:02d}_{item}"
        out.mkdir(exist_ok=True)
        on_stitched = isinstance(edit_def, Path) or getattr(edit_def, "stitched", False)
        definition = stitched if on_stitched else arguments.top_def
        config = ROOT / "flow/occ_validator/config.mk"
        bank_config_path = good_bank_config
        if isinstance(edit_def, Path):
            definition = edit_def
        elif edit_def:
            definition = out / "placed.def"
            definition.write_text(edit_def(stitched_text if on_stitched else top_text))
        if edit_config:
            config = out / "config.mk"
            config.write_text(edit_config(top_config))
        if edit_bank_config:
            bank_config_path = out / "bank_config.mk"
            bank_config_path.write_text(edit_bank_config(bank_config_good))
        code, verdicts = run("occ_validator", out, definition, config=config, bank_lef=bank_lef,
                             bank_config=bank_config_path, bank_def=arguments.bank_def)
        faults += report("occ_validator", out.name, item, good["stitched" if on_stitched else "placed"],
                         verdicts, code)

    print(f"{faults} cases did not end as they should")
    return 1 if faults else 0


def report(level, case, item, good, verdicts, code, expect="FAIL"):
    before = good.get(item, "MISSING").split()[0]
    after = verdicts.get(item, "MISSING").split()[0]
    fault = after != expect or (expect == "FAIL" and code != 1)
    verdict = "ok" if not fault else "NOT SEEN"
    if not fault and before != "PASS" and expect == "FAIL":
        verdict = "ok (already failing on the good copy)"
    print(f"{level:14} {case:24} {item:18} {before:5} {after:8} {verdict}")
    if after != "MISSING":
        print(f"{'':14}   {verdicts[item]}")
    return 1 if fault else 0


if __name__ == "__main__":
    sys.exit(main())
