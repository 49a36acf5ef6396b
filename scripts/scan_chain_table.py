#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# the top's scan_in bits that each partition instance's chain 0 becomes
PLACEMENTS = [
    ("u_lane_0", "cde_lane", 0),
    ("u_lane_1", "cde_lane", 8),
    ("u_lane_2", "cde_lane", 16),
    ("u_lane_3", "cde_lane", 24),
    ("u_node_store", "cde_node_store", 32),
]
TOP = "cde_top"

PLAN = re.compile(r"^\s*export\s+SCAN_CHAINS\s*=\s*(.+?)\s*$")
CLOCK_NAMES = {"*u_axi_clock_gate*": "axi_clk"}


class Fault(Exception):
    pass


def chain_plan(level):
    config = ROOT / "flow" / level / "config.mk"
    for line in config.read_text().splitlines():
        match = PLAN.match(line)
        if match:
            break
    else:
        raise Fault(f"{config} sets no SCAN_CHAINS")
    plan = {}
    for entry in match.group(1).split():
        root, _, span = entry.rpartition(":")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            plan[index] = CLOCK_NAMES.get(root, root)
    return plan


def chain_lengths(level, record):
    if not record.is_file():
        raise Fault(f"{record} does not exist (scan stitching of {level} has not run)")
    lengths = Counter()
    for number, line in enumerate(record.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise Fault(f"{record}:{number}: not 'CHAIN INSTANCE': {line.strip()[:60]}")
        lengths[int(words[0])] += 1
    plan = chain_plan(level)
    missing = sorted(set(plan) - set(lengths))
    extra = sorted(set(lengths) - set(plan))
    if missing or extra:
        raise Fault(f"{record}: chains {missing or 'none'} missing and {extra or 'none'} not in SCAN_CHAINS of {level}")
    return {index: (plan[index], lengths[index]) for index in sorted(plan)}


def default_record(level):
    return ROOT / "build" / level / "results" / "asap7" / level / "base" / "scan_chains.txt"


def main():
    parser = argparse.ArgumentParser(description="the top's scan chains and their lengths, as a table")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's scan_chains.txt in place of the one in its results")
    args = parser.parse_args()
    records = {level: default_record(level) for level in ("cde_lane", "cde_node_store", TOP)}
    for pair in args.chains:
        level, _, path = pair.partition("=")
        if level not in records or not path:
            sys.exit(f"FAIL scan chain table: bad --chains {pair}")
        records[level] = Path(path)

    try:
        chains = {level: chain_lengths(level, record) for level, record in records.items()}
    except (Fault, OSError, ValueError) as fault:
        sys.exit(f"FAIL scan chain table: {fault}")

    rows = []
    for instance, level, base in PLACEMENTS:
        for index, (clock, length) in chains[level].items():
            rows.append((base + index, f"``{instance}``", index, clock, length))
    for index, (clock, length) in chains[TOP].items():
        rows.append((index, "top", index, clock, length))
    rows.sort()

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Top bit", "Block", "Block chain", "Clock", "Flip-flops")] + rows:
        cells = [str(cell) for cell in row]
        cells[0] = f"``scan_in[{row[0]}]``" if isinstance(row[0], int) else cells[0]
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    longest = max(rows, key=lambda row: row[4])
    print()
    print(f"{len(rows)} chains, {sum(row[4] for row in rows)} flip-flops, longest scan_in[{longest[0]}] with {longest[4]}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
