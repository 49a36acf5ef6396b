import os
import re
import subprocess
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))

CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")

# Flop outputs change 20 ps after the clock edge. The kit's models have zero
# delay, and a flop behind a deeper clock buffer chain would then see its
# neighbour's new value in the same time step.
CLOCK_TO_Q_NS = "0.02"

MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.M | re.S)


class ModelError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise ModelError(f"{command[0]} ran past {timeout} s (log in {log})")
        except FileNotFoundError:
            raise ModelError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise ModelError(f"{command[0]} exited with {result.returncode} (log in {log})")


# Icarus drives a cell's delayed pin copies only through the timing checks,
# so the timing section goes and plain assignments take its place.
def strip_timing(module):
    start = module.find("// Timing")
    end = module.find("endspecify")
    if start < 0 or end < 0:
        raise ModelError(f"cell model has no timing section: {module.splitlines()[0]}")
    specify = module[start:end]
    delayed = sorted(set(re.findall(r"\bdelayed_(\w+)\b", specify)))
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    return module[:start] + assigns + module[end + len("endspecify"):]


def add_clock_to_q(module, name):
    if not name.startswith(("DFF", "SDF")):
        return module
    changed, count = re.subn(r"\bbuf \((QN?),", rf"buf #({CLOCK_TO_Q_NS}) (\1,", module)
    if count != 1:
        raise ModelError(f"{name}: expected one output buffer, found {count}")
    return changed


# the kit ships RVT models only, and the other threshold voltages share their function
def cell_library(work):
    source = PLATFORM / "verilog" / "stdcell"
    work.mkdir(parents=True, exist_ok=True)
    pieces = []
    for group in CELL_FILES:
        matches = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            raise ModelError(f"no single {group} cell model under {source}")
        text = matches[0].read_text()
        text = MODULE.sub(lambda match: add_clock_to_q(strip_timing(match.group(0)), match.group(1)), text)
        pieces.append(text)
    physical = source / "empty.v"
    if not physical.exists():
        raise ModelError(f"missing {physical}")
    pieces.append(physical.read_text())

    base = "\n".join(pieces)
    library = work / "asap7_cells.v"
    with open(library, "w") as handle:
        for vt in VT_SUFFIXES:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", base))
            handle.write("\n")
    return library


# The copies drop the specify blocks that Icarus rejects. The kit's models OR
# each written word into the old one, so a word written over unknown contents
# stays partly unknown; the copies write plainly, as the project's own 64x256
# model does.
def macro_models(work):
    work.mkdir(parents=True, exist_ok=True)
    sources = [
        PROJECT / "views" / "fakeram7_64x256" / "fakeram7_64x256.v",
        PLATFORM / "verilog" / "fakeram7_256x32.v",
        PLATFORM / "verilog" / "fakeram_256x128.v",
    ]
    models = []
    for path in sources:
        if not path.exists():
            raise ModelError(f"missing SRAM model {path}")
        text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", path.read_text(), flags=re.M | re.S)
        text, merged = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);", "<= wd_in;", text)
        if path.parent.name == "verilog" and merged != 1:
            raise ModelError(f"{path}: the write statement is not the one expected")
        copy = work / path.name
        copy.write_text(text)
        models.append(copy)
    return models


def sensor_models():
    models = [PROJECT / "tb" / "cde_tb_pkg.sv", PROJECT / "tb" / "droop_thermal_sensor_model.sv"]
    for path in models:
        if not path.exists():
            raise ModelError(f"missing sensor model {path}")
    return models
