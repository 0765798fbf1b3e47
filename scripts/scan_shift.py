#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import subprocess
import sys

PREFIX = [0, 0, 1, 1, 0, 1, 0, 1]
SHIFT_PERIOD_NS = 10
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Failure(Exception):
    pass


def identifier(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.instances = {}
        self.ports = {}
        self.defined = set()

    def read(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\((.*?)^\s*endmodule", text, re.S | re.M)
        if not modules:
            raise Failure(f"{path}: no module")
        for name, body in modules:
            self.defined.add(name)
            instances = self.instances.setdefault(name, {})
            ports = self.ports.setdefault(name, [])
            for statement in body.split(";"):
                statement = statement.strip()
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                if declaration:
                    direction, high, low, port = declaration.groups()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 1
                    ports.append((direction, identifier(port), width))
                    continue
                instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
                if instance and instance.group(1) not in {"wire", "assign", "reg", "module"}:
                    instances[identifier(instance.group(2))] = instance.group(1)

    def masters(self):
        return {master for instances in self.instances.values() for master in instances.values()}


def read_chains(path):
    chains = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip():
                    continue
                match = re.fullmatch(r"(\d+)\t(\S.*)", line.rstrip("\n"))
                if not match:
                    raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
                chains.setdefault(int(match.group(1)), []).append(match.group(2).replace("\\", ""))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if not chains:
        raise Failure(f"{path}: no chain")
    return chains


# flops of each chain, with a block instance counted at the length of its
# own chain of the same number
def measure(netlist, top, chains, blocks):
    measured = {}
    instances = netlist.instances.get(top)
    if instances is None:
        raise Failure(f"no module {top} in the netlists")
    for chain, elements in sorted(chains.items()):
        flops = 0
        passed = []
        for element in elements:
            master = instances.get(element)
            if master is None:
                raise Failure(f"chain {chain}: {element} is not an instance of {top}")
            if master in blocks:
                if chain not in blocks[master]:
                    raise Failure(f"chain {chain}: {master} has no chain {chain}")
                flops += blocks[master][chain][0]
                passed.append(element)
            elif SCAN_FLOP.match(master):
                flops += 1
            else:
                raise Failure(f"chain {chain}: {element} is a {master}, neither a scan flop nor a block")
        measured[chain] = (flops, passed)
    return measured


def cell_models(masters, liberty, models_dir, work):
    libraries = [path for pattern in liberty for path in sorted(glob.glob(pattern))]
    if not libraries:
        raise Failure(f"no Liberty file matches {' '.join(liberty)}")
    path = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {path}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode:
        raise Failure(f"cell models from Liberty failed: {result.stderr.strip()[-500:]}")
    with open(path) as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    files = [path]
    for master in sorted(masters - modelled):
        model = os.path.join(models_dir, master + ".sv")
        if not os.path.exists(model):
            raise Failure(f"no model for {master}: neither in Liberty nor in {models_dir}")
        files.append(model)
    return files


TESTBENCH = """module scan_shift_tb;

{clocks}
  logic [{high}:0] scan_in = '0;
  logic [{high}:0] scan_out;
  logic [{high}:0] pattern [{cycles}];
  int length [{chains}] = '{{{lengths}}};
  logic parity [{chains}] = '{{{parities}}};
  int checked [{chains}];
  int wrong [{chains}];

{toggles}

  {top} dut (
{connections}
  );

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (int chain = 0; chain < {chains}; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge {first_clock});
      for (int chain = 0; chain < {chains}; chain++) begin
        int source;
        source = cycle - length[chain];
        if (cycle > 0 && source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[source][chain] ^ parity[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 5) begin
              $display("chain %0d: cycle %0d gave %b for bit %0d, expected %b", chain, cycle, scan_out[chain],
                       source, pattern[source][chain] ^ parity[chain]);
            end
          end
        end
      end
      scan_in = pattern[cycle];
    end
    for (int chain = 0; chain < {chains}; chain++) begin
      $display("scan chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               wrong[chain]);
    end
    $finish;
  end

endmodule
"""


def testbench(path, top, ports, lengths, cycles, pattern_file, clocks):
    connections = []
    for direction, port, width in ports:
        if port in clocks or port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif port == "scan_en":
            connections.append(f"    .{port}(1'b1)")
        elif direction == "input":
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")

    # every scan flop inverts, since SDFH has QN alone
    text = TESTBENCH.format(
        clocks="\n".join(f"  logic {clock} = 1'b0;" for clock in clocks),
        toggles="\n".join(f"  always #{SHIFT_PERIOD_NS // 2} {clock} = ~{clock};" for clock in clocks),
        high=len(lengths) - 1, chains=len(lengths), cycles=cycles, top=top, first_clock=clocks[0],
        lengths=", ".join(str(length) for length in lengths),
        parities=", ".join(str(length % 2) for length in lengths),
        connections=",\n".join(connections), pattern_file=pattern_file)
    with open(path, "w") as handle:
        handle.write(text)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"cannot run {command[0]}: {error}")
    if result.returncode:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a final netlist.")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True, help="final netlist; blocks' netlists too")
    parser.add_argument("--chains", required=True, help="chain listing of the module under test")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="hardened block and its own chain listing")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob) for the cell models")
    parser.add_argument("--models", default="tb/models", help="folder of the SRAM and clock gate models, which "
                        "Liberty does not give")
    parser.add_argument("--clocks", default="clk_core,clk_ring")
    parser.add_argument("--work", required=True, help="build folder of the simulation")
    parser.add_argument("--simulate", help="command of another simulator, with {files} for a file list and {top} "
                        "for the testbench; the default builds the testbench with Verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for the run")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.work, exist_ok=True)
        netlist = Netlist()
        for path in arguments.netlist:
            netlist.read(path)
        blocks = {}
        for entry in arguments.block:
            module, _, path = entry.partition("=")
            if module not in netlist.defined:
                raise Failure(f"no module {module} in the netlists")
            blocks[module] = measure(netlist, module, read_chains(path), {})
            for chain, (flops, _) in sorted(blocks[module].items()):
                print(f"{module} chain {chain}: {flops} flops")
        chains = measure(netlist, arguments.top, read_chains(arguments.chains), blocks)
        numbers = sorted(chains)
        if numbers != list(range(len(numbers))):
            raise Failure(f"chains are numbered {numbers}, not from 0 on")
        ports = netlist.ports.get(arguments.top, [])
        widths = {port: width for _, port, width in ports}
        if widths.get("scan_in") != len(numbers) or widths.get("scan_out") != len(numbers):
            raise Failure(f"{arguments.top} has scan_in and scan_out of {widths.get('scan_in')} and "
                          f"{widths.get('scan_out')} bits for {len(numbers)} chains")
        if "scan_en" not in widths:
            raise Failure(f"{arguments.top} has no scan_en")
        clocks = arguments.clocks.split(",")
        for clock in clocks:
            if clock not in widths:
                raise Failure(f"{arguments.top} has no clock port {clock}")
        for chain in numbers:
            flops, passed = chains[chain]
            through = f", through {len(passed)} blocks" if passed else ""
            print(f"{arguments.top} chain {chain}: {flops} flops{through}")

        lengths = [chains[chain][0] for chain in numbers]
        bits = max(lengths) + len(PREFIX) + 64
        cycles = max(lengths) + bits
        generator = random.Random(arguments.seed)
        patterns = [PREFIX + [generator.randint(0, 1) for _ in range(cycles - len(PREFIX))] for _ in numbers]
        pattern_file = os.path.join(os.path.abspath(arguments.work), "pattern.mem")
        with open(pattern_file, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(numbers)) + "\n")

        work = os.path.abspath(arguments.work)
        files = [os.path.abspath(path) for path in arguments.netlist]
        files += cell_models(netlist.masters() - netlist.defined, arguments.liberty, arguments.models, work)
        bench = os.path.join(work, "scan_shift_tb.sv")
        testbench(bench, arguments.top, ports, lengths, cycles, pattern_file, clocks)
        log = os.path.join(work, "run.log")
        if arguments.simulate:
            listing = os.path.join(work, "files.f")
            with open(listing, "w") as handle:
                handle.write("\n".join(files + [bench]) + "\n")
            run(shlex.split(arguments.simulate.format(files=listing, top="scan_shift_tb")), log, arguments.timeout)
        else:
            build = os.path.join(work, "obj")
            run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique",
                 "-Mdir", build, "-o", "scan_shift", *files, bench],
                os.path.join(work, "build.log"), arguments.timeout)
            run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                log, arguments.timeout)
        with open(log) as handle:
            output = handle.read()
    except Failure as error:
        print(f"FAIL: {error}")
        return 1

    for line in output.splitlines():
        if line.startswith("chain "):
            print(line)
    results = re.findall(r"^scan chain (\d+): length (\d+), (\d+) bits checked, (\d+) wrong$", output, re.M)
    failed = 0
    for chain, length, checked, wrong in results:
        print(f"scan chain {chain}: {length} flops, {checked} bits checked, {wrong} wrong")
        if int(wrong) or int(checked) < bits:
            failed += 1
    if len(results) != len(numbers):
        print(f"FAIL: the simulation reported {len(results)} of {len(numbers)} chains, see {log}")
        return 1
    if failed:
        print(f"FAIL: {failed} of {len(numbers)} {arguments.top} chains do not shift")
        return 1
    print(f"scan shift passed: {len(numbers)} {arguments.top} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
