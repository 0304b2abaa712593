#!/usr/bin/env python3
# ============================================================================
# ir_sum.py
# Static drop of top and slice added per rail
# ============================================================================

import json
import re
import sys

LIMIT_PCT = 3.0
DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def report(passed, item, figure, limit):
    print(f"{'PASS' if passed else 'FAIL':4}  {item:34}  {figure:28}  {limit}")
    return passed


# Drop of each supply net from the items drop/NET of the ir check
def level_drops(path):
    with open(path) as stream:
        result = json.load(stream)
    check = result.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (not run: {', '.join(result.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the figure of {name}: {item.get('text', '')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop per net")
    return drops


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TOP_REPORT SLICE_REPORT")
        return 2
    levels = {}
    for name, path in (("top", sys.argv[1]), ("slice", sys.argv[2])):
        try:
            levels[name] = level_drops(path)
        except (OSError, ValueError) as error:
            report(False, f"ir/{name}", "not read", str(error))
            return 1

    passed = True
    rails = sorted(set(levels["top"]) | set(levels["slice"]))
    for rail in rails:
        if rail not in levels["top"] or rail not in levels["slice"]:
            where = "top" if rail not in levels["top"] else "slice"
            passed &= report(False, f"ir_sum/{rail}", "not measured", f"no drop at the {where}")
            continue
        top, block = levels["top"][rail], levels["slice"][rail]
        passed &= report(top + block <= LIMIT_PCT, f"ir_sum/{rail}", f"{top + block:.3f} %",
                         f"at most {LIMIT_PCT:.1f} %, top {top:.3f} % and slice {block:.3f} %")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
