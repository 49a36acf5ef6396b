#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cde_lane", "cde_node_store", "cde_top")
SENSOR = "droop_thermal_sensor"
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
GDS_HEADER = b"\x00\x06\x00\x02"

# header lines read of a SPEF or SDC file
HEAD_LINES = 200

MODES = {
    "func": "SIGNOFF_MODE=func",
    "shift": "SIGNOFF_MODE=shift",
}
MODE_NOTE = ("One Tcl file for both modes, read with SIGNOFF_MODE set to func or shift. Without it the file "
             "gives the flow's own mode, which is neither. It sources /opt/signoff/sdc.tcl, whose at_mean_arrival "
             "counts every port budget from the mean clock arrival at the port registers, so it is read on the "
             "placed design with propagated clocks. CDE_NO_DRIVERS=1 leaves out the driving cell, as for the "
             "timing views.")


class Fault(Exception):
    pass


def level_files(level, variant):
    results = f"build/{level}/results/asap7/{level}/{variant}"
    finish = f"ORFS finish, flow variant {variant}"
    if variant.startswith("eco"):
        finish = f"flow/scripts/eco.tcl and ORFS finish, flow variant {variant}"
    files = {
        f"{level}.gds": (f"{finish} ({results}/6_final.gds)", "gds", None),
        f"{level}.lef": (f"flow/scripts/write_views.tcl, make {level}-views ({results}/{level}.lef)", "lef", level),
        f"{level}.v": (f"{finish} ({results}/6_final.v)", "verilog", level),
        f"{level}.sdc": (f"committed (flow/sdc/{level}.sdc)", "sdc", None),
    }
    for corner, flow_corner in CORNERS.items():
        files[f"{level}_{corner}.lib"] = (
            f"flow/scripts/write_views.tcl, make {level}-views, CORNERS={flow_corner} in a session of its own "
            f"({results}/{level}_{flow_corner}.lib)", "liberty", level)
        files[f"{level}_{corner}.spef"] = (
            f"signoff run signoff/{level}.toml, extraction (build/signoff/{level}/parasitics/{corner}.spef)", "spef", level)
    return files


def sensor_files():
    generator = f"views/{SENSOR}/generate_views.py (committed output)"
    files = {f"{SENSOR}.lef": (generator, "lef", SENSOR)}
    for corner in CORNERS:
        files[f"{SENSOR}_{corner}.lib"] = (generator, "liberty", SENSOR)
    files[f"{SENSOR}_stub.v"] = (f"committed (views/{SENSOR}/{SENSOR}_stub.v)", "verilog", SENSOR)
    return files


def head(path):
    lines = []
    with open(path, errors="replace") as handle:
        for line in handle:
            lines.append(line)
            if len(lines) >= HEAD_LINES:
                break
    return lines


def first_line(path, accept):
    # a netlist or a Liberty file may be hundreds of megabytes, so it is read line by line
    with open(path, errors="replace") as handle:
        return any(accept(line.split()) for line in handle)


def check_content(path, kind, design):
    if kind == "gds":
        with open(path, "rb") as handle:
            if handle.read(4) != GDS_HEADER:
                raise Fault("not a GDSII stream (no HEADER record)")
    elif kind == "lef":
        if not first_line(path, lambda words: words[:2] == ["MACRO", design]):
            raise Fault(f"no MACRO {design}")
    elif kind == "verilog":
        if not first_line(path, lambda words: words[:1] == ["module"] and words[1:2] and words[1].split("(")[0] == design):
            raise Fault(f"no module {design}")
    elif kind == "liberty":
        names = {f"cell({design})", f'cell("{design}")'}
        if not first_line(path, lambda words: "".join(words[:3]).split("{")[0] in names):
            raise Fault(f"no cell {design}")
    elif kind == "spef":
        text = "".join(head(path))
        if not text.startswith("*SPEF"):
            raise Fault("not a SPEF file (no *SPEF line first)")
        if f'*DESIGN "{design}"' not in text:
            raise Fault(f'no *DESIGN "{design}" in its header')
    elif kind == "sdc":
        if "create_clock" not in "".join(head(path)):
            raise Fault(f"no create_clock in the first {HEAD_LINES} lines")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(repository, *arguments):
    result = subprocess.run(["git", "-C", str(repository), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise Fault(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def collect(folder, name, expected, failures):
    entries = []
    if not folder.is_dir():
        failures.append(f"{name}/: missing")
        return entries
    for file_name, (generator, kind, design) in sorted(expected.items()):
        path = folder / file_name
        label = f"{name}/{file_name}"
        if not path.is_file():
            failures.append(f"{label}: missing")
            continue
        size = path.stat().st_size
        if size == 0:
            failures.append(f"{label}: empty")
            continue
        try:
            check_content(path, kind, design)
        except Fault as fault:
            failures.append(f"{label}: {fault}")
            continue
        entries.append({"path": label, "size": size, "sha256": digest(path), "generator": generator})
        if kind == "sdc":
            entries[-1]["modes"] = MODES
            entries[-1]["note"] = MODE_NOTE
    for path in sorted(folder.iterdir()):
        if path.name not in expected:
            failures.append(f"{name}/{path.name}: not a hand-off file (left from an earlier run?)")
    return entries


def main():
    parser = argparse.ArgumentParser(description="check a hand-off folder and write its manifest")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=VARIANT",
                        help="a level and the flow variant that holds its final database")
    parser.add_argument("--repository", type=Path, default=ROOT)
    args = parser.parse_args()

    variants = {}
    for pair in args.level:
        level, _, variant = pair.partition("=")
        if level not in LEVELS or not variant:
            sys.exit(f"FAIL handoff manifest: bad --level {pair} (LEVEL=VARIANT, LEVEL one of {', '.join(LEVELS)})")
        variants[level] = variant

    manifest_path = args.folder / "manifest.json"
    if manifest_path.exists():
        manifest_path.unlink()

    failures = []
    entries = []
    for level, variant in variants.items():
        entries += collect(args.folder / level, level, level_files(level, variant), failures)
    if "cde_top" in variants:
        entries += collect(args.folder / SENSOR, SENSOR, sensor_files(), failures)
    known = set(variants) | ({SENSOR} if "cde_top" in variants else set())
    for path in sorted(args.folder.iterdir()) if args.folder.is_dir() else []:
        if path.name not in known:
            failures.append(f"{path.name}: not part of this hand-off")

    try:
        commit = git(args.repository, "rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git(args.repository, "status", "--porcelain").splitlines() if line.strip()]
    except (Fault, OSError) as fault:
        failures.append(f"commit: {fault}")
        commit, changed = None, []

    if failures:
        for failure in failures:
            print(f"FAIL handoff {failure}")
        print(f"FAIL handoff manifest: {len(failures)} faults, no manifest written")
        return 1

    manifest = {
        "commit": commit,
        "dirty": bool(changed),
        "changed": changed,
        "variants": variants,
        "files": entries,
    }
    manifest_path.write_text(json.dumps(manifest, indent=2) + "\n")
    state = f"dirty, {len(changed)} paths changed" if changed else "clean"
    print(f"PASS handoff manifest: {len(entries)} files, commit {commit} ({state}), {manifest_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
