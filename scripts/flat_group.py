#!/usr/bin/env python3
"""Flat checks of the group."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
SKEW_LIMIT_PS = 100.0
GAP_LIMIT_PS = 800.0
PHASES = 4
MODES = {"timing": ["func", "shift", "capture"], "skew": ["func"], "phases": ["shift"]}


class Failure(Exception):
    pass


def flow_stage(layout):
    """The flow's stage number at the start of a database's name, or None."""
    found = re.match(r"(\d)_", pathlib.Path(layout).name)
    return int(found.group(1)) if found else None


def run_session(arguments, script, environment, log):
    """Run one Tcl session of the router and fail on its exit code or a time-out."""
    command = shlex.split(arguments.runner) + [str(HERE / script)]
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{script} ran past {arguments.timeout} s, see {log}")
    text = pathlib.Path(log).read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-8:])
        raise Failure(f"{script} exited with {result.returncode}, see {log}\n{tail}")
    print(f"flat: {script} done in {time.monotonic() - started:.0f} s")
    return text


def make_views(arguments, level, layout):
    """Netlist and parasitics of one level, rewritten when the layout or the script is newer."""
    work = pathlib.Path(arguments.work)
    netlist, spef, kind = work / f"{level}.v", work / f"{level}.spef", work / f"{level}.parasitics"
    if not pathlib.Path(layout).is_file():
        raise Failure(f"no layout {layout}")
    sources = [pathlib.Path(layout), HERE / "flat_views.tcl"]
    newest = max(path.stat().st_mtime for path in sources)
    if all(path.is_file() and path.stat().st_mtime > newest for path in (netlist, spef, kind)) and \
            kind.read_text().split()[1:] == [str(layout)]:
        print(f"flat: {level} views are newer than {layout}, kept")
        return netlist, spef, kind.read_text().split()[0]
    print(f"flat: writing {level} views from {layout}")
    for path in (netlist, spef, kind):
        path.unlink(missing_ok=True)
    text = run_session(arguments, "flat_views.tcl", {
        "LIBERTY": arguments.slow_libs, "LAYOUT": str(layout), "PLATFORM_DIR": arguments.platform_dir,
        "RCX_RULES": arguments.rcx_rules, "NETLIST": str(netlist), "SPEF": str(spef)}, work / f"{level}.views.log")
    found = re.search(r"^flat views: (extracted|placement) parasitics", text, re.M)
    if found is None or not netlist.is_file() or not spef.is_file():
        raise Failure(f"the {level} views were not written, see {work / f'{level}.views.log'}")
    kind.write_text(f"{found.group(1)} {layout}\n")
    return netlist, spef, found.group(1)


def read_figures(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3 or words[0] != "figure":
            raise Failure(f"unparsed line in {path}: {line}")
        figures[words[1]] = float(words[2])
    return figures


def read_arrivals(path):
    """Registers by clock as (level, early, late, pin), each clock's edge and period, and the register count."""
    clocks = {}
    waveforms = {}
    total = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith("# registers "):
                total = int(line.split()[2])
                continue
            if line.startswith("# clock "):
                words = line.split()
                waveforms[words[2]] = (float(words[4]), float(words[6]))
                continue
            if line.startswith("clock\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 5:
                raise Failure(f"unparsed line {number} in {path}")
            clock, level, early, late, pin = fields
            clocks.setdefault(clock, []).append((level, float(early), float(late), pin))
    if total is None:
        raise Failure(f"no register count in {path}")
    return clocks, waveforms, total


def port_references(text, clocks, mode, corner):
    """The session's lines on the registers that the top's own ports count from."""
    found = re.findall(r"^flat: (\S+ reaches \d+ of the top's registers.*|\d+ ports of the top moved to .*)$",
                       text, re.M)
    if clocks == "propagated" and not any("ports of the top" in line for line in found):
        raise Failure(f"no port references in {mode} at {corner}")
    return [f"{mode:8s} {corner:3s} {line}" for line in found]


def judge_timing(figures, mode, corner, lines):
    passed = True
    for check in ("setup", "hold"):
        name = f"flat_{check}_wns_{mode}_{corner}_ps"
        if name not in figures:
            raise Failure(f"no {check} slack in {mode} at {corner}")
        worst = figures[name]
        ok = worst >= 0.0
        passed &= ok
        lines.append(f"{mode:8s} {corner:3s} {check:6s} WNS {worst:9.1f} ps  "
                     f"TNS {figures[f'flat_{check}_tns_{mode}_{corner}_ps']:11.1f} ps  {'pass' if ok else 'FAIL'}")
    for kind in ("request", "grant"):
        for check in ("setup", "hold"):
            name = f"flat_{kind}_{check}_{mode}_{corner}_ps"
            if name in figures:
                lines.append(f"{mode:8s} {corner:3s} {kind} {check} worst slack {figures[name]:.1f} ps")
    return passed


def judge_skew(clocks, corner, lines):
    registers = clocks.get("core_clk", [])
    if not registers:
        raise Failure(f"no core_clk register at {corner}")
    earliest = min(registers, key=lambda row: row[1])
    latest = max(registers, key=lambda row: row[2])
    skew = latest[2] - earliest[1]
    lines.append(f"{corner}: {len(registers)} core registers, earliest {earliest[1]:.1f} ps at {earliest[3]}")
    lines.append(f"{corner}: latest {latest[2]:.1f} ps at {latest[3]}")
    lines.append(f"{'level':8s} {'registers':>9s} {'earliest':>9s} {'mean':>9s} {'latest':>9s}")
    for level in sorted({row[0] for row in registers}, key=lambda name: (name != "top", name)):
        rows = [row for row in registers if row[0] == level]
        mean = sum(row[1] + row[2] for row in rows) / (2 * len(rows))
        lines.append(f"{level:8s} {len(rows):9d} {min(row[1] for row in rows):9.1f} {mean:9.1f} "
                     f"{max(row[2] for row in rows):9.1f}")
    expected = ["top"] + [f"u_tile{tile}" for tile in range(8)]
    if sorted({row[0] for row in registers}) != expected:
        raise Failure(f"core_clk reaches {', '.join(sorted({row[0] for row in registers}))}, not every level")
    ok = skew <= SKEW_LIMIT_PS
    lines.append(f"{corner}: skew {skew:.1f} ps against {SKEW_LIMIT_PS:.0f} ps, {'pass' if ok else 'FAIL'}\n")
    return {f"skew_{corner}_ps": skew}, ok


def judge_phases(clocks, waveforms, total, corner, lines):
    reached = sum(len(rows) for rows in clocks.values())
    if reached != total:
        raise Failure(f"{total - reached} of {total} registers are on no scan phase at {corner}")
    missing = [f"scan_clk{phase}" for phase in range(PHASES) if f"scan_clk{phase}" not in waveforms]
    if missing:
        raise Failure(f"no waveform of {', '.join(missing)} at {corner}")
    windows = {}
    lines.append(f"{'phase':6s} {'levels':28s} {'registers':>9s} {'earliest':>9s} {'latest':>9s} {'width':>7s}")
    for phase in range(PHASES):
        rows = clocks.get(f"scan_clk{phase}", [])
        levels = sorted({row[0] for row in rows})
        expected = sorted({f"u_tile{phase}", f"u_tile{phase + PHASES}"} | ({"top"} if phase == 0 else set()))
        if levels != expected:
            raise Failure(f"scan_clk{phase} reaches {', '.join(levels) or 'nothing'}, not {', '.join(expected)}")
        early = min(row[1] for row in rows)
        late = max(row[2] for row in rows)
        windows[phase] = (early, late)
        lines.append(f"{phase:<6d} {' '.join(levels):28s} {len(rows):9d} {early:9.1f} {late:9.1f} {late - early:7.1f}")
    figures = {}
    ok = True
    # Measure each gap between absolute arrivals, the last phase against the first of the next cycle
    for phase in range(PHASES):
        following = (phase + 1) % PHASES
        edge, period = waveforms[f"scan_clk{phase}"]
        next_edge = waveforms[f"scan_clk{following}"][0] + (period if following == 0 else 0.0)
        gap = (next_edge + windows[following][0]) - (edge + windows[phase][1])
        figures[f"scan_gap_{phase}_{following}_{corner}_ps"] = gap
        ok &= gap >= GAP_LIMIT_PS
        lines.append(f"{corner}: gap from phase {phase} to phase {following} {gap:.1f} ps against "
                     f"{GAP_LIMIT_PS:.0f} ps, {'pass' if gap >= GAP_LIMIT_PS else 'FAIL'}")
    lines.append("")
    return figures, ok


def main():
    parser = argparse.ArgumentParser(description="Time the group flat, with the tile's netlist in every instance.")
    parser.add_argument("check", choices=sorted(MODES))
    parser.add_argument("--runner", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--top-layout", required=True)
    parser.add_argument("--tile-layout", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--platform-dir", required=True)
    parser.add_argument("--rcx-rules", required=True)
    parser.add_argument("--clocks", choices=["auto", "ideal", "propagated"], default="auto")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    check = arguments.check
    lines = [f"Flat {check} of spp_top with spp_tile in every instance",
             f"top layout  {arguments.top_layout}", f"tile layout {arguments.tile_layout}"]
    figures = {}
    sessions = []
    passed = True
    try:
        # Write each level's netlist and parasitics
        top_netlist, top_spef, top_kind = make_views(arguments, "spp_top", arguments.top_layout)
        tile_netlist, tile_spef, tile_kind = make_views(arguments, "spp_tile", arguments.tile_layout)
        lines.append(f"parasitics: top {top_kind}, tile {tile_kind}")

        # Pick the clock model
        # Register arrivals only mean something on built trees, so skew and phases always propagate.
        stages = [flow_stage(arguments.top_layout), flow_stage(arguments.tile_layout)]
        clocks = arguments.clocks
        if clocks == "auto" and check != "timing":
            clocks = "propagated"
        elif clocks == "auto":
            if None in stages:
                raise Failure("cannot tell the flow stage of both layouts, give --clocks")
            clocks = "propagated" if min(stages) >= 4 else "ideal"
        lines.append(f"clocks: {clocks}")
        for level, stage in zip(("top", "tile"), stages):
            if clocks == "propagated" and stage is not None and stage < 4:
                lines.append(f"note: the {level} layout comes from before the clock tree step, so its registers "
                             f"hang on unbuffered clock nets")
        lines.append("")

        # Run one session for each mode and corner
        for mode in MODES[check]:
            for corner in arguments.corners:
                name = f"{check}_{mode}_{corner}"
                print(f"flat: {check}, mode {mode}, corner {corner}")
                environment = {
                    "LIBERTY": arguments.slow_libs if corner == "ss" else arguments.fast_libs,
                    "TOP_NETLIST": str(top_netlist), "TOP_SPEF": str(top_spef),
                    "TILE_NETLIST": str(tile_netlist), "TILE_SPEF": str(tile_spef),
                    "SDC": str(pathlib.Path(arguments.constraints) / f"spp_top.{mode}.sdc"),
                    "CLOCKS": clocks, "MODE": mode, "CORNER": corner,
                    "RESULTS": str(work / f"{name}.figures"), "REPORT": str(work / f"{name}.txt"),
                    "ARRIVALS": str(work / f"{name}.tsv"),
                    "CLOCK_NAMES": "core_clk" if mode == "func" else " ".join(
                        f"scan_clk{phase}" for phase in range(PHASES))}
                for output in ("RESULTS", "REPORT", "ARRIVALS"):
                    pathlib.Path(environment[output]).unlink(missing_ok=True)
                script = "flat_timing.tcl" if check == "timing" else "flat_clocks.tcl"
                text = run_session(arguments, script, environment, work / f"{name}.log")
                sessions.append((mode, corner, environment))

                # Judge the session
                if check == "timing":
                    lines += port_references(text, clocks, mode, corner)
                    found = read_figures(environment["RESULTS"])
                    figures.update(found)
                    passed &= judge_timing(found, mode, corner, lines)
                    continue
                arrivals, waveforms, total = read_arrivals(environment["ARRIVALS"])
                if check == "skew":
                    found, ok = judge_skew(arrivals, corner, lines)
                else:
                    found, ok = judge_phases(arrivals, waveforms, total, corner, lines)
                figures.update(found)
                passed &= ok
    except (Failure, OSError) as error:
        lines.append(f"cannot run: {error}")
        passed = False

    # Write the report and point to each session's paths
    verdict = "PASS" if passed else "FAIL"
    if check == "timing":
        lines += [f"paths of {mode} at {corner}: {environment['REPORT']}" for mode, corner, environment in sessions]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write("".join(f"figure {name} {value:.1f}\n" for name, value in figures.items()))
        report.write(f"FLAT {check.upper()} {verdict}\n")
    for line in lines:
        print(f"flat: {line}" if line else "")
    for name, value in figures.items():
        print(f"figure {name} {value:.1f}")
    print(f"flat {check}: {verdict}, see {arguments.report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
