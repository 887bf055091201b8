#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/cases/four_state/four_state_tb.sv"
OUT = ROOT / "build/four_state"
TIME_LIMIT_S = 600

KIT_CELLS = {
    "ICGx1_ASAP7_75t_R": ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "output GCLK, input ENA, input SE, input CLK"),
    "INVx1_ASAP7_75t_R": ("asap7sc7p5t_INVBUF_RVT_TT_201020.v", "output Y, input A"),
    "AO22x1_ASAP7_75t_R": ("asap7sc7p5t_AO_RVT_TT_201020.v", "output Y, input A1, input A2, input B1, input B2"),
}
MEMORIES = {
    "fakeram7_64x256": "output [255:0] rd_out, input [5:0] addr_in, input we_in, input [255:0] wd_in, input clk, input ce_in",
    "fakeram7_128x64": "output [63:0] rd_out, input [6:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in",
}

# control outputs are judged every cycle, data outputs only while their valid is high
OUTPUTS = [
    ("rx0_ready", "control"),
    ("rx1_ready", "control"),
    ("ntc_ready", "control"),
    ("evt0_valid", "control"),
    ("evt1_valid", "control"),
    ("s_axi_awready", "control"),
    ("s_axi_wready", "control"),
    ("s_axi_bvalid", "control"),
    ("s_axi_arready", "control"),
    ("s_axi_rvalid", "control"),
    ("axi_phase", "control"),
    ("evt0_data", "data"),
    ("evt1_data", "data"),
    ("s_axi_bresp", "data"),
    ("s_axi_rdata", "data"),
    ("s_axi_rresp", "data"),
    ("scan_out", "reported"),
]

OUTPUT_LINE = re.compile(
    r"four_state output (\w+) judged=(\d+) unknown=(\d+) first=(-|\d+) before_ready=(\d+)$")
READY_LINE = re.compile(r"four_state ready (\d+|never)$")


def rtl_files():
    files = [ROOT / "rtl/ack_pkg.sv"]
    for folder in ("lib", "spine", "bank"):
        files += sorted((ROOT / "rtl" / folder).glob("*.sv"))
    files.append(ROOT / "rtl/ack_tracker.sv")
    return files


def run(command, log, cwd=ROOT):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=TIME_LIMIT_S, env={**os.environ, "TMPDIR": "/tmp"})
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {TIME_LIMIT_S} s\n")
        return None, f"time-out after {TIME_LIMIT_S} s"
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def fail(message):
    print(f"four_state: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check of ack_tracker in Icarus. rst_n is held high for four core cycles "
                    "and then low for eight, so that the divider clears in the first cycle of the core reset, "
                    "while s_axi_aresetn is low from time 0. Both are released together, and every control "
                    "output is checked for X and Z in the 400 cycles after rx0_ready rises.")
    parser.add_argument("--bench", type=Path, default=BENCH)
    args = parser.parse_args()
    bench = args.bench.resolve()
    name = bench.stem
    work = OUT / name
    work.mkdir(parents=True, exist_ok=True)

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not bench.is_file():
        fail(f"no bench {bench}")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    cell_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    cell_files = sorted({cell_dir / file for file, _ in KIT_CELLS.values()})
    for file in cell_files:
        if not file.is_file():
            fail(f"no kit cell model {file}")
    simlib = subprocess.run(["yosys-config", "--datdir"], stdout=subprocess.PIPE, text=True).stdout.strip()
    simlib = Path(simlib) / "simlib.v"
    if not simlib.is_file():
        fail(f"no {simlib}")

    # elaborate the RTL into plain Verilog
    # Icarus 13 cannot parse several SystemVerilog forms used in the RTL (array parameters, whole unpacked
    # array assignment, variable part selects of struct members), so Yosys elaborates it first. No pass
    # after proc optimises, and initial values are removed, so every register still starts unknown.
    stubs = work / "black_boxes.v"
    lines = [f"(* blackbox *) module {cell} ({ports}); endmodule" for cell, (_, ports) in KIT_CELLS.items()]
    lines += [f"(* blackbox *) module {memory} ({ports}); endmodule" for memory, ports in MEMORIES.items()]
    stubs.write_text("\n".join(lines) + "\n")
    netlist = work / "ack_tracker_rtl.v"
    sources = " ".join(str(file) for file in rtl_files())
    script = (f"read_verilog -lib {stubs}; "
              f"read_slang --keep-hierarchy --ignore-assertions --top ack_tracker {sources}; "
              f"hierarchy -check -top ack_tracker; proc; setattr -unset init; pmuxtree; opt_clean; "
              f"write_verilog -noattr {netlist}")
    status, output = run(["yosys", "-q", "-p", script], work / "yosys.log")
    if status != 0 or not netlist.is_file():
        print(output[-3000:] if output else "")
        fail(f"elaboration failed, see {work / 'yosys.log'}")
    if re.search(r"^\s*initial\b", netlist.read_text(), re.MULTILINE):
        fail("elaborated RTL has initial values")

    # compile
    # The kit cell files are read as libraries, so only the three cells the RTL uses are taken. Icarus
    # declines their edge-sensitive specify paths with a warning, which does not touch their function.
    image = work / "bench.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", "-I", str(BENCH.parent),
               "-I", str(bench.parent), str(bench), str(netlist),
               str(ROOT / "tb/models/fakeram7_64x256.v"), str(ROOT / "tb/models/fakeram7_128x64.v")]
    for file in cell_files + [simlib]:
        command += ["-l", str(file)]
    if image.exists():
        image.unlink()
    status, output = run(command, work / "compile.log")
    if status != 0 or not image.is_file():
        print(output[-3000:] if output else "")
        fail(f"compile failed, see {work / 'compile.log'}")

    # simulate
    status, output = run(["vvp", "-n", str(image)], work / "simulate.log", cwd=work)
    if status is None:
        fail(output)
    if status != 0:
        print(output[-3000:])
        fail(f"simulation exited with {status}")

    results = {}
    ready = None
    ended = False
    unparsed = []
    for line in output.splitlines():
        if not line.startswith("four_state"):
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            judged, unknown, first, before = match.group(2, 3, 4, 5)
            results[match.group(1)] = (int(judged), int(unknown), first, int(before))
            continue
        match = READY_LINE.match(line)
        if match:
            ready = match.group(1)
        elif line == "four_state end":
            ended = True
        else:
            unparsed.append(line)

    passed = 0
    failed = 0
    if ready is None or ready == "never":
        print(f"{'ready':14} FAIL  rx0_ready never rose after the resets")
        failed += 1
    else:
        print(f"{'ready':14} info  rx0_ready rose {ready} cycles after the resets ended")
    for line in unparsed:
        print(f"{'unparsed':14} FAIL  {line}")
        failed += 1
    if not ended:
        print(f"{'end':14} FAIL  no end line in the simulation output")
        failed += 1

    for output_name, kind in OUTPUTS:
        if output_name not in results:
            print(f"{output_name:14} FAIL  no report line")
            failed += 1
            continue
        judged, unknown, first, before = results[output_name]
        detail = f"{judged} cycles judged, {unknown} unknown"
        if unknown:
            detail += f", first in window cycle {first}"
        detail += f", {before} unknown before ready"
        if kind == "reported":
            print(f"{output_name:14} info  {detail} (no valid, not judged)")
            continue
        if judged == 0:
            reason = "never judged" if kind == "control" else "valid never high, not judged"
            print(f"{output_name:14} FAIL  {reason}, {before} unknown before ready")
            failed += 1
        elif unknown:
            print(f"{output_name:14} FAIL  {detail}")
            failed += 1
        else:
            print(f"{output_name:14} pass  {detail}")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
