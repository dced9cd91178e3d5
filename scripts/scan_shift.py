#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist (exit 1 on a miss, 2 when it can't run)."""

import argparse
import fnmatch
import sys
from pathlib import Path

from simulation import CannotRun, cell_models, declare, flat_count, module_ports, read_text, simulate, split_modules, width

TESTBENCH = """`timescale 1ns/1ps
module scan_shift_tb;
{declarations}

  {top} dut (
{connections}
  );

  reg [31:0] pattern [0:{last_chain}];
  integer known [0:{last_chain}];
  integer cycle, chain, trace, settled;

  initial begin
{clocks_low}
{constants}
    {scan_in} = 0;
    for (chain = 0; chain <= {last_chain}; chain = chain + 1) begin
      pattern[chain] = 32'h1ACE0001 ^ (chain * 32'h9E3779B9);
      known[chain] = 0;
    end
    trace = $fopen("scan_trace.txt", "w");
    settled = 0;
    for (cycle = 0; cycle < {limit} && !settled; cycle = cycle + 1) begin
      #{quarter};
      settled = 1;
      for (chain = 0; chain <= {last_chain}; chain = chain + 1) begin
        if ({scan_out}[chain] === 1'b0 || {scan_out}[chain] === 1'b1)
          known[chain] = known[chain] + 1;
        else
          known[chain] = 0;
        if (known[chain] < {tail})
          settled = 0;
        {scan_in}[chain] = pattern[chain][0];
        pattern[chain] = {{1'b0, pattern[chain][31:1]}} ^ (pattern[chain][0] ? 32'h80200003 : 32'h0);
      end
      #0 $fdisplay(trace, "%0d %b %b", cycle, {scan_in}, {scan_out});
      #{quarter};
{clocks_high}
      #{half};
{clocks_low}
    end
    $fdisplay(trace, "END %0d", cycle);
    $fclose(trace);
    $finish;
  end
endmodule
"""


def testbench(top, ports, clocks, constants, scan_in, scan_out, chains, limit, tail, period):
    names = {port[3] for port in ports}
    for name in [*clocks, *constants, scan_in, scan_out]:
        if name not in names:
            raise CannotRun(f"{top} has no port {name}")
    declarations = [declare(port, "reg" if port[0] == "input" else "wire") + ";" for port in ports]
    connections = ",\n".join(f"    .{port[3]}({port[3]})" for port in ports)
    fixed = [f"    {name} = {constants.get(name, 0)};" for direction, _, _, name in ports
             if direction == "input" and name not in clocks and name != scan_in]
    return TESTBENCH.format(
        declarations="\n".join(declarations), top=top, connections=connections, last_chain=chains - 1,
        clocks_low="\n".join(f"    {name} = 0;" for name in clocks),
        clocks_high="\n".join(f"      {name} = 1;" for name in clocks),
        constants="\n".join(fixed), scan_in=scan_in, scan_out=scan_out, limit=limit, tail=tail,
        quarter=period / 4, half=period / 2)


def read_trace(path, chains):
    text = read_text(path).splitlines()
    if not text or not text[-1].startswith("END "):
        raise CannotRun(f"{path} has no END line, so the simulation stopped early")
    rows = []
    for number, line in enumerate(text[:-1]):
        fields = line.split()
        if len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != chains or len(fields[2]) != chains:
            raise CannotRun(f"{path}:{number + 1}: can't read '{line}'")
        rows.append((fields[1][::-1], fields[2][::-1]))
    return rows


def judge_chain(rows, chain, tail):
    """Length, inversion and the first mismatch of one chain, from the cycle where its output first becomes known."""
    inputs = [row[0][chain] for row in rows]
    outputs = [row[1][chain] for row in rows]
    length = next((cycle for cycle, value in enumerate(outputs) if value in "01"), None)
    if length is None:
        return None, None, "scan_out never becomes known"
    inverted = length % 2 == 1
    compared = 0
    for cycle in range(length, len(rows)):
        expected = inputs[cycle - length]
        if expected not in "01":
            return length, inverted, f"scan_in was {expected} at cycle {cycle - length}"
        if inverted:
            expected = "1" if expected == "0" else "0"
        if outputs[cycle] != expected:
            return length, inverted, f"cycle {cycle} shows {outputs[cycle]}, the bit of cycle {cycle - length} wants {expected}"
        compared += 1
    if compared < tail:
        return length, inverted, f"only {compared} bits compared, {tail} wanted"
    return length, inverted, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists of the level and of its hardened blocks")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--chains", type=int, required=True, help="number of chains that the specification gives")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held at a value other than 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-cells", default="SDF*", help="pattern of the scan flops' masters")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--tail", type=int, default=64, help="bits compared at each scan_out after its chain is full")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and logs")
    arguments = parser.parse_args()

    label = f"scan {arguments.top}"
    passed = failed = 0
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        texts = [read_text(path) for path in arguments.netlist]
        modules = {}
        for text in texts:
            modules.update(split_modules(text))
        if arguments.top not in modules:
            raise CannotRun(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
        ports = module_ports(texts[[arguments.top in split_modules(text) for text in texts].index(True)], arguments.top)
        scan_ports = {port[3]: width(port) for port in ports}
        if scan_ports.get(arguments.scan_in) != arguments.chains or scan_ports.get(arguments.scan_out) != arguments.chains:
            raise CannotRun(f"{arguments.top} has {scan_ports.get(arguments.scan_in, 0)} scan inputs and "
                            f"{scan_ports.get(arguments.scan_out, 0)} scan outputs, {arguments.chains} wanted")
        flops = flat_count(modules, arguments.top, lambda master: fnmatch.fnmatchcase(master, arguments.scan_cells))
        if flops == 0:
            raise CannotRun(f"no {arguments.scan_cells} cells in {arguments.top}")
        constants = dict(entry.split("=", 1) for entry in arguments.set)

        bench = work / "scan_shift_tb.v"
        bench.write_text(testbench(arguments.top, ports, arguments.clocks, constants, arguments.scan_in,
                                   arguments.scan_out, arguments.chains, flops + arguments.tail + 1,
                                   arguments.tail, arguments.period))
        cells = cell_models(arguments.kit_models, "\n".join(texts), work / "cells")
        (work / "scan_trace.txt").unlink(missing_ok=True)
        simulate(arguments.simulate, "scan_shift_tb", [*cells, *arguments.models, *arguments.netlist, bench],
                 work, arguments.timeout, "scan_shift")
        rows = read_trace(work / "scan_trace.txt", arguments.chains)
    except CannotRun as error:
        print(f"ERROR {label}: {error}")
        print(f"{label}: {passed} passed, {failed + 1} failed")
        return 2

    total = 0
    for chain in range(arguments.chains):
        length, inverted, fault = judge_chain(rows, chain, arguments.tail)
        name = f"{arguments.scan_in}[{chain}] to {arguments.scan_out}[{chain}]"
        if fault:
            print(f"FAIL {label} chain {chain} ({name}): {fault}" + (f", after {length} flops" if length else ""))
            failed += 1
            continue
        total += length
        print(f"PASS {label} chain {chain} ({name}): {length} flops, "
              f"{'inverting' if inverted else 'not inverting'}, {len(rows) - length} bits shifted through")
        print(f"FIGURE scan_chain_length_{arguments.top}_{chain} {length}")
        passed += 1

    ok = total == flops and not failed
    print(f"{'PASS' if ok else 'FAIL'} {label} flops: the chains that shift hold {total} flops, "
          f"the netlist has {flops} scan flops")
    passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
    print(f"{label}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
