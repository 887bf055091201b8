#!/usr/bin/env python3
"""Proof that the received-range memory's write data in a bank netlist equals the RTL's."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

WIDTH = 256
# eight entries of 28 bits in 32-bit slots; the other bits are constant in both designs
LIVE_BITS = 224
MEMORY = "u_received_ram.u_macro"
LIBRARIES = ["AO", "OA", "SIMPLE", "INVBUF", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
CONFLICTS = 1000000
TIMEOUT_S = 1800

# synthesis names a flop after its output wire and its cell type, as in r8_conn[3]$_DFF_P_
FLOP_NAME = re.compile(r"^(.+)\$_\w+_$")

# The memory's read data and every register that the write data's logic reads are cut in both
# designs, so that each write data bit is a combinational proof over the same free inputs.
MEMORIES = """
(* blackbox *)
module fakeram7_64x256 (input clk, output [255:0] rd_out, input we_in, input ce_in,
                        input [5:0] addr_in, input [255:0] wd_in);
endmodule
(* blackbox *)
module fakeram7_128x64 (input clk, output [63:0] rd_out, input we_in, input ce_in,
                        input [6:0] addr_in, input [63:0] wd_in);
endmodule
"""


def fail(message):
    print(f"ERROR rtl_compare: {message}")
    sys.exit(2)


def rtl_files(root, replacements):
    files = [root / "rtl/ack_pkg.sv", root / "rtl/lib/sram_64x256.sv", root / "rtl/lib/sram_128x64.sv"]
    files += sorted((root / "rtl/bank").glob("*.sv"))
    files = [replacements.get(f.name, f) for f in files]
    for f in files:
        if not f.is_file():
            fail(f"no RTL file {f}")
    return files


def liberty_files():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    found = []
    for library in LIBRARIES:
        for flavour in FLAVOURS:
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{library}_{flavour}_SS_nldm_*.lib*"))
            if not matches:
                fail(f"no {library} {flavour} slow library in {lib_dir}")
            found.append(matches[-1])
    return found


def gold_design(files):
    # Keep holds the acknowledged-mask enable copies and their fan-in, none of which reaches the
    # write data, so it is dropped before the trim. Merging equal cells maps an RTL register onto
    # an equal one, which synthesis may have kept in its place.
    return [
        "read_verilog -sv memories.v",
        "read_slang --top ack_bank --ignore-assertions " + " ".join(str(f) for f in files),
        "hierarchy -top ack_bank",
        "proc",
        "flatten",
        "splitnets",
        f"expose -evert c:{MEMORY}",
        "splitnets -ports",
        "simplemap",
        "setattr -unset keep",
        "opt_merge",
    ]


def gate_reading(netlist):
    return [f"read_liberty -overwrite -ignore_miss_func {lib}" for lib in liberty_files()] + [
        "read_verilog -sv memories.v",
        f"read_verilog {netlist}",
        "hierarchy -top ack_bank",
    ]


def gate_rest():
    return [
        "flatten",
        f"expose -evert c:{MEMORY}",
        "splitnets -ports",
        "setattr -unset keep",
    ]


def cone(side, registers):
    # the registers are written out with the wires on their outputs, which name them
    return [
        f"select -set logic o:{MEMORY}.wd_in* %cie*",
        "select -set stops @logic %ci1 @logic %d",
        f"tee -q -o {side}_stops.txt select -list @stops",
        f"select -set registers {registers}",
        "select @registers @registers %co1 %a",
        f"write_json -selected -noscopeinfo {side}_registers.json",
        "select -clear",
    ]


def trim(name):
    return [
        f"delete -output o:* o:{MEMORY}.wd_in* %d",
        "opt_clean",
        f"rename ack_bank {name}",
        f"write_rtlil {name}.il",
    ]


def read_registers(work, side, label):
    stops = []
    for line in (work / f"{side}_stops.txt").read_text().splitlines():
        if line.strip():
            stops.append(line.strip().split("/", 1)[1])
    try:
        top = json.loads((work / f"{side}_registers.json").read_text())["modules"]["ack_bank"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no {label} registers in {work}: {error}")
    names = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            wire = name if len(bits) == 1 else f"{name}[{net.get('offset', 0) + index}]"
            if "$" not in wire:
                names.setdefault(bit, []).append(wire)
    registers = {}
    for cell, data in top["cells"].items():
        pins = [pin for pin, way in data.get("port_directions", {}).items() if way == "output"]
        bits = [bit for pin in pins for bit in data["connections"][pin]]
        registers[cell] = {
            "pins": pins,
            "names": sorted(names.get(bits[0], [])) if len(bits) == 1 else [],
        }
    others = sorted(set(stops) - set(registers))
    if others:
        fail(f"the {label} write data's logic stops at cells that are not registers: {others[:5]}")
    return stops, registers


def pair_registers(work):
    gold_stops, gold = read_registers(work, "gold", "RTL")
    gate_stops, gate = read_registers(work, "gate", "netlist")

    owner = {}
    for cell, register in gold.items():
        for name in register["names"]:
            owner[name] = cell
    flops = {}
    for instance, register in gate.items():
        match = FLOP_NAME.match(instance)
        register["name"] = match.group(1) if match else instance
        flops.setdefault(owner.get(register["name"]), []).append(instance)

    # every register in either cone, paired by any name its RTL output wire goes by
    cut = set()
    for instance in gate_stops:
        cell = owner.get(gate[instance]["name"])
        if cell is None:
            fail(f"netlist register {instance} in the write data's cone has no RTL register "
                 f"named {gate[instance]['name']}")
        cut.add(cell)
    for cell in gold_stops:
        if cell not in flops:
            fail(f"RTL register {' = '.join(gold[cell]['names']) or cell} in the write data's cone "
                 f"has no netlist register")
        cut.add(cell)

    pairs = []
    lines = []
    for cell in sorted(cut, key=lambda c: gold[c]["names"]):
        instances = sorted(flops[cell])
        for instance in instances:
            if gate[instance]["pins"] not in (["Q"], ["QN"]):
                fail(f"netlist register {instance} has outputs {gate[instance]['pins']}, Q or QN expected")
        ports = [(instance, f"{instance}.{gate[instance]['pins'][0]}", gate[instance]["pins"] == ["QN"])
                 for instance in instances]
        pairs.append((gate[instances[0]]["name"], ports))
        cones = [side for side, inside in (("RTL", cell in gold_stops),
                                           ("netlist", bool(set(instances) & set(gate_stops)))) if inside]
        lines.append(f"cut {' = '.join(gold[cell]['names'])} in the {' and '.join(cones)} cone: "
                     + ", ".join(("~" if inverted else "") + port for _, port, inverted in ports))

    # registers that one side lacks, none of them in either cone
    for cell in sorted(set(gold) - set(flops), key=lambda c: gold[c]["names"]):
        lines.append(f"RTL only, outside both cones: {' = '.join(gold[cell]['names']) or cell}")
    for instance in sorted(flops.get(None, [])):
        lines.append(f"netlist only, outside both cones: {instance}")
    (work / "registers.txt").write_text("\n".join(lines) + "\n")
    return pairs


def run(command, log, cwd):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {TIMEOUT_S} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        fail(f"{command[0]} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    with open(Path(cwd) / "times.txt", "a") as handle:
        handle.write(f"{Path(log).stem} {time.monotonic() - start:.1f} s\n")


def aiger_inputs(path):
    return int(path.read_bytes().split(b"\n", 1)[0].split()[2])


def aiger_outputs(path):
    data = path.read_bytes()
    header = data[:data.index(b"\n")].split()
    if header[0] != b"aig":
        fail(f"{path} is not a binary AIGER file")
    latches, outputs = int(header[3]), int(header[4])
    if latches:
        fail(f"{path} has {latches} latches; the miter must be combinational")
    lines = data[data.index(b"\n") + 1:].split(b"\n", outputs)
    return [int(line.split()[0]) for line in lines[:outputs]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root whose RTL is read")
    parser.add_argument("--netlist", default="build/ack_bank/final.v")
    parser.add_argument("--work", default="build/rtl_compare")
    parser.add_argument("--replace", action="append", default=[],
                        help="NAME=FILE reads FILE in place of the RTL file of that name")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    netlist = Path(args.netlist).resolve()
    work = Path(args.work).resolve()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    replacements = {}
    for item in args.replace:
        name, _, path = item.partition("=")
        if not Path(path).is_file():
            fail(f"no replacement {path}")
        replacements[name] = Path(path).resolve()
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / "memories.v").write_text(MEMORIES)

    # registers that the write data's logic reads
    files = rtl_files(root, replacements)
    gold_cone = gold_design(files) + cone("gold", "t:$_*FF*")
    # Flops stay whole here, so that the cone stops at them under their instance names.
    gate_cone = gate_reading(netlist) + ["setattr -mod -set keep_hierarchy 1 =*/t:$_*FF* %m"] + gate_rest() \
        + cone("gate", "=*/t:$_*FF* %m %C")
    (work / "gold_cone.ys").write_text("\n".join(gold_cone) + "\n")
    (work / "gate_cone.ys").write_text("\n".join(gate_cone) + "\n")
    run(["yosys", "-q", "-s", "gold_cone.ys"], work / "gold_cone.log", work)
    run(["yosys", "-q", "-s", "gate_cone.ys"], work / "gate_cone.log", work)
    pairs = pair_registers(work)

    # designs with their cuts
    # An expose without a selection would take every wire or cell, so it is left out when no
    # register is cut.
    gold = gold_design(files)
    gate = gate_reading(netlist)
    if pairs:
        gold.append("expose -input " + " ".join(f"w:{port}" for port, _ in pairs))
        gate.append("expose -evert " + " ".join(f"c:{instance}" for _, ports in pairs for instance, _, _ in ports))
    gold += trim("gold")
    gate += gate_rest() + trim("gate")
    (work / "gold.ys").write_text("\n".join(gold) + "\n")
    (work / "gate.ys").write_text("\n".join(gate) + "\n")
    run(["yosys", "-q", "-s", "gold.ys"], work / "gold.log", work)
    run(["yosys", "-q", "-s", "gate.ys"], work / "gate.log", work)

    # ports of both cut designs
    checks = [
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        "tee -q -o gold_ports.txt select -list gold/i:* gold/o:*",
        "tee -q -o gate_ports.txt select -list gate/i:* gate/o:*",
    ]
    (work / "ports.ys").write_text("\n".join(checks) + "\n")
    run(["yosys", "-q", "-s", "ports.ys"], work / "ports.log", work)
    gold_ports = sorted((work / "gold_ports.txt").read_text().split())
    gate_ports = sorted((work / "gate_ports.txt").read_text().split())
    gold_names = [p.split("/", 1)[1] for p in gold_ports]
    gate_names = [p.split("/", 1)[1] for p in gate_ports]

    # pairs of ports, a QN output inverted back
    gate_of = {n: [(n, False)] for n in gold_names}
    for port, ports in pairs:
        if port not in gate_of:
            fail(f"the RTL design has no cut {port}")
        gate_of[port] = [(name, inverted) for _, name, inverted in ports]
    expected = {name for ports in gate_of.values() for name, _ in ports}
    missing = sorted(expected - set(gate_names))
    extra = sorted(set(gate_names) - expected)
    if missing or extra:
        fail(f"the cut designs differ in ports: RTL only {missing[:5]}, netlist only {extra[:5]}")
    if f"{MEMORY}.rd_out[0]" not in gold_names:
        fail(f"no cut {MEMORY}.rd_out")
    outputs = [n for n in gold_names if n.startswith(f"{MEMORY}.wd_in")]
    if len(outputs) != WIDTH:
        fail(f"{len(outputs)} write data bits brought out, {WIDTH} expected")
    inputs = [n for n in gold_names if n not in outputs]

    def escaped(name):
        return "\\" + name + " "

    lines = ["module bits ("]
    lines += [f"  input {escaped(n)}," for n in inputs]
    lines += [f"  output {escaped('diff_' + n)}," for n in outputs[:-1]]
    lines += [f"  output {escaped('diff_' + outputs[-1])}", ");"]
    for n in outputs:
        lines.append(f"  wire {escaped('gold_' + n)}, {escaped('gate_' + n)};")
    connections = [f".{escaped(n)}({escaped(n)})" for n in inputs]
    connections += [f".{escaped(n)}({escaped('gold_' + n)})" for n in outputs]
    lines.append("  gold gold_design (" + ", ".join(connections) + ");")
    connections = [f".{escaped(name)}({'~' if inverted else ''}{escaped(n)})"
                   for n in inputs for name, inverted in gate_of[n]]
    connections += [f".{escaped(n)}({escaped('gate_' + n)})" for n in outputs]
    lines.append("  gate gate_design (" + ", ".join(connections) + ");")
    for n in outputs:
        lines.append(f"  assign {escaped('diff_' + n)} = {escaped('gold_' + n)} ^ {escaped('gate_' + n)};")
    lines.append("endmodule")
    (work / "bits.v").write_text("\n".join(lines) + "\n")

    flat = [
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        "read_verilog bits.v",
        "hierarchy -top bits",
        "flatten",
        "opt_clean",
        "tee -o flops.txt select -count t:$*dff* t:$_*DFF* t:$*latch* t:$_DLATCH*",
        "select -assert-none t:$*dff* t:$_*DFF* t:$*latch* t:$_DLATCH*",
        # no macro, flop cell or unknown cell left, and no undriven wire read
        "select -assert-none t:* t:$* %d",
        "check -assert",
        "techmap",
        "opt -fast",
        "aigmap",
        "opt_clean",
        "write_aiger -map bits.map bits.aig",
    ]
    (work / "bits.ys").write_text("\n".join(flat) + "\n")
    run(["yosys", "-q", "-s", "bits.ys"], work / "bits.log", work)

    # proof
    abc = f"&r bits.aig; &st; &fraig -x -C {CONFLICTS}; &sat -a -z -C {CONFLICTS}; &w rest.aig"
    run(["yosys-abc", "-c", abc], work / "abc.log", work)
    rest = work / "rest.aig"
    if not rest.is_file():
        fail(f"ABC wrote no result, see {work / 'abc.log'}")

    names = {"input": {}, "output": {}}
    for line in (work / "bits.map").read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in names:
            names[fields[0]][int(fields[1])] = fields[3]
    for path in (work / "bits.aig", rest):
        if aiger_inputs(path) != len(inputs):
            fail(f"{path} has {aiger_inputs(path)} inputs, {len(inputs)} expected from the cut designs")
    before = aiger_outputs(work / "bits.aig")
    after = aiger_outputs(rest)
    if len(before) != WIDTH or len(after) != WIDTH:
        fail(f"the miter has {len(before)} outputs and its result {len(after)}, {WIDTH} expected")

    live = sum(1 for literal in before if literal > 1)
    if live != LIVE_BITS:
        fail(f"{live} write data bits carry logic before the proof, {LIVE_BITS} expected")

    open_bits = {}
    for index, literal in enumerate(after):
        if literal == 0:
            continue
        if index not in names["output"]:
            fail(f"output {index} of the miter has no name in bits.map")
        open_bits[names["output"][index].removeprefix("diff_")] = index
    order = sorted(open_bits, key=lambda name: int(re.search(r"\[(\d+)\]$", name).group(1)))
    if not order:
        print(f"PASS {netlist}: {WIDTH} of {WIDTH} write data bits of the received-range memory "
              f"proved equal to the RTL ({LIVE_BITS} carry logic, {len(pairs)} registers cut)")
        return 0

    # counterexample for the lowest open bit
    first = order[0]
    abc = f"&r rest.aig; &cone -a -O {open_bits[first]}; &put; sat -C {CONFLICTS}; write_cex -n first.cex"
    run(["yosys-abc", "-c", abc], work / "cex.log", work)
    verdicts = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", (work / "cex.log").read_text(), re.M)
    if verdicts == ["SATISFIABLE"] and (work / "first.cex").is_file():
        values = re.findall(r"^pi(\d+)=([01])$", (work / "first.cex").read_text(), re.M)
        if len(values) != len(inputs):
            fail(f"the counterexample for {first} sets {len(values)} of {len(inputs)} inputs")
        (work / "counterexample.txt").write_text(
            "".join(f"{names['input'][int(index)]} {value}\n" for index, value in values))
        first_note = f"{first} differs, inputs in {work / 'counterexample.txt'}"
    else:
        first_note = f"{first} has no counterexample within {CONFLICTS} conflicts ({verdicts})"
    shown = ", ".join(order[:8]) + (f" and {len(order) - 8} more" if len(order) > 8 else "")
    print(f"MISS {netlist}: {len(order)} of {WIDTH} write data bits of the received-range memory "
          f"differ from the RTL or are undecided: {shown}; {first_note}")
    (work / "open.txt").write_text("\n".join(order) + "\n")
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
    sys.exit(status)
