import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def four_state(work, *replacements):
    command = [sys.executable, str(ROOT / "scripts" / "four_state_sim.py"), "--out", str(work)]
    for path in replacements:
        command += ["--replace", str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def test_unreset_result_valid_fails(tmp_path):
    code, output = four_state(tmp_path, CASES / "four_state_unreset" / "cde_result.sv")
    assert code == 1, output
    assert "FAIL result_valid: unknown in" in output, output


def test_missing_module_fails(tmp_path):
    code, output = four_state(tmp_path, tmp_path / "cde_result.sv")
    assert code == 1, output
    assert "FAIL four-state cde_top: missing" in output, output
