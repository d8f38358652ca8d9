# ==========================================================================
# route_freeze.py
# Routed nets held as fixed shapes around an ECO route
# ==========================================================================

"""Usage: openroad -python -exit flow/lib/route_freeze.py freeze|thaw IN.odb OUT.odb LIST

The detailed router rips up and routes again every net in its first pass,
routed or not. To route only the nets that an ECO left without wires,
every routed signal net is held for the route as a special net whose
special wiring copies its wires, so that the router takes them as fixed
shapes and the global router as blockages. Its own wires are detached
from it meanwhile, since the router removes the wires of every net that
it does not route, and its guides go, since the router reads a guide only
for a net that it routes. freeze writes the nets it held
to LIST; thaw removes their special wiring and makes them signal nets
again, with their own wires as they were."""

import sys

import odb


def copy_to_special(net):
    wire = net.getWire()
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    count = 0
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            count += 1
    return count


def main():
    action, source, target, listing = sys.argv[1:5]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()

    if action == "freeze":
        held = []
        shapes = 0
        for net in block.getNets():
            if net.isSpecial() or net.getWire() is None or net.getSigType() not in ("SIGNAL", "CLOCK", "RESET"):
                continue
            shapes += copy_to_special(net)
            net.clearGuides()
            net.setSpecial()
            wire = net.getWire()
            wire.detach()
            held.append(f"{net.getName()} {wire.getId()}")
        with open(listing, "w") as handle:
            handle.write("\n".join(held) + "\n")
        print(f"route_freeze: {len(held)} routed nets held, {shapes} shapes")
    elif action == "thaw":
        with open(listing) as handle:
            held = [line.split() for line in handle if line.strip()]
        for name, wire_id in held:
            net = block.findNet(name)
            if net is None:
                raise SystemExit(f"route_freeze: held net {name} is gone")
            if net.getWire() is not None:
                raise SystemExit(f"route_freeze: held net {name} was routed again")
            for special in list(net.getSWires()):
                odb.dbSWire_destroy(special)
            net.clearSpecial()
            wire = odb.dbWire_getWire(block, int(wire_id))
            if wire is None:
                raise SystemExit(f"route_freeze: the wires of held net {name} are gone")
            wire.attach(net)
        print(f"route_freeze: {len(held)} nets released with their own wires")
    else:
        raise SystemExit(f"route_freeze: unknown action {action}")

    odb.write_db(database, target)


main()
