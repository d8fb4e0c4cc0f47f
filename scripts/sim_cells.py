#!/usr/bin/env python3
"""Cell models of every threshold voltage for gate-level simulation"""

import re
import sys
from pathlib import Path

source_dir = Path(sys.argv[1])
target = Path(sys.argv[2])
sequential_delay = sys.argv[3] if len(sys.argv) > 3 else "0.01"

sources = sorted(source_dir.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"sim cells: no RVT models in {source_dir}")

module_pattern = re.compile(r"`timescale[^\n]*\n`celldefine\nmodule .*?endmodule\n`endcelldefine\n", re.S)

# Delay the outputs of flops and latches
# Clock buffers have no delay in these models, so in a zero-delay run a flop behind a deeper tree could take its neighbour's new value.
def delay_outputs(text):
    return re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #({sequential_delay}) (\2, \3);", text, flags=re.M)

parts = []
module_count = 0
for path in sources:
    text = path.read_text()
    if "_SEQ_" in path.name:
        text = delay_outputs(text)
    parts.append(text)
    modules = module_pattern.findall(text)
    module_count += len(modules)

    # Copy the modules under the LVT and SLVT names, leaving the primitives defined once
    for flavour in ("L", "SL"):
        for module in modules:
            parts.append(re.sub(r"^(module \w+_ASAP7_75t_)R\b", rf"\g<1>{flavour}", module, flags=re.M))

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(parts))
print(f"sim cells: {module_count} cells from {len(sources)} files, written for R, L and SL to {target}")
