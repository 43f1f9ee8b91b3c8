#!/usr/bin/env python3
"""Write the run-time copy of the standard-cell LEF that the layout reads.

The kit's LEF leaves out the mcon of the first SET_B port of sdfstp_1, sdfstp_2 and sdfstp_4, which the cells'
GDS has at (6.64, 1.445) to (6.81, 1.615). The router then put its own li1 to met1 via 0.13 um beside it, and the
two cuts merged into one 0.30 um long, which breaks ct.1_b. The copy declares the cut in that port.
"""

import re
import sys

CELLS = ("sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4")
PORT_LI1 = "RECT 6.640000 1.445000 7.065000 1.765000 ;"
CUT = "      LAYER mcon ;\n        RECT 6.640000 1.445000 6.810000 1.615000 ;\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_lef.py KIT_LEF OUT_LEF")
    lines = open(sys.argv[1]).read().splitlines(keepends=True)
    out = []
    macro = pin = None
    port = 0
    added = set()
    for line in lines:
        out.append(line)
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, pin, port = words[1], None, 0
        elif words[:1] == ["PIN"]:
            pin, port = words[1], 0
        elif words[:1] == ["PORT"]:
            port += 1
        elif macro in CELLS and pin == "SET_B" and port == 1 and line.strip() == PORT_LI1:
            if macro in added:
                sys.exit(f"cell_lef: {macro} has its SET_B port twice")
            out.append(CUT)
            added.add(macro)
    missing = sorted(set(CELLS) - added)
    if missing:
        sys.exit(f"cell_lef: the first SET_B port of {', '.join(missing)} is not as expected")
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    print(f"cell_lef: mcon added to SET_B of {len(added)} cells")


if __name__ == "__main__":
    main()
