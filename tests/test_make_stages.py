"""make signoff's stage order, on a copy of the project whose flow, sign-off
command, openroad and Python scripts are stand-ins (tests/cases/make_stages):
each stand-in fails where a file that its real step reads is missing."""

import os
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
STUBS = ROOT / "tests" / "cases" / "make_stages"
COPIED = ("Makefile", "flow", "signoff", "rtl", "views", "scripts")
# the top's synthesized database reads the partitions' views
VIEWS_LINE = "$(call results,cde_top)/1_synth.odb: $(PARTITION_VIEWS)"
# the hand-off reads the views as files; as the phony LEVEL-views it wrote
# them again, newer than everything of the top that reads them
HANDOFF_LINE = "$(foreach level,$(LEVELS),$(eval $(level)-handoff: $(call final,$(level))/$(level)_typical.lib))"
HANDOFF_RULE = "$(foreach level,$(LEVELS),$(level)-handoff): %-handoff:"


def project(tmp_path, drop_line=None, replace=None):
    folder = tmp_path / "project"
    folder.mkdir()
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, folder / name)
        else:
            shutil.copy2(source, folder / name)
    if drop_line:
        makefile = folder / "Makefile"
        text = makefile.read_text()
        assert drop_line in text, "the line to drop is not in the Makefile"
        makefile.write_text(text.replace(drop_line + "\n", ""))
    if replace:
        makefile = folder / "Makefile"
        text = makefile.read_text()
        assert replace[0] in text, "the text to replace is not in the Makefile"
        makefile.write_text(text.replace(replace[0], replace[1]))
    return folder


def make(folder, *goals, jobs=3, log="stub.log", signoff_exit=0):
    environment = dict(os.environ)
    environment["STUB_SIGNOFF_EXIT"] = str(signoff_exit)
    environment["PATH"] = f"{STUBS / 'bin'}:{environment['PATH']}"
    environment["STUB_LOG"] = str(folder / log)
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)
    command = ["make", f"-j{jobs}", f"FLOW_HOME={STUBS / 'flow'}",
               f"PYTHON=python3 {STUBS / 'stub.py'} python", "OWN_CHECKS=", *goals]
    result = subprocess.run(command, cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    lines = (folder / log).read_text().splitlines() if (folder / log).exists() else []
    return result.returncode, result.stdout + result.stderr, lines


def index(lines, text):
    found = [number for number, line in enumerate(lines) if line == text]
    assert found, f"no log line '{text}'"
    return found


@pytest.mark.parametrize("jobs", [1, 3])
def test_signoff_builds_every_stage_once_in_order(tmp_path, jobs):
    folder = project(tmp_path)
    code, output, lines = make(folder, "signoff", jobs=jobs)
    assert code == 0, output[-3000:]
    assert not [line for line in lines if line.startswith("failed")], lines
    for level in ("cde_node_store", "cde_lane", "cde_top"):
        assert (folder / "build" / "signoff" / f"{level}.exit").read_text().strip() == "0"
    assert (folder / "build" / "handoff" / "manifest.json").is_file()
    # every whole run and every ECO round once
    final = dict(line.split() for line in (folder / "flow" / "final_variants.txt").read_text().splitlines()
                 if len(line.split()) == 2 and not line.startswith("#"))
    for level, variants in (("cde_node_store", ["eco", "eco2"]), ("cde_lane", ["eco"]),
                            ("cde_top", ["eco", "eco2", "eco3", "eco4"])):
        assert len(index(lines, f"start signoff {level} {final[level]} all")) == 1
        assert len(index(lines, f"start orfs {level} finish base")) == 1
        for variant in variants:
            assert len(index(lines, f"start orfs {level} run:eco.tcl {variant}")) == 1
        # one run a corner for the views
        assert len(index(lines, f"start orfs {level} run:write_views.tcl {final[level]}")) == 3
    # the lane's ECO round starts after the node store's second round is written
    assert index(lines, "start orfs cde_lane run:eco.tcl eco")[0] > index(lines, "end orfs cde_node_store do-gds eco2")[0]
    # the top's synthesized database after both partitions' views
    for level in ("cde_lane", "cde_node_store"):
        assert index(lines, "start orfs cde_top synth base")[0] > max(
            index(lines, f"end orfs {level} run:write_views.tcl {final[level]}"))
    # a second make signoff finds every stage made and writes no view again
    code, output, again = make(folder, "signoff", jobs=jobs, log="again.log")
    assert code == 0, output[-3000:]
    assert [line for line in again if not line.endswith("handoff_manifest.py")] == [], again


def test_signoff_fails_when_a_whole_run_fails(tmp_path):
    folder = project(tmp_path)
    code, output, lines = make(folder, "signoff", signoff_exit=1)
    assert code != 0
    assert "cde_top: signoff run exit code 1" in output


def test_top_synthesis_before_the_views_fails(tmp_path):
    folder = project(tmp_path, drop_line=VIEWS_LINE)
    code, output, lines = make(folder, "signoff", jobs=1)
    assert code != 0
    assert any(line.startswith("failed orfs synth") and "cannot read" in line and "cde_lane_slow.lib" in line
               for line in lines), lines[-5:]


def test_handoff_that_writes_the_views_again_fails(tmp_path):
    folder = project(tmp_path, drop_line=HANDOFF_LINE, replace=(HANDOFF_RULE, HANDOFF_RULE + " %-views"))
    code, output, lines = make(folder, "signoff")
    assert code == 0, output[-3000:]
    code, output, again = make(folder, "signoff", log="again.log")
    assert "start orfs cde_top synth base" in again
