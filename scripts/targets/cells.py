import argparse
import collections
import re
import sys

SLVT_MAX = 35.0
# The lane is planned at its synthesized size with nine multiplier columns,
# about 3.4 times the sheet's estimate. The node store and the top keep the
# sheet's figures.
PLANNED = {"cde_lane": 75000, "cde_node_store": 20000, "cde_top": 12000}
SHEET_ESTIMATES = {"cde_lane": 22000, "cde_node_store": 20000, "cde_top": 12000}
SHEET_UNIQUE = 54000
# a planned size is met within a factor of 1.5 either way, the factor that
# sign-off allows on planned cells
PLAN_FACTOR = 1.5

STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
BLOCKS = re.compile(r"fakeram\w*|cde_lane|cde_node_store|droop_thermal_sensor$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?[A-Za-z_][\w$]*(?:\s*\[[^\]]*\])?\s*\((.*)\)", re.S)


class NetlistError(Exception):
    pass


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # escaped names can hold any character but blanks, so they are renamed before the split at semicolons
    escaped = {}
    text = re.sub(r"\\\S+", lambda match: escaped.setdefault(match.group(0), f"escaped_{len(escaped)}"), text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        statements = body.split(";")
        masters = collections.Counter()
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement.split()[0] in DECLARATIONS:
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise NetlistError(f"{path}: module {name}: cannot read '{statement[:60]}'")
            masters[instance.group(1)] += 1
        modules[name] = masters
    if re.sub(r"\bmodule\s+\w+.*?\bendmodule\b", " ", text, flags=re.S).strip():
        raise NetlistError(f"{path}: text outside any module")
    return modules


def flatten(modules, name, depth=0):
    if depth > 50:
        raise NetlistError(f"module {name} instantiates itself")
    cells = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for inner, inner_count in flatten(modules, master, depth + 1).items():
                cells[inner] += count * inner_count
        else:
            cells[master] += count
    return cells


def count_level(path, level):
    modules = read_modules(path)
    if level not in modules:
        raise NetlistError(f"{path}: no module {level}")
    standard = collections.Counter()
    blocks = collections.Counter()
    for master, count in flatten(modules, level).items():
        match = STANDARD_CELL.fullmatch(master)
        if match and master.startswith(PHYSICAL_ONLY):
            continue
        if match:
            standard[match.group(1)] += count
        elif BLOCKS.fullmatch(master):
            blocks[master] += count
        else:
            raise NetlistError(f"{path}: unknown master {master}")
    return standard, blocks


def within_plan(count, planned):
    ratio = count / planned
    return 1 / PLAN_FACTOR <= ratio <= PLAN_FACTOR, ratio


def against_plan(planned, sheet, ratio):
    return f"against the planned {planned} (sheet estimate {sheet}, ratio {ratio:.2f}, allowed {1 / PLAN_FACTOR:.2f} to {PLAN_FACTOR:.2f})"


def main():
    parser = argparse.ArgumentParser(description="SLVT share and cell counts of final netlists")
    parser.add_argument("--netlist", action="append", default=[], required=True, metavar="LEVEL=PATH")
    args = parser.parse_args()

    failures = 0
    items = 0

    def line(name, passed, figure):
        nonlocal failures, items
        items += 1
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)

    totals = {}
    for pair in args.netlist:
        level, _, path = pair.partition("=")
        if level not in PLANNED or not path:
            line(f"{pair}/netlist", False, f"expected LEVEL=PATH with LEVEL one of {', '.join(PLANNED)}")
            continue
        try:
            standard, blocks = count_level(path, level)
        except (OSError, NetlistError) as error:
            line(f"{level}/netlist", False, str(error))
            continue
        total = sum(standard.values())
        if total == 0:
            line(f"{level}/netlist", False, f"{path}: no standard cells")
            continue
        totals[level] = total

        share = 100.0 * standard["SL"] / total
        line(f"{level}/slvt", share <= SLVT_MAX,
             f"{share:.1f}% SLVT, {standard['SL']} of {total} cells ({standard['L']} LVT, {standard['R']} RVT) (limit {SLVT_MAX:.0f}%)")

        passed, ratio = within_plan(total, PLANNED[level])
        others = " (not counting " + ", ".join(f"{count} {name}" for name, count in sorted(blocks.items())) + ")" if blocks else ""
        line(f"{level}/cells", passed, f"{total} cells{others} " + against_plan(PLANNED[level], SHEET_ESTIMATES[level], ratio))

    if len(totals) == len(PLANNED):
        unique = sum(totals.values())
        planned = sum(PLANNED.values())
        passed, ratio = within_plan(unique, planned)
        line("unique/cells", passed,
             f"{unique} cells in one lane, the node store and the top, " + against_plan(planned, SHEET_UNIQUE, ratio))

    print(f"{failures} of {items} cell targets missed")
    sys.exit(1 if failures or not items else 0)


main()
