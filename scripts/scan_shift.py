#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The top's shift of 2,435 cycles reached cycle 2,234 in 1,200 s beside the release's sign-offs (release 1.1).
TIME_LIMIT_S = 2400
COMPARED_BITS = 256
SEARCH_MIN_BITS = 64

# the flow's cell families, typical corner, every threshold flavour
LIBERTY_FAMILIES = [
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
]
THRESHOLDS = ["LVT", "RVT", "SLVT"]

# read_liberty drops the clock gates, whose state is a statetable
MODELS = [
    ROOT / "tb/models/ICGx1_ASAP7_75t_R.v",
    ROOT / "tb/models/fakeram7_64x256.v",
    ROOT / "tb/models/fakeram7_128x64.v",
]

LEVELS = {
    "ack_bank": {
        "netlist": "build/ack_bank/final.v",
        "chains": "build/ack_bank/scan_chains.txt",
    },
    "ack_tracker": {
        "netlist": "build/ack_tracker/final.v",
        "chains": "build/ack_tracker/scan_chains.txt",
        "bank_netlist": "build/ack_bank/final.v",
        "bank_chains": "build/ack_bank/scan_chains.txt",
    },
}

BANK_CHAIN = re.compile(r"chain (\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]$")
TOP_CHAIN = re.compile(r"chain (\d+) (\d+) spine flops then (\S+) chain (\d+)$")
BANK_INSTANCE = re.compile(r"g_bank\[(\d+)\]\.u_bank$")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\(", re.MULTILINE)
SCAN_PORT = re.compile(r"^\s*(input|output)\s+\[(\d+):0\]\s+(scan_in|scan_out)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
SCAN_FLOP = re.compile(r"SDFH(x\d+)_ASAP7_75t_(L|R|SL)$")
OTHER_STATE = re.compile(r"(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(L|R|SL)$")
FINISH = re.compile(r"scan_shift_tb\.v:\d+: \$finish called at \d+ ")
TRACE = re.compile(r"(\d+) ([01xz]+)(?: ([01xz]+))?$")


class CheckError(Exception):
    pass


def run(command, log, cwd, limit):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=limit, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        log.write_text(output.decode(errors="replace") if isinstance(output, bytes) else output)
        raise CheckError(f"{command[0]} timed out after {limit} s, see {log}")
    log.write_text(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-20:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")
    return result.stdout


def read_lines(path):
    if not path.is_file():
        raise CheckError(f"no chain file {path}")
    lines = [line.strip() for line in path.read_text().splitlines()]
    return [line for line in lines if line]


def parse_bank_chains(path):
    chains = {}
    for line in read_lines(path):
        match = BANK_CHAIN.match(line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        index, length, port_in, port_out = (int(value) for value in match.groups())
        if port_in != index or port_out != index:
            raise CheckError(f"{path}: chain {index} names ports {port_in} and {port_out}: {line}")
        if index in chains:
            raise CheckError(f"{path}: chain {index} listed twice")
        chains[index] = length
    return chains


def parse_top_chains(path):
    chains = {}
    for line in read_lines(path):
        match = TOP_CHAIN.match(line)
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        index, spine = int(match.group(1)), int(match.group(2))
        bank = match.group(3).replace("\\", "")
        bank_chain = int(match.group(4))
        if index in chains:
            raise CheckError(f"{path}: chain {index} listed twice")
        chains[index] = (spine, bank, bank_chain)
    return chains


def covers(chains, width, path):
    if sorted(chains) != list(range(width)):
        raise CheckError(f"{path}: chains {sorted(chains)} do not match the {width} scan ports")


def odb_to_verilog(odb, verilog, work, limit):
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    script = work / f"{verilog.stem}_write.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {verilog}\n")
    if verilog.exists():
        verilog.unlink()
    run(["openroad", "-exit", "-no_init", "-threads", "4", str(script)], work / f"{verilog.stem}_write.log",
        work, limit)
    if not verilog.is_file():
        raise CheckError(f"openroad wrote no {verilog}")
    return verilog


def prepare_netlist(path, name, work, limit):
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    if path.suffix == ".odb":
        return odb_to_verilog(path, work / f"{name}.v", work, limit)
    return path


def scan_netlist(path, module):
    text = path.read_text()
    modules = MODULE.findall(text)
    if modules != [module]:
        raise CheckError(f"{path}: holds modules {modules}, expected {module} alone")
    widths = {}
    for direction, msb, port in SCAN_PORT.findall(text):
        widths[port] = int(msb) + 1
    if set(widths) != {"scan_in", "scan_out"} or widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"{path}: scan ports not found as equal buses: {widths}")
    masters = {}
    pinless = set()
    instances = set()
    for master, instance, rest in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        masters[master] = masters.get(master, 0) + 1
        instances.add(instance.strip().replace("\\", ""))
        if rest.strip() == ");":
            pinless.add(master)
    flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    others = sorted(master for master in masters if OTHER_STATE.match(master))
    if others:
        raise CheckError(f"{path}: holds flops or latches outside any chain: {others}")
    return {"width": widths["scan_in"], "masters": masters, "pinless": pinless, "instances": instances,
            "flops": flops}


def cell_models(work, pinless, limit):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    commands = []
    for family in LIBERTY_FAMILIES:
        for vt in THRESHOLDS:
            library = kit / ("asap7sc7p5t_" + family.format(vt=vt))
            if not library.is_file():
                raise CheckError(f"no kit library {library}")
            commands.append(f"read_liberty -ignore_miss_func {library}")
    cells = work / "cells.v"
    if cells.exists():
        cells.unlink()
    # merging the repeated input inverters and dropping the unused IQNN register saves a third of the run time
    commands += ["opt_merge", "opt_clean", f"write_verilog -noattr {cells}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log", work, limit)
    if not cells.is_file():
        raise CheckError(f"yosys wrote no {cells}")

    # taps and fillers have no liberty view, and with no pins they cannot touch the simulation
    known = set(MODULE.findall(cells.read_text()))
    stubs = work / "physical_cells.v"
    stubs.write_text("".join(f"module {master} ();\nendmodule\n" for master in sorted(pinless - known)))
    return [cells, stubs]


def write_testbench(path, top, width, cycles, probes):
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        "  reg clk = 1'b0;",
        f"  reg [{width - 1}:0] scan_in = {width}'b0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        "  // functional inputs float, so a shift path that depends on one shows X",
        f"  {top} dut (",
        "    .clk(clk),",
        "    .scan_en(1'b1),",
        "    .test_mode(1'b1),",
        "    .scan_in(scan_in),",
        "    .scan_out(scan_out)",
        "  );",
        "",
    ]
    if probes:
        lines.append(f"  wire [{width - 1}:0] bank_scan_in = {{")
        lines.append(",\n".join(f"    {probe}" for probe in reversed(probes)))
        lines.append("  };")
        lines.append("")
    sample = "scan_out, bank_scan_in" if probes else "scan_out"
    form = "%0d %b %b" if probes else "%0d %b"
    lines += [
        "  // 10 ns shift cycle, sampled just before each rising edge",
        "  initial begin",
        "    $readmemb(\"pattern.mem\", pattern);",
        "    trace = $fopen(\"trace.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2;",
        f"      $fdisplay(trace, \"{form}\", cycle, {sample});",
        "      scan_in = pattern[cycle];",
        "      #3 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $fdisplay(trace, \"end\");",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def read_trace(path, width, cycles, probed):
    if not path.is_file():
        raise CheckError(f"simulation wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path}: no end line, the simulation stopped early")
    outputs = []
    probes = []
    for number, line in enumerate(lines[:-1]):
        match = TRACE.match(line)
        if not match or int(match.group(1)) != number or len(match.group(2)) != width \
                or (match.group(3) is None) == probed or (probed and len(match.group(3)) != width):
            raise CheckError(f"{path}: unparsed line {number + 1}: {line}")
        outputs.append(match.group(2))
        probes.append(match.group(3))
    if len(outputs) != cycles:
        raise CheckError(f"{path}: {len(outputs)} samples, expected {cycles}")
    return outputs, probes


def column(samples, width, index):
    return "".join(sample[width - 1 - index] for sample in samples)


def judge(samples, pattern, length):
    """Returns None when the pattern comes back after exactly length cycles, else the reason."""
    cycles = len(samples)
    inverted = pattern.translate(str.maketrans("01", "10"))
    wanted = "inverted" if length % 2 else "not inverted"
    flushed = samples[length:]
    if flushed == (inverted if length % 2 else pattern)[:cycles - length]:
        return None

    # name the length and polarity that the netlist really has
    found = f"pattern not returned at any length up to {cycles - SEARCH_MIN_BITS} cycles"
    for delay in range(cycles - SEARCH_MIN_BITS + 1):
        match = [polarity for polarity, reference in (("inverted", inverted), ("not inverted", pattern))
                 if samples[delay:] == reference[:cycles - delay]]
        if match:
            expected = wanted if delay == length else f"{length} cycles"
            found = f"pattern returned {match[0]} after {delay} cycles, expected {expected}"
            break
    unknown = [position for position, bit in enumerate(flushed) if bit in "xz"]
    if unknown:
        count = f"{len(unknown)} unknown {'sample' if len(unknown) == 1 else 'samples'}"
        return f"{flushed[unknown[0]]} at cycle {length + unknown[0]} ({count} after the flush), {found}"
    return found


def bank_level(netlist, chain_file, work, limit):
    netlist = prepare_netlist(netlist, "ack_bank", work, limit)
    design = scan_netlist(netlist, "ack_bank")
    lengths = parse_bank_chains(chain_file)
    covers(lengths, design["width"], chain_file)
    if sum(lengths.values()) != design["flops"]:
        raise CheckError(f"{chain_file}: chains hold {sum(lengths.values())} flops, the netlist {netlist} has "
                         f"{design['flops']}")
    chains = [{"index": index, "length": length, "segment": None, "label": f"{length} flops"}
              for index, length in sorted(lengths.items())]
    return chains, [netlist], design


def top_level(netlist, chain_file, bank_netlist, bank_file, work, limit):
    bank_chains, bank_sources, bank = bank_level(bank_netlist, bank_file, work, limit)
    bank_lengths = {chain["index"]: chain["length"] for chain in bank_chains}
    netlist = prepare_netlist(netlist, "ack_tracker", work, limit)
    design = scan_netlist(netlist, "ack_tracker")
    segments = parse_top_chains(chain_file)
    covers(segments, design["width"], chain_file)
    spine_flops = sum(spine for spine, _, _ in segments.values())
    if spine_flops != design["flops"]:
        raise CheckError(f"{chain_file}: spine segments hold {spine_flops} flops, the netlist {netlist} has "
                         f"{design['flops']}")

    # top chain i runs through bank i / 2, chain i mod 2
    chains = []
    for index, (spine, instance, bank_chain) in sorted(segments.items()):
        match = BANK_INSTANCE.match(instance)
        if not match or int(match.group(1)) != index // 2 or bank_chain != index % 2:
            raise CheckError(f"{chain_file}: chain {index} runs through {instance} chain {bank_chain}, "
                             f"expected g_bank[{index // 2}].u_bank chain {index % 2}")
        if instance not in design["instances"]:
            raise CheckError(f"{netlist}: no instance {instance}")
        if bank_chain not in bank_lengths:
            raise CheckError(f"{bank_file}: no chain {bank_chain}")
        length = spine + bank_lengths[bank_chain]
        chains.append({"index": index, "length": length, "segment": spine,
                       "probe": f"dut.\\{instance} .scan_in[{bank_chain}]",
                       "label": f"{spine} spine flops and {bank_lengths[bank_chain]} in {instance} "
                                f"chain {bank_chain}, {length} flops"})
    design["pinless"] |= bank["pinless"]
    return chains, [netlist] + bank_sources, design


def simulate(work, level, sources, pinless, width, chains, seed, limit):
    cycles = max(chain["length"] for chain in chains) + COMPARED_BITS
    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(width)]
    with open(work / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(patterns[index][cycle] for index in reversed(range(width))) + "\n")
    probes = [chain["probe"] for chain in chains if chain["segment"] is not None]
    bench = work / "scan_shift_tb.v"
    write_testbench(bench, level, width, cycles, probes)

    # compile
    libraries = cell_models(work, pinless, limit) + MODELS
    image = work / "scan_shift.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2005", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
    command += [str(source) for source in sources]
    for library in libraries:
        command += ["-l", str(library)]
    compile_start = time.monotonic()
    messages = run(command, work / "compile.log", work, limit).splitlines()
    if messages:
        raise CheckError(f"iverilog printed {len(messages)} lines, see {work / 'compile.log'}\n"
                         + "\n".join(messages[:10]))
    if not image.is_file():
        raise CheckError(f"iverilog wrote no {image}")

    # simulate
    trace = work / "trace.txt"
    if trace.exists():
        trace.unlink()
    simulate_start = time.monotonic()
    messages = run(["vvp", "-n", str(image)], work / "simulate.log", work, limit).splitlines()
    finished = time.monotonic()
    unexpected = [line for line in messages if not FINISH.search(line)]
    if unexpected:
        raise CheckError(f"vvp printed unexpected lines, see {work / 'simulate.log'}\n"
                         + "\n".join(unexpected[:10]))
    if len(messages) != 1:
        raise CheckError(f"vvp printed {len(messages)} finish lines, see {work / 'simulate.log'}")
    outputs, bank_inputs = read_trace(trace, width, cycles, bool(probes))
    print(f"scan_shift {level}: {cycles} shift cycles, compile {simulate_start - compile_start:.0f} s, "
          f"simulation {finished - simulate_start:.0f} s")
    return patterns, outputs, bank_inputs


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift simulation of a netlist in Icarus. scan_en and test_mode are held high, a "
                    "pseudo-random pattern is shifted into every scan_in at once, and every scan_out must "
                    "return it after exactly the chain length of the chain file, inverted when that length is "
                    "odd (SDFH has only QN), with no X or Z once the chain is flushed. At the top level the "
                    "bank's scan_in pin is checked after the spine segment as well.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", type=Path, help="netlist of the level (.v, or .odb written out by openroad)")
    parser.add_argument("--chains", type=Path, help="chain file of the level")
    parser.add_argument("--bank-netlist", type=Path, help="ack_bank netlist for every bank of the top level")
    parser.add_argument("--bank-chains", type=Path, help="ack_bank chain file for the top level")
    parser.add_argument("--work", type=Path, help="work folder, build/scan_shift/LEVEL unless given")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT_S, help="seconds for each tool run")
    args = parser.parse_args()
    level = args.level
    defaults = LEVELS[level]

    def given(value, key):
        return (value if value is not None else ROOT / defaults[key]).absolute()

    work = (args.work if args.work is not None else ROOT / "build/scan_shift" / level).absolute()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for model in MODELS:
            if not model.is_file():
                raise CheckError(f"no model {model}")
        if level == "ack_bank":
            chains, sources, design = bank_level(given(args.netlist, "netlist"), given(args.chains, "chains"),
                                                 work, args.time_limit)
        else:
            chains, sources, design = top_level(given(args.netlist, "netlist"), given(args.chains, "chains"),
                                                given(args.bank_netlist, "bank_netlist"),
                                                given(args.bank_chains, "bank_chains"), work, args.time_limit)
        width = design["width"]
        patterns, outputs, bank_inputs = simulate(work, level, sources, design["pinless"], width, chains,
                                                  args.seed, args.time_limit)
    except CheckError as error:
        print(f"scan_shift {level}: FAIL, {str(error).replace(str(Path.cwd()) + os.sep, '')}")
        sys.exit(1)

    # verdict per chain
    missed = 0
    for chain in chains:
        index = chain["index"]
        reasons = []
        if chain["segment"] is not None:
            reason = judge(column(bank_inputs, width, index), patterns[index], chain["segment"])
            if reason:
                reasons.append(f"at the bank scan_in after the spine, {reason}")
        reason = judge(column(outputs, width, index), patterns[index], chain["length"])
        if reason:
            reasons.append(f"at scan_out, {reason}")
        if reasons:
            missed += 1
            print(f"scan_shift {level} chain {index}: {chain['label']}, FAIL {'; '.join(reasons)}")
        else:
            print(f"scan_shift {level} chain {index}: {chain['label']}, pattern returned")

    print(f"scan_shift {level}: {time.monotonic() - started:.0f} s in all")
    if missed:
        print(f"scan_shift {level}: FAIL, {missed} of {len(chains)} chains missed")
        sys.exit(1)
    print(f"scan_shift {level}: PASS, {len(chains)} chains")


if __name__ == "__main__":
    main()
