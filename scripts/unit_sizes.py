#!/usr/bin/env python3

import collections
import json
import os
import re
import subprocess
import sys

UNITS = {
    "lane_front": "lane fronts",
    "update_xbar": "crossbar",
    "merge_queue": "merge queues",
    "accum_bank": "bank pipelines",
    "drain": "drain",
    "sequencer": "sequencer",
    "axi_slave": "AXI slave",
    "lut_ram": "wrappers",
    "accum_ram": "wrappers",
    "clock_gate": "wrappers",
    "reset_sync": "wrappers",
    "splitter": "top level",
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_sizes.py OUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open("design.json") as design:
        sources = json.load(design)["files"]
    cells = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib",
                         "sg13g2_stdcell_slow_1p08V_125C.lib")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")

    # Each instance keeps its own module, so the counts hold no optimization across units. The
    # SRAMs stay black boxes, and constants become one tie per bit, which the count leaves out.
    script = [
        f"read_liberty -lib {cells}",
        f"read_liberty -lib {srams}/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
        f"read_liberty -lib {srams}/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
        f"read_slang --keep-hierarchy --top splitter {' '.join(sources)}",
        "hierarchy -top splitter",
        "synth -top splitter",
        f"dfflibmap -liberty {cells}",
        f"abc -liberty {cells}",
        "opt_clean",
        "hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO",
        f"tee -q -o {out}/stat.json stat -json -liberty {cells}",
    ]
    with open(os.path.join(out, "unit_sizes.ys"), "w") as ys:
        ys.write("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "unit_sizes.log"),
                          os.path.join(out, "unit_sizes.ys")])
    if run.returncode != 0:
        sys.exit(f"unit_sizes: FAIL, synthesis ended with {run.returncode}")

    with open(os.path.join(out, "stat.json")) as stat:
        modules = json.load(stat)["modules"]
    instances = collections.Counter()
    logic = collections.Counter()
    registers = collections.Counter()
    for name, module in modules.items():
        kind = name.lstrip("\\").split("$")[0]
        if kind not in UNITS:
            sys.exit(f"unit_sizes: FAIL, module {name} belongs to no unit")
        unit = UNITS[kind]
        instances[unit] += 1
        for cell, count in module.get("num_cells_by_type", {}).items():
            if not cell.startswith("sg13g2_") or cell.startswith("sg13g2_tie"):
                continue
            logic[unit] += count
            if re.match(r"sg13g2_s?dfr", cell):
                registers[unit] += count

    print(f"{'unit':<16} {'instances':>9} {'cells':>8} {'each':>7} {'registers':>9}")
    for unit in dict.fromkeys(UNITS.values()):
        each = logic[unit] / instances[unit]
        print(f"{unit:<16} {instances[unit]:>9} {logic[unit]:>8} {each:>7.0f} {registers[unit]:>9}")
    print(f"{'total':<16} {sum(instances.values()):>9} {sum(logic.values()):>8} {'':>7} "
          f"{sum(registers.values()):>9}")


if __name__ == "__main__":
    main()
