import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def shift(case, work, chains=None):
    command = [sys.executable, str(ROOT / "scripts" / "scan_shift_sim.py"), "scan_case",
               "--netlist", str(CASES / case / "netlist.v"),
               "--chains", str(chains or CASES / case / "scan_chains.txt"),
               "--out", str(work)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_good_chains_pass(tmp_path):
    code, output = shift("scan_good", tmp_path)
    assert code == 0, output
    assert "PASS chain 0: 5 flops, scan_out inverted" in output
    assert "PASS chain 1: 4 flops, scan_out true" in output


@pytest.mark.parametrize("case, message", [
    ("scan_broken", "FAIL chain 1: recorded 4 flops, scan_out does not follow scan_in"),
    ("scan_swapped", "FAIL chain 0: recorded 5 flops, 2 flops hold the wrong bits, first at position 1"),
    ("scan_short", "FAIL chain 0: recorded 5 flops, measured 4 flops"),
])
def test_bad_chains_fail(case, message, tmp_path):
    code, output = shift(case, tmp_path)
    assert code == 1, output
    assert message in output, output


def test_missing_record_fails(tmp_path):
    code, output = shift("scan_good", tmp_path, chains=tmp_path / "absent.txt")
    assert code == 1, output
    assert "FAIL scan shift scan_case: no chain record" in output
