#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the placed cells of the flat block
# ============================================================================

import re
import sys

LIMIT_PCT = 25.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def report(passed, item, figure, limit):
    print(f"{'PASS' if passed else 'FAIL':4}  {item:34}  {figure:28}  {limit}")
    return passed


# Standard cells of one placed DEF by flavour, without taps, fill and decap
def count_cells(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = []
    in_components = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts, unknown
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if master.startswith(PHYSICAL):
                continue
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if flavour:
                counts[flavour.group(1)] += 1
            elif not master.startswith(("fakeregfile", "hbmc_slice")):
                unknown.append(master)
    raise ValueError(f"{path} has no complete COMPONENTS section")


def main():
    if len(sys.argv) != 4:
        print("usage: slvt_share.py SLICE_DEF TOP_DEF SLICE_COUNT")
        return 2
    slice_def, top_def, copies = sys.argv[1], sys.argv[2], int(sys.argv[3])

    passed = True
    levels = {}
    for name, path in (("slice", slice_def), ("top", top_def)):
        try:
            levels[name], unknown = count_cells(path)
        except (OSError, ValueError) as error:
            report(False, f"cells/{name}", "not counted", str(error))
            return 1
        if unknown:
            passed &= report(False, f"cells/{name}", f"{len(unknown)} of no flavour", ", ".join(sorted(set(unknown))[:5]))

    total = {flavour: copies * levels["slice"][flavour] + levels["top"][flavour] for flavour in ("R", "L", "SL")}
    cells = sum(total.values())
    if cells == 0:
        report(False, "slvt_share", "no cells", f"at most {LIMIT_PCT:.0f} %")
        return 1
    for name, counts in levels.items():
        level_cells = sum(counts.values())
        print(f"      {name:6} {level_cells:7d} cells, SLVT {counts['SL']:6d} ({100.0 * counts['SL'] / max(1, level_cells):.1f} %)")
    share = 100.0 * total["SL"] / cells
    passed &= report(share <= LIMIT_PCT, "slvt_share", f"{share:.2f} %",
                     f"at most {LIMIT_PCT:.0f} %, {total['SL']} of {cells} cells ({copies} slices and the top)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
