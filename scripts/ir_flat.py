#!/usr/bin/env python3
"""Static IR drop of both levels solved as one flat grid, against the sum of the two levels' limits."""
import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
GROUPS = ("bank cell", "bank memory", "top cell")
# memory power of the verdict first, then that of the sign-off's list
FIGURES = ("specification", "list")
COLUMNS = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
REPORT = {
    "total_power": re.compile(r"^Total power\s*:\s*(\S+) W"),
    "worst_drop": re.compile(r"^Worstcase IR drop\s*:\s*(\S+) V"),
    "percent": re.compile(r"^Percentage drop\s*:\s*(\S+) %"),
}
SUPPLY = re.compile(r"^ir_flat: supply (\S+) V")
SOLVING = re.compile(r"^ir_flat: solving (\w+) (\w+), (\d+) memories, applied (\S+) W")
COPIED = re.compile(r"^ir_flat: \w+, (\d+) bank cells and memories copied")
CONNECTED = re.compile(r"^\[INFO PSM-0040\] All shapes on net \w+ are connected")
POWER = re.compile(r"^ir_flat: power top cells (\S+) W, bank run (\S+) W, bank in the top run (\S+) W, applied (\S+) W, top run (\S+) W")


class Failed(Exception):
    pass


def limit_pct(paths):
    total = 0.0
    for path in paths:
        try:
            with open(path, "rb") as handle:
                total += float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            raise Failed(f"no [limits] ir_drop_pct in {path}: {error}")
    return total


def memory_watts(paths):
    watts = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                figures = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Failed(f"{path}: {error}")
        for master, milliwatts in figures.items():
            if master in watts and watts[master] != float(milliwatts) / 1000:
                raise Failed(f"{path} gives {master} another power than the other limits")
            watts[master] = float(milliwatts) / 1000
    if not watts:
        raise Failed(f"no [power] macro_mw in {' '.join(paths)}")
    return watts


def write_sources(config, path, rails):
    try:
        with open(config, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise Failed(f"no [power] sources in {config}: {error}")
    with open(path, "w") as handle:
        for rail in rails:
            if not sources.get(rail):
                raise Failed(f"{config} gives no bump for {rail}")
            for layer, x, y in sources[rail]:
                handle.write(f"{rail} {layer} {float(x):.4f} {float(y):.4f}\n")


def solve(rail, args, sources, out, memories):
    log = out / f"{rail}.log"
    env = dict(os.environ, OUT=str(out), NET=rail, LEVELS=args.levels, TOP_DB=args.top_db, BANK_DB=args.bank_db,
               TOP_RUN=str(Path(args.runs) / "ack_tracker/ir/VDD.tcl"),
               BANK_RUN=str(Path(args.runs) / "ack_bank/ir/VDD.tcl"), SOURCES=str(sources),
               FIGURES=" ".join(args.figures),
               MEMORY_WATTS=" ".join(f"{master} {watts!r}" for master, watts in sorted(memories.items())))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    for name in ("TOP_DB", "BANK_DB", "TOP_RUN", "BANK_RUN"):
        if not Path(env[name]).is_file():
            raise Failed(f"no file {env[name]}")
    for figure in args.figures:
        (out / f"{rail}.{figure}.voltage.csv").unlink(missing_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", "flow/ir_flat.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failed(f"{rail}: the solve ran past {args.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    unsolved = [figure for figure in args.figures if f"ir_flat: solved {rail} {figure}" not in text]
    if status != 0 or errors or unsolved:
        raise Failed(f"{rail}: the solve stopped (exit {status}), see {log}: {' '.join(errors[:2])}")
    return text


def parse_solves(rail, text, figures):
    solves = {}
    figure = None
    for line in text.splitlines():
        match = SOLVING.match(line)
        if match:
            if match.group(1) != rail or match.group(2) in solves:
                raise Failed(f"{rail}: unexpected solve {line}")
            figure = match.group(2)
            solves[figure] = {"memories": int(match.group(3)), "applied": float(match.group(4))}
            continue
        if figure is None:
            continue
        for key, pattern in REPORT.items():
            match = pattern.match(line.strip())
            if match:
                solves[figure][key] = float(match.group(1))
    for figure in figures:
        missing = [key for key in REPORT if key not in solves.get(figure, {})]
        if missing:
            raise Failed(f"{rail}: the {figure} solve lacks {', '.join(missing)}")
    return solves


def parse_report(rail, text):
    report = {}
    for line in text.splitlines():
        match = POWER.match(line)
        if match:
            report["power"] = [float(value) for value in match.groups()]
        match = SUPPLY.match(line)
        if match:
            report["volts"] = float(match.group(1))
        match = COPIED.match(line)
        if match:
            report["copied"] = int(match.group(1))
        if CONNECTED.match(line):
            report["connected"] = True
    missing = [key for key in ["power", "volts", "copied", "connected"] if key not in report]
    if missing:
        raise Failed(f"{rail}: the log lacks {', '.join(missing)}")
    return report


def worst_cells(rail, path, supply, memories):
    if not path.is_file():
        raise Failed(f"{rail}: no voltage file {path}")
    worst = {}
    counts = dict.fromkeys(GROUPS, 0)
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not COLUMNS <= set(reader.fieldnames):
            raise Failed(f"{path} lacks the columns {sorted(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise Failed(f"{path}:{line}: unreadable row {row}")
            name = row["Instance"].replace("\\", "")
            if ".u_bank" in name:
                bank, _, cell = name.partition("/")
                if not cell:
                    raise Failed(f"{path}:{line}: {name} is a bank abstract left in the flat grid")
                group = "bank memory" if name in memories else "bank cell"
            else:
                bank, cell, group = "", name, "top cell"
            counts[group] += 1
            drop = supply - volts if rail == "VDD" else volts
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, bank, cell, x, y)
            if bank and (bank not in worst or drop > worst[bank][0]):
                worst[bank] = (drop, bank, cell, x, y)
    for group, count in counts.items():
        if count == 0:
            raise Failed(f"{path} holds no {group}")
    return worst, counts


def abstract_report(rail, path, supply):
    if not path.is_file():
        raise Failed(f"{rail}: no voltage file {path}")
    nodes = {}
    stacks = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            name = row["Instance"].replace("\\", "")
            drop = supply - float(row["Voltage"]) if rail == "VDD" else float(row["Voltage"])
            point = (drop, float(row["X location"]), float(row["Y location"]))
            if name.endswith(".u_bank"):
                nodes[name] = point
            elif "/ir_probe_" in name:
                stacks.setdefault(name.partition("/")[0], []).append(point)
    if len(nodes) != 8 or sorted(stacks) != sorted(nodes):
        raise Failed(f"{path}: {len(nodes)} bank nodes and stacks over {len(stacks)} banks")
    for bank, (drop, x, y) in sorted(nodes.items()):
        around = sorted(stacks[bank], key=lambda point: (point[1] - x) ** 2 + (point[2] - y) ** 2)[:4]
        print(f"  {bank} node {100 * drop / supply:.2f}% ({1000 * drop:.2f} mV) at ({x:.3f}, {y:.3f}); "
              f"four nearest stacks {1000 * min(p[0] for p in around):.2f} to {1000 * max(p[0] for p in around):.2f} mV; "
              f"{len(stacks[bank])} stacks {1000 * min(p[0] for p in stacks[bank]):.2f} to "
              f"{1000 * max(p[0] for p in stacks[bank]):.2f} mV ({100 * max(p[0] for p in stacks[bank]) / supply:.2f}%)")


def read_memories(path):
    if not path.is_file():
        raise Failed(f"no list of memories {path}")
    names = {line.strip().replace("\\", "") for line in path.read_text().splitlines() if line.strip()}
    if not names:
        raise Failed(f"{path} lists no memory")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-db", default="build/ack_tracker/final.odb")
    parser.add_argument("--bank-db", default="build/ack_bank/final.odb")
    parser.add_argument("--runs", default="build/signoff", help="sign-off output holding LEVEL/ir/VDD.tcl")
    parser.add_argument("--sources", default="signoff/ack_tracker.toml", help="configuration with the [power] bumps")
    parser.add_argument("--limits", nargs="+", default=["signoff/ack_tracker.limits.toml", "signoff/ack_bank.limits.toml"])
    parser.add_argument("--out", default="build/ir_flat/run")
    parser.add_argument("--levels", choices=("flat", "abstract"), default="flat",
                        help="abstract keeps the banks as the sign-off does and reads the via stacks over them")
    parser.add_argument("--rails", nargs="+", choices=RAILS, default=list(RAILS))
    parser.add_argument("--figures", nargs="+", choices=FIGURES, default=list(FIGURES),
                        help="memory power: the specification's, which gives the verdict, and the sign-off's list")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.levels == "abstract":
        args.figures = ["list"]
    elif "specification" not in args.figures:
        parser.error("the verdict needs the specification's figure")
    args.figures = [figure for figure in FIGURES if figure in args.figures]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = False
    try:
        limit = limit_pct(args.limits)
        memory_power = memory_watts(args.limits)
        sources = out / "sources.txt"
        write_sources(args.sources, sources, args.rails)
        for rail in args.rails:
            text = solve(rail, args, sources, out, memory_power)
            report = parse_report(rail, text)
            solves = parse_solves(rail, text, args.figures)
            top_cells, bank_run, bank_in_top, applied, top_run = report["power"]
            if abs(bank_run - bank_in_top) > 1e-6 * bank_in_top or abs(applied - top_run) > 1e-6 * top_run:
                raise Failed(f"{rail}: power applied {applied:.6e} W against the top run's {top_run:.6e} W, "
                             f"bank {bank_run:.6e} W against {bank_in_top:.6e} W in the top run")
            if "list" in solves and abs(solves["list"]["applied"] - applied) > 1e-9:
                raise Failed(f"{rail}: the list's solve took {solves['list']['applied']:.6e} W, the lists give {applied:.6e} W")
            for figure, solved in solves.items():
                if abs(solved["total_power"] - solved["applied"]) > 0.01 * solved["applied"]:
                    raise Failed(f"{rail}: the solver took {solved['total_power']:.3e} W of the "
                                 f"{solved['applied']:.6e} W set for the {figure} figure")
            supply = report["volts"]
            if args.levels == "abstract":
                solved = solves["list"]
                print(f"{rail}: the sign-off's model, solver's worst node {solved['percent']:.2f}% "
                      f"({1000 * solved['worst_drop']:.2f} mV), power {solved['total_power'] * 1000:.1f} mW")
                abstract_report(rail, out / f"{rail}.list.voltage.csv", supply)
                continue
            memories = read_memories(out / "memories.txt")
            percents = {}
            for figure in args.figures:
                solved = solves[figure]
                if solved["memories"] != len(memories):
                    raise Failed(f"{rail}: {solved['memories']} memories solved, {len(memories)} copied")
                worst, counts = worst_cells(rail, out / f"{rail}.{figure}.voltage.csv", supply, memories)
                if counts["bank cell"] + counts["bank memory"] != report["copied"]:
                    raise Failed(f"{rail}: {report['copied']} bank instances copied, "
                                 f"{counts['bank cell'] + counts['bank memory']} in the voltage file")
                if figure == "specification":
                    label = "the specification's memory power (" + ", ".join(
                        f"{master} {1000 * watts:g} mW" for master, watts in sorted(memory_power.items())) + " in all)"
                else:
                    label = "the sign-off's list"
                print(f"{rail} at {label}: {solved['applied'] * 1000:.2f} mW flat (top cells {top_cells * 1000:.2f} mW), "
                      "terminals: " + ", ".join(f"{counts[group]} {group}" for group in GROUPS))
                for group in list(GROUPS) + sorted(key for key in worst if key not in GROUPS):
                    drop, bank, cell, x, y = worst[group]
                    where = f"{bank}/{cell}" if bank else cell
                    print(f"  worst {group} {100 * drop / supply:.3f}% ({1000 * drop:.2f} mV) at {where} ({x:.3f}, {y:.3f})")
                percents[figure] = max(solved["percent"], 100 * max(item[0] for item in worst.values()) / supply)
            solved = solves["specification"]
            verdict = "PASS" if percents["specification"] <= limit else "MISS"
            failed |= verdict == "MISS"
            beside = f"; {percents['list']:.3f}% at the sign-off's list" if "list" in percents else ""
            print(f"{verdict} {rail} {percents['specification']:.3f}% flat at the specification's memory power, "
                  f"at most {limit:g}% (solver's worst node {solved['percent']:.2f}%, "
                  f"{1000 * solved['worst_drop']:.2f} mV){beside}")
    except Failed as error:
        print(f"ir_flat: {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
