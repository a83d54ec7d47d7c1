# Routed net lengths
#
# Writes each routed signal net's wire length in um, for the capacitance check. Run with
# openroad -python: the Tcl binding returns dbWire lengths as an unusable pointer.
import os
import sys

import odb

db = odb.dbDatabase.create()
db = odb.read_db(db, os.environ["CHECK_DB"])
if db is None or db.getChip() is None:
    print(f"net-lengths: FAIL cannot read {os.environ['CHECK_DB']}")
    sys.exit(1)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
count = 0
with open(os.environ["CHECK_OUTPUT"], "w") as output:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        output.write(f"{net.getName()}\t{wire.getLength() / units}\n")
        count += 1
print(f"net-lengths: {count} routed nets written to {os.environ['CHECK_OUTPUT']}")
if not count:
    print(f"net-lengths: FAIL no routed net in {os.environ['CHECK_DB']}")
    sys.exit(1)
