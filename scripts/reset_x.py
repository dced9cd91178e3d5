#!/usr/bin/env python3
"""Four-state reset simulation: no control output may be unknown after reset (exit 1 on a miss, 2 when it can't run)."""

import argparse
import fnmatch
import sys
from pathlib import Path

from simulation import CannotRun, cell_models, declare, module_ports, read_text, simulate, split_modules

TESTBENCH = """`timescale 1ps/1ps
module reset_x_tb;
{declarations}
  integer trace;
  reg sampling = 0;

  {top} dut (
{connections}
  );

{clocks}

  always @(negedge {sample_clock})
    if (sampling)
      $fdisplay(trace, "%0d {phase_format} {value_format}", $time, {resets}, {judged});

  initial begin
{constants}
{reset_assert}
    trace = $fopen("reset_trace.txt", "w");
    sampling = 1;
    #{reset_time};
{reset_release}
    #{run_time};
{final}
    $fdisplay(trace, "END");
    $fclose(trace);
    $finish;
  end
endmodule
"""

CLOCK = """  initial begin
    {name} = 0;
    #{offset};
    forever begin
      {name} = 1;
      #{high};
      {name} = 0;
      #{low};
    end
  end"""


def testbench(top, ports, clocks, resets, constants, judged, reset_time, run_time):
    names = {port[3]: port for port in ports}
    for name in [*clocks, *resets, *constants]:
        if name not in names or names[name][0] != "input":
            raise CannotRun(f"{top} has no input {name}")
    outputs = [port for port in ports if port[0] == "output"]
    clock_blocks = []
    for name, (period, offset) in clocks.items():
        high = period // 2
        clock_blocks.append(CLOCK.format(name=name, offset=offset, high=high, low=period - high))
    fixed = [f"    {port[3]} = {constants.get(port[3], 0)};" for port in ports
             if port[0] == "input" and port[3] not in clocks and port[3] not in resets]
    return TESTBENCH.format(
        declarations="\n".join(declare(port, "reg" if port[0] == "input" else "wire") + ";" for port in ports),
        top=top, connections=",\n".join(f"    .{port[3]}({port[3]})" for port in ports),
        clocks="\n\n".join(clock_blocks), sample_clock=next(iter(clocks)),
        phase_format="%b" * len(resets), resets=", ".join(resets),
        value_format=" ".join("%b" for _ in judged), judged=", ".join(judged),
        constants="\n".join(fixed),
        reset_assert="\n".join(f"    {name} = 0;" for name in resets),
        reset_release="\n".join(f"    {name} = 1;" for name in resets),
        reset_time=reset_time, run_time=run_time,
        final="\n".join(f'    $fdisplay(trace, "FINAL {port[3]} %b", {port[3]});' for port in outputs))


def read_trace(path, judged, resets):
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "END":
        raise CannotRun(f"{path} has no END line, so the simulation stopped early")
    samples, final = [], {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if fields[0] == "FINAL" and len(fields) == 3:
            final[fields[1]] = fields[2]
        elif len(fields) == len(judged) + 2 and fields[0].isdigit() and len(fields[1]) == len(resets):
            samples.append((int(fields[0]), "0" not in fields[1], dict(zip(judged, fields[2:]))))
        else:
            raise CannotRun(f"{path}:{number}: can't read '{line[:80]}'")
    if not samples:
        raise CannotRun(f"{path} holds no samples")
    return samples, final


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--kind", required=True, help="what is simulated, such as rtl or netlist")
    parser.add_argument("--files", nargs="+", required=True, help="sources or netlists, with the macros' models")
    parser.add_argument("--kit-models", help="folder of the kit's cell models, for the cells in the files")
    parser.add_argument("--clocks", nargs="+", required=True, metavar="PORT:PERIOD_PS[:OFFSET_PS]",
                        help="clocks, the first one sampling the outputs at its falling edge")
    parser.add_argument("--resets", nargs="+", required=True, help="active-low resets, asserted together at the start")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held at a value other than 0")
    parser.add_argument("--judge", nargs="+", required=True, help="patterns of the control outputs")
    parser.add_argument("--reset-time", type=int, default=200000, help="ps of reset")
    parser.add_argument("--run-time", type=int, default=600000, help="ps after the release")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--work", required=True, help="folder for the testbench, models and logs")
    arguments = parser.parse_args()

    label = f"reset-x {arguments.top} {arguments.kind}"
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        texts = [read_text(path) for path in arguments.files]
        owner = next((text for text in texts if arguments.top in split_modules(text)), None)
        if owner is None:
            raise CannotRun(f"no module {arguments.top} in the files")
        ports = module_ports(owner, arguments.top)
        clocks = {}
        for entry in arguments.clocks:
            name, period, *offset = entry.split(":")
            clocks[name] = (int(period), int(offset[0]) if offset else 0)
        outputs = [port[3] for port in ports if port[0] == "output"]
        judged = [name for name in outputs if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.judge)]
        if not judged:
            raise CannotRun(f"no output of {arguments.top} matches {' '.join(arguments.judge)}")
        constants = dict(entry.split("=", 1) for entry in arguments.set)

        bench = work / "reset_x_tb.v"
        bench.write_text(testbench(arguments.top, ports, clocks, arguments.resets, constants, judged,
                                   arguments.reset_time, arguments.run_time))
        cells = cell_models(arguments.kit_models, "\n".join(texts), work / "cells") if arguments.kit_models else []
        (work / "reset_trace.txt").unlink(missing_ok=True)
        simulate(arguments.simulate, "reset_x_tb", [*cells, *arguments.files, bench], work, arguments.timeout, "reset_x")
        samples, final = read_trace(work / "reset_trace.txt", judged, arguments.resets)
        if set(final) != set(outputs):
            raise CannotRun("the trace lacks the final value of some outputs")
    except CannotRun as error:
        print(f"ERROR {label}: {error}")
        print(f"{label}: 0 passed, 1 failed")
        return 2

    # Outputs are judged from the middle of the reset on, which leaves every clock some edges to
    # bring its domain's registers to their reset values.
    start = arguments.reset_time // 2
    window = [sample for sample in samples if sample[0] >= start]
    passed = failed = 0
    for name in judged:
        unknown = next((sample for sample in window if any(bit not in "01" for bit in sample[2][name])), None)
        if unknown:
            phase = "after the release" if unknown[1] else "in reset"
            print(f"FAIL {label} {name}: {unknown[2][name]} at {unknown[0] / 1000:.3f} ns, {phase}")
            failed += 1
        else:
            print(f"PASS {label} {name}: known from {start / 1000:g} ns on, {final[name]} at the end")
            passed += 1
    print(f"FIGURE reset_x_unknown_outputs_{arguments.kind} {failed}")

    left = [name for name in outputs if name not in judged and any(bit not in "01" for bit in final[name])]
    print(f"NOTE {label}: {len(judged)} control outputs judged, {len(outputs) - len(judged)} data outputs not judged"
          + (f", of which these end unknown: {' '.join(left)}" if left else ", all known at the end"))
    print(f"{label}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
