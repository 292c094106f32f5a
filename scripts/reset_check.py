#!/usr/bin/env python3
# usage: scripts/reset_check.py WORK_DIR [--force-x | --drop-reset]
#
# The exit status is 1 on an unknown control output and also when the
# simulation cannot be built or does not finish.

import glob
import os
import re
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(PROJECT, "scripts", "reset_check_tb.sv")
TIMEOUT = 300


def fail(message):
    print(f"FAIL reset_check: {message}")
    sys.exit(1)


def pack_array_ports(text):
    """Icarus takes no unpacked array as a function port, so such a port is packed and every call passes a concatenation."""
    packed = {}

    def header(match):
        ports = match[2].split(",")
        for position, port in enumerate(ports):
            found = re.fullmatch(r"(\s*input\s+logic\s+)(\[[^]]+\])\s+(\w+)\s*\[(\d+)\](\s*)", port)
            if found:
                size = int(found[4])
                packed.setdefault(match[1], {})[position] = size
                ports[position] = f"{found[1]}[{size - 1}:0]{found[2]} {found[3]}{found[5]}"
        return match[0].replace(match[2], ",".join(ports))

    text = re.sub(r"function\s+automatic\s+[^(]*?(\w+)\s*\((.*?)\);", header, text, flags=re.S)
    for function, sizes in packed.items():
        def call(found):
            statement = text[text.rfind(";", 0, found.start()) + 1:found.start()]
            if re.search(r"\bfunction\b", statement):
                return found[0]
            arguments = [argument.strip() for argument in found[1].split(",")]
            for position, size in sizes.items():
                array = arguments[position]
                arguments[position] = "{" + ", ".join(f"{array}[{index}]" for index in reversed(range(size))) + "}"
            return f"{function}({', '.join(arguments)})"

        text = re.sub(rf"\b{function}\s*\(([^()]*)\)", call, text)
    return text


def main():
    arguments = sys.argv[1:]
    inject = None
    for flag in ("--force-x", "--drop-reset"):
        if flag in arguments:
            inject = flag
            arguments.remove(flag)
    if len(arguments) != 1:
        fail("usage: reset_check.py WORK_DIR [--force-x | --drop-reset]")
    work = os.path.abspath(arguments[0])
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    sources = sorted(glob.glob(os.path.join(PROJECT, "rtl", "*.sv")))
    macros = sorted(glob.glob(os.path.join(PROJECT, "tb", "macros", "*.sv")))
    if not sources or len(macros) != 3 or not os.path.exists(TESTBENCH):
        fail("the RTL, the macro models or the testbench are missing")

    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for source in sources:
        with open(source) as handle:
            text = handle.read()
        text = pack_array_ports(text)

        # self-test: the output valid of the vector stage loses its reset
        if inject == "--drop-reset" and os.path.basename(source) == "scp_vector_out.sv":
            text, count = re.subn(r"^\s*vec_valid\s*<=\s*1'b0;\n", "", text, count=1, flags=re.M)
            if count != 1:
                fail("no reset of vec_valid found to drop")
        with open(os.path.join(copy, os.path.basename(source)), "w") as handle:
            handle.write(text)

    defines = ["-DINJECT_X"] if inject == "--force-x" else []
    try:
        build = subprocess.run(["iverilog", "-g2012", *defines, "-o", "reset_check.vvp", "-s", "reset_check_tb",
                                TESTBENCH, *sorted(glob.glob(os.path.join(copy, "*.sv"))), *macros],
                               cwd=work, timeout=TIMEOUT, capture_output=True, text=True)
        with open(os.path.join(work, "compile.log"), "w") as handle:
            handle.write(build.stdout + build.stderr)
        if build.returncode:
            fail(f"iverilog failed, see {work}/compile.log")
        run = subprocess.run(["vvp", "-n", "reset_check.vvp"], cwd=work, timeout=TIMEOUT,
                             capture_output=True, text=True)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {TIMEOUT} s")
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)

    done = re.search(r"^RESET DONE core samples (\d+) bus samples (\d+) unknown (\d+)", run.stdout, re.M)
    if not done:
        fail(f"the simulation did not finish, see {work}/simulation.log")
    core_samples, bus_samples, unknown = (int(value) for value in done.groups())
    if not core_samples or not bus_samples:
        fail("no output was sampled")
    identification = re.search(r"^ID READ (\S+) response (\S+)", run.stdout, re.M)
    if not identification:
        fail("the identification read did not complete")
    figure = (f"{unknown} unknown of {core_samples} core_clk and {bus_samples} hclk samples, "
              f"ID read 0x{identification[1]} response {identification[2]}")
    if unknown:
        first = re.search(r"^XCHECK (.*)$", run.stdout, re.M)
        print(f"FAIL reset_check: {figure}, first {first[1]}")
        sys.exit(1)
    print(f"PASS reset_check: {figure}")


main()
