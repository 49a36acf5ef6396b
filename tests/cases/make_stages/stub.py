"""Stand-ins for the flow, the sign-off command, openroad and the Python
scripts that the project's Makefile calls, for the make stage test
(tests/test_make_stages.py).

Each stand-in checks that the files that the real step reads exist, fails
with "stub: cannot read FILE" where one is missing, writes the files that
the real step writes (empty placeholders), and appends a line to the log
named by STUB_LOG. A goal or an argument it does not know is an error.
"""

import os
import re
import sys
import time
from pathlib import Path

PARTITIONS = ("cde_lane", "cde_node_store")
ROOT = Path.cwd()


class StubError(Exception):
    pass


def log(*words):
    path = os.environ.get("STUB_LOG")
    if not path:
        raise StubError("STUB_LOG is not set")
    with open(path, "a") as handle:
        handle.write(" ".join(str(word) for word in words) + "\n")


def need(*paths):
    for path in paths:
        if not Path(path).is_file():
            raise StubError(f"cannot read {path}")


def write(*paths):
    for path in paths:
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"placeholder written by the make stage test's stub at {time.time()}\n")


def final_variant(level):
    for line in (ROOT / "flow" / "final_variants.txt").read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == level:
            return words[1]
    return "base"


def results(level, variant):
    return ROOT / "build" / level / "results" / "asap7" / level / variant


def partition_views():
    """What the top's flow steps and sign-off read of each partition."""
    files = []
    for level in PARTITIONS:
        folder = results(level, final_variant(level))
        files += [folder / f"{level}_{corner}.lib" for corner in ("slow", "fast", "typical")]
        files += [folder / f"{level}.lef", folder / "6_final.gds"]
    return files


def orfs(goal, *assignments):
    values = {}
    for assignment in assignments:
        name, _, value = assignment.partition("=")
        values[name] = value
    level = Path(values["DESIGN_CONFIG"]).parent.name
    if Path(values["WORK_HOME"]) != ROOT / "build" / level:
        raise StubError(f"WORK_HOME {values['WORK_HOME']} is not the build folder of {level}")
    variant = values["FLOW_VARIANT"] or "base"
    here = results(level, variant)
    base = results(level, "base")
    label = f"run:{Path(values['RUN_SCRIPT']).name}" if goal == "run" else goal
    log("start orfs", level, label, variant)
    if level == "cde_top" and goal != "clean_synth" and not goal.endswith("/1_2_yosys.v"):
        need(*partition_views())
    steps = {"floorplan": ("2_1_floorplan.odb", "2_floorplan.odb"),
             "place": ("2_floorplan.odb", "3_place.odb"),
             "cts": ("3_place.odb", "4_cts.odb"),
             "grt": ("4_cts.odb", "5_1_grt.odb"),
             "route": ("5_1_grt.odb", "5_route.odb")}
    if goal == "clean_synth":
        pass
    elif goal.endswith("/1_2_yosys.v"):
        write(goal, ROOT / "build" / level / "reports" / "asap7" / level / "base" / "synth_stat.txt")
    elif goal == "synth":
        need(base / "1_2_yosys.v")
        write(base / "1_synth.odb")
    elif goal == "do-2_1_floorplan":
        need(base / "1_synth.odb", ROOT / "build" / level / "outline.mk")
        write(base / "2_1_floorplan.odb")
    elif goal in steps:
        source, target = steps[goal]
        if goal == "floorplan":
            need(ROOT / "build" / level / "macro_place.tcl")
        need(base / source)
        write(base / target)
    elif goal == "finish":
        need(base / "5_route.odb")
        write(*(base / name for name in ("6_final.odb", "6_final.v", "6_final.spef", "6_final.gds")))
    elif goal == "run":
        script = Path(values["RUN_SCRIPT"]).name
        if script == "write_views.tcl":
            corners = values["CORNERS"].split()
            if len(corners) != 1:
                raise StubError(f"views of {level} written with corners {corners}, not one a run")
            need(here / f"{values['VIEW_SOURCE']}.odb")
            write(here / f"{level}_{corners[0]}.lib", here / f"{level}.lef")
        elif script == "eco.tcl":
            source = results(level, values["ECO_FROM"] or "base")
            need(source / "6_final.odb", source / "6_final.v")
            # without ECO_SPEF the round extracts the source database itself
            for item in values["ECO_SPEF"].split():
                corner, _, path = item.partition("=")
                if corner not in ("slow", "fast", "typical"):
                    raise StubError(f"unknown corner in ECO_SPEF item {item}")
                need(path)
            write(here / "6_final.odb", here / "6_final.v", here / "6_final.spef")
        else:
            raise StubError(f"unknown run script {script}")
    elif goal == "do-6_report":
        need(here / "6_final.odb")
    elif goal == "do-gds":
        need(here / "6_final.odb")
        if level == "cde_top":
            need(*partition_views())
        write(here / "6_final.gds")
    else:
        raise StubError(f"unknown flow goal {goal}")
    log("end orfs", level, label, variant)


def signoff(*arguments):
    arguments = list(arguments)
    if arguments[:1] != ["run"] or len(arguments) < 2:
        raise StubError(f"unknown sign-off call {arguments}")
    toml = Path(arguments[1])
    level = toml.stem
    match = re.search(r'^variant = "(\w+)"', toml.read_text(), re.M)
    variant = match.group(1) if match else "base"
    only = "all"
    out = None
    rest = arguments[2:]
    while rest:
        word = rest.pop(0)
        if word == "-D":
            name, _, value = rest.pop(0).partition("=")
            if name != "variant":
                raise StubError(f"unknown definition {name}")
            variant = value
        elif word == "--only":
            only = rest.pop(0)
        elif word == "--out":
            out = Path(rest.pop(0))
        elif word in ("--release", "--record"):
            pass
        elif word == "-j":
            rest.pop(0)
        else:
            raise StubError(f"unknown sign-off argument {word}")
    if out is None:
        raise StubError("sign-off run without --out")
    log("start signoff", level, variant, only)
    here = results(level, variant)
    need(here / "6_final.odb", here / "6_final.gds", here / "6_final.v")
    if level == "cde_top":
        need(*partition_views())
    write(*(out / "parasitics" / f"{corner}.spef" for corner in ("SS", "TT", "FF")))
    log("end signoff", level, variant, only)
    return int(os.environ.get("STUB_SIGNOFF_EXIT", "0"))


def openroad(*arguments):
    arguments = list(arguments)
    if arguments[:3] != ["-python", "-exit", "flow/floorplan/place.py"]:
        raise StubError(f"unknown openroad call {arguments}")
    level = arguments[3]
    options = dict(zip(arguments[4::2], arguments[5::2]))
    log("start place.py", level)
    need(options["--odb"], options["--plan"])
    write(Path(options["--out"]) / "macro_place.tcl")
    log("end place.py", level)


def python(*arguments):
    arguments = list(arguments)
    script = arguments[0] if arguments else ""
    if script == "flow/floorplan/outline.py":
        level = arguments[1]
        options = list(zip(arguments[2::2], arguments[3::2]))
        log("start outline.py", level)
        for name, value in options:
            if name == "--stat":
                need(value.partition("=")[2])
        if level == "cde_top":
            need(*partition_views())
        out = Path(dict(options)["--out"])
        write(out / "outline.mk", out / "outline.json")
        log("end outline.py", level)
    elif script == "scripts/handoff_manifest.py":
        folder = Path(arguments[1])
        log("start handoff_manifest.py")
        for level in ("cde_node_store", "cde_lane", "cde_top"):
            names = [f"{level}.{suffix}" for suffix in ("gds", "lef", "v", "sdc")]
            names += [f"{level}_{corner}.{kind}" for corner in ("SS", "TT", "FF") for kind in ("lib", "spef")]
            need(*(folder / level / name for name in names))
        write(folder / "manifest.json")
        log("end handoff_manifest.py")
    else:
        raise StubError(f"unknown Python call {arguments}")


def main():
    tool, *arguments = sys.argv[1:]
    try:
        code = {"orfs": orfs, "signoff": signoff, "openroad": openroad, "python": python}[tool](*arguments)
    except StubError as error:
        log("failed", tool, *arguments[:1], error)
        print(f"stub: {error}", file=sys.stderr)
        return 1
    return code or 0


if __name__ == "__main__":
    sys.exit(main())
