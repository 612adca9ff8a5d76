"""Rename every net that shares its name with an instance, in place.

OpenRCX writes node k of net N as N:k, which a SPEF reader takes for pin k of
the instance N when one exists, so such a net loses its parasitics (seen on
seven nets of the ECO's cells in r31). The renaming changes no shape and is
idempotent.

Usage: openroad -python eco/droop_seen_names.py DATABASE.odb
"""

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
if odb.read_db(db, path) is None:
    sys.exit(f"names: cannot read {path}")
block = db.getChip().getBlock()

instances = {inst.getName() for inst in block.getInsts()}
renamed = 0
for net in list(block.getNets()):
    name = net.getName()
    if name not in instances:
        continue
    new_name = f"{name}_net"
    if block.findNet(new_name) is not None or new_name in instances:
        sys.exit(f"names: {new_name} is taken")
    net.rename(new_name)
    print(f"names: net {name} renamed {new_name}")
    renamed += 1
print(f"names: {renamed} nets renamed")
odb.write_db(db, path)
