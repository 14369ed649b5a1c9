#!/usr/bin/env python3
"""Layout figures of both levels against the specification's targets."""

import argparse
import concurrent.futures
import csv
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

import merge_spef

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "figures_session.tcl"

# Record kinds that the session writes, with their field counts
RECORDS = {"annotation": 2, "worst": 3, "failing": 4, "boundary": 6, "sink": 6,
           "port": 4, "adc_pin": 2, "adc_offset": 2, "end": 0}


class Failure(Exception):
    pass


def session_env(args, level, mode, corner, reports):
    env = dict(os.environ)
    env.update(FIGURES_LEVEL=level, FIGURES_MODE=mode, FIGURES_CORNER=corner,
               FIGURES_REPORTS=" ".join(reports), LANE_INSTANCES=" ".join(args.lane_instance),
               LANE_BOUNDARIES=" ".join(args.boundaries), CHIP_TOP=args.chip_top,
               CHIP_CONSTRAINTS=args.chip_constraints,
               ANALOG_PAD_LIB=str(Path(args.analog_pad_lib).resolve()),
               CHIP_NETLIST=str(Path(args.chip_netlist).resolve()),
               LANE_NETLIST=str(Path(args.lane_netlist).resolve()),
               CHIP_SPEF=str(Path(args.merged_spef).resolve()),
               LANE_SPEF=str(Path(args.lane_spef).resolve()))
    return env


def run_session(args, level, mode, corner, reports):
    """One timer session; its records, or Failure with the log's last lines."""
    log = Path(args.out) / f"{level}_{mode}_{corner}.log"
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SESSION)]
    try:
        result = subprocess.run(command, env=session_env(args, level, mode, corner, reports),
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{level} {mode} {corner}: no answer within {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        tail = "; ".join(errors[-3:] or result.stdout.splitlines()[-3:])
        raise Failure(f"{level} {mode} {corner}: session failed ({tail}), log {log}")
    records = []
    for line in result.stdout.splitlines():
        if not line.startswith("FIGURE\t"):
            continue
        fields = line.split("\t")[1:]
        if fields[0] not in RECORDS or len(fields) - 1 != RECORDS[fields[0]]:
            raise Failure(f"{level} {mode} {corner}: unparsed line {line!r}")
        records.append(fields)
    if not records or records[-1] != ["end"]:
        raise Failure(f"{level} {mode} {corner}: the session's records end early, log {log}")
    return records


def merge_parasitics(args):
    """The chip's parasitics with each lane's joined at its pins, so that the
    nets that cross a lane's edge are timed with their whole wire. Lanes are
    joined one at a time, each into the file that the one before it wrote."""
    merged = Path(args.out) / "chip_with_lane.spef"
    source = args.chip_spef
    args.boundaries = []
    for lane, instance in enumerate(args.lane_instance, 1):
        target = merged if lane == len(args.lane_instance) else Path(args.out) / f"chip_with_lane_{lane}.spef"
        try:
            joined, _ = merge_spef.merge(source, args.lane_spef, instance, target, args.chip_netlist)
        except merge_spef.SpefError as error:
            raise Failure(f"parasitics not joined: {error}")
        if joined == 0:
            raise Failure(f"parasitics: no net joined across the pins of {instance}")
        args.boundaries.append(f"{target.resolve()}.boundary")
        source = target
    args.merged_spef = str(merged)


def run_sessions(args, jobs):
    """Runs (level, mode, corner, reports) jobs side by side; {(level, mode, corner): records}."""
    Path(args.out).mkdir(parents=True, exist_ok=True)
    if any(job[0] == "chip" for job in jobs):
        merge_parasitics(args)
    found = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(run_session, args, *job): job[:3] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            found[futures[future]] = future.result()
    return found


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed number {text!r} in {what}")


def annotation_line(key, records):
    """The session's count of drivers without wires; any but the analog pads'
    fails, since their paths would be timed on pin loads alone."""
    for record in records:
        if record[0] == "annotation":
            if record[1] != "0" or record[2] != "0":
                raise Failure(f"{' '.join(key)}: {record[1]} drivers without parasitics and {record[2]}"
                              " partly without, besides the analog pads")
            return f"  parasitics: every driver annotated but the analog pads' ({' '.join(key)})"
    raise Failure(f"{' '.join(key)}: no annotation record")


# Flat timing

def signoff_figures(path, chip):
    """Sign-off's worst slacks of the chip, or None when no run of it is recorded."""
    figures = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if row.get("name") == chip:
                figures[row["figure"]] = row["value"]
    if not figures:
        return None
    for name in ("setup_slack_ns", "hold_slack_ns"):
        if name not in figures:
            raise Failure(f"{path}: no {chip} {name}")
    return {name: number(figures[name], path) for name in ("setup_slack_ns", "hold_slack_ns")}


def flat_timing(args):
    jobs = [("chip", mode, corner, ["timing"]) for mode in ("func", "shift") for corner in ("slow", "fast")]
    sessions = run_sessions(args, jobs)
    reference = signoff_figures(args.signoff_figures, args.signoff_name)
    failing = []
    worst = {"setup": 1e9, "hold": 1e9}
    lanes = "the lane's netlist and parasitics in place of its box" if len(args.lane_instance) == 1 else \
        "both lanes' netlists and parasitics in place of their boxes"
    print(f"Flat timing, chip with {lanes}")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>9} {'hold TNS':>9}"
          f" {'failing':>8}")
    for key in sorted(sessions):
        records = sessions[key]
        slack = {record[1]: (number(record[2], key), number(record[3], key))
                 for record in records if record[0] == "worst"}
        if set(slack) != {"setup", "hold"}:
            raise Failure(f"{' '.join(key)}: no worst setup and hold slack")
        ends = [record for record in records if record[0] == "failing"]
        failing += [(key, record) for record in ends]
        for check in worst:
            worst[check] = min(worst[check], slack[check][0])
        print(f"{key[1]:6} {key[2]:6} {slack['setup'][0]:10.3f} {slack['setup'][1]:10.3f}"
              f" {slack['hold'][0]:9.3f} {slack['hold'][1]:9.3f} {len(ends):8d}")
    for key in sorted(sessions):
        print(annotation_line(key, sessions[key]))

    for lane, instance in enumerate(args.lane_instance, 1):
        if len(args.lane_instance) == 1:
            print("\nPaths across the lane's boundary (worst three of each kind)")
        else:
            print(f"\nPaths across the boundary of lane {lane - 1}, {instance} (worst three of each kind)")
        for key in sorted(sessions):
            crossing = [record[1:] for record in sessions[key] if record[0] == "boundary" and record[1] == str(lane)]
            if not crossing:
                raise Failure(f"{' '.join(key)}: no path crosses the boundary of {instance}")
            for check in ("setup", "hold"):
                for route in ("in", "out", "through"):
                    paths = sorted((number(record[3], key), record[4], record[5]) for record in crossing
                                   if record[1] == check and record[2] == route)
                    if not paths:
                        continue
                    print(f"  {key[1]} {key[2]} {check} {route:7} {len(paths):5d} ends, worst"
                          f" {paths[0][0]:.3f} ns: {paths[0][1]} -> {paths[0][2]}")
                    for slack, start, end in paths[1:3]:
                        print(f"  {'':28}{slack:.3f} ns: {start} -> {end}")

    print("\nFailing ends")
    for key, record in failing:
        print(f"  {key[1]} {key[2]} {record[1]} {record[2]} ns: {record[3]} -> {record[4]}")
    if not failing:
        print("  none")
    if reference is None:
        print(f"\nSign-off of {args.signoff_name} is not recorded in {args.signoff_figures}, so the flat figures"
              f" stand alone: setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns")
    else:
        print(f"\nSign-off on the chip with the lane's timing view ({args.signoff_figures}): setup"
              f" {reference['setup_slack_ns']:.3f} ns, hold {reference['hold_slack_ns']:.3f} ns;"
              f" flat: setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns")
    if failing:
        prefixes = tuple(instance + "/" for instance in args.lane_instance)
        inside = sum(1 for key, record in failing
                     if record[3].startswith(prefixes) or record[4].startswith(prefixes))
        where = "the lane" if len(args.lane_instance) == 1 else "a lane"
        return (f"FAIL: {len(failing)} ends miss (worst setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns),"
                f" {inside} of them at {where}")
    return f"PASS: every end meets setup and hold flat (setup {worst['setup']:.3f} ns, hold {worst['hold']:.3f} ns)"


# Clock trees

def spread_line(label, sinks):
    late = [sink[1] for sink in sinks]
    early = [sink[0] for sink in sinks]
    return (f"  {label:34} {len(late):6d} {min(late):7.3f} {max(late):7.3f} {statistics.mean(late):7.3f}"
            f" {max(late) - min(late):7.3f} {min(early):7.3f}")


def clock_skew(args):
    corners = ("slow", "typical", "fast")
    jobs = [(level, "func", corner, ["clocks"]) for level in ("chip", "lane") for corner in corners]
    sessions = run_sessions(args, jobs)
    missing = []
    print("Clock arrival at the register clock pins, late rising edge in ns from the clock's source edge")
    print(f"  {'clock and sinks':34} {'pins':>6} {'min':>7} {'max':>7} {'mean':>7} {'spread':>7} {'early min':>7}")
    for level in ("chip", "lane"):
        for corner in corners:
            records = sessions[(level, "func", corner)]
            print(f" {level}, {corner}")
            groups = {}
            for record in records:
                if record[0] != "sink":
                    continue
                clock, macro, lane = record[1], record[2] == "1", int(number(record[3], level))
                part = "lane" if level == "lane" or (lane and len(args.lane_instance) == 1) else \
                    f"lane {lane - 1}" if lane else "chip"
                kind = "macros" if macro else "registers"
                groups.setdefault((clock, part, kind), []).append(
                    (number(record[4], level), number(record[5], level), record[6]))
            if not groups:
                missing.append(f"{level} {corner}: no clocked register")
            for (clock, part, kind), sinks in sorted(groups.items()):
                print(spread_line(f"{clock} {part} {kind}", sinks))
            for record in records:
                if record[0] == "port":
                    print(f"  {record[1] + ' at port ' + record[4]:34} {'':6} {number(record[3], level):7.3f}"
                          f" (early {number(record[2], level):.3f})")
            if level == "chip" and len(args.lane_instance) == 1 and ("clk_core", "lane", "registers") not in groups:
                missing.append(f"chip {corner}: no lane register on clk_core")
            elif level == "chip" and len(args.lane_instance) > 1:
                for lane, instance in enumerate(args.lane_instance):
                    if ("clk_core", f"lane {lane}", "registers") not in groups:
                        missing.append(f"chip {corner}: no register of {instance} on clk_core")
            print(annotation_line((level, "func", corner), records))
    if missing:
        return "FAIL: " + "; ".join(missing)
    return ("PASS: every tree measured at every corner at both levels; the specification sets no skew"
            " limit on them (the ADC clock's 0.6 ns is judged by adc-skew)")


# ADC clock

def adc_skew(args):
    corners = ("slow", "typical", "fast")
    sessions = run_sessions(args, [("chip", "func", corner, ["adc"]) for corner in corners])
    worst = 0.0
    print("Capture flops' clock less the ADC clock pin, rising edges midway between early and late (ns)")
    for corner in corners:
        records = sessions[("chip", "func", corner)]
        pin = [record for record in records if record[0] == "adc_pin"]
        offsets = [(number(record[1], corner), record[2]) for record in records if record[0] == "adc_offset"]
        if len(pin) != 1 or not offsets:
            raise Failure(f"{corner}: no ADC clock pin or no capture flop measured")
        largest = max(offsets, key=lambda row: abs(row[0]))
        worst = max(worst, abs(largest[0]))
        print(f"  {corner:8} ADC pin {number(pin[0][1], corner):.3f}, {len(offsets)} flops, offsets"
              f" {min(row[0] for row in offsets):.3f} to {max(row[0] for row in offsets):.3f},"
              f" largest {largest[0]:.3f} at {largest[1]}")
        print(annotation_line(("chip", "func", corner), records))
    if worst > args.limit:
        return f"FAIL: the ADC clock pin lies {worst:.3f} ns from a capture flop, more than {args.limit}"
    return f"PASS: the ADC clock pin lies within {worst:.3f} ns of its capture flops at every corner (at most {args.limit})"


# Utilization

def read_lef(paths):
    """{master: (class, width, height)} and {site: height}."""
    masters, sites = {}, {}
    for path in paths:
        name = kind = None
        size = None
        section = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                section, name, kind, size = words[0], words[1], None, None
            elif section and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif section and words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif section and words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise Failure(f"{path}: {name} has no SIZE")
                if section == "MACRO":
                    masters[name] = (kind or "", *size)
                else:
                    sites[name] = size
                section = None
    return masters, sites


def read_def(path):
    """Units, rows as (site, x, y, columns, step) and components as (name, master, x, y, orient)."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(across), int(step_x or 0) / scale))
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block or not rows:
        raise Failure(f"{path}: no rows or no COMPONENTS section")
    components = []
    for entry in block.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component {entry.strip()[:80]!r}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            components.append((words[1], words[2], None, None, None))
            continue
        components.append((words[1], words[2], int(place.group(1)) / scale, int(place.group(2)) / scale,
                           place.group(3)))
    if len(components) != int(block.group(1)):
        raise Failure(f"{path}: {len(components)} components read, the section says {block.group(1)}")
    return rows, components


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def level_utilization(name, def_path, lef_paths, margins):
    masters, sites = read_lef(lef_paths)
    rows, components = read_def(def_path)
    heights = {site: sites[site][1] for site, *_ in rows if site in sites}
    if len(heights) != len({row[0] for row in rows}):
        raise Failure(f"{name}: a row's site is in no LEF")
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] + heights[row[0]] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = {"logic": 0.0, "antenna": 0.0, "spacer": 0.0, "spare": 0.0}
    blocked = []
    for instance, master, x, y, orient in components:
        if master not in masters:
            raise Failure(f"{name}: master {master} of {instance} is in no LEF")
        kind, width, height = masters[master]
        if kind == "BLOCK":
            if x is None:
                raise Failure(f"{name}: macro {instance} is not placed")
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            margin = margins.get(master, margins["*"])
            box = (max(core[0], x - margin), max(core[1], y - margin),
                   min(core[2], x + width + margin), min(core[3], y + height + margin))
            if box[2] > box[0] and box[3] > box[1]:
                blocked.append(box)
                print(f"  {name} {instance} ({master}) with {margin:g} um around it")
        elif kind.startswith("CORE"):
            group = "spacer" if "SPACER" in kind else "antenna" if "ANTENNACELL" in kind else "logic"
            areas[group] += width * height
            if group == "logic" and instance.startswith("spare_"):
                areas["spare"] += width * height
    free = core_area - union_area(blocked)
    overlap = sum((box[2] - box[0]) * (box[3] - box[1]) for box in blocked) - union_area(blocked)
    row_area = sum(row[3] * row[4] * heights[row[0]] for row in rows)
    print(f"  {name}: keep-outs overlap on {overlap:,.0f} um2, counted once; rows cover {row_area:,.0f} um2")
    cells = areas["logic"] + areas["antenna"]
    return core_area, free, areas, 100.0 * cells / free


def utilization(args):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    common = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef",
              kit / "sg13g2_sram" / "lef" / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"]
    chip_lefs = common + [kit / "sg13g2_io" / "lef" / "sg13g2_io.lef", platform / "bondpad_70x70.lef",
                          ROOT / "views" / "adc" / "demod_adc.lef", Path(args.lane_lef)]
    margins = {"demod_adc": args.adc_keep_out, "*": args.halo}
    results = []
    for name, def_path, lefs in (("chip", args.chip_def, chip_lefs), ("lane", args.lane_def, common)):
        for path in [def_path, *lefs]:
            if not Path(path).is_file():
                raise Failure(f"no file {path}")
        core, free, areas, percent = level_utilization(name, def_path, lefs, margins)
        results.append((name, percent))
        spares = f", {areas['spare']:,.0f} spare cells" if areas["spare"] else ""
        print(f"  {name}: core (the rows' outline) {core:,.0f} um2, free core {free:,.0f} um2, standard cells"
              f" {areas['logic'] + areas['antenna']:,.0f} um2 ({areas['antenna']:,.0f} of it antenna diodes{spares}),"
              f" fill and decap {areas['spacer']:,.0f} um2 left out")
        print(f"  {name}: utilization of the free core {percent:.1f}%"
              f" ({100.0 * areas['logic'] / free:.1f}% without the diodes)")
    misses = [f"{name} {percent:.1f}%" for name, percent in results if abs(percent - args.target) > args.tolerance]
    if misses:
        return f"FAIL: {', '.join(misses)} against {args.target:g}% (within {args.tolerance:g} point)"
    return f"PASS: both levels within {args.tolerance:g} point of {args.target:g}% ({', '.join(f'{n} {p:.1f}%' for n, p in results)})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figure", choices=["flat-timing", "clock-skew", "adc-skew", "utilization"])
    parser.add_argument("--chip-netlist", default="build/demod_chip/final.v")
    parser.add_argument("--chip-spef", default="build/demod_chip/eco.spef")
    parser.add_argument("--chip-def", default="build/demod_chip/final.def")
    parser.add_argument("--lane-netlist", default="build/ffe_lane/final.v")
    parser.add_argument("--lane-spef", default="build/ffe_lane/eco.spef")
    parser.add_argument("--lane-def", default="build/ffe_lane/final.def")
    parser.add_argument("--lane-lef", default="build/demod_chip/lane/ffe_lane.lef")
    parser.add_argument("--lane-instance", nargs="+", default=["u_core.u_ffe0"],
                        help="every lane of the chip, in the order of their numbers")
    parser.add_argument("--chip-top", default="demod_chip")
    parser.add_argument("--signoff-name", help="the chip's name in the sign-off figures (default its top cell)")
    parser.add_argument("--chip-constraints", default="constraints/demod_chip", help="folder of the chip's SDC by mode")
    parser.add_argument("--analog-pad-lib", default="build/kit/sg13g2_io_analog.lib")
    parser.add_argument("--signoff-figures", default="runs/signoff.csv")
    parser.add_argument("--out", default="build/figures/sessions")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--limit", type=float, default=0.6, help="ADC clock pin against its capture flops, ns")
    parser.add_argument("--target", type=float, default=53.0, help="free-core utilization, percent")
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--adc-keep-out", type=float, default=40.0)
    args = parser.parse_args()
    args.merged_spef = args.chip_spef
    args.signoff_name = args.signoff_name or args.chip_top
    args.boundaries = []
    os.chdir(ROOT)
    judge = {"flat-timing": flat_timing, "clock-skew": clock_skew, "adc-skew": adc_skew,
             "utilization": utilization}[args.figure]
    try:
        verdict = judge(args)
    except (Failure, OSError) as fault:
        verdict = f"FAIL: {fault}"
    except Exception as fault:
        verdict = f"FAIL: the script stopped: {type(fault).__name__}: {fault}"
    print(verdict)
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
