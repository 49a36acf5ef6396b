import argparse
import json
import os
import re
import sys

# the partitions' drops add to the top's, so each partition's worst VDD drop
# is summed with the top's worst. VDDA is drawn at the top alone.
LIMIT_PCT = 2.0
PARTITIONS = ("cde_lane", "cde_node_store")
TOP = "cde_top"

# sign-off's item text, as in "0.523 % (at most 1.4), 3.66 mV at u_x (10, 20)"
FIGURE = re.compile(r"(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) % \(at most [^)]*\), (-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) mV at ")


class Missing(Exception):
    pass


def drop(reports, databases, level, net):
    path = os.path.join(reports, level, "report.json")
    if not os.path.exists(path):
        raise Missing(f"{path} does not exist, so the sign-off run of {level} with its ir check is missing")
    database = databases.get(level)
    if database and os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
        raise Missing(f"{path} is older than {database}")
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        raise Missing(f"{path} is the report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        left = ", which the run left out" if "ir" in report.get("not_run", []) else ""
        raise Missing(f"{path} has no ir check{left}")
    item = next((item for item in check.get("items", []) if item.get("name") == f"drop/{net}"), None)
    if item is None:
        raise Missing(f"{path} has no figure for {net}")
    match = FIGURE.match(item.get("text", ""))
    if item.get("status") not in ("pass", "fail") or not match:
        raise Missing(f"{path}: drop/{net} gave no figure ({item.get('status')}: {item.get('text', '')[:80]})")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top and a partition together")
    parser.add_argument("--reports", default="build/signoff", help="folder of the sign-off runs, one LEVEL/report.json each")
    parser.add_argument("--level", action="append", choices=PARTITIONS + (TOP,))
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=PATH", help="a report older than this fails")
    args = parser.parse_args()
    levels = args.level or list(PARTITIONS) + [TOP]
    databases = dict(pair.split("=", 1) for pair in args.database if "=" in pair)

    items = []
    for partition in PARTITIONS:
        if partition in levels or TOP in levels:
            items.append((f"ir/VDD/{partition}", [(TOP, "VDD"), (partition, "VDD")]))
    if TOP in levels:
        items.append(("ir/VDDA", [(TOP, "VDDA")]))

    failures = 0
    for name, parts in items:
        try:
            figures = [(level, *drop(args.reports, databases, level, net)) for level, net in parts]
        except (Missing, OSError, ValueError) as error:
            print(f"FAIL {name}: {error}", flush=True)
            failures += 1
            continue
        total = sum(share for _, share, _ in figures)
        words = " + ".join(f"{level} {share:.3f}% ({millivolts:.3g} mV)" for level, share, millivolts in figures)
        passed = total <= LIMIT_PCT
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {words} = {total:.3f}% of the supply (limit {LIMIT_PCT:.0f}%)", flush=True)

    print(f"{failures} of {len(items)} IR targets missed")
    sys.exit(1 if failures or not items else 0)


main()
