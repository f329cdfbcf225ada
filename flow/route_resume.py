# ROUTER RESUME: NETS TO ROUTE AGAIN
# Run as: openroad -python -exit flow/route_resume.py SNAPSHOT OUTPUT [--drop-ndr] [PIN...]
# Copies a pass snapshot of the route stage (route_passes/drt_iterN.odb) to OUTPUT for a resumed route stage
# (ROUTE_RESUME in flow/route.tcl).
# --drop-ndr takes the non-default rules (the tree's double spacing) off every net. A router that reads routed
# wires back applies such a rule to the whole of a net's wire, also to the pin ends that were routed with the
# default rule, and so counted 1,688 metal-spacing violations on M1 and M2 that the router before it did not (R28).
# The wires stay as routed; they keep at least the default spacing.
# Each PIN (instance/pin, as the router prints them) has the wires of its net removed, so that the resumed router
# routes that net again: a resumed router stopped with DRT-1231 on pins of routed nets (R28). Stops on a pin that
# is not found.
import sys

import odb

args = sys.argv[1:]
if len(args) < 3:
    sys.exit("route_resume: usage: route_resume.py SNAPSHOT OUTPUT [--drop-ndr] [PIN...]")
snapshot, output = args[0], args[1]
drop_ndr = "--drop-ndr" in args[2:]
pins = [arg for arg in args[2:] if arg != "--drop-ndr"]
db = odb.dbDatabase.create()
odb.read_db(db, snapshot)
block = db.getChip().getBlock()
if drop_ndr:
    dropped = 0
    for net in block.getNets():
        if net.getNonDefaultRule() is not None:
            net.setNonDefaultRule(None)
            dropped += 1
    print(f"route_resume: non-default rule taken off {dropped} nets")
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
