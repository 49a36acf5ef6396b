#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_models import PLATFORM, PROJECT, ModelError, cell_library, macro_models, run, sensor_models  # noqa: E402

# outputs that must never be unknown after reset, and data outputs that must be known while their valid is high
CONTROL = ("job_ready", "tree_ready", "result_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "scan_out")
QUALIFIED = ("result_data", "s_axi_bresp", "s_axi_rdata", "s_axi_rresp")

# the same for the hardened partitions' outputs inside the top
LANES = [f"u_lane_{lane}" for lane in range(4)]
CONTROL += tuple(f"{lane}.{name}" for lane in LANES for name in ("req_valid", "report_valid", "test_count"))
CONTROL += tuple(f"u_node_store.{name}" for name in ("req_credit", "ret_valid", "load_busy", "ecc_corrected",
                                                      "ecc_uncorrectable"))
QUALIFIED += tuple(f"{lane}.{name}" for lane in LANES for name in ("req_node", "report_status"))

# registers read in the run, with the value each must show
READS = {
    "000": None,
    "008": None,
    "044": "5a5a0f0f",
    "010": None,
    "0fc": "00000000",
    "01c": None,
}

LIBERTY = ("asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "fakeram7_64x256.lib", "fakeram7_256x32.lib", "fakeram_256x128.lib")


def rtl_files(replacements):
    files = sorted((PROJECT / "rtl").glob("*.sv"))
    package = PROJECT / "rtl" / "cde_pkg.sv"
    if package not in files:
        raise ModelError(f"missing {package}")
    files.remove(package)
    files.insert(0, package)
    for replacement in replacements:
        path = Path(replacement).resolve()
        if not path.exists():
            raise ModelError(f"missing {path}")
        matches = [index for index, file in enumerate(files) if file.name == path.name]
        if not matches:
            raise ModelError(f"{path.name} replaces no file under rtl/")
        files[matches[0]] = path
    return files


# Icarus cannot parse named struct assignment patterns, so the RTL goes through
# the synthesis front end to plain Verilog first, with no optimization pass.
def elaborate(work, files):
    libraries = [PLATFORM / "lib" / "NLDM" / name for name in LIBERTY]
    libraries.append(PROJECT / "views" / "droop_thermal_sensor" / "droop_thermal_sensor_TT.lib")
    for path in libraries:
        if not path.exists():
            raise ModelError(f"missing {path}")
    netlist = work / "cde_top_rtl.v"
    if netlist.exists():
        netlist.unlink()
    script = [f"read_liberty -lib {path}" for path in libraries]
    script.append("read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top cde_top "
                  + " ".join(str(path) for path in files))
    script.append("hierarchy -check -top cde_top")
    script.append("proc")
    script.append("opt_clean")
    script.append(f"write_verilog -noattr {netlist}")
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(work / "elaborate.ys")], work / "elaborate.out", 600)
    if not netlist.exists():
        raise ModelError("yosys wrote no netlist")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of cde_top after reset")
    parser.add_argument("--replace", action="append", default=[], help="a module file that replaces rtl/ of the same name")
    parser.add_argument("--cycles", type=int, default=600, help="core cycles checked after the reset release")
    parser.add_argument("--scene", default=str(PROJECT / "tests" / "cases" / "small"))
    parser.add_argument("--out", default=str(PROJECT / "build" / "four_state"), help="work folder")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    work = Path(args.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        files = rtl_files(args.replace)
        netlist = elaborate(work, files)
        models = work / "models"
        library = cell_library(models)
        bench = PROJECT / "tb" / "four_state" / "cde_four_state_tb.sv"
        # the front end leaves part-select writes as $bwmux cells, which Yosys's own library models
        simlib = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()) / "simlib.v"
        if not simlib.exists():
            raise ModelError(f"missing {simlib}")
        sources = [str(path) for path in sensor_models()] + [str(bench), str(netlist), str(library), str(simlib)]
        sources += [str(path) for path in macro_models(models)]
        run(["iverilog", "-g2012", "-o", str(work / "four_state.vvp"), "-s", "cde_four_state_tb", *sources],
            work / "compile.log", args.timeout)
        log = work / "simulate.log"
        run(["vvp", "-n", str(work / "four_state.vvp"), f"+cycles={args.cycles}", f"+scene={args.scene}"],
            log, args.timeout)

        unknown = {}
        sram_unknown = {}
        reads = {}
        summary = None
        done = False
        for line in log.read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["unknown"] and len(fields) == 4:
                unknown.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
            elif fields[:1] == ["read"] and len(fields) == 4:
                reads[fields[1].lower()] = (fields[2].lower(), fields[3])
            elif line.startswith("checked "):
                summary = re.match(r"checked (\d+) cycles: (\d+) unknown, (\d+) results of (\d+) poses, "
                                   r"(\d+) writes, (\d+) reads$", line)
                if not summary:
                    raise ModelError(f"cannot read '{line}'")
            elif fields == ["done"]:
                done = True
            elif line.startswith("warning: ce_in=1"):
                macro = line.split()[-1]
                sram_unknown[macro] = sram_unknown.get(macro, 0) + 1
            elif "$finish called" in line:
                continue
            else:
                raise ModelError(f"{log}: cannot read '{line}'")
        if not done or not summary:
            raise ModelError(f"the simulation stopped early (log in {log})")

        cycles, unknown_count, results, poses, writes, read_count = (int(value) for value in summary.groups())
        for name in CONTROL + QUALIFIED:
            if name in unknown:
                first_cycle, value = unknown[name][0]
                failures.append(f"FAIL {name}: unknown in {len(unknown[name])} cycles, first in cycle {first_cycle} "
                                f"(0x{value.lstrip('0') or '0'})")
            else:
                print(f"PASS {name}: known in every cycle" + (" with its valid high" if name in QUALIFIED else ""))
        for name in sorted(set(unknown) - set(CONTROL + QUALIFIED)):
            failures.append(f"FAIL {name}: unknown, and not in the checked list")
        for macro, count in sorted(sram_unknown.items()):
            failures.append(f"FAIL {macro}: enabled with an unknown address or write enable {count} times")
        if unknown_count != sum(len(entries) for entries in unknown.values()):
            failures.append(f"FAIL the bench counted {unknown_count} unknown values, the log shows fewer")

        # the traffic must have run for the check to mean anything
        if results != poses:
            failures.append(f"FAIL traffic: {results} results of {poses} poses in {cycles} cycles")
        if writes != 2 or read_count != len(READS):
            failures.append(f"FAIL traffic: {writes} writes and {read_count} reads completed")
        for address, expected in READS.items():
            if address not in reads:
                failures.append(f"FAIL read {address}: no response")
            elif expected and reads[address][0] != expected:
                failures.append(f"FAIL read {address}: {reads[address][0]}, expected {expected}")
        for line in failures:
            print(line)
        print(f"{cycles} cycles after reset, {results} results, {writes} writes, {read_count} reads; "
              f"{time.time() - start:.0f} s")
        print(f"four-state cde_top: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    except (ModelError, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL four-state cde_top: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
