import json
import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
STANDIN = CASES / "partitioned_top"
NLDM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LANES = ["u_lane_0", "u_lane_1", "u_lane_2", "u_lane_3"]
GROUPS = ["disp_*", "kill", "stall", "report_*", "test_count", "req_*", "ret_*", "scan_*", "rst_n"]


# the RVT cells that the stand-in uses, the SRAMs that the SDCs name, and the sensor
def liberty(corner):
    files = [NLDM / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
             NLDM / f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
             NLDM / f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"]
    files += [NLDM / f"{sram}.lib" for sram in ("fakeram7_64x256", "fakeram7_256x32", "fakeram_256x128")]
    files.append(ROOT / "views" / "droop_thermal_sensor" / f"droop_thermal_sensor_{corner}.lib")
    return " ".join(str(file) for file in files)


def build(levels, level_list, netlist=None):
    for corner in ("SS", "FF"):
        for level in level_list:
            environment = dict(os.environ, STANDIN_LEVEL=level, STANDIN_CORNER=corner,
                               STANDIN_OUT=str(levels), STANDIN_LIBERTY=liberty(corner))
            if netlist:
                environment["STANDIN_NETLIST"] = str(netlist)
            result = subprocess.run(["sta", "-no_splash", "-exit", str(STANDIN / "build.tcl")],
                                    capture_output=True, text=True, timeout=120, env=environment)
            assert result.returncode == 0, result.stdout + result.stderr


@pytest.fixture(scope="module")
def standin(tmp_path_factory):
    levels = tmp_path_factory.mktemp("standin")
    build(levels, ["cde_lane", "cde_node_store", "cde_top"])
    return levels


def run(script, levels, work, environment):
    prefix = "ARRIVALS" if script == "clock_arrivals" else "BUDGETS"
    settings = {f"{prefix}_DIR": str(work / "reports"), f"{prefix}_LEVELS": str(levels),
                f"{prefix}_LIBERTY_SS": liberty("SS"), f"{prefix}_LIBERTY_FF": liberty("FF"),
                f"{prefix}_VIEWS": str(levels / "views")}
    settings.update(environment)
    result = subprocess.run([str(ROOT / "scripts" / f"{script}.sh")], capture_output=True, text=True,
                            timeout=300, env=dict(os.environ, **settings))
    return result.returncode, result.stdout + result.stderr


def rows(output, first):
    return [line.split() for line in output.splitlines() if line.startswith(first)]


def test_clock_arrivals_flat(standin, tmp_path):
    status, output = run("clock_arrivals", standin, tmp_path, {})
    assert status == 0, output
    for corner in ("SS", "FF"):
        assert f"func mode, {corner} corner, partitions flat" in output
    top = rows(output, "top registers")
    assert [row[2] for row in top] == ["core_clk", "axi_clk", "fabric_clk"] * 2, output
    assert top[0][7] == "0.0"
    for instance in LANES + ["u_node_store"]:
        assert len(rows(output, f"{instance}/core_clk")) == 2, output
        assert len(rows(output, f"{instance} registers")) == 2, output
        for row in rows(output, f"{instance} "):
            if row[1] in ("cde_lane", "cde_node_store"):
                pin, internal, registers = map(float, row[2:5])
                assert abs(pin + internal - registers) < 0.11, row
    assert len(rows(output, "u_axi_clock_gate.u_icg/GCLK")) == 2
    assert rows(output, "u_axi_clock_gate.u_icg/GCLK")[0][1] == "axi_clk"
    assert len(rows(output, "u_lane_2 clock gates")) == 2
    assert output.count("The partitions' register means lie within") == 2


def test_clock_arrivals_by_views(standin, tmp_path):
    status, output = run("clock_arrivals", standin, tmp_path, {"ARRIVALS_PARTITIONS": "views"})
    assert status == 0, output
    assert "partitions by their timing views" in output
    assert output.count("view's clock tree paths") == 10, output
    assert not rows(output, "u_lane_0 registers")


def test_lane_budgets(standin, tmp_path):
    status, output = run("lane_budgets", standin, tmp_path, {})
    assert status == 0, output
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        assert f"func mode, {corner} corner, {check}" in output
    for lane, placement in zip(LANES, ["MY (mirrored)", "R0", "MY (mirrored)", "R0"]):
        lines = [line for line in output.splitlines() if line.startswith(f"{lane} at ")]
        assert len(lines) == 2 and all(placement in line for line in lines), output
    table = [row for row in rows(output, tuple(GROUPS)) if row[1] in ("input", "output")]
    assert len(table) == 2 * 4 * 11, output
    assert sorted({row[0] for row in table}) == sorted(GROUPS)
    assert all(float(row[-1]) >= 0 for row in table), output


def cases(script):
    found = []
    for folder in sorted(CASES.glob(f"{script}_*")):
        found.append(pytest.param(folder, id=folder.name))
    return found


def prepare(case, standin, work):
    levels = work / "levels"
    shutil.copytree(standin, levels)
    environment = {key: value.replace("{case}", str(case["folder"])) for key, value in case.get("env", {}).items()}
    if "top_edit" in case:
        text = (STANDIN / "cde_top.v").read_text()
        for old, new in case["top_edit"]:
            assert old in text, old
            text = text.replace(old, new)
        netlist = work / "cde_top.v"
        netlist.write_text(text)
        build(levels, ["cde_top"], netlist)
    if "lane_sdc_edit" in case:
        text = (ROOT / "flow" / "sdc" / "cde_lane.sdc").read_text()
        for old, new in case["lane_sdc_edit"]:
            assert old in text, old
            text = text.replace(old, new)
        (work / "cde_lane.sdc").write_text(text)
        environment["BUDGETS_LANE_SDC"] = str(work / "cde_lane.sdc")
    for target, source in case.get("replace", {}).items():
        shutil.copy(case["folder"] / source, levels / target)
    for target in case.get("remove", []):
        (levels / target).unlink()
    return levels, environment


@pytest.mark.parametrize("folder", cases("clock_arrivals") + cases("lane_budgets"))
def test_bad_input_fails(folder, standin, tmp_path):
    case = json.loads((folder / "case.json").read_text())
    case["folder"] = folder
    script = "clock_arrivals" if folder.name.startswith("clock_arrivals") else "lane_budgets"
    levels, environment = prepare(case, standin, tmp_path)
    status, output = run(script, levels, tmp_path, environment)
    assert status == 1, output
    assert re.search(case["expect"], output, re.MULTILINE), output
