#!/usr/bin/env python3
"""The epoch bit across resets of the core and register domains, in simulation (exit 1 on a miss, 2 when it can't run).

The interface specification (Resets) gives the rule: the epoch reads 0 after the core and
register domains are reset together, wherever their releases fall, flips at every later reset
of the core alone, and stays as it is at a reset of the register block alone. The testbench
drives the top's RTL through a sequence of such resets with every other input idle, and reads
the epoch register after each one.
"""

import argparse
import sys
from pathlib import Path

from simulation import CannotRun, cell_models, declare, module_ports, read_text, simulate, split_modules

CLOCK_PERIOD_PS = 1176
CLOCK_START_PS = 1000
# Resets change this long after a rising edge of clk, so between two edges.
RESET_SKEW_PS = 300

# Steps: wait this many clk cycles, then drive resets (1 releases), or read the epoch and
# compare it with the value that the rule gives.
SEQUENCE = [
    ("drive", 0, {"rst_n": 0, "csr_rst_n": 0, "wrstn": 0}),
    ("drive", 64, {"rst_n": 1, "csr_rst_n": 1, "wrstn": 1}),
    ("check", 20, "power-up, all three resets released at one instant", 0),
    ("drive", 0, {"rst_n": 0}),
    ("drive", 10, {"rst_n": 1}),
    ("check", 20, "a reset of the core alone flips it", 1),
    ("drive", 0, {"rst_n": 0, "csr_rst_n": 0}),
    ("drive", 10, {"rst_n": 1}),
    ("check", 20, "joint reset, the core released first, the register block still in reset", 0),
    ("drive", 40, {"csr_rst_n": 1}),
    ("check", 20, "joint reset, the register block released 60 cycles after the core", 0),
    ("drive", 0, {"rst_n": 0}),
    ("drive", 10, {"rst_n": 1}),
    ("check", 20, "a reset of the core alone after a joint reset flips it", 1),
    ("drive", 0, {"rst_n": 0, "csr_rst_n": 0}),
    ("drive", 10, {"csr_rst_n": 1}),
    ("drive", 60, {"rst_n": 1}),
    ("check", 20, "joint reset, the core released 60 cycles after the register block", 0),
    ("drive", 0, {"rst_n": 0}),
    ("drive", 10, {"rst_n": 1}),
    ("check", 20, "a reset of the core alone flips it again", 1),
    ("drive", 0, {"csr_rst_n": 0}),
    ("drive", 10, {"csr_rst_n": 1}),
    ("check", 20, "a reset of the register block alone leaves it", 1),
    ("drive", 0, {"rst_n": 0}),
    ("drive", 5, {"csr_rst_n": 0}),
    ("drive", 5, {"rst_n": 1}),
    ("drive", 10, {"csr_rst_n": 1}),
    ("check", 20, "a core reset that the register block's reset overlaps counts as joint", 0),
]

TESTBENCH = """`timescale 1ps/1ps
module epoch_resets_tb;
{declarations}
  integer trace;

  {top} dut (
{connections}
  );

  initial begin
    clk = 0;
    csr_clk = 0;
    #{start};
    forever begin
      clk = 1;
      #{half};
      clk = 0;
      #{half};
    end
  end

  // csr_clk is clk divided by two, phase aligned
  always @(posedge clk)
    csr_clk = !csr_clk;

  initial begin
    wrck = 0;
    #{wrck_start};
    forever #10000 wrck = !wrck;
  end

  initial begin
{constants}
    trace = $fopen("epoch_trace.txt", "w");
    #{first_step};
{steps}
    $fdisplay(trace, "END");
    $fclose(trace);
    $finish;
  end
endmodule
"""


def apply_edit(case_path, work):
    """A bad case: the file it names, with its one block of text replaced, copied into the work folder."""
    text = read_text(case_path)
    lines = [line for line in text.splitlines(keepends=True) if not line.startswith("#")]
    body = "".join(lines)
    try:
        header, rest = body.split("<<<<\n", 1)
        old, rest = rest.split("====\n", 1)
        new, _ = rest.split(">>>>", 1)
    except ValueError:
        raise CannotRun(f"{case_path}: wants a 'file:' line and one <<<< ==== >>>> block")
    target = next((line.split(":", 1)[1].strip() for line in header.splitlines() if line.startswith("file:")), None)
    if target is None:
        raise CannotRun(f"{case_path}: no 'file:' line")
    source = read_text(target)
    if source.count(old) != 1:
        raise CannotRun(f"{case_path}: its old text is not found once in {target}")
    copy = work / Path(target).name
    copy.write_text(source.replace(old, new))
    return target, copy


def testbench(top, ports):
    names = {port[3]: port for port in ports}
    for name in ("clk", "csr_clk", "wrck", "rst_n", "csr_rst_n", "wrstn"):
        if name not in names or names[name][0] != "input":
            raise CannotRun(f"{top} has no input {name}")
    driven = {"clk", "csr_clk", "wrck"}
    constants = [f"    {port[3]} = 0;" for port in ports if port[0] == "input" and port[3] not in driven]
    steps = []
    for step in SEQUENCE:
        kind, cycles = step[0], step[1]
        if cycles:
            steps.append(f"    #{cycles * CLOCK_PERIOD_PS};")
        if kind == "drive":
            steps.extend(f"    {name} = {value};" for name, value in step[2].items())
        else:
            steps.append(f'    $fdisplay(trace, "CHECK {len(steps)} %b", dut.epoch);')
    return TESTBENCH.format(
        declarations="\n".join(declare(port, "reg" if port[0] == "input" else "wire") + ";" for port in ports),
        top=top, connections=",\n".join(f"    .{port[3]}({port[3]})" for port in ports),
        start=CLOCK_START_PS, half=CLOCK_PERIOD_PS // 2, wrck_start=CLOCK_START_PS + 400,
        constants="\n".join(constants), first_step=CLOCK_START_PS + RESET_SKEW_PS, steps="\n".join(steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--files", nargs="+", required=True, help="RTL sources, with the macros' models")
    parser.add_argument("--kit-models", help="folder of the kit's cell models, for the cells in the files")
    parser.add_argument("--edit", help="a bad case: a change to one of the files")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--work", required=True, help="folder for the testbench and logs")
    arguments = parser.parse_args()

    label = f"epoch {arguments.top}"
    checks = [step for step in SEQUENCE if step[0] == "check"]
    try:
        work = Path(arguments.work)
        work.mkdir(parents=True, exist_ok=True)
        files = list(arguments.files)
        if arguments.edit:
            target, copy = apply_edit(arguments.edit, work)
            if target not in files:
                raise CannotRun(f"{arguments.edit} edits {target}, which is not among the files")
            files[files.index(target)] = str(copy)
            print(f"NOTE {label}: {target} as edited by {arguments.edit}")
        texts = [read_text(path) for path in files]
        owner = next((text for text in texts if arguments.top in split_modules(text)), None)
        if owner is None:
            raise CannotRun(f"no module {arguments.top} in the files")
        bench = work / "epoch_resets_tb.v"
        bench.write_text(testbench(arguments.top, module_ports(owner, arguments.top)))
        trace_path = work / "epoch_trace.txt"
        trace_path.unlink(missing_ok=True)
        cells = cell_models(arguments.kit_models, "\n".join(texts), work / "cells") if arguments.kit_models else []
        simulate(arguments.simulate, "epoch_resets_tb", [*cells, *files, bench], work, arguments.timeout,
                 "epoch_resets")
        lines = read_text(trace_path).splitlines()
        if not lines or lines[-1] != "END":
            raise CannotRun(f"{trace_path} has no END line, so the simulation stopped early")
        values = []
        for number, line in enumerate(lines[:-1], 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] != "CHECK":
                raise CannotRun(f"{trace_path}:{number}: can't read '{line[:80]}'")
            values.append(fields[2])
        if len(values) != len(checks):
            raise CannotRun(f"{trace_path} holds {len(values)} readings, the sequence has {len(checks)}")
    except CannotRun as error:
        print(f"ERROR {label}: {error}")
        print(f"{label}: 0 passed, 1 failed")
        return 2

    passed = failed = 0
    for (_, _, name, wanted), value in zip(checks, values):
        if value == str(wanted):
            print(f"PASS {label} {name}: reads {value}")
            passed += 1
        else:
            print(f"FAIL {label} {name}: reads {value}, wants {wanted}")
            failed += 1
    print(f"{label}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
