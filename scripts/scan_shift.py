#!/usr/bin/env python3
# usage: scripts/scan_shift.py NETLIST CHAINS_JSON WORK_DIR [--break-chain N]
#
# The exit status is 1 on a mismatch at any scan_out and also when the
# netlist, the chain record or a tool is missing. Spare scan flops (spare_*)
# belong to no chain and are counted apart.

import json
import os
import re
import shutil
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
COMBINATIONAL = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)
FLAVORS = ("R", "L", "SL")
PHYSICAL = ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = [os.path.join(PROJECT, "tb", "macros", name)
                for name in ("fakeram_256x64.sv", "fakeram7_128x64.sv", "fakeregfile_64x64.sv")]
PATTERN = 96
TIMEOUT = 600
SPARE = "spare_"


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


# flops and clock gates get models with a clock-to-output delay, because the
# kit's models switch in zero time without SDF, and a flop would then race a
# flop that sits more buffers down the zero-delay clock tree
SEQUENTIAL = """\
module SDFH{drive}_ASAP7_75t_{flavor} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #10 ~(SE ? SI : D);
endmodule
"""
PLAIN_FLOP = """\
module DFFHQN{drive}_ASAP7_75t_{flavor} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #10 ~D;
endmodule
"""
RESET_FLOP = """\
module DFFASRHQN{drive}_ASAP7_75t_{flavor} (output reg QN, input D, input CLK, input RESETN, input SETN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= #10 1'b1;
    else if (!SETN) QN <= #10 1'b0;
    else QN <= #10 ~D;
endmodule
"""
CLOCK_GATE = """\
module ICG{drive}_ASAP7_75t_{flavor} (output GCLK, input ENA, input SE, input CLK);
  reg enabled;
  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def cell_library(path, used):
    sources = []
    for name in COMBINATIONAL:
        with open(os.path.join(CELL_MODELS, name)) as handle:
            sources.append(handle.read())
    # the user primitives of the sequential cells are repeated in every file
    kit = re.sub(r"^primitive\b.*?^endprimitive\b", "", "\n".join(sources), flags=re.S | re.M)
    modules = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", kit, re.M))

    text = ["`timescale 1ps/1ps"]
    for flavor in FLAVORS:
        text.append(kit.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
    defined = {f"{base}_ASAP7_75t_{flavor}" for base in modules for flavor in FLAVORS}
    for cell in sorted(used - defined):
        found = re.fullmatch(r"(SDFH|DFFHQN|DFFASRHQN|ICG)(x\w+)_ASAP7_75t_(R|L|SL)", cell)
        base = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", cell)
        if found:
            template = {"SDFH": SEQUENTIAL, "DFFHQN": PLAIN_FLOP, "DFFASRHQN": RESET_FLOP,
                        "ICG": CLOCK_GATE}[found[1]]
            text.append("`timescale 1ps/1ps\n" + template.format(drive=found[2], flavor=found[3]))
        elif base and base[1] in PHYSICAL:
            text.append(f"module {cell};\nendmodule")
        elif not cell.startswith("fake"):
            fail(f"no simulation model for {cell}")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def instances(netlist):
    """Cell type, instance name and pin connections of every instance."""
    found = {}
    body = re.search(r"\bmodule\s+scp\b(.*?)\bendmodule\b", netlist, re.S)
    if not body:
        fail("the netlist holds no module scp")
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body[1]):
        if match[1] in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", match[3]))
        offset = body.start(1)
        found[match[2].lstrip("\\").strip()] = (match[1], pins, offset + match.start(3), offset + match.end(3))
    return found


def chain_order(netlist, cells, record):
    """Compare the recorded order of every chain with the netlist's SI connections."""
    drivers = {}
    for name, (cell, pins, _, _) in cells.items():
        for pin in ("QN", "Y"):
            if pin in pins and pins[pin].strip():
                drivers.setdefault(pins[pin].strip(), []).append((name, cell))
    aliases = dict((target.strip(), source.strip()) for target, source in
                   re.findall(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", netlist, re.M))

    # back from a net through buffers and inverters to a scan flop or a port
    def source(net):
        for _ in range(len(cells)):
            if len(drivers.get(net, [])) + (net in aliases) > 1:
                return f"{net} with several drivers"
            net = aliases.get(net, net)
            if net not in drivers:
                return net
            name, cell = drivers[net][0]
            if cell.startswith("SDFH"):
                return name
            if not re.match(r"(BUF|HB|INV|CKINV)", cell):
                return f"{name} ({cell})"
            net = cells[name][1].get("A", "").strip()
        return net

    for entry in record:
        flops = entry["flops"]
        expected = [entry["scan_in"]] + flops
        for position, name in enumerate(flops + [entry["scan_out"]]):
            if position < len(flops):
                found = source(cells[name][1].get("SI", "").strip())
            else:
                found = source(name)
            if found != expected[position]:
                fail(f"chain {entry['chain']} feeds {name} from {found}, the record from {expected[position]}")


def break_chain(netlist, cells, flops):
    """Bypass one flop in the middle of the chain: its successor takes the bypassed flop's scan input."""
    middle = len(flops) // 2
    bypassed = cells[flops[middle]][1]["SI"]
    name = flops[middle + 1]
    _, pins, start, end = cells[name]
    connections = netlist[start:end]
    changed = re.sub(r"\.SI\s*\(\s*(?:\\\S+\s|[^)]*?)\s*\)", lambda _: f".SI({bypassed})", connections, count=1)
    print(f"scan_shift: chain broken at {name}, SI now {bypassed.strip()}")
    return netlist[:start] + changed + netlist[end:]


def lfsr(seed, count):
    state = seed or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(state & 1)
    return bits


TESTBENCH = """\
`timescale 1ps/1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  localparam int PERIOD = 10000;
  reg clock = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  reg [15:0] stimulus [0:CYCLES-1];
  reg [15:0] expected [0:CYCLES-1];
  integer checked [0:15];
  integer wrong [0:15];
  integer cycle, chain;

  scp dut (
{ports}
  );

  always #(PERIOD / 2) clock = ~clock;

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
    for (chain = 0; chain < 16; chain = chain + 1) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clock);
      scan_in = stimulus[cycle];
      @(posedge clock);
      #(PERIOD / 4);
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected[cycle][chain])
            wrong[chain] = wrong[chain] + 1;
        end
      end
    end
    for (chain = 0; chain < 16; chain = chain + 1)
      $display("CHAIN %0d checked %0d wrong %0d", chain, checked[chain], wrong[chain]);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def port_list(netlist):
    body = re.search(r"\bmodule\s+scp\b(.*?)\bendmodule\b", netlist, re.S)[1]
    directions = dict((name, direction) for direction, name in
                      re.findall(r"^\s*(input|output)\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M))
    if "scan_out" not in directions or "scan_in" not in directions:
        fail("the netlist has no scan ports")
    ports = []
    for name, direction in directions.items():
        if name in ("core_clk", "hclk"):
            ports.append(f"    .{name}(clock)")
        elif name == "scan_en":
            ports.append(f"    .{name}(1'b1)")
        elif name == "scan_in":
            ports.append(f"    .{name}(scan_in)")
        elif name == "scan_out":
            ports.append(f"    .{name}(scan_out)")
        elif name in ("core_rst_n", "hresetn"):
            ports.append(f"    .{name}(1'b1)")
        elif direction == "input":
            ports.append(f"    .{name}('0)")
        else:
            ports.append(f"    .{name}()")
    return ports


def main():
    arguments = sys.argv[1:]
    broken = None
    if "--break-chain" in arguments:
        index = arguments.index("--break-chain")
        broken = int(arguments[index + 1])
        del arguments[index:index + 2]
    if len(arguments) != 3:
        fail("usage: scan_shift.py NETLIST CHAINS_JSON WORK_DIR [--break-chain N]")
    netlist_path, record_path, work = arguments
    for path in (netlist_path, record_path, *MACRO_MODELS):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    os.makedirs(work, exist_ok=True)

    with open(record_path) as handle:
        record = json.load(handle)
    if len(record) != 16 or sorted(entry["chain"] for entry in record) != list(range(16)):
        fail(f"{record_path} does not hold chains 0 to 15")
    record.sort(key=lambda entry: entry["chain"])
    with open(netlist_path) as handle:
        netlist = handle.read()

    # chains in the netlist against the record
    cells = instances(netlist)
    scan_cells = {name for name, (cell, _, _, _) in cells.items() if cell.startswith("SDFH") and not name.startswith(SPARE)}
    spare_flops = sum(1 for name, (cell, _, _, _) in cells.items() if cell.startswith("SDFH") and name.startswith(SPARE))
    # the database escapes brackets in names, the netlist escapes whole names
    for entry in record:
        entry["flops"] = [name.replace("\\", "") for name in entry["flops"]]
    recorded = [name for entry in record for name in entry["flops"]]
    if set(recorded) != scan_cells or len(recorded) != len(scan_cells):
        fail(f"the record names {len(recorded)} flops, the netlist holds {len(scan_cells)} scan flops")
    for entry in record:
        if entry["length"] != len(entry["flops"]):
            fail(f"chain {entry['chain']} records length {entry['length']} for {len(entry['flops'])} flops")

    chain_order(netlist, cells, record)

    if broken is not None:
        netlist = break_chain(netlist, cells, record[broken]["flops"])
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(netlist)
    cell_library(os.path.join(work, "cells.v"), {cell for cell, _, _, _ in cells.values()})

    # stimulus and expected scan_out, one line a cycle, bit 15 first
    lengths = [entry["length"] for entry in record]
    cycles = max(lengths) + PATTERN
    stimulus = [lfsr(0x1d0f + 977 * chain, cycles) for chain in range(16)]
    expected = []
    for cycle in range(cycles):
        word = []
        for chain in range(16):
            source = cycle - lengths[chain] + 1
            if source < 0:
                word.append("x")
            else:
                word.append(str(stimulus[chain][source] ^ (lengths[chain] & 1)))
        expected.append("".join(reversed(word)))
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stimulus[chain][cycle]) for chain in reversed(range(16))) + "\n")
    with open(os.path.join(work, "expected.mem"), "w") as handle:
        handle.write("\n".join(expected) + "\n")
    with open(os.path.join(work, "scan_shift_tb.v"), "w") as handle:
        handle.write(TESTBENCH.format(cycles=cycles, ports=",\n".join(port_list(netlist))))

    # compile and run
    try:
        subprocess.run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb",
                        "scan_shift_tb.v", "cells.v", "netlist.v", *MACRO_MODELS],
                       cwd=work, check=True, timeout=TIMEOUT, stdout=open(os.path.join(work, "compile.log"), "w"),
                       stderr=subprocess.STDOUT)
        run = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, timeout=TIMEOUT,
                             capture_output=True, text=True)
    except subprocess.CalledProcessError:
        fail(f"iverilog failed, see {work}/compile.log")
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIMEOUT} s")
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if "SHIFT DONE" not in run.stdout:
        fail(f"the simulation stopped early, see {work}/simulation.log")

    results = {int(chain): (int(checked), int(wrong))
               for chain, checked, wrong in re.findall(r"^CHAIN (\d+) checked (\d+) wrong (\d+)", run.stdout, re.M)}
    if sorted(results) != list(range(16)):
        fail(f"the simulation reported {len(results)} of 16 chains")
    counts = [cycles - length + 1 for length in lengths]
    bad = [chain for chain, (checked, wrong) in results.items() if wrong or checked != counts[chain]]
    summary = (f"{len(recorded)} flops in 16 chains of {min(lengths)} to {max(lengths)}, "
               f"{min(counts)} to {max(counts)} bits checked a chain, spare scan flops counted apart: {spare_flops}")
    if bad:
        details = ", ".join(f"chain {chain} {results[chain][1]} of {results[chain][0]} wrong" for chain in bad)
        print(f"FAIL scan_shift: {summary}, {details}")
        sys.exit(1)
    print(f"PASS scan_shift: {summary}, no mismatch")


main()
