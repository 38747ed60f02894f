#!/usr/bin/env python3
# ============================================================================
# handoff_readback.py : read-back of the hand-off folders
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

BANK = "occ_bank"
TOP = "occ_validator"
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
KIT_VTS = ("L", "R", "SL")
# The kit's memories come as LEF abstracts only, so they stay empty in every
# GDS of the flow. They are reported, not failed; any other empty cell fails.
MEMORIES = ("fakeregfile_128x64", "fakeram7_64x256")

# The hand-off SPEF is the flow's extraction and sign-off extracts its own,
# and the two timers pick a different register as the mean clock arrival
# for the port budgets. The read-back slack may therefore differ from
# sign-off's by 20 ps or by 5% of sign-off's slack, whichever is larger.
# Measured on both revisions, paths within 0.25 ns of slack differed by up
# to 11.6 ps, and the top's scan shift paths, which run for about 3 ns, by
# up to 126 ps at 2.93 ns of slack (4.3%).
SLACK_TOLERANCE_PS = 20.0
SLACK_TOLERANCE_SHARE = 0.05


def tolerance(reference_ps):
    return max(SLACK_TOLERANCE_PS, SLACK_TOLERANCE_SHARE * abs(reference_ps))


SESSION_TIMEOUT_S = {BANK: 300, TOP: 900}
GDS_HASH_CHUNK = 1 << 22


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def kit_libraries(platform, corner):
    code = CORNERS[corner]
    folder = platform / "lib" / "NLDM"
    files = []
    for vt in KIT_VTS:
        files += [folder / f"asap7sc7p5t_AO_{vt}VT_{code}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_INVBUF_{vt}VT_{code}_nldm_220122.lib.gz",
                  folder / f"asap7sc7p5t_OA_{vt}VT_{code}_nldm_211120.lib.gz",
                  folder / f"asap7sc7p5t_SEQ_{vt}VT_{code}_nldm_220123.lib",
                  folder / f"asap7sc7p5t_SIMPLE_{vt}VT_{code}_nldm_211120.lib.gz"]
    return files


def kit_lefs(platform):
    folder = platform / "lef"
    return [folder / "asap7_tech_1x_201209.lef"] + \
        [folder / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in KIT_VTS]


# ============================================================================
# Report
# ============================================================================

class Report:
    def __init__(self, level, revision):
        self.level = level
        self.revision = revision
        self.lines = []
        self.failures = []

    def note(self, text):
        self.lines.append(text)

    def check(self, ok, what, detail=""):
        status = "PASS" if ok else "FAIL"
        self.lines.append(f"{status} {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures.append(what)
        return ok

    def write(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        verdict = "FAIL" if self.failures else "PASS"
        head = [f"Hand-off read-back of {self.level}, {self.revision}", ""]
        tail = ["", f"{verdict}: {len(self.failures)} failed"]
        path.write_text("\n".join(head + self.lines + tail) + "\n")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(GDS_HASH_CHUNK), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ============================================================================
# Files
# ============================================================================

def check_files(report, folder, level):
    index = folder / "FILES.txt"
    sums = folder / "SHA256SUMS"
    if not report.check(index.is_file() and index.stat().st_size > 0, "files: FILES.txt present"):
        return False
    if not report.check(sums.is_file() and sums.stat().st_size > 0, "files: SHA256SUMS present"):
        return False

    listed = []
    for number, line in enumerate(index.read_text().splitlines(), 1):
        match = re.match(r"^(\S+)\s+(\S.*)$", line)
        if not report.check(bool(match), f"files: FILES.txt line {number} parsed", line):
            return False
        listed.append(match.group(1))

    hashes = {}
    for number, line in enumerate(sums.read_text().splitlines(), 1):
        match = re.match(r"^([0-9a-f]{64}) [ *](\S+)$", line)
        if not report.check(bool(match), f"files: SHA256SUMS line {number} parsed", line):
            return False
        hashes[match.group(2)] = match.group(1)

    ok = True
    for name in expected_files(level):
        ok &= report.check(name in listed, f"files: {name} listed in FILES.txt")
    for name in listed + ["FILES.txt"]:
        path = folder / name
        if not path.is_file():
            ok &= report.check(False, f"files: {name} is missing")
            continue
        if path.stat().st_size == 0:
            ok &= report.check(False, f"files: {name} is empty")
            continue
        if name not in hashes:
            ok &= report.check(False, f"files: {name} has no line in SHA256SUMS")
            continue
        ok &= report.check(sha256(path) == hashes[name], f"files: {name} matches SHA256SUMS")
    extra = sorted(set(os.listdir(folder)) - set(listed) - {"FILES.txt", "SHA256SUMS"})
    ok &= report.check(not extra, "files: nothing unlisted in the folder", " ".join(extra))
    unsummed = sorted(set(hashes) - set(listed) - {"FILES.txt"})
    ok &= report.check(not unsummed, "files: SHA256SUMS names no unlisted file", " ".join(unsummed))

    for mode in MODES:
        path = folder / f"{level}_{mode}.sdc"
        if not path.is_file():
            continue
        text = path.read_text()
        sources = [line for line in text.splitlines() if re.match(r"^\s*source\s", line)]
        ok &= report.check(not sources, f"sdc: {path.name} sources no file", " | ".join(sources[:3]))
        paths = sorted(set(re.findall(r"(?<![\w.\]])/(?:opt|usr|var|work|home|tmp)/\S*", text)))
        ok &= report.check(not paths, f"sdc: {path.name} names no machine path", " ".join(paths[:3]))
    return ok


# ============================================================================
# GDS
# ============================================================================

def check_gds(report, folder, level):
    try:
        import klayout.db as kdb
    except ImportError as error:
        report.check(False, "gds: KLayout's Python module loads", str(error))
        return
    layout = kdb.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except Exception as error:
        report.check(False, "gds: layout opens", str(error))
        return
    report.check(True, "gds: layout opens", f"{layout.cells()} cells")

    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == [level], f"gds: single top cell {level}", " ".join(tops)):
        return
    top = layout.cell(level)
    called = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in called if cell.is_empty() or cell.is_ghost_cell())
    report.check(bool(called), "gds: top references cells", f"{len(called)} cells")
    kit_empty = sorted(name for name in empty if name in MEMORIES)
    empty = sorted(set(empty) - set(kit_empty))
    report.check(not empty, "gds: no referenced cell is empty", " ".join(empty[:8]))
    if kit_empty:
        report.note(f"NOTE gds: {' '.join(kit_empty)} empty, the kit gives no layout for its memories")
    names = {cell.name for cell in called}
    needed = [BANK] if level == TOP else list(MEMORIES)
    for name in needed:
        report.check(name in names, f"gds: {name} referenced")
    kit = [name for name in names if name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_L")
           or name.endswith("_ASAP7_75t_SL")]
    report.check(bool(kit), "gds: kit cells merged", f"{len(kit)} kit cells")


# ============================================================================
# Timer sessions
# ============================================================================

def run_session(timer, script, environment, log, timeout):
    command = shlex.split(timer) + [str(script)]
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                     env={**os.environ, **environment}, timeout=timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - started


def read_result(path):
    if not path.is_file():
        return None, "no result file"
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+) (\S+)$", line)
        if not match:
            return None, f"unparsed result line '{line}'"
        values.setdefault(match.group(1), []).append(match.group(2))
    return values, ""


def last_error(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if re.search(r"error", line, re.I)]
    return (errors or lines or ["empty log"])[-1][:300]


def netlist_ports(path):
    text = path.read_text()
    header = re.search(rf"^module\s+{re.escape(path.stem)}\b(.*?)^endmodule", text, re.M | re.S)
    if not header:
        raise ValueError(f"no module {path.stem} in {path}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              header.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if not width:
                ports.add(name)
                continue
            high, low = (int(bound) for bound in re.findall(r"\d+", width))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


# ============================================================================
# Level
# ============================================================================

def signoff_figures(report, path, level, gds):
    if not report.check(path.is_file(), f"sign-off: {path} present"):
        return None
    try:
        data = json.loads(path.read_text())
    except ValueError as error:
        report.check(False, f"sign-off: {path} parsed", str(error))
        return None
    report.check(data.get("verdict") == "PASS", "sign-off: verdict PASS", str(data.get("verdict")))
    keys = [key for key in data.get("inputs", {}) if key.endswith(f"final/{level}.gds")]
    if report.check(len(keys) == 1, f"sign-off: one input ending in final/{level}.gds", " ".join(keys)):
        ours = sha256(gds) if gds.is_file() else "missing"
        report.check(data["inputs"][keys[0]] == ours, "sign-off: hand-off GDS is the signed-off one",
                     f"{ours[:16]} against {data['inputs'][keys[0]][:16]}")
    return data.get("figures", {})


def check_level(arguments, level):
    folder = arguments.handoff / level
    out = arguments.out / level
    out.mkdir(parents=True, exist_ok=True)
    report = Report(level, arguments.revision)
    started = time.monotonic()

    files_ok = check_files(report, folder, level)
    if (folder / f"{level}.gds").is_file():
        check_gds(report, folder, level)
    else:
        report.check(False, "gds: layout present")
    report_path = arguments.signoff / f"{level}{arguments.signoff_suffix}" / "report.json"
    figures = signoff_figures(report, report_path, level, folder / f"{level}.gds")
    if not files_ok:
        report.note("Timing is not read back from a folder whose files fail.")
        return report, out, time.monotonic() - started

    # Sessions
    platform = arguments.platform
    bank_folder = arguments.handoff / BANK
    lefs = kit_lefs(platform)
    if level == BANK:
        lefs += [platform / "lef" / f"{name}.lef" for name in MEMORIES]
    else:
        lefs.append(bank_folder / f"{BANK}.lef")

    jobs = []
    for corner in CORNERS:
        libraries = kit_libraries(platform, corner)
        if level == BANK:
            libraries += [platform / "lib" / "NLDM" / f"{name}.lib" for name in MEMORIES]
        else:
            libraries.append(bank_folder / f"{BANK}_{corner}.lib")
        for mode in MODES:
            name = f"{corner}_{mode}"
            environment = {
                "HANDOFF_TOP": level,
                "HANDOFF_LEFS": " ".join(map(str, lefs)),
                "HANDOFF_LIBS": " ".join(map(str, libraries)),
                "HANDOFF_NETLIST": str(folder / f"{level}.v"),
                "HANDOFF_SPEF": str(folder / f"{level}.spef"),
                "HANDOFF_SDC": str(folder / f"{level}_{mode}.sdc"),
                "HANDOFF_SCRATCH": str(out / "liberty" / name),
                "HANDOFF_RESULT": str(out / f"{name}.result"),
            }
            jobs.append((name, ROOT / "flow/handoff/readback.tcl", environment))
        jobs.append((f"{corner}_abstract", ROOT / "flow/handoff/readback_abstract.tcl", {
            "HANDOFF_TOP": level,
            "HANDOFF_TECH_LEF": str(lefs[0]),
            "HANDOFF_LEF": str(folder / f"{level}.lef"),
            "HANDOFF_LIB": str(folder / f"{level}_{corner}.lib"),
            "HANDOFF_RESULT": str(out / f"{corner}_abstract.result"),
        }))

    def launch(job):
        name, script, environment = job
        return run_session(arguments.timer, script, environment, out / f"{name}.log", SESSION_TIMEOUT_S[level])

    with ThreadPoolExecutor(max_workers=arguments.sessions) as pool:
        outcomes = dict(zip([job[0] for job in jobs], pool.map(launch, jobs)))

    # Timing against sign-off
    rows = []
    for corner, code in CORNERS.items():
        for mode in MODES:
            name = f"{corner}_{mode}"
            status, seconds = outcomes[name]
            what = f"timing {corner} {mode}"
            if not report.check(status == 0, f"{what}: session completed",
                                f"exit {status}, {last_error(out / f'{name}.log')}" if status != 0 else f"{seconds:.0f} s"):
                continue
            values, problem = read_result(out / f"{name}.result")
            if not report.check(values is not None, f"{what}: result read", problem):
                continue
            try:
                unconstrained = int(values["unconstrained_endpoints"][0])
                partial = int(values["partial_drivers"][0])
                measured = {"setup": float(values["setup_slack_ps"][0]), "hold": float(values["hold_slack_ps"][0])}
            except (KeyError, ValueError) as error:
                report.check(False, f"{what}: result complete", repr(error))
                continue
            report.check(unconstrained == 0, f"{what}: no unconstrained endpoint", str(unconstrained))
            report.check(partial == 0, f"{what}: no partly annotated net", str(partial))
            for check, slack in measured.items():
                key = f"{check}_slack_{mode}_{code}_ns"
                reference = None if figures is None else figures.get(key)
                if not report.check(isinstance(reference, (int, float)), f"{what}: sign-off figure {key}"):
                    continue
                difference = slack - reference * 1000.0
                report.check(slack >= 0, f"{what}: {check} slack not negative", f"{slack:.1f} ps")
                allowed = tolerance(reference * 1000.0)
                report.check(abs(difference) <= allowed, f"{what}: {check} within tolerance",
                             f"{difference:+.1f} ps, {allowed:.1f} ps allowed")
                rows.append(f"  {corner:8} {mode:6} {check:6} {slack:10.1f} {reference * 1000.0:10.1f} "
                            f"{difference:+11.1f} {allowed:10.1f} {unconstrained:14d} {seconds:7.0f}s")

    # Abstract
    try:
        ports = netlist_ports(folder / f"{level}.v")
    except (OSError, ValueError) as error:
        ports = None
        report.check(False, "abstract: netlist ports read", str(error))
    for corner in CORNERS:
        name = f"{corner}_abstract"
        status, seconds = outcomes[name]
        what = f"abstract {corner}"
        if not report.check(status == 0, f"{what}: session completed",
                            f"exit {status}, {last_error(out / f'{name}.log')}" if status != 0 else ""):
            continue
        values, problem = read_result(out / f"{name}.result")
        if not report.check(values is not None, f"{what}: result read", problem) or ports is None:
            continue
        report.check(values.get("lef_macro") == [level], f"{what}: LEF macro {level}")
        report.check(values.get("lib_cell", [""])[0].endswith(f"/{level}"), f"{what}: Liberty cell {level}")
        for view in ("lef", "lib"):
            pins = set(values.get(f"{view}_pin", []))
            missing = sorted(ports - pins)
            extra = sorted(pins - ports)
            report.check(pins == ports, f"{what}: {view} pins equal the netlist's {len(ports)} ports",
                         f"missing {missing[:4]}, extra {extra[:4]}")

    report.note("")
    report.note("Slack (ps), read-back against sign-off")
    report.note(f"  {'corner':8} {'mode':6} {'check':6} {'read-back':>10} {'sign-off':>10} {'difference':>11} "
                f"{'tolerance':>10} {'unconstrained':>14} {'session':>8}")
    report.lines += rows
    report.note("")
    report.note(f"Run time {time.monotonic() - started:.0f} s")
    return report, out, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="Reads back the hand-off folders of one revision.")
    parser.add_argument("--handoff", type=Path, required=True, help="folder with a folder for each level")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--levels", default=f"{BANK} {TOP}")
    parser.add_argument("--signoff", type=Path, required=True, help="folder of the sign-off reports")
    parser.add_argument("--signoff-suffix", default="")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--sessions", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    failed = 0
    for level in arguments.levels.split():
        if level not in (BANK, TOP):
            print(f"FAIL unknown level {level}")
            return 1
        path = arguments.out / level / "readback.txt"
        try:
            report, out, seconds = check_level(arguments, level)
        except Exception:
            report = Report(level, arguments.revision)
            report.check(False, "read-back ran to its end", traceback.format_exc().strip().splitlines()[-1])
            report.note(traceback.format_exc())
            seconds = 0.0
        report.write(path)
        print(path.read_text())
        print(f"{level}: {'FAIL' if report.failures else 'PASS'} in {seconds:.0f} s")
        failed += bool(report.failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
