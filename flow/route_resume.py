# ROUTER RESUME: NETS TO ROUTE AGAIN
# Run as: openroad -python -exit flow/route_resume.py SNAPSHOT OUTPUT PIN...
# Copies a pass snapshot of the route stage (route_passes/drt_iterN.odb) to OUTPUT with the wires of the nets on
# the named pins (instance/pin, as the router prints them) removed, so that a resumed route stage (ROUTE_RESUME in
# flow/route.tcl) routes those nets again. A resumed router that keeps the routed wires can stop with DRT-1231 on a
# pin of a net that it did not change (R28); the nets of such pins are given here. Stops on a pin that is not found.
import sys

import odb

if len(sys.argv) < 4:
    sys.exit("route_resume: usage: route_resume.py SNAPSHOT OUTPUT PIN...")
snapshot, output, pins = sys.argv[1], sys.argv[2], sys.argv[3:]
db = odb.dbDatabase.create()
odb.read_db(db, snapshot)
block = db.getChip().getBlock()
for pin in pins:
    inst_name, _, term_name = pin.rpartition("/")
    inst = block.findInst(inst_name)
    iterm = inst.findITerm(term_name) if inst is not None else None
    if iterm is None or iterm.getNet() is None:
        sys.exit(f"route_resume: no connected pin {pin}")
    net = iterm.getNet()
    wire = net.getWire()
    if wire is None:
        print(f"route_resume: net {net.getName()} of {pin} has no wire")
        continue
    odb.dbWire_destroy(wire)
    print(f"route_resume: wire of net {net.getName()} ({len(net.getITerms())} pins) removed, for {pin}")
odb.write_db(db, output)
print(f"route_resume: {output} written")
