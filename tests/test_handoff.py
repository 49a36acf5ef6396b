import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def manifest(folder, *levels):
    command = [sys.executable, str(ROOT / "scripts" / "handoff_manifest.py"), str(folder)]
    for level in levels or ("cde_lane=base",):
        command += ["--level", level]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def chain_table(**records):
    command = [sys.executable, str(ROOT / "scripts" / "scan_chain_table.py")]
    for level, path in records.items():
        command += ["--chains", f"{level}={path}"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_complete_level_gets_a_manifest(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff_lane", folder)
    code, output = manifest(folder)
    assert code == 0, output
    assert "PASS handoff manifest: 10 files" in output
    written = json.loads((folder / "manifest.json").read_text())
    assert len(written["commit"]) == 40
    assert isinstance(written["dirty"], bool)
    assert written["variants"] == {"cde_lane": "base"}
    entries = {entry["path"]: entry for entry in written["files"]}
    gds = entries["cde_lane/cde_lane.gds"]
    assert gds["size"] == 10
    assert gds["sha256"] == "7127eb43a7cd3ae619d6c7e2ad79863e1f39d1b04630e16db8b79b51862be393"
    assert "6_final.gds" in gds["generator"]
    assert "signoff run signoff/cde_lane.toml" in entries["cde_lane/cde_lane_TT.spef"]["generator"]
    assert entries["cde_lane/cde_lane.sdc"]["modes"] == {"func": "SIGNOFF_MODE=func", "shift": "SIGNOFF_MODE=shift"}


def test_eco_variant_is_named(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff_lane", folder)
    code, output = manifest(folder, "cde_lane=eco")
    assert code == 0, output
    written = json.loads((folder / "manifest.json").read_text())
    gds = next(entry for entry in written["files"] if entry["path"] == "cde_lane/cde_lane.gds")
    assert "results/asap7/cde_lane/eco/6_final.gds" in gds["generator"]
    assert "flow/scripts/eco.tcl" in gds["generator"]


def test_faulty_level_fails(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff_lane_faults", folder)
    (folder / "manifest.json").write_text("{}\n")
    code, output = manifest(folder)
    assert code == 1, output
    assert "FAIL handoff cde_lane/cde_lane.gds: missing" in output
    assert "FAIL handoff cde_lane/cde_lane_TT.spef: empty" in output
    assert 'FAIL handoff cde_lane/cde_lane_SS.spef: no *DESIGN "cde_lane" in its header' in output
    assert "FAIL handoff cde_lane/6_final.sdc: not a hand-off file" in output
    assert "FAIL handoff manifest: 4 faults, no manifest written" in output
    assert not (folder / "manifest.json").exists()


def test_top_without_its_sensor_views_fails(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff_lane", folder)
    code, output = manifest(folder, "cde_lane=base", "cde_top=base")
    assert code == 1, output
    assert "FAIL handoff cde_top/: missing" in output
    assert "FAIL handoff droop_thermal_sensor/: missing" in output


def test_sensor_views_as_committed_pass(tmp_path):
    folder = tmp_path / "handoff"
    shutil.copytree(CASES / "handoff_lane", folder)
    shutil.copytree(ROOT / "views" / "droop_thermal_sensor", folder / "droop_thermal_sensor",
                    ignore=shutil.ignore_patterns("*.py", "__pycache__"))
    top = folder / "cde_top"
    shutil.copytree(folder / "cde_lane", top)
    for path in sorted(top.iterdir()):
        text = path.read_bytes().replace(b"cde_lane", b"cde_top")
        path.unlink()
        (top / path.name.replace("cde_lane", "cde_top")).write_bytes(text)
    code, output = manifest(folder, "cde_lane=base", "cde_top=base")
    assert code == 0, output
    assert "PASS handoff manifest: 25 files" in output


def test_no_folder_fails(tmp_path):
    code, output = manifest(tmp_path / "absent")
    assert code == 1, output
    assert "FAIL handoff cde_lane/: missing" in output


def test_chain_table():
    code, output = chain_table(cde_lane=CASES / "scan_table" / "cde_lane.txt",
                               cde_node_store=CASES / "scan_table" / "cde_node_store.txt",
                               cde_top=CASES / "scan_table" / "cde_top.txt")
    assert code == 0, output
    assert "   * - ``scan_in[17]``\n     - ``u_lane_2``\n     - 1\n     - core_clk\n     - 3\n" in output
    assert "   * - ``scan_in[38]``\n     - top\n     - 38\n     - axi_clk\n     - 1\n" in output
    assert "40 chains, 108 flip-flops, longest scan_in[39] with 4." in output


def test_chain_table_missing_chain_fails():
    code, output = chain_table(cde_lane=CASES / "scan_table_missing" / "cde_lane.txt",
                               cde_node_store=CASES / "scan_table" / "cde_node_store.txt",
                               cde_top=CASES / "scan_table" / "cde_top.txt")
    assert code == 1, output
    assert "FAIL scan chain table:" in output
    assert "chains [5] missing" in output


def test_chain_table_without_record_fails(tmp_path):
    code, output = chain_table(cde_lane=tmp_path / "scan_chains.txt")
    assert code == 1, output
    assert "does not exist (scan stitching of cde_lane has not run)" in output
