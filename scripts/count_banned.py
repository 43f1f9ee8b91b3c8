#!/usr/bin/env python3
"""Count the instances of banned cells in a DEF; exit 1 if there is any."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF, such as the ECO's 6_final.def")
parser.add_argument("banned", help="banned_cells.txt of the kit update, one cell a line")
arguments = parser.parse_args()

with open(arguments.banned) as handle:
    banned = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
if not banned:
    sys.exit(f"count_banned: {arguments.banned} lists no cell")

with open(arguments.def_file) as handle:
    text = handle.read()
section = re.search(r"^COMPONENTS (\d+) ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
if not section:
    sys.exit(f"count_banned: {arguments.def_file} has no COMPONENTS section")

# one statement a component: - NAME MASTER + ... ;
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
if len(components) != int(section.group(1)):
    sys.exit(f"count_banned: read {len(components)} components where the DEF declares {section.group(1)}")

found = Counter(master for _, master in components if master in banned)
examples = {}
for name, master in components:
    if master in banned:
        examples.setdefault(master, name)

print(f"{'cell':36} {'instances':>9}  example")
for master in sorted(banned):
    print(f"{master:36} {found[master]:9d}  {examples.get(master, '')}")
total = sum(found.values())
print(f"{'banned instances':36} {total:9d}  of {len(components)} components in {arguments.def_file}")
sys.exit(1 if total else 0)
