#!/usr/bin/env python3
"""Two scan inputs swapped between chains 3 and 7."""

import re
import sys
from pathlib import Path

netlist, chains, copy = map(Path, sys.argv[1:4])

# Find the flops at position 200 of chain 3 and 250 of chain 7
wanted = {("3", "200"): None, ("7", "250"): None}
for line in chains.read_text().splitlines()[1:]:
    chain, position, instance, clock = line.split("\t")
    if (chain, position) in wanted:
        wanted[(chain, position)] = instance.replace("\\", "")
if None in wanted.values():
    sys.exit(f"case: {chains} is too short for the swap")

# Swap their SI nets in a copy of the netlist
text = netlist.read_text()
places = []
for instance in wanted.values():
    start = re.search(r"^\s*SDFH\S+\s+\\?" + re.escape(instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"case: no flop {instance} in {netlist}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end())
    places.append((pin.start(1), pin.end(1), pin[1]))
(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(places)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
copy.parent.mkdir(parents=True, exist_ok=True)
copy.write_text(text)
print(f"case: swapped SI of chain 3 position 200 and chain 7 position 250 into {copy}")
