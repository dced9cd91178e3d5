#!/usr/bin/env python3
"""Hand-off views of both levels for chip integration, with their manifest."""
import argparse
import datetime
import functools
import glob
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("dcoh_slice", "dcoh_top")
SLICE = "dcoh_slice"
SLICE_COPIES = 4
ABSTRACT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RC_CORNERS = ("SS", "TT", "FF")
SDC_CORNER = "SS"
GATESIM_TESTS = ("flips", "bist")
OPEN_LAYER = "M6"

# Views that other targets make: (target, level, view, path in the build folder). A path may
# hold wildcards and must match at least one file. Rename here when those targets change.
MADE_ELSEWHERE = [
    ("grid-tables", "dcoh_slice", "grid", "grid/dcoh_slice_straps.*"),
    ("grid-tables", "dcoh_top", "grid", "grid/dcoh_top_straps.*"),
    ("ir-maps", "dcoh_slice", "ir map", "checks/dcoh_slice_ir.png"),
    ("ir-maps", "dcoh_top", "ir map", "checks/dcoh_top_ir.png"),
    ("ir-maps", "agent", "ir map", "checks/dcoh_agent_ir.png"),
    ("check-chains", "dcoh_slice", "scan chain order", "checks/dcoh_slice/scan_chains.tsv"),
    ("check-chains", "dcoh_top", "scan chain order", "checks/dcoh_top/scan_chains.tsv"),
]
CHAIN_ORDER_SCRIPT = "scripts/check_floorplan.py"

MANIFEST_COLUMNS = ("level", "view", "corner_or_mode", "file", "bytes", "sha256", "commit", "tree",
                    "made_by", "note")


class HandoffError(Exception):
    pass


def sha256(path):
    return file_digest(str(Path(path).resolve()))


@functools.cache
def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def build_path(build, name):
    if name.startswith("build/"):
        return build / name[len("build/"):]
    return Path(name) if Path(name).is_absolute() else ROOT / name


# sign-off runs
def read_run(build, level, accept_open):
    folder = build / "signoff" / level
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise HandoffError(f"{level}: no sign-off report at {report_path}; make signoff must pass first")
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise HandoffError(f"{level}: {report_path} cannot be read ({error})")

    verdict = report.get("verdict")
    failed = sorted(name for name, check in report.get("checks", {}).items() if check.get("status") == "fail")
    if report.get("name") != level:
        raise HandoffError(f"{level}: {report_path} is the report of {report.get('name')}")
    if verdict == "OPEN" and not accept_open:
        raise HandoffError(f"{level}: the sign-off run ended in SIGNOFF OPEN (failed: {', '.join(failed)}), "
                           "which the hand-off takes only with HANDOFF_ACCEPT_OPEN=1")
    if verdict not in ("PASS", "OPEN"):
        raise HandoffError(f"{level}: the sign-off run in {folder} ended in SIGNOFF {verdict}, not PASS; "
                           "make signoff must pass first")

    # A run whose recorded inputs differ from the build judged another layout or tree.
    stale = []
    for name, digest in report.get("inputs", {}).items():
        path = build_path(build, name)
        if not path.is_file():
            stale.append(f"{name} (missing)")
        elif sha256(path) != digest:
            stale.append(name)
    if stale:
        shown = ", ".join(stale[:6]) + (f" and {len(stale) - 6} more" if len(stale) > 6 else "")
        raise HandoffError(f"{level}: the sign-off run in {folder} judged other files than the build and the "
                           f"tree hold now: {shown}; run make signoff again")

    figures = report.get("figures", {})
    return {
        "level": level,
        "folder": folder,
        "report": report_path,
        "verdict": verdict,
        "failed": failed,
        "inputs": len(report.get("inputs", {})),
        "setup": figures.get("setup_slack_ns"),
        "hold": figures.get("hold_slack_ns"),
        "finished": datetime.datetime.fromtimestamp(report_path.stat().st_mtime).strftime("%Y-%m-%d %H:%M"),
    }


def run_label(run):
    label = f"sign-off run {run['folder'].parent.name}/{run['level']} ({run['verdict']}"
    if run["verdict"] == "OPEN":
        label += ", accepted by HANDOFF_ACCEPT_OPEN"
    return label + ")"


# views
def open_bands(lef_path, layer):
    """Bands of y over the whole block where the layer has no obstruction, in um."""
    text = Path(lef_path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if not size or not obstruction:
        raise HandoffError(f"{lef_path}: no SIZE or OBS section")
    height = float(size.group(2))

    covered = []
    current = None
    for line in obstruction.group(1).splitlines():
        named = re.match(r"\s*LAYER\s+(\S+)", line)
        if named:
            current = named.group(1)
            continue
        rectangle = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rectangle and current == layer:
            covered.append(sorted((float(rectangle.group(2)), float(rectangle.group(4)))))

    bands = []
    edge = 0.0
    for low, high in sorted(covered):
        if low > edge:
            bands.append((edge, low))
        edge = max(edge, high)
    if edge < height:
        bands.append((edge, height))
    return bands


def check_merge(top_gds, slice_gds):
    """The top's copy of the slice, checked against the slice's own GDS."""
    try:
        import klayout.db
    except ImportError:
        raise HandoffError("the GDS check needs KLayout's Python module (klayout.db)")

    slice_layout = klayout.db.Layout()
    slice_layout.read(str(slice_gds))
    own = slice_layout.cell(SLICE)
    top_layout = klayout.db.Layout()
    top_layout.read(str(top_gds))
    merged = top_layout.cell(SLICE)
    if own is None:
        raise HandoffError(f"{slice_gds} has no cell {SLICE}")
    if merged is None or merged.is_empty():
        raise HandoffError(f"{top_gds} has no layout in cell {SLICE}: the slice's GDS was not merged")

    placements = 0
    for instance in top_layout.top_cell().each_inst():
        if instance.cell.name == SLICE:
            placements += instance.na * instance.nb if instance.is_regular_array() else 1
    if placements != SLICE_COPIES:
        raise HandoffError(f"{top_gds} places {SLICE} {placements} times, not {SLICE_COPIES}")

    def outline(layout, cell):
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        return cell.dbbox().to_s(), cell.child_instances(), shapes
    if outline(top_layout, merged) != outline(slice_layout, own):
        raise HandoffError(f"the {SLICE} cell in {top_gds} differs from {slice_gds} in outline, instances "
                           "or shapes")

    empty = sorted(cell.name for cell in top_layout.each_cell() if cell.is_empty())
    box, instances, shapes = outline(top_layout, merged)
    return (f"{SLICE} placed {placements} times, its cell alike to the slice's GDS ({box} um, {instances} "
            f"instances, {shapes} shapes of its own); empty cells: {', '.join(empty) or 'none'}")


def chain_order_note(path, build, level):
    """The traced chains of a level's order table, which must come from a passing check of its final DEF."""
    lines = Path(path).read_text().splitlines()
    layout = build / level / "final.def"
    header = re.fullmatch(r"# scan chain order of (\S+), written by (\S+), chain check (\w+)", lines[0] if lines else "")
    if not header or header.group(2) != CHAIN_ORDER_SCRIPT:
        raise HandoffError(f"{level} scan chain order: {path} has no header line from {CHAIN_ORDER_SCRIPT}")
    if header.group(3) != "PASS":
        raise HandoffError(f"{level} scan chain order: the chain check that wrote {path} ended in {header.group(3)}")
    if Path(header.group(1)).resolve() != layout.resolve():
        raise HandoffError(f"{level} scan chain order: {path} was traced on {header.group(1)}, not on {layout}")
    rows = [line.split("\t") for line in lines[2:]]
    if not rows or any(len(row) != 5 for row in rows):
        raise HandoffError(f"{level} scan chain order: {path} has no rows or a row without five columns")
    chains = len({row[0] for row in rows})
    kinds = [row[4] for row in rows]
    note = (f"traced on final.def: {chains} chains, {kinds.count('register'):,} registers, "
            f"{kinds.count('latch')} lock-up latches")
    if kinds.count("block"):
        note += f", {kinds.count('block')} passes through slices"
    return note


def reference_free(path):
    text = Path(path).read_text()
    return re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text).splitlines()


def bench_lines(path):
    return [line.strip() for line in Path(path).read_text(errors="replace").splitlines()
            if re.match(r"\s*BENCH (PASS|FAIL)", line)]


class Handoff:
    def __init__(self, build, out, runs, commit, tree):
        self.build = build
        self.out = out
        self.runs = runs
        self.commit = commit
        self.tree = tree
        self.rows = []
        self.sections = {}

    def add(self, level, view, key, source, name, made_by, note="", header=None):
        source = Path(source)
        if not source.is_file():
            raise HandoffError(f"{level} {view}: {source} is missing")
        target = self.out / (level if level else ".") / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if header:
            target.write_text(header + source.read_text())
        else:
            shutil.copyfile(source, target)
        self.rows.append({
            "level": level, "view": view, "corner_or_mode": key,
            "file": str(target.relative_to(self.out)), "bytes": str(target.stat().st_size),
            "sha256": sha256(target), "commit": self.commit, "tree": self.tree,
            "made_by": made_by, "note": note,
        })

    def layout_views(self):
        slice_dir = self.build / SLICE
        abstract = slice_dir / "abstract"
        self.add(SLICE, "gds", "", slice_dir / "final.gds", f"{SLICE}.gds", "gds stage (make gds-dcoh_slice)")

        bands = open_bands(abstract / f"{SLICE}.lef", OPEN_LAYER)
        if not bands:
            raise HandoffError(f"{abstract / (SLICE + '.lef')}: {OPEN_LAYER} is obstructed over the whole block")
        band_text = ", ".join(f"y {low:g} to {high:g} um" for low, high in bands)
        self.add(SLICE, "lef", "", abstract / f"{SLICE}.lef", f"{SLICE}.lef", "abstract stage (make abstract-dcoh_slice)",
                 f"{OPEN_LAYER} open across the block at {band_text}")
        self.sections["band"] = band_text
        for corner, rc in ABSTRACT_CORNERS.items():
            self.add(SLICE, "liberty", f"{corner} ({rc})", abstract / f"{SLICE}_{corner}.lib",
                     f"{SLICE}_{corner}.lib", "abstract stage (make abstract-dcoh_slice)",
                     "timing model of the routed slice on the flow's own extraction")

        top_gds = self.build / "dcoh_top" / "final.gds"
        merge = check_merge(top_gds, slice_dir / "final.gds")
        self.add("dcoh_top", "gds", "", top_gds, "dcoh_top.gds", "gds stage (make gds-dcoh_top)", merge)
        self.sections["merge"] = merge

    def run_views(self, level):
        run = self.runs[level]
        folder = run["folder"]
        made_by = run_label(run)

        self.add(level, "signoff report", "", run["report"], "signoff_report.json", made_by)
        self.add(level, "netlist", "", folder / "layout" / "final.v", f"{level}.v", made_by,
                 "exported from final.def by the run, whose timing, extraction and gate-level simulation read it")

        # parasitics
        # Files that are byte for byte alike go out once, named for the corners they serve.
        groups = {}
        for corner in RC_CORNERS:
            path = folder / "parasitics" / f"{corner}.spef"
            if not path.is_file():
                raise HandoffError(f"{level}: {path} is missing")
            groups.setdefault(sha256(path), []).append(corner)
        rules = "?"
        script = folder / "parasitics" / "SS.tcl"
        if script.is_file():
            found = re.search(r'set ::so::rules "([^"]*)"', script.read_text())
            rules = Path(found.group(1)).name if found else rules
        for corners in groups.values():
            alike = len(groups) == 1
            name = f"{level}.spef" if alike else f"{level}.{'_'.join(corners)}.spef"
            key = " ".join(corners) + (" (maximum and minimum RC alike)" if alike else "")
            note = (f"one RC rule set ({rules}): {', '.join(c + '.spef' for c in corners)} of the run are "
                    "byte-identical" if alike else f"extracted with {rules} for {', '.join(corners)}")
            self.add(level, "spef", key, folder / "parasitics" / f"{corners[0]}.spef", name, made_by, note)
        self.sections.setdefault("spef", {})[level] = (groups, rules)

        # constraints
        config = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
        for mode in config.get("mode", []):
            name = mode["name"]
            sources = " ".join(mode.get("sdc", []))
            timing = folder / "timing" / name
            effective = timing / SDC_CORNER / "effective.sdc"
            if not effective.is_file():
                raise HandoffError(f"{level}: {effective} is missing")
            others = [corner for corner in RC_CORNERS if corner != SDC_CORNER
                      and (timing / corner / "effective.sdc").is_file()
                      and reference_free(timing / corner / "effective.sdc") != reference_free(effective)]
            note = (f"{sources} with SIGNOFF_MODE={name}, applied by the run's timing at {SDC_CORNER} and "
                    "written back; " + ("the TT and FF copies differ only in the reference pins" if not others
                                        else f"the {' and '.join(others)} copies differ beyond the reference pins"))
            header = (f"# {level}, mode {name}: {sources} with SIGNOFF_MODE={name}, as the sign-off run's timing\n"
                      f"# applied it at {SDC_CORNER} on the routed clock tree, copied by scripts/handoff.py.\n"
                      "# Port delays refer to the register clock pin nearest the tree's mean arrival.\n")
            self.add(level, "sdc", name, effective, f"sdc/{level}.{name}.sdc", made_by, note, header)
            self.sections.setdefault("sdc", []).append((level, name, sources, others))

        # gate-level simulation
        for test in GATESIM_TESTS:
            logs = sorted((folder / "gatesim" / "final").glob(f"run.test={test}.*.log"))
            if not logs:
                raise HandoffError(f"{level}: no gate-level log of test {test} in {folder / 'gatesim' / 'final'}")
            for log in logs:
                lines = bench_lines(log)
                if not lines:
                    raise HandoffError(f"{log}: no BENCH PASS or BENCH FAIL line")
                if any(line.startswith("BENCH FAIL") for line in lines):
                    raise HandoffError(f"{log}: {lines[0]}")
                seed = log.name[len(f"run.test={test}."):-len(".log")]
                self.add(level, "gatesim log", f"{test} {seed}", log, f"gatesim/{log.name}", made_by,
                         " | ".join(lines))
                self.sections.setdefault("gatesim", []).append((level, test, seed, " | ".join(lines)))

    def other_views(self, pending):
        left_out = []
        for target, level, view, pattern in MADE_ELSEWHERE:
            if target in pending:
                left_out.append((target, level, view, pattern))
                continue
            found = sorted(glob.glob(str(self.build / pattern)))
            if not found:
                raise HandoffError(f"{level} {view}: nothing matches {self.build / pattern} after make {target}")
            for path in found:
                note = ""
                if view == "scan chain order":
                    note = chain_order_note(path, self.build, level)
                    self.sections.setdefault("chains", []).append((level, Path(path).name, note))
                self.add(level, view, "", path, Path(path).name, f"make {target}", note)
        self.sections["left_out"] = left_out

    def write_manifest(self):
        with open(self.out / "MANIFEST.tsv", "w") as stream:
            stream.write("\t".join(MANIFEST_COLUMNS) + "\n")
            for row in self.rows:
                stream.write("\t".join(row[column].replace("\t", " ") for column in MANIFEST_COLUMNS) + "\n")

    def write_summary(self, generated):
        lines = ["# Margarite-DCOH hand-off", ""]
        lines += [
            "These are the views of the hardened slice (`dcoh_slice`) and the top (`dcoh_top`) that chip "
            "integration reads: the top with four placements of the slice. `make handoff` wrote them with "
            "`scripts/handoff.py`, and `MANIFEST.tsv` lists each file with its size and SHA-256.",
            "",
            f"Commit {self.commit}, tree {self.tree}, written {generated} UTC.",
            "",
        ]
        left_out = self.sections["left_out"]
        if left_out:
            lines += ["**Incomplete.** HANDOFF_PENDING left these out, so this folder is a test and not a hand-off:", ""]
            lines += [f"- {level} {view} (`{pattern}`, made by `make {target}`)" for target, level, view, pattern in left_out]
            lines += [""]

        lines += ["## Sign-off runs", "",
                  "| level | run | verdict | finished | setup slack | hold slack | inputs checked |",
                  "|---|---|---|---|---|---|---|"]
        for level, run in self.runs.items():
            setup = f"{run['setup'] * 1000:+.1f} ps" if run["setup"] is not None else "-"
            hold = f"{run['hold'] * 1000:+.1f} ps" if run["hold"] is not None else "-"
            lines.append(f"| {level} | `{run['folder'].relative_to(self.build)}` | {run['verdict']} | {run['finished']} | {setup} | {hold} | {run['inputs']} |")
        lines += ["", "Each run records the SHA-256 of its inputs (layout, constraints, RTL, bench). Every one "
                  "of them was compared with the build and the tree and agrees, so the runs judged exactly "
                  "these views."]
        opened = [run for run in self.runs.values() if run["verdict"] == "OPEN"]
        for run in opened:
            lines += ["", f"The run of {run['level']} ended in SIGNOFF OPEN and was taken because "
                      f"HANDOFF_ACCEPT_OPEN was set. Its failed checks are on the pending list: "
                      f"{', '.join(run['failed'])}."]
        lines += [""]

        lines += ["## Files", "", "| level | view | corner or mode | file | bytes |", "|---|---|---|---|---|"]
        lines += [f"| {row['level']} | {row['view']} | {row['corner_or_mode']} | `{row['file']}` | {int(row['bytes']):,} |"
                  for row in self.rows]
        lines += [""]

        lines += ["## Layout", "",
                  f"The slice's abstract leaves {OPEN_LAYER} free of obstructions at {self.sections['band']}, "
                  "so that the top can route across the slice there.",
                  "",
                  f"The top's GDS holds the slice's own GDS: {self.sections['merge']}.", ""]

        if self.sections.get("chains"):
            lines += ["## Scan chains", "",
                      "Each level's chain order was traced on its final layout by the chain check, through hold "
                      "buffers and lock-up latches, one row a stage. A lock-up latch has no position, since it "
                      "does not count in the chain's length. The top's chains that run through the slices list "
                      "the slices' scan inputs in the order that they pass them.", "",
                      "| level | file | chains |", "|---|---|---|"]
            lines += [f"| {level} | `{level}/{name}` | {note} |" for level, name, note in self.sections["chains"]]
            lines += [""]

        lines += ["## Parasitics", ""]
        for level, (groups, rules) in self.sections["spef"].items():
            if len(groups) == 1:
                lines.append(f"The sign-off run of {level} extracted SS.spef, TT.spef and FF.spef with the one RC "
                             f"rule set that ASAP7 has here ({rules}), and the three files are byte-identical. "
                             f"There is no separate maximum or minimum RC corner, so `{level}/{level}.spef` "
                             "serves both, and the corners differ only in their Liberty.")
            else:
                lines.append(f"The sign-off run of {level} wrote parasitics that differ between corners, and each "
                             "distinct file is shipped under the corners it serves: "
                             + "; ".join(" ".join(corners) for corners in groups.values()) + ".")
            lines.append("")
        lines += ["These are the run's own extraction, on which it timed the level. The flow's `final.spef` and "
                  "the abstract's extraction are not shipped.", ""]

        lines += ["## Constraints", "",
                  "Both SDC files choose their mode from `SIGNOFF_MODE` and refer port delays to the clock "
                  "tree's mean arrival, so each mode is shipped resolved: the constraints as the sign-off "
                  f"run's timing applied them at {SDC_CORNER} on the routed tree and wrote them back.", "",
                  "| level | mode | source | other corners |", "|---|---|---|---|"]
        for level, mode, sources, others in self.sections["sdc"]:
            other = "differ only in reference pins" if not others else f"{' and '.join(others)} differ"
            lines.append(f"| {level} | {mode} | `{sources}` with SIGNOFF_MODE={mode} | {other} |")
        lines += [""]

        lines += ["## Gate-level simulation", "",
                  "The logs are those of each level's sign-off run on its final netlist, collected and not run "
                  "again. The slice's run simulates it in the top's bench, in all four slices.", "",
                  "| level | test | seed | line as read |", "|---|---|---|---|"]
        lines += [f"| {level} | {test} | {seed} | {line} |" for level, test, seed, line in self.sections["gatesim"]]
        lines += [""]
        (self.out / "SUMMARY.md").write_text("\n".join(lines))


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, check=True, capture_output=True,
                                text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, check=True, capture_output=True,
                                 text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"the commit cannot be read ({error})")
    return commit, "clean" if not changes else f"modified ({len(changes)} files changed or untracked)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path, help="build folder")
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder, written afresh")
    parser.add_argument("--accept-open", action="store_true", help="take a run that ended in SIGNOFF OPEN")
    parser.add_argument("--pending", nargs="*", default=[], help="targets whose views are left out (a test aid)")
    parser.add_argument("--runs-only", action="store_true", help="check the sign-off runs and stop")
    args = parser.parse_args()
    build = args.build.resolve()
    out = args.out.resolve()
    partial = None

    try:
        problems = []
        runs = {}
        for level in LEVELS:
            try:
                runs[level] = read_run(build, level, args.accept_open)
            except HandoffError as error:
                problems.append(str(error))
        if problems:
            raise HandoffError("\n".join(problems))
        for run in runs.values():
            print(f"handoff {run['level']}: {run_label(run)}, {run['inputs']} recorded inputs agree with the build")
        if args.runs_only:
            return

        commit, tree = git_state()
        shutil.rmtree(out, ignore_errors=True)
        partial = out.with_name(out.name + ".partial")
        shutil.rmtree(partial, ignore_errors=True)
        partial.mkdir(parents=True)
        handoff = Handoff(build, partial, runs, commit, tree)
        handoff.layout_views()
        for level in LEVELS:
            handoff.run_views(level)
        handoff.other_views(set(args.pending))
        handoff.write_manifest()
        handoff.write_summary(datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"))
        partial.rename(out)
    except HandoffError as error:
        if partial:
            shutil.rmtree(partial, ignore_errors=True)
        for line in str(error).splitlines():
            print(f"FAIL handoff {line}", file=sys.stderr)
        sys.exit(1)

    print(f"handoff: {len(handoff.rows)} files in {out}, listed in MANIFEST.tsv and SUMMARY.md")
    if handoff.sections["left_out"]:
        print(f"handoff: INCOMPLETE, {len(handoff.sections['left_out'])} items left out by HANDOFF_PENDING")


if __name__ == "__main__":
    main()
