#!/usr/bin/env python3
# ==========================================================================
# cell_models.py : kit cell models for every threshold flavour
# ==========================================================================

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, type=pathlib.Path)
parser.add_argument("--output", required=True, type=pathlib.Path)
args = parser.parse_args()

# Models of the kit's RVT cells, plus the empty physical cells
sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [args.kit / "empty.v"]

# The kit ships RVT models only. LVT and SLVT cells share their function,
# so each RVT model is repeated under the _L and _SL names.
parts = []
for flavour in ("R", "L", "SL"):
    for source in sources:
        text = source.read_text()
        if flavour != "R":
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
        parts.append(f"// {source.name}, {flavour}\n{text}\n")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("".join(parts))
