#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Writes the top's bump feed points into its sign-off file
# ============================================================================
"""Rewrite the [power] sources of signoff/hbmc_top.toml from the bump grid
set in flow/hbmc_top/setup.tcl. Each bump is fed at points 2 um apart along
the length of its M9 strap that its pad covers."""

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SETUP = ROOT / "flow/hbmc_top/setup.tcl"
CONFIG = ROOT / "signoff/hbmc_top.toml"
BEGIN = "# Bump feed points, written by scripts/bump_sources.py"
END = "# End of bump feed points"


def setting(text, name):
    match = re.search(rf"^set\s+{name}\s+(\S+)", text, re.MULTILINE)
    if not match:
        sys.exit(f"bump_sources: {name} is not set in {SETUP}")
    return float(match.group(1))


def bump_points(x0, y0, columns, rows, pitch, length):
    steps = int(round(length / 2.0))
    points = []
    for column in range(columns):
        for row in range(rows):
            x = x0 + column * pitch
            y = y0 + row * pitch
            for step in range(steps + 1):
                points.append((x, y - length / 2 + 2.0 * step))
    return points


def toml_list(name, points):
    lines = [f"sources.{name} = ["]
    for index in range(0, len(points), 4):
        row = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[index:index + 4])
        lines.append(f"  {row},")
    lines.append("]")
    return lines


def main():
    text = SETUP.read_text()
    pitch = setting(text, "bump_pitch")
    columns = int(setting(text, "bump_columns"))
    x0 = setting(text, "bump_x")
    y0 = setting(text, "bump_y")
    length = setting(text, "bump_length")
    supply = bump_points(x0, y0, columns, int(setting(text, "supply_rows")), pitch, length)
    ground = bump_points(x0 + pitch / 2, y0 + pitch / 2, columns, int(setting(text, "ground_rows")), pitch, length)

    block = [BEGIN, "[power]"] + toml_list("VDD", supply) + toml_list("VSS", ground) + [END]
    config = CONFIG.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
    if not pattern.search(config):
        sys.exit(f"bump_sources: no bump block in {CONFIG}")
    CONFIG.write_text(pattern.sub(lambda _: "\n".join(block), config))
    print(f"bump_sources: {len(supply)} supply and {len(ground)} ground points")


if __name__ == "__main__":
    main()
