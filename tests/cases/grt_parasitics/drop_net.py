#!/usr/bin/env python3
"""SPEF without one net"""

# Copy a SPEF without the section of its first net with two or more connections, which the
# global-route stage's annotation check must refuse
import sys

source, target = sys.argv[1], sys.argv[2]
sections = []
dropped = None
with open(source, errors="replace") as handle, open(target, "w") as output:
    section = None
    for line in handle:
        if section is None and not line.startswith("*D_NET"):
            output.write(line)
            continue
        if line.startswith("*D_NET"):
            section = [line]
            continue
        section.append(line)
        if line.startswith("*END"):
            connections = sum(1 for entry in section if entry.startswith(("*I ", "*P ")))
            if dropped is None and connections >= 2:
                dropped = section[0].split()[1]
            else:
                output.writelines(section)
            section = None
if dropped is None:
    sys.exit(f"drop_net: no net with two connections in {source}")
print(f"drop_net: net {dropped} left out of {target}")
