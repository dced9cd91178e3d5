"""Parts common to the simulation checks: ports, netlist counts, cell models and the simulator run."""

import os
import re
import shlex
import signal
import subprocess
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)\b")
STORED_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
DECLARATION = re.compile(r"^(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+)?"
                         r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def split_modules(text):
    """Module name to body, for plain netlists and RTL alike."""
    return {match.group(1): match.group(0)
            for match in re.finditer(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", strip_comments(text), re.S)}


def module_ports(text, name):
    """(direction, msb, lsb, name) of each port, from an ANSI header or from the declarations of a netlist."""
    body = split_modules(text).get(name)
    if body is None:
        raise CannotRun(f"no module {name}")
    header = re.match(r"module\s+\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\((.*?)\)\s*;", body, re.S)
    if header is None:
        raise CannotRun(f"module {name}: can't read its port list")
    items = [item.strip() for item in header.group(1).split(",") if item.strip()]
    ports = []
    if re.search(r"\b(input|output|inout)\b", header.group(1)):
        direction, msb, lsb = None, 0, 0
        for item in items:
            match = DECLARATION.match(" ".join(item.split()))
            if match is None:
                raise CannotRun(f"module {name}: can't read port '{item}'")
            if match.group(1):
                direction = match.group(1)
                msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (0, 0)
            if direction is None:
                raise CannotRun(f"module {name}: port {match.group(4)} has no direction")
            ports.append((direction, msb, lsb, match.group(4)))
        return ports
    declared = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for port in match.group(4).split(","):
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (0, 0)
            declared[port.strip()] = (match.group(1), msb, lsb)
    for item in items:
        if item not in declared:
            raise CannotRun(f"module {name}: port {item} has no declaration")
        ports.append((*declared[item], item))
    return ports


def instances(body):
    """(master, instance) of each instance in a netlist module."""
    found = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            found.append((match.group(1), match.group(2)))
    return found


def flat_count(modules, top, wanted):
    """Instances whose master matches wanted, counted through every level of the hierarchy under top."""
    memo = {}

    def count(name):
        if name not in memo:
            memo[name] = 0
            total = 0
            for master, _ in instances(modules[name]):
                if wanted(master):
                    total += 1
                elif master in modules:
                    total += count(master)
            memo[name] = total
        return memo[name]

    return count(top)


def cell_models(kit_dir, netlist_text, out_dir):
    """Run-time copies of the kit's cell models, one set for each flavour that the netlist uses.

    The kit ships models for one flavour only, and the others share its functions, so each copy
    renames the cells. Flop and latch outputs get 10 ps, because the models have no delay
    without their specify blocks, and a flop behind a deeper branch of the clock tree would
    otherwise take the new value of the flop before it."""
    sources = sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise CannotRun(f"no cell models in {kit_dir}")
    flavours = sorted(set(KIT_SUFFIX.findall(netlist_text)) | {"R"})
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in flavours:
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = KIT_SUFFIX.sub(f"_ASAP7_75t_{flavour}", text)
            text = STORED_OUTPUT.sub(r"\1buf #(0.01) (\2, \3);", text)
            target = out_dir / f"{flavour}_{source.name}"
            target.write_text(text)
            files.append(target)
    # The primitives come with one of the files and must be read before their first use.
    files.sort(key=lambda path: "primitive" not in path.read_text())
    return files


def simulate(command, top, files, work_dir, timeout, log_name):
    """Runs the simulator's command, where {top} and {files} stand for the root module and a file list."""
    work_dir = Path(work_dir)
    file_list = work_dir / f"{log_name}.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    words = [word.format(top=top, files=file_list) for word in shlex.split(command)]
    log = work_dir / f"{log_name}.log"
    # The simulator runs in a process group of its own, so that a time-out also ends the
    # processes that it has started.
    try:
        with open(log, "w") as stream:
            process = subprocess.Popen(words, cwd=work_dir, stdout=stream, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CannotRun(f"the simulation did not end within {timeout} s, log in {log}")
    except OSError as error:
        raise CannotRun(f"the simulator can't start: {error}")
    if status != 0:
        lines = log.read_text().splitlines()
        shown = [line for line in lines if "error" in line.lower()][:3] or lines[-3:]
        raise CannotRun(f"the simulator exits {status}, log in {log}: " + " | ".join(shown))
    return log


def width(port):
    return abs(port[1] - port[2]) + 1


def declare(port, kind):
    direction, msb, lsb, name = port
    size = f" [{msb}:{lsb}]" if (msb, lsb) != (0, 0) else ""
    return f"  {kind}{size} {name}"
