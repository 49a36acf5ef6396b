import os
import pathlib
import subprocess
import time

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = "tests/cases"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TOP_LEFS = ["--lef", f"{CASES}/targets_top/partitions.lef", "--lef", "views/droop_thermal_sensor/droop_thermal_sensor.lef"]


def run(command, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900,
                            env=dict(os.environ, **(environment or {})))
    return result.returncode, result.stdout + result.stderr


def openroad(script, *arguments):
    return run(["openroad", "-python", "-exit", "-no_splash", script, *arguments])


def verdicts(output):
    return [line for line in output.splitlines() if line.startswith(("PASS ", "FAIL "))]


def test_layout_passes_good_top():
    status, output = openroad("scripts/targets/layout.py", "--def", f"{CASES}/targets_top/good.def", *TOP_LEFS)
    lines = verdicts(output)
    assert status == 0, output
    assert len(lines) == 7 and all(line.startswith("PASS") for line in lines), output


BAD_INPUTS = {
    "top": (["scripts/targets/layout.py", "--def", f"{CASES}/targets_top/bad.def", *TOP_LEFS], [
        "FAIL cde_top/outline: rectangle 400.00 x 531.36 um, height/width 1.328",
        "FAIL cde_top/pin_sides: 7 pins, 2 on a wrong side",
        "FAIL cde_top/channels: spine 21.02 um (lower) and 21.02 um (upper)",
        "FAIL cde_top/sensor_position: u_sensor 24.00 x 16.00 um, center (122.00, 342.80) 47.50 um",
        "FAIL cde_top/sensor_cells: 1 instance within 4 um of the sensor (first: u_crowded)",
        "FAIL cde_top/sensor_signal: 3 signal shapes within 2 um of the sensor off its own pin routes, 4 routed nets and 19 shapes read",
        "FAIL cde_top/sensor_power: 3 VDD or VSS shapes within 2 um of the sensor off its own VSS route, 4 on that route",
    ]),
    "lane": (["scripts/targets/layout.py", "--def", f"{CASES}/targets_partitions/cde_lane_wide.def"], [
        "FAIL cde_lane/outline: 300.02 x 100.01 um, ratio 3.000 (limit 2.0)",
        "FAIL cde_lane/utilization: 0.0%",
        "FAIL cde_lane/pin_sides: 2 pins, 2 on a wrong side, 0 unplaced (first: core_clk on S, not W)",
    ]),
    "node_store": (["scripts/targets/layout.py", "--def", f"{CASES}/targets_partitions/cde_node_store_flat.def",
                    "--lef", f"{PLATFORM}/lef/fakeram_256x128.lef"], [
        "FAIL cde_node_store/outline: 210.02 x 130.03 um, ratio 1.615 (limit 1.5)",
        "FAIL cde_node_store/utilization: 5.2%",
        "FAIL cde_node_store/pin_sides: 2 pins, 1 on a wrong side, 0 unplaced (first: req_valid[0] on W, not N)",
    ]),
    "floorplan": (["scripts/check_floorplan.py", "--def", f"{CASES}/floorplan_lane_wide.def", "--config", "flow/cde_lane/config.mk"], [
        "FAIL outline: 300.02 x 100.01 um, ratio 3.000",
        "FAIL utilization: 0.4%",
        "FAIL scan_flops: 2 flip-flops, 1 without scan (first: u_state_1)",
        "FAIL scan_chains: 1 chains, longest 1 flops, 1 of 2 on a chain",
    ]),
    "floorplan_settings": (["scripts/check_floorplan.py", "--def", f"{CASES}/targets_partitions/cde_lane_wide.def",
                            "--set", "MAX_ROUTING_LAYER=M7"], [
        "FAIL routing_layer: MAX_ROUTING_LAYER M7 (expected M6)",
        "FAIL pin_layers: M5, M7 (top routing layer M6)",
    ]),
    "floorplan_keepout": (["scripts/check_floorplan.py", "--def", f"{CASES}/targets_top/good.def", *TOP_LEFS,
                           "--config", "flow/cde_top/config.mk"], [
        "FAIL sensor_placement_blockage: 0% of the 4 um halo under a hard blockage",
        "FAIL sensor_routing_blockage: open: M1 0%, M2 0%, M3 0%, M4 0%, M5 0%, M6 0%, M7 0%",
    ]),
}


@pytest.mark.parametrize("case", sorted(BAD_INPUTS))
def test_layout_fails_bad_input(case):
    command, expected = BAD_INPUTS[case]
    status, output = openroad(*command)
    assert status == 1, output
    for line in expected:
        assert any(found.startswith(line) for found in verdicts(output)), f"missing '{line}' in\n{output}"


def test_layout_fails_missing_database():
    status, output = openroad("scripts/targets/layout.py", "--odb", f"{CASES}/targets_top/none.odb")
    assert status == 1 and "FAIL read:" in output, output


def cells(*pairs):
    return run(["python3", "scripts/targets/cells.py"] + [f"--netlist={pair}" for pair in pairs])


def test_cells_counts_mixed_netlist():
    status, output = cells(f"cde_top={CASES}/targets_cells/cde_top_mixed.v")
    assert status == 1, output
    assert "PASS cde_top/slvt: 30.0% SLVT, 3 of 10 cells (2 LVT, 5 RVT)" in output, output
    assert "FAIL cde_top/cells: 10 cells (not counting 1 cde_lane) against the planned 12000 (sheet estimate 12000, ratio 0.00" in output, output


def test_cells_sums_unique_cells():
    status, output = cells(f"cde_lane={CASES}/targets_cells/cde_lane_slvt.v", f"cde_node_store={CASES}/targets_cells/cde_node_store_small.v",
                           f"cde_top={CASES}/targets_cells/cde_top_mixed.v")
    assert status == 1, output
    assert "PASS cde_node_store/slvt: 0.0% SLVT, 0 of 3 cells" in output, output
    assert "FAIL unique/cells: 17 cells in one lane, the node store and the top, against the planned 107000 (sheet estimate 54000, ratio 0.00" in output, output


def test_cells_passes_lane_near_plan():
    status, output = cells(f"cde_lane={CASES}/targets_cells/cde_lane_planned.v")
    assert status == 0, output
    assert "PASS cde_lane/cells: 80000 cells (not counting 1 fakeram7_256x32) against the planned 75000 (sheet estimate 22000, ratio 1.07" in output, output


@pytest.mark.parametrize("pair, expected", [
    ("cde_lane=cde_lane_slvt.v", "FAIL cde_lane/slvt: 50.0% SLVT, 2 of 4 cells"),
    ("cde_lane=cde_lane_oversized.v", "FAIL cde_lane/cells: 200000 cells (not counting 1 fakeram7_256x32) against the planned 75000 "
                                      "(sheet estimate 22000, ratio 2.67"),
    ("cde_top=cde_top_unknown.v", "FAIL cde_top/netlist: tests/cases/targets_cells/cde_top_unknown.v: unknown master cde_result_stub"),
    ("cde_node_store=cde_node_store_garbled.v", "FAIL cde_node_store/netlist: tests/cases/targets_cells/cde_node_store_garbled.v: "
                                                "module cde_node_store: cannot read 'always"),
    ("cde_top=none.v", "FAIL cde_top/netlist: [Errno 2] No such file"),
])
def test_cells_fails_bad_netlist(pair, expected):
    level, name = pair.split("=")
    status, output = cells(f"{level}={CASES}/targets_cells/{name}")
    assert status == 1 and expected in output, output


def ir(case, *arguments):
    return run(["python3", "scripts/targets/ir.py", "--reports", f"{CASES}/targets_ir/{case}", *arguments])


def test_ir_adds_top_and_partition():
    status, output = ir("over")
    assert status == 1, output
    assert "FAIL ir/VDD/cde_lane: cde_top 1.300% (9.1 mV) + cde_lane 0.900% (6.3 mV) = 2.200%" in output, output
    assert "PASS ir/VDD/cde_node_store: cde_top 1.300% (9.1 mV) + cde_node_store 0.500% (3.5 mV) = 1.800%" in output, output
    assert "FAIL ir/VDDA: cde_top 2.400% (16.8 mV) = 2.400%" in output, output


@pytest.mark.parametrize("case, expected", [
    ("missing", ["FAIL ir/VDD/cde_lane: tests/cases/targets_ir/missing/cde_lane/report.json: drop/VDD gave no figure (error:",
                 "FAIL ir/VDD/cde_node_store: tests/cases/targets_ir/missing/cde_node_store/report.json does not exist",
                 "FAIL ir/VDDA: tests/cases/targets_ir/missing/cde_top/report.json has no figure for VDDA"]),
    ("not_run", ["FAIL ir/VDD/cde_lane: tests/cases/targets_ir/not_run/cde_top/report.json has no ir check, which the run left out"]),
])
def test_ir_fails_without_figures(case, expected):
    status, output = ir(case)
    assert status == 1, output
    for line in expected:
        assert line in output, output


def test_ir_fails_on_stale_report(tmp_path):
    database = tmp_path / "6_final.odb"
    database.write_text("")
    future = time.time() + 60
    os.utime(database, (future, future))
    status, output = ir("over", "--level", "cde_node_store", "--database", f"cde_node_store={database}")
    assert status == 1 and "report.json is older than" in output, output


def test_run_fails_without_databases(tmp_path):
    status, output = run(["bash", "scripts/targets/run.sh"], {"BUILD": str(tmp_path)})
    assert status == 1, output
    variants = dict(line.split()[:2] for line in open("flow/final_variants.txt") if line.strip() and not line.startswith("#"))
    for level in ("cde_lane", "cde_node_store", "cde_top"):
        variant = variants.get(level, "base")
        assert f"FAIL {level}/layout: {tmp_path}/{level}/results/asap7/{level}/{variant}/6_final.odb does not exist" in output, output
        assert f"FAIL {level}/netlist:" in output, output
    assert "FAIL ir/VDDA:" in output, output
    assert output.rstrip().endswith("targets: FAIL in cde_lane layout cde_node_store layout cde_top layout cells ir"), output


def test_run_fails_on_time_out(tmp_path):
    status, output = run(["bash", "scripts/targets/run.sh", "cde_lane"], {"BUILD": str(tmp_path), "TARGETS_TIMEOUT": "0.001"})
    assert status == 1 and "FAIL cells: no result within 0.001 s" in output, output
