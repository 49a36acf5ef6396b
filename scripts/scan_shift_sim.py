#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_models import PROJECT, ModelError, cell_library, macro_models, run, sensor_models  # noqa: E402

STAGES = ("6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb")

# partition instances of the top and the top chain that each one's chain 0 becomes
PARTITIONS = {
    "cde_top": [
        ("u_lane_0", "cde_lane", 0),
        ("u_lane_1", "cde_lane", 8),
        ("u_lane_2", "cde_lane", 16),
        ("u_lane_3", "cde_lane", 24),
        ("u_node_store", "cde_node_store", 32),
    ],
}

CLOCKS = ("core_clk", "fabric_clk")
HELD_HIGH = ("scan_en", "scan_mode", "core_rst_n", "axi_rst_n", "rst_n")

# cycles of the shift beyond twice the longest chain
MARGIN = 64

# a measured length must hold over this many cycles at least
MATCH_WINDOW = 32

# Chain contents are read in this many cycles once a chain is full. Each flop
# then has a history of its own, so a flop out of order shows as a mismatch.
READS = 64

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


class Failure(Exception):
    pass


def final_variant(level):
    # the flow variant that holds a level's final database, after its ECO
    for line in (PROJECT / "flow" / "final_variants.txt").read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and not line.startswith("#") and fields[0] == level:
            return fields[1]
    return "base"


def results_dir(level, variant=None):
    return PROJECT / "build" / level / "results" / "asap7" / level / (variant or final_variant(level))


def chain_record(level, database):
    # the chains are stitched in placement, so an ECO variant keeps the record in base
    beside = database.parent / "scan_chains.txt"
    return beside if beside.exists() else results_dir(level, "base") / "scan_chains.txt"


def pick_database(level, odb):
    if odb:
        path = Path(odb)
        if not path.exists():
            raise Failure(f"{level}: no database {path}")
        return path
    # a later stage left from an earlier run is older than the current one
    found = [results_dir(level) / stage for stage in STAGES if (results_dir(level) / stage).exists()]
    if not found:
        raise Failure(f"{level}: none of {', '.join(STAGES)} in {results_dir(level)}")
    return max(found, key=lambda path: path.stat().st_mtime)


def write_netlist(database, netlist, work):
    script = work / f"{netlist.stem}_write.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    if netlist.exists():
        netlist.unlink()
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{netlist.stem}_write.log", 600)
    if not netlist.exists():
        raise Failure(f"openroad wrote no netlist from {database}")


# ports, and instances by plain name with their cell and Verilog name
def read_netlist(path, module):
    ports = {}
    instances = {}
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                found = found or inside
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                token = match.group(2)
                plain = token[1:] if token.startswith("\\") else token
                instances[plain] = (match.group(1), token)
    if not found:
        raise Failure(f"{path}: no module {module}")
    if "scan_in" not in ports or "scan_out" not in ports:
        raise Failure(f"{path}: module {module} has no scan_in or scan_out port")
    return ports, instances


def read_record(path, database=None):
    if not path.exists():
        raise Failure(f"no chain record {path}")
    if database and database.stat().st_mtime < path.stat().st_mtime:
        raise Failure(f"{database} is older than its chain record {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = re.match(r"^(\d+)\s+(\S+)\s*$", line)
            if not match:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            name = re.sub(r"\\(.)", r"\1", match.group(2))
            chains.setdefault(int(match.group(1)), []).append(name)
    if not chains:
        raise Failure(f"{path} records no chain")
    return chains


def check_record(label, chains, instances, report):
    recorded = set()
    for index, names in chains.items():
        for name in names:
            if name in recorded:
                report.append(f"FAIL {label}: {name} is recorded twice")
            recorded.add(name)
            if name not in instances:
                report.append(f"FAIL {label} chain {index}: recorded flop {name} is not in the netlist")
            elif not instances[name][0].startswith("SDF"):
                report.append(f"FAIL {label} chain {index}: {name} is a {instances[name][0]}, not a scan flop")
    unrecorded = sorted(name for name, (cell, _) in instances.items() if cell.startswith("SDF") and name not in recorded)
    plain = sorted(name for name, (cell, _) in instances.items() if cell.startswith("DFF"))
    if unrecorded:
        report.append(f"FAIL {label}: {len(unrecorded)} scan flops on no recorded chain (first: {unrecorded[0]})")
    if plain:
        report.append(f"FAIL {label}: {len(plain)} flops without scan (first: {plain[0]})")


# A partition's stand-in at the top holds only its chains, at their recorded
# lengths, and shifts only with scan_en and scan_mode high, so that the top's
# wiring of clock, test ports and chains is what the run shows.
def write_chain_model(work, block, ports, chains):
    lines = ["`timescale 1ns/1ps", "", f"module {block} ("]
    lines.append(",\n".join(f"  {name}" for name in ports) + ");")
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'[%d:0] ' % (width - 1) if width > 1 else ''}{name};")
    lines.append("")
    for index, names in sorted(chains.items()):
        length = len(names)
        shifted = f"scan_in[{index}]" if length == 1 else f"{{chain_{index}[{length - 2}:0], scan_in[{index}]}}"
        lines.append(f"  reg [{length - 1}:0] chain_{index};")
        lines.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}];")
        lines.append("  always @(posedge core_clk)")
        lines.append("    if (scan_en === 1'b1 && scan_mode === 1'b1)")
        lines.append(f"      chain_{index} <= ~{shifted};")
        lines.append("    else")
        lines.append(f"      chain_{index} <= {length}'bx;")
        lines.append("")
    lines.append("endmodule")
    model = work / f"{block}_chains.v"
    model.write_text("\n".join(lines) + "\n")
    return model


def peek_term(path, token):
    return ".".join(["dut", *path, token + (" " if token.startswith("\\") else "")]) + ".QN"


def write_testbench(work, module, ports, chains, cycles):
    width = ports["scan_out"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append(f"  reg [{width - 1}:0] scan_in;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append("  reg clock;")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("")

    connections = []
    for name, (direction, size) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            connections.append(f"    .{name}()")
        elif name in CLOCKS:
            connections.append(f"    .{name}(clock)")
        elif name in HELD_HIGH:
            connections.append(f"    .{name}(1'b1)")
        else:
            connections.append(f"    .{name}({size}'d0)")
    lines.append(f"  {module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # chain contents once each chain is full
    lines.append("  task peek(input integer at);")
    lines.append("    begin")
    for index, chain in sorted(chains.items()):
        if chain["model"]:
            continue
        first = len(chain["tokens"]) - 1
        terms = ", ".join(peek_term(chain["path"], token) for token in chain["tokens"])
        lines.append(f"      if (at >= {first} && at < {first + READS})")
        lines.append(f"        $fdisplay(log, \"peek {index} %0d %b\", at, {{{terms}}});")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    lines.append("  initial begin")
    lines.append("    $readmemb(\"scan_in.mem\", stimulus);")
    lines.append("    log = $fopen(\"scan_out.log\", \"w\");")
    lines.append("    clock = 1'b0;")
    lines.append("    scan_in = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #1 scan_in = stimulus[cycle];")
    lines.append("      #4 clock = 1'b1;")
    lines.append("      #4 $fdisplay(log, \"out %0d %b\", cycle, scan_out);")
    lines.append("      peek(cycle);")
    lines.append("      #1 clock = 1'b0;")
    lines.append("    end")
    lines.append("    $fdisplay(log, \"done\");")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# delay and polarity with which scan_out follows scan_in, if any
def measure(stream, observed):
    inverted = invert(stream)
    cycles = len(stream)
    for delay in range(1, cycles - MATCH_WINDOW + 2):
        tail = observed[delay - 1:]
        if tail == stream[:cycles - delay + 1]:
            return delay, 0
        if tail == inverted[:cycles - delay + 1]:
            return delay, 1
    return None


def judge(chains, streams, outputs, peeks, report):
    for index, chain in sorted(chains.items()):
        length = len(chain["tokens"])
        stream = streams[index]
        observed = "".join(word[-1 - index] for word in outputs)
        expected = stream if length % 2 == 0 else invert(stream)
        problems = []

        if observed[length - 1:] != expected[:len(stream) - length + 1]:
            found = measure(stream, observed)
            unknown = sum(bit not in "01" for bit in observed[length - 1:])
            if found:
                delay, polarity = found
                problems.append(f"measured {delay} flops{' inverting' if polarity else ''}")
            elif unknown:
                problems.append(f"scan_out unknown in {unknown} of {len(stream) - length + 1} cycles")
            else:
                problems.append("scan_out does not follow scan_in")

        # every flop's contents, where the flops are simulated
        reads = peeks.get(index, {})
        if not chain["model"] and sorted(reads) != list(range(length - 1, length - 1 + READS)):
            problems.append(f"chain state read in {len(reads)} of {READS} cycles")
        elif not chain["model"]:
            wrong = set()
            for cycle, state in reads.items():
                for position in range(length):
                    bit = int(stream[cycle - position]) ^ ((position + 1) & 1)
                    if state[position] != str(bit):
                        wrong.add(position)
            if wrong:
                first = min(wrong)
                problems.append(f"{len(wrong)} flops hold the wrong bits, first at position {first} ({chain['names'][first]})")

        polarity = "inverted" if length % 2 else "true"
        if problems:
            report.append(f"FAIL chain {index}: recorded {length} flops, " + "; ".join(problems))
        else:
            note = f" ({chain['path'][0]} chain {chain['local']}, chain model)" if chain["model"] else ""
            report.append(f"PASS chain {index}: {length} flops, scan_out {polarity}{note}")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a level's netlist")
    parser.add_argument("level", help="cde_lane, cde_node_store, cde_top, or the module of --netlist")
    parser.add_argument("--odb", help="database to write the netlist from (default: the latest stage)")
    parser.add_argument("--netlist", help="netlist to simulate instead of one written from a database")
    parser.add_argument("--chains", help="chain record (default: scan_chains.txt beside the database)")
    parser.add_argument("--out", default=str(PROJECT / "build" / "scan_sim"), help="work folder")
    parser.add_argument("--flat", action="store_true",
                        help="simulate the partitions' netlists inside the top instead of their chain models")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and for simulation")
    args = parser.parse_args()

    start = time.time()
    work = Path(args.out).resolve() / args.level
    work.mkdir(parents=True, exist_ok=True)
    report = []

    try:
        # netlists and chain records, one for the level and one for each partition
        sources = []
        if args.netlist:
            netlist = Path(args.netlist).resolve()
            if not netlist.exists():
                raise Failure(f"no netlist {netlist}")
            if not args.chains:
                raise Failure("--netlist needs --chains")
            sources.append((args.level, netlist, Path(args.chains), None))
        else:
            database = pick_database(args.level, args.odb)
            netlist = work / f"{args.level}.v"
            write_netlist(database, netlist, work)
            record = Path(args.chains) if args.chains else chain_record(args.level, database)
            sources.append((args.level, netlist, record, database))
            for _, block, _ in PARTITIONS.get(args.level, []):
                if any(source[0] == block for source in sources):
                    continue
                block_database = pick_database(block, None)
                block_netlist = work / f"{block}.v"
                write_netlist(block_database, block_netlist, work)
                sources.append((block, block_netlist, chain_record(block, block_database), block_database))

        for block, netlist, record, database in sources:
            print(f"{block}: {database or netlist}, chains from {record}")

        ports, instances = read_netlist(sources[0][1], args.level)
        records = {source[0]: read_record(source[2], source[3]) for source in sources}
        check_record(args.level, records[args.level], instances, report)

        # the chains as seen from the level's ports
        chains = {}
        for index, names in records[args.level].items():
            tokens = [instances[name][1] if name in instances else "\\" + name for name in names]
            chains[index] = {"path": [], "names": names, "tokens": tokens, "model": False, "local": index}
        block_instances = {}
        models_written = []
        for instance, block, base in PARTITIONS.get(args.level, []):
            if instance not in instances or instances[instance][0] != block:
                raise Failure(f"{args.level} has no {block} instance {instance}")
            if block not in block_instances:
                block_netlist = next(source[1] for source in sources if source[0] == block)
                block_ports, block_instances[block] = read_netlist(block_netlist, block)
                check_record(block, records[block], block_instances[block], report)
                if not args.flat:
                    models_written.append(write_chain_model(work, block, block_ports, records[block]))
            for index, names in records[block].items():
                if base + index in chains:
                    raise Failure(f"top chain {base + index} is recorded by {args.level} and by {instance}")
                tokens = [block_instances[block][name][1] if name in block_instances[block] else "\\" + name
                          for name in names]
                chains[base + index] = {"path": [instance], "names": [f"{instance}/{name}" for name in names],
                                        "tokens": tokens, "model": not args.flat, "local": index}

        width = ports["scan_out"][1]
        if sorted(chains) != list(range(width)):
            missing = sorted(set(range(width)) - set(chains))
            extra = sorted(set(chains) - set(range(width)))
            raise Failure(f"{width} scan_out bits, but chains {missing} are not recorded and {extra} have no port")

        # stimulus, a random stream for every chain
        longest = max(len(chain["tokens"]) for chain in chains.values())
        cycles = 2 * longest + MARGIN
        generator = random.Random(args.seed)
        streams = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in chains}
        for index, chain in chains.items():
            length = len(chain["tokens"])
            histories = set()
            for position in range(length):
                window = streams[index][length - 1 - position:length - 1 - position + READS]
                histories.add(invert(window) if position % 2 == 0 else window)
            if len(histories) != length:
                raise Failure(f"chain {index}: the stream gives two flops the same history, take another --seed")
        with open(work / "scan_in.mem", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(streams[index][cycle] for index in range(width - 1, -1, -1)) + "\n")

        # compile and run
        models = work / "models"
        library = cell_library(models)
        macros = macro_models(models)
        bench = write_testbench(work, args.level, ports, chains, cycles)
        if args.flat:
            netlists = [str(source[1]) for source in sources]
        else:
            netlists = [str(sources[0][1])] + [str(path) for path in models_written]
        sources_list = [str(path) for path in sensor_models()] + [str(bench), str(library)] + [str(path) for path in macros] + netlists
        compile_start = time.time()
        run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb", *sources_list],
            work / "compile.log", args.timeout)
        simulate_start = time.time()
        output = work / "scan_out.log"
        if output.exists():
            output.unlink()
        run(["vvp", "-n", str(work / "scan_shift.vvp")], work / "simulate.log", args.timeout, cwd=work)
        finish = time.time()

        # scan_out and chain contents
        outputs = []
        peeks = {}
        done = False
        if not output.exists():
            raise Failure(f"the simulation wrote no {output}")
        with open(output) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["out"] and len(fields) == 3 and len(fields[2]) == width:
                    outputs.append(fields[2])
                elif fields[:1] == ["peek"] and len(fields) == 4:
                    peeks.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
                elif fields == ["done"]:
                    done = True
                else:
                    raise Failure(f"{output}: cannot read '{line.rstrip()}'")
        if not done or len(outputs) != cycles:
            raise Failure(f"the simulation stopped after {len(outputs)} of {cycles} cycles")
        for index, reads in peeks.items():
            for state in reads.values():
                if len(state) != len(chains[index]["tokens"]):
                    raise Failure(f"chain {index}: {len(state)} flops read, {len(chains[index]['tokens'])} recorded")

        judge(chains, streams, outputs, peeks, report)
        for line in report:
            print(line)
        print(f"shift of {cycles} cycles at 100 MHz; compile {simulate_start - compile_start:.0f} s, "
              f"simulation {finish - simulate_start:.0f} s, total {finish - start:.0f} s")
        passed = sum(line.startswith("PASS") for line in report)
        failed = sum(line.startswith("FAIL") for line in report)
        print(f"scan shift {args.level}: {passed} of {len(chains)} chains pass, {failed} failures")
        return 1 if failed else 0

    except (Failure, ModelError, OSError) as error:
        for line in report:
            print(line)
        print(f"FAIL scan shift {args.level}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
