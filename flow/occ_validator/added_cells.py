#!/usr/bin/env python3
# ============================================================================
# added_cells.py : the top's added cells counted by cause
# ============================================================================
"""The top's added cells by stage, by the net behind each repair buffer
and by the path behind each hold buffer."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ---- Cells outside the count -------------------------------------------------
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = "occ_bank"

# ---- Stages ------------------------------------------------------------------
# Databases of the stock flow in order, each with a short label.
STAGES = [
    ("2_floorplan", "floorplan"),
    ("3_3_place_gp", "global"),
    ("3_4_place_resized", "resize"),
    ("3_place", "detailed"),
    ("4_cts", "cts"),
    ("5_1_grt", "grt"),
    ("5_route_routed", "route"),
    ("5_route", "eco"),
    ("6_final", "final"),
]

# ---- Added cells by name -----------------------------------------------------
PREFIXES = ("hold", "load_slew", "rebuffer", "wire", "max_length", "input", "output", "remap",
            "clkbuf_leaf", "clkbuf", "tie_south")
PREFIX = re.compile(r"^(%s)(_?\d)" % "|".join(PREFIXES))
BUFFER_PREFIXES = ("hold", "load_slew", "rebuffer", "wire", "max_length", "input", "output")

# ---- Banks and their pins ----------------------------------------------------
# Bank b stands in row b % 2, row 0 being the north row (plan.tcl).
NORTH = {"u_bank0", "u_bank2", "u_bank4", "u_bank6"}
SOUTH = {"u_bank1", "u_bank3", "u_bank5", "u_bank7"}
BANKS = NORTH | SOUTH
RESULTS = {"vote_valid", "vote_batch", "vote_mismatch", "vote_held", "res_valid", "res_kind",
           "res_batch", "res_line", "res_version", "res_held", "res_wait", "res_ticket",
           "rel_valid", "cr_op", "cr_lock", "cr_slot", "clr_busy"}
DRAIN = {"drn_valid", "drn_data", "drn_addr", "drn_batch", "drn_south"}
CREDITS = {"drn_credit", "acc_valid", "acc_south"}
BANK_PIN = re.compile(r"^(u_bank[0-7])/([A-Za-z_]+)(\[\d+\])?$")

REPAIR_CLASSES = ("flit", "drain", "south_results", "scan_en", "other")

# The margin that the repair on the routes keeps (ECO_HOLD_MARGIN in config.mk).
HOLD_MARGIN = 8.0

HOLD_CLASSES = ("scan", "input_ports", "bank_to_top", "inside_top", "output_ports", "top_to_bank",
                "bank_to_bank", "unreached")


def fail(message):
    sys.exit(f"added_cells: {message}")


def lines_of(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            yield number, line.split()


# ============================================================================
# Inputs
# ============================================================================
def read_synthesis(path):
    """Instance names of the synthesized netlist, the banks left out."""
    if not Path(path).is_file():
        fail(f"missing input {path}")
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(\s*$")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if not found or found.group(1) == "module":
                continue
            if found.group(1) != MACRO:
                names.add(found.group(2).lstrip("\\"))
    if not names:
        fail(f"no instances read from {path}")
    return names


def read_cells(path, pins=False):
    """Cells by name with their master, and with pins the nets around them."""
    cells, connections, ports = {}, defaultdict(list), {}
    total = None
    for number, words in lines_of(path):
        kind = words[0] if words else ""
        if kind == "cell" and len(words) == 3:
            cells[words[1]] = words[2]
        elif kind == "pin" and len(words) == 5 and pins:
            connections[words[1]].append((words[2], words[3], words[4]))
        elif kind == "port" and len(words) == 4 and pins:
            ports[words[1]] = (words[2], words[3])
        elif kind == "end" and len(words) == 2:
            total = int(words[1])
        else:
            fail(f"{path}:{number}: unread line: {' '.join(words)}")
    if total is None or total != len(cells):
        fail(f"{path}: {len(cells)} cells listed, the list ends with {total}")
    return cells, connections, ports


def def_components(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                return int(line.split()[1])
    fail(f"{path} has no COMPONENTS section")


def counted(cells):
    return {name: master for name, master in cells.items()
            if master != MACRO and not PHYSICAL.match(master)}


def read_hold(path):
    """Worst hold path of each endpoint, cone and worst path of each hold buffer."""
    ends, cones, through = {}, {}, {}
    references, done, worst = {}, None, None
    for number, words in lines_of(path):
        kind = words[0] if words else ""
        if kind in ("end", "through") and len(words) == 9:
            path_end = dict(start=words[2], end=words[3], slack=float(words[4]),
                            launch=words[5], capture=words[6], holds=int(words[7]), hold_delay=float(words[8]))
            (ends if kind == "end" else through)[words[1]] = path_end
        elif kind == "cone" and len(words) >= 2:
            cones[words[1]] = words[2:]
        elif kind == "reference" and len(words) == 5:
            references[words[1]] = dict(pin=words[2], early=float(words[3]), late=float(words[4]))
        elif kind == "worst" and len(words) == 3:
            worst = dict(setup=float(words[1]), hold=float(words[2]))
        elif kind == "done" and len(words) == 3:
            done = (int(words[1]), int(words[2]))
        else:
            fail(f"{path}:{number}: unread line: {' '.join(words)}")
    if done is None or done != (len(ends), len(cones)) or set(references) != {"clk", "reg_clk"} or worst is None:
        fail(f"{path} is incomplete: {len(ends)} endpoints and {len(cones)} buffers against {done}")
    return dict(ends=ends, cones=cones, through=through, references=references, worst=worst)


# ============================================================================
# Added cells by stage
# ============================================================================
def kind_of(name, master):
    """The name's prefix, or for the tie cells that the repairs copy next to
    their loads and the buffers behind ties, which take their loads' names,
    a kind of their own. Two such tie copies carry the wire prefix."""
    found = PREFIX.match(name)
    if master.startswith("TIE") and not (found and found.group(1) == "tie_south"):
        return "tie copy"
    if found:
        return found.group(1)
    if master.startswith("BUF"):
        return "tie buffer"
    return "other"


def stage_table(added, stage_cells):
    """Stage that first holds each added cell, and cells that a stage added at all."""
    first, gaps = {}, 0
    for name in added:
        seen = None
        for stage, _ in STAGES:
            if name in stage_cells[stage]:
                seen = seen or stage
            elif seen:
                seen = None
                gaps += 1
        if seen is None:
            fail(f"{name} is in the final DEF but in no stage's database")
        first[name] = seen
    inserted = {}
    previous = None
    for stage, _ in STAGES:
        now = set(stage_cells[stage])
        inserted[stage] = 0 if previous is None else len(now - previous)
        previous = now
    return first, gaps, inserted


# ============================================================================
# Repair buffers by net
# ============================================================================
class Nets:
    def __init__(self, cells, connections, ports, buffers):
        self.cells = cells
        self.driver, self.loads = {}, defaultdict(list)
        for cell, pins in connections.items():
            for pin, direction, net in pins:
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers: {self.driver[net]} and {cell}/{pin}")
                    self.driver[net] = (cell, pin)
                else:
                    self.loads[net].append((cell, pin))
        for port, (direction, net) in ports.items():
            if direction == "INPUT":
                self.driver[net] = ("", port)
            else:
                self.loads[net].append(("", port))
        self.through = {}
        for cell in buffers:
            inputs = [net for pin, direction, net in connections[cell] if direction == "INPUT"]
            outputs = [net for pin, direction, net in connections[cell] if direction == "OUTPUT"]
            if len(inputs) != 1 or len(outputs) != 1:
                fail(f"buffer {cell} ({cells[cell]}) has {len(inputs)} inputs and {len(outputs)} outputs")
            self.through[cell] = (inputs[0], outputs[0])

    def origin(self, net):
        """The first driver behind the added buffers, and its net."""
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None or driver[0] not in self.through:
                return driver, net
            net = self.through[driver[0]][0]
        fail(f"a loop of buffers behind net {net}")

    def sinks(self, net):
        found, waiting = [], [net]
        while waiting:
            for cell, pin in self.loads.get(waiting.pop(), []):
                if cell in self.through:
                    waiting.append(self.through[cell][1])
                else:
                    found.append((cell, pin))
        return found


def bank_pin(cell, pin):
    if cell in BANKS:
        return cell, re.sub(r"\[\d+\]$", "", pin)
    return None, None


def unit(cell):
    return cell.split(".")[0] if "." in cell else ""


def net_class(driver, sinks):
    """Class and part of an original net, from its driver and its loads."""
    if driver is None:
        return "other", "top_logic"
    cell, pin = driver
    bank, bank_port = bank_pin(cell, pin)
    load_banks = [bank_pin(*sink) for sink in sinks if sink[0] in BANKS]
    load_ports = {port for _, port in load_banks}
    if cell == "" and pin == "scan_en":
        return "scan_en", "scan_en"
    if bank in NORTH and bank_port in DRAIN:
        return "drain", "drain"
    if bank in SOUTH and bank_port in RESULTS:
        return "south_results", "south_results"
    if any(port.startswith("op_") for port in load_ports):
        return "flit", "op_to_banks"
    if unit(cell) == "u_ingress" and any(unit(load) == "u_spine" for load, _ in sinks):
        return "flit", "flit_to_spine"
    if bank in NORTH and bank_port in RESULTS:
        return "other", "north_results"
    if any(port.startswith("dec_") for port in load_ports):
        return "other", "decision"
    if load_ports & CREDITS:
        return "other", "credits"
    if bank_port == "scan_out" or "scan_in" in load_ports:
        return "other", "bank_scan"
    if bank or load_banks:
        return "other", "bank_static"
    if cell == "":
        return "other", "input_ports"
    if any(load == "" for load, _ in sinks):
        return "other", "output_ports"
    return "other", "top_logic"


# ============================================================================
# Hold buffers by path
# ============================================================================
def place(pin):
    if "/" not in pin:
        return "port"
    return "bank" if BANK_PIN.match(pin) else "top"


def path_class(start, end):
    end_pin = end.rsplit("/", 1)[-1]
    bank_end = BANK_PIN.match(end)
    if (end_pin == "SI" or (bank_end and bank_end.group(2) == "scan_in")
            or end.startswith("scan_out[") or start.startswith("scan_in[")):
        return "scan"
    begin, finish = place(start), place(end)
    if begin == "port":
        return "input_ports"
    if begin == "bank":
        return "bank_to_bank" if finish == "bank" else "bank_to_top"
    if finish == "bank":
        return "top_to_bank"
    if finish == "port":
        return "output_ports"
    return "inside_top"


def hold_classes(hold):
    """Class of each hold buffer: the worst hold path of the most critical
    endpoint that it reaches decides. A buffer that reaches no timed endpoint
    is unreached."""
    ends = hold["ends"]
    classes, chosen = {}, {}
    for cell, reached in hold["cones"].items():
        timed = [end for end in reached if end in ends]
        if not timed:
            classes[cell] = "unreached"
            continue
        end = min(timed, key=lambda pin: (ends[pin]["slack"], pin))
        chosen[cell] = end
        classes[cell] = path_class(ends[end]["start"], end)
    return classes, chosen


def through_classes(hold):
    return {cell: path_class(path["start"], path["end"]) for cell, path in hold["through"].items()}


def arrival(value):
    return None if value == "-" else float(value)


def port_clock(port):
    return "reg_clk" if port.startswith("reg_") or port.startswith("scan_in[39]") or port.startswith("scan_out[39]") else "clk"


def clock_gap(path, references):
    """Late capture arrival less early launch arrival of a hold path; port
    ends take the register that the port delays count from."""
    launch = (references[port_clock(path["start"])]["early"] if place(path["start"]) == "port"
              else arrival(path["launch"]))
    capture = (references[port_clock(path["end"])]["late"] if place(path["end"]) == "port"
               else arrival(path["capture"]))
    if launch is None or capture is None:
        return None
    return capture - launch


# ============================================================================
# Steps
# ============================================================================
def common(arguments):
    folder = Path(arguments.folder)
    final_def = arguments.final_def
    final, connections, ports = read_cells(folder / "final_cells.txt", pins=True)
    components = def_components(final_def)
    if components != len(final):
        fail(f"{final_def} holds {components} components, the list {len(final)}")
    final = counted(final)
    synthesized = read_synthesis(arguments.synthesis)
    added = sorted(name for name in final if name not in synthesized)
    hold_buffers = [name for name in added if name.startswith("hold") and PREFIX.match(name)]
    return folder, final, connections, ports, synthesized, added, hold_buffers


def step_classes(arguments):
    folder, final, _, _, _, _, hold_buffers = common(arguments)
    hold = read_hold(folder / "fast_func_hold.txt")
    if set(hold["cones"]) != set(hold_buffers):
        fail(f"the timing run lists {len(hold['cones'])} hold buffers, the final DEF {len(hold_buffers)}")
    classes, _ = hold_classes(hold)
    output = folder / "hold_classes.txt"
    with open(str(output) + ".new", "w") as handle:
        for cell in sorted(classes):
            if classes[cell] != "unreached":
                handle.write(f"{classes[cell]} {cell}\n")
    Path(str(output) + ".new").rename(output)
    print(f"added_cells: {len(classes)} hold buffers in {len(set(classes.values()))} classes, {output}")


def read_setup(path):
    found = {}
    done = None
    for number, words in lines_of(path):
        if words and words[0] == "setup" and len(words) == 10:
            found[words[1]] = dict(start=words[2], end=words[3], slack=float(words[4]),
                                   holds=int(words[7]), hold_delay=float(words[8]), own=int(words[9]))
        elif words and words[0] == "done" and len(words) == 2:
            done = int(words[1])
        else:
            fail(f"{path}:{number}: unread line: {' '.join(words)}")
    if done != len(found):
        fail(f"{path} is incomplete")
    return found


def read_flat(folder):
    flat = {}
    for corner in ("slow", "fast"):
        path = Path(folder) / f"{corner}_func.json"
        if not path.is_file():
            fail(f"missing input {path}")
        clock = json.loads(path.read_text())["clocks"]["clk"]
        for key in ("top_latency_ps", "copy_latency_ps", "copy_pin_latency_ps", "port_register_latency_ps"):
            if key not in clock:
                fail(f"{path} has no {key} for clk")
        flat[corner] = clock
    return flat


def step_summary(arguments):
    folder, final, connections, ports, synthesized, added, hold_buffers = common(arguments)
    kept = len(final) - len(added)
    removed = len(synthesized) - kept
    if kept + len(added) != len(final) or removed < 0:
        fail("synthesized, kept and added cells do not add up")

    # ---- By stage ----------------------------------------------------------
    stage_cells = {}
    for stage, _ in STAGES:
        cells, _, _ = read_cells(folder / f"stage_{stage}.txt")
        stage_cells[stage] = counted(cells)
    if set(stage_cells["6_final"]) != set(final):
        fail("the final database and the final DEF hold different cells")
    first, gaps, inserted = stage_table(added, stage_cells)
    kinds = {name: kind_of(name, final[name]) for name in added}
    by_prefix = defaultdict(Counter)
    for name in added:
        by_prefix[kinds[name]][first[name]] += 1
    if sum(sum(stages.values()) for stages in by_prefix.values()) != len(added):
        fail("the stage table does not add up to the added cells")

    # ---- Repair buffers by net ---------------------------------------------
    buffer_names = [name for name in added if kinds[name] in BUFFER_PREFIXES + ("tie buffer",)]
    nets = Nets(final, connections, ports, buffer_names)
    repair = [name for name in buffer_names if kinds[name] != "hold"]
    repair_by = defaultdict(Counter)
    repair_stage = defaultdict(Counter)
    origins = Counter()
    seen_nets = set()
    for name in repair:
        driver, net = nets.origin(nets.through[name][0])
        group, part = net_class(driver, nets.sinks(net))
        repair_by[(group, part)][kinds[name]] += 1
        repair_stage[group][first[name]] += 1
        if net not in seen_nets:
            seen_nets.add(net)
            origins[group] += 1
    if sum(sum(count.values()) for count in repair_by.values()) != len(repair):
        fail("the repair buffer classes do not add up")

    # ---- Hold buffers by path ----------------------------------------------
    runs = {run: read_hold(folder / f"{run}_hold.txt") for run in ("fast_func", "fast_shift", "slow_func")}
    for run, hold in runs.items():
        if set(hold["cones"]) != set(hold_buffers):
            fail(f"{run}: the timing run lists {len(hold['cones'])} hold buffers, the final DEF {len(hold_buffers)}")
    fast = runs["fast_func"]
    classes, chosen = hold_classes(fast)
    through = through_classes(fast)
    if len(classes) != len(hold_buffers):
        fail("a hold buffer has no class")
    hold_count = Counter(classes.values())
    agree = sum(1 for cell in classes if through.get(cell, "unreached") == classes[cell])
    hold_stage = defaultdict(Counter)
    for cell, group in classes.items():
        hold_stage[group][first[cell]] += 1
    class_ends = defaultdict(Counter)
    for cell, end in chosen.items():
        class_ends[classes[cell]][end] += 1
    slow = runs["slow_func"]
    shift_ends = runs["fast_shift"]["ends"]
    references = fast["references"]
    clock_net = {cell: net for cell, pins in connections.items() for pin, _, net in pins if pin == "CLK"}

    def bare(path):
        return path["slack"] - path["hold_delay"]

    def spare(cell):
        """The worst hold path through the buffer meets the flow's margin at
        both corners without any hold buffer on it."""
        return (cell in fast["through"] and cell in slow["through"]
                and bare(fast["through"][cell]) >= HOLD_MARGIN and bare(slow["through"][cell]) >= HOLD_MARGIN)

    def register(pin):
        return pin.rsplit("/", 1)[0]

    def leaf(path):
        if place(path["start"]) != "top":
            return "bank copy" if place(path["start"]) == "bank" else "port"
        if place(path["end"]) != "top":
            return "to a bank" if place(path["end"]) == "bank" else "to a port"
        launch, capture = register(path["start"]), register(path["end"])
        if launch == capture:
            return "own loop"
        if launch in clock_net and clock_net.get(launch) == clock_net.get(capture):
            return "same leaf"
        return "other leaf" if capture in clock_net else "unclocked"

    corners = {"fast": fast, "slow": slow}
    buffer_delay = {}
    for corner, run in corners.items():
        count = sum(path["holds"] for path in run["ends"].values())
        buffer_delay[corner] = sum(path["hold_delay"] for path in run["ends"].values()) / count

    def needed(ends, shift=None):
        """Hold buffers of the mean delay that each endpoint's worst path needs
        at FF and SS to meet the margin, with the launch later by shift."""
        total = 0
        for end in ends:
            most = 0
            for corner, run in corners.items():
                later = shift(end, run) if shift else 0.0
                short = HOLD_MARGIN - bare(run["ends"][end]) - later
                if short > 0:
                    most = max(most, math.ceil(short / buffer_delay[corner]))
            total += most
        return total

    hold_detail = {}
    for group in HOLD_CLASSES:
        ends = class_ends.get(group, Counter())
        members = [cell for cell, value in classes.items() if value == group]
        if not members:
            continue
        detail = dict(buffers=len(members), endpoints=len(ends),
                      spare_buffers=sum(1 for cell in members if spare(cell)),
                      through=dict(Counter(through.get(cell, "unreached") for cell in members)))
        if ends:
            paths = [fast["ends"][end] for end in ends]
            gaps_ps = [gap for gap in (clock_gap(path, references) for path in paths) if gap is not None]
            needs = [max(0.0, -bare(path)) for path in paths]
            detail.update(
                per_endpoint_mean=round(statistics.mean(ends.values()), 2), per_endpoint_max=max(ends.values()),
                fast_slack_min_ps=min(path["slack"] for path in paths),
                fast_slack_median_ps=round(statistics.median(path["slack"] for path in paths), 1),
                slow_slack_min_ps=min(slow["ends"][end]["slack"] for end in ends),
                clock_gap_median_ps=round(statistics.median(gaps_ps), 1) if gaps_ps else None,
                fast_short=sum(1 for need in needs if need > 0), fast_need_max_ps=round(max(needs), 1),
                slow_short=sum(1 for end in ends if bare(slow["ends"][end]) < 0),
                launch=dict(Counter(leaf(path) for path in paths)),
                needed=needed(ends),
            )
            launch_buffers = Counter()
            for end, count in ends.items():
                launch_buffers[leaf(fast["ends"][end])] += count
            detail["launch_buffers"] = dict(launch_buffers)
        if group == "scan":
            shift = [end for end in ends if end in shift_ends]
            detail["shift_endpoints"] = len(shift)
            detail["shift_slack_min_ps"] = min(shift_ends[end]["slack"] for end in shift) if shift else None
            detail["shift_same_start"] = sum(1 for end in shift if shift_ends[end]["start"] == fast["ends"][end]["start"])
            chain = Counter()
            for end, path in fast["ends"].items():
                if end.endswith("/SI") and place(path["start"]) == "top":
                    chain[(leaf(path), end in ends)] += 1
            detail["shift_paths"] = {f"{key[0]}, {'padded' if key[1] else 'bare'}": count for key, count in chain.items()}
            detail["top_clock_nets"] = len({net for cell, net in clock_net.items() if cell not in BANKS
                                            and not cell.startswith("u_bank")})
        if group == "input_ports":
            def from_mean(end, run):
                path = run["ends"][end]
                reference = run["references"][port_clock(path["start"])]
                return (reference["late"] - reference["early"]) / 2

            def own_clock(end, run):
                return clock_gap(run["ends"][end], run["references"])
            detail["references"] = references
            detail["capture_late_median_ps"] = round(statistics.median(
                float(fast["ends"][end]["capture"]) for end in ends if fast["ends"][end]["capture"] != "-"), 1)
            detail["needed_from_mean"] = needed(ends, from_mean)
            detail["needed_from_own_clock"] = needed(ends, own_clock)
        if group == "bank_to_top":
            copies = defaultdict(lambda: dict(endpoints=0, buffers=0, fast_need_ps=0.0, slow_need_ps=0.0))
            for end, count in ends.items():
                path = fast["ends"][end]
                copy = copies[path["start"].split("/")[0]]
                copy["endpoints"] += 1
                copy["buffers"] += count
                copy["fast_need_ps"] = round(max(copy["fast_need_ps"], -bare(path)), 1)
                copy["slow_need_ps"] = round(max(copy["slow_need_ps"], -bare(slow["ends"][end])), 1)
            detail["copies"] = dict(sorted(copies.items()))
            detail["pins"] = dict(Counter(re.sub(r"\[\d+\]$", "", fast["ends"][end]["start"].split("/")[1])
                                          for end in ends).most_common())
        hold_detail[group] = detail
    ranked = sorted(hold_detail, key=lambda group: -hold_detail[group]["buffers"])
    spare_total = sum(detail["spare_buffers"] for detail in hold_detail.values())
    top_three = [group for group in ranked if group != "unreached"][:3]
    setup = read_setup(folder / "slow_func_setup.txt")
    for group in top_three:
        if group not in setup:
            fail(f"slow_func_setup.txt has no path for class {group}")

    flat = read_flat(arguments.flat)

    # ---- Totals ------------------------------------------------------------
    totals = dict(synthesized=len(synthesized), removed=removed, kept=kept, added=len(added), final=len(final),
                  def_components=def_components(arguments.final_def))
    kind_totals = Counter(kinds[name] for name in added)
    if sum(kind_totals.values()) != len(added) or sum(hold_count.values()) != kind_totals["hold"]:
        fail("the kinds of added cells do not add up")

    # ---- Text --------------------------------------------------------------
    stage_names = [stage for stage, _ in STAGES]
    text = []
    write = text.append
    write("Added cells of the top: final DEF against the synthesized netlist")
    write("")
    write(f"  synthesized {totals['synthesized']:>8,}   removed {removed:>6,}   kept {kept:>8,}")
    write(f"  added       {len(added):>8,}   final   {len(final):>8,}   "
          "(DEF components less fill, taps, decaps and banks)")
    write("")
    write("Added cells by name and by the stage whose database first holds them")
    header = "  %-14s %8s" % ("kind", "cells") + "".join(" %9s" % label for _, label in STAGES[:-1])
    write(header)
    for kind in sorted(by_prefix, key=lambda key: -sum(by_prefix[key].values())):
        row = by_prefix[kind]
        write("  %-14s %8d" % (kind, sum(row.values()))
              + "".join(" %9d" % row.get(stage, 0) for stage in stage_names[:-1]))
    write("  %-14s %8d" % ("all", len(added)) + "".join(
        " %9d" % sum(by_prefix[kind].get(stage, 0) for kind in by_prefix) for stage in stage_names[:-1]))
    write("  %-14s %8s" % ("inserted", "") + "".join(" %9d" % inserted[stage] for stage in stage_names[:-1]))
    write(f"  cells absent from a stage between their first and the final one: {gaps}")
    write("")
    write("Repair buffers by the synthesized net that drew them")
    columns = ["rebuffer", "load_slew", "wire", "max_length", "input", "output", "tie buffer"]
    write("  %-20s %-26s %8s %7s" % ("class", "part", "buffers", "nets") + "".join(" %10s" % column[:10] for column in columns))
    for group in REPAIR_CLASSES:
        parts = sorted([key for key in repair_by if key[0] == group], key=lambda key: -sum(repair_by[key].values()))
        for key in parts:
            row = repair_by[key]
            write("  %-20s %-26s %8d %7s" % (group, key[1], sum(row.values()), "")
                  + "".join(" %10d" % row.get(column, 0) for column in columns))
        total = sum(sum(repair_by[key].values()) for key in parts)
        write("  %-20s %-26s %8d %7d" % (group, "all", total, origins[group]))
    write("  %-20s %-26s %8d %7d" % ("all", "", len(repair), len(seen_nets)))
    write("")
    write("Hold buffers by the worst hold path of the most critical endpoint behind each (FF, func)")
    write("  %-14s %8s %9s %7s %5s %8s %8s %8s %6s %6s %8s %6s %7s %7s %7s" % (
        "class", "buffers", "endpoints", "per end", "most", "FF min", "FF med", "SS min", "gap",
        "short", "need max", "SS sh", "spare", "needed", "through"))
    for group in ranked:
        detail = hold_detail[group]
        if not detail["endpoints"]:
            write("  %-14s %8d %9d" % (group, detail["buffers"], 0))
            continue
        write("  %-14s %8d %9d %7.2f %5d %8.1f %8.1f %8.1f %6s %6d %8.1f %6d %7d %7d %7d" % (
            group, detail["buffers"], detail["endpoints"], detail["per_endpoint_mean"], detail["per_endpoint_max"],
            detail["fast_slack_min_ps"], detail["fast_slack_median_ps"], detail["slow_slack_min_ps"],
            "-" if detail["clock_gap_median_ps"] is None else "%.1f" % detail["clock_gap_median_ps"],
            detail["fast_short"], detail["fast_need_max_ps"], detail["slow_short"], detail["spare_buffers"],
            detail["needed"],
            detail["through"].get(group, 0)))
    write("  %-14s %8d %9s %7s %5s %8s %8s %8s %6s %6s %8s %6s %7d %7d %7d" % (
        "all", len(hold_buffers), "", "", "", "", "", "", "", "", "", "", spare_total,
        sum(detail.get("needed", 0) for detail in hold_detail.values()), agree))
    write("  gap: late capture less early launch clock arrival (median), ports at the reference register")
    write("  short: endpoints whose worst path misses hold at FF without its hold buffers' delay (SS sh at SS)")
    write(f"  spare: buffers whose worst path meets {HOLD_MARGIN:.0f} ps at FF and SS without any hold buffer")
    write(f"  needed: buffers of the mean delay ({buffer_delay['fast']:.1f} ps FF, {buffer_delay['slow']:.1f} ps SS) "
          f"that the endpoints' worst paths need for {HOLD_MARGIN:.0f} ps at both corners")
    write("  through: buffers that the worst hold path through the buffer itself puts in the same class")
    write("")
    for group in ranked:
        detail = hold_detail[group]
        if detail.get("launch"):
            write(f"  {group}: endpoints by launch " + ", ".join(
                f"{key} {count} ({detail['launch_buffers'][key]} buffers)" for key, count in sorted(detail["launch"].items())))
        other = {key: value for key, value in detail["through"].items() if key != group}
        if other:
            write(f"  {group}: by the path through each buffer " + ", ".join(f"{key} {value}" for key, value in sorted(other.items())))
    scan = hold_detail.get("scan")
    if scan:
        write(f"  scan: shift mode {scan['shift_endpoints']} endpoints, worst hold {scan['shift_slack_min_ps']:.1f} ps, "
              f"same start point {scan['shift_same_start']}; {scan['top_clock_nets']} clock nets reach the top's registers")
        write("  scan: shift paths of the top " + ", ".join(f"{key} {value}" for key, value in sorted(scan["shift_paths"].items())))
    ports = hold_detail.get("input_ports")
    if ports:
        reference = ports["references"]["clk"]
        write(f"  input_ports: clk reference early {reference['early']:.1f} ps, late {reference['late']:.1f} ps, "
              f"capture late median {ports['capture_late_median_ps']:.1f} ps")
        write(f"  input_ports: buffers needed now {ports['needed']}, with min delays from the reference's mean "
              f"arrival {ports['needed_from_mean']}, from each register's own clock {ports['needed_from_own_clock']}")
    banks = hold_detail.get("bank_to_top")
    if banks:
        for copy, value in banks["copies"].items():
            write(f"  bank_to_top: {copy} {value['endpoints']} endpoints, {value['buffers']} buffers, "
                  f"most missing without them {value['fast_need_ps']:.1f} ps at FF, {value['slow_need_ps']:.1f} ps at SS")
        write("  bank_to_top: start pins " + ", ".join(f"{pin} {count}" for pin, count in banks["pins"].items()))
    write("")
    write("Worst setup path at SS through the hold buffers of the three largest classes")
    write("  %-14s %9s %6s %6s %9s  %s" % ("class", "slack", "hold", "class", "hold ps", "start to end"))
    for group in top_three:
        path = setup[group]
        write("  %-14s %9.1f %6d %6d %9.1f  %s to %s" % (group, path["slack"], path["holds"], path["own"],
                                                       path["hold_delay"], path["start"], path["end"]))
    write("")
    write("Clock arrival of clk at register clock pins, flat timing (ps, min to max)")
    write("  %-26s %19s %19s" % ("registers", "SS", "FF"))

    def span(values):
        return "%8.1f to %7.1f" % tuple(values) if values else "%19s" % "-"
    write("  %-26s %19s %19s" % ("top", span(flat["slow"]["top_latency_ps"]), span(flat["fast"]["top_latency_ps"])))
    write("  %-26s %19s %19s" % ("port registers (%d)" % flat["slow"]["port_register_latency_ps"]["count"],
                                 span(flat["slow"]["port_register_latency_ps"]["all"]),
                                 span(flat["fast"]["port_register_latency_ps"]["all"])))
    for bank in sorted(flat["slow"]["copy_latency_ps"]):
        write("  %-26s %19s %19s" % (bank + " clock pin", span(flat["slow"]["copy_pin_latency_ps"][bank]),
                                     span(flat["fast"]["copy_pin_latency_ps"][bank])))
        write("  %-26s %19s %19s" % (bank + " registers", span(flat["slow"]["copy_latency_ps"][bank]),
                                     span(flat["fast"]["copy_latency_ps"][bank])))
    write("")
    for clock, reference in references.items():
        write(f"Port delays of {clock} count from {reference['pin']} (FF early {reference['early']:.1f}, "
              f"late {reference['late']:.1f} ps)")
    write(f"Own timing of the final netlist: SS setup {runs['slow_func']['worst']['setup']:.1f} ps, "
          f"FF hold {fast['worst']['hold']:.1f} ps")

    summary = dict(
        totals=totals,
        kinds=dict(kind_totals),
        stages={kind: dict(by_prefix[kind]) for kind in by_prefix},
        inserted=inserted, stage_gaps=gaps,
        repair={f"{group}/{part}": dict(row) for (group, part), row in repair_by.items()},
        repair_classes={group: sum(sum(row.values()) for (key, _), row in repair_by.items() if key == group)
                        for group in REPAIR_CLASSES},
        repair_nets=dict(origins),
        repair_stages={group: dict(row) for group, row in repair_stage.items()},
        hold=hold_detail, hold_stages={group: dict(row) for group, row in hold_stage.items()},
        hold_through_agree=agree, hold_spare=spare_total, hold_top_three=top_three,
        setup_through={group: setup[group] for group in top_three},
        references=references,
        hold_buffer_delay_ps={corner: round(delay, 2) for corner, delay in buffer_delay.items()},
        own_timing=dict(slow_setup_ps=runs["slow_func"]["worst"]["setup"], fast_hold_ps=fast["worst"]["hold"],
                        slow_hold_ps=runs["slow_func"]["worst"]["hold"]),
        flat={corner: {key: flat[corner][key] for key in ("top_latency_ps", "copy_latency_ps",
                                                          "copy_pin_latency_ps", "port_register_latency_ps")}
              for corner in flat},
    )
    (folder / "added_cells.txt").write_text("\n".join(text) + "\n")
    (folder / "added_cells.json").write_text(json.dumps(summary, indent=2) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=("classes", "summary"))
    parser.add_argument("--folder", required=True, help="folder of the cell lists and timing dumps")
    parser.add_argument("--synthesis", required=True, help="synthesized netlist (1_2_yosys.v)")
    parser.add_argument("--final-def", required=True, help="final DEF of the top")
    parser.add_argument("--flat", help="folder of the flat timing summaries")
    arguments = parser.parse_args()
    if arguments.step == "classes":
        step_classes(arguments)
    else:
        if not arguments.flat:
            fail("summary needs --flat")
        step_summary(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
