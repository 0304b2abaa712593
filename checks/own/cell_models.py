#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models for every threshold flavour
# ============================================================================

import pathlib
import re
import sys

# The kit ships Verilog models of the RVT cells only. The LVT and SLVT cells
# have the same functions, so they get renamed copies without the shared
# primitives, which may be defined once.
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.S | re.M)


def main():
    if len(sys.argv) < 3:
        print("usage: cell_models.py OUT_DIR MODEL...")
        return 2
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for path in map(pathlib.Path, sys.argv[2:]):
        text = path.read_text()
        if "_ASAP7_75t_R" not in text:
            print(f"FAIL  cell_models                     {'no RVT cells':28}  {path}")
            return 1
        copy = folder / path.name
        copy.write_text(text)
        written.append(copy)
        for flavour in ("L", "SL"):
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", PRIMITIVE.sub("", text))
            copy = folder / f"{path.stem}_{flavour}{path.suffix}"
            copy.write_text(renamed)
            written.append(copy)
    (folder / "cells.f").write_text("".join(f"{copy}\n" for copy in written))
    return 0


if __name__ == "__main__":
    sys.exit(main())
