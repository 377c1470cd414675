# Route an ECO's nets with every other wire held (openroad -python)
#
# The detailed router rips up and reroutes the routed nets near the ones it routes, and on the top
# it then leaves violations on nets that the ECO never touched (run 27's first ECO attempt). Here
# the database comes in a scratch session from its DEF, every net that is not to be routed keeps
# its wires as FIXED wiring, which the router neither rips up nor moves, and only the ECO's nets
# are routed. Their wires are then copied into the ECO's own database, which keeps its hierarchy
# and everything else.
#
# The router checks FIXED wires against every rule, but checks only plain spacing against special
# wires. Run 28 held every net as a special net, and sign-off's routing and drc checks then found
# 226 corner, end-of-line and cut spacing violations between routed and held wires. Held nets far
# from the routed nets' guides (HELD_NEAR) still become special nets after the global route, since
# FIXED wiring on all 38,000 made each of the router's first two iterations take 18 min at 8
# threads on the top (run 29, stopped there).
#
# A held net whose wires or vias come within HELD_CLEARANCE of a new cell on M1, V1 or M2 is
# routed again as well: a new cell sits in a free site, but start wires may run over it.
#
# Environment:
#   HELD_DEF       DEF of the ECO's database, with the nets to route unrouted
#   HELD_DB        the ECO's database (same content as HELD_DEF)
#   HELD_NETS      file: the nets to route, one name a line
#   HELD_CELLS     file: the new cells, one instance name a line
#   HELD_DB_OUT    the ECO's database with the routed nets' wires and the start's fill put back
#   HELD_START_DB  the start database, whose fill cells go back where no new cell is
#   HELD_REPORTS   folder for the router's reports and the list of nets routed
#   TECH_LEF, SC_LEF, ADDITIONAL_LEFS, FASTROUTE_TCL, NUM_CORES: from the flow
#   HELD_ITERATIONS  detailed router's last iteration (default 64)
#   HELD_NEAR      um from a routed net's guides within which a held net is FIXED, not special (1.0)
import os
import sys

import odb
import openroad
from openroad import Design, Tech

env = os.environ
reports = env["HELD_REPORTS"]


def fail(message):
    print(f"HELD: ERROR {message}")
    sys.exit(1)


def names(path):
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip()}


tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in env["SC_LEF"].split() + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["HELD_DEF"])
block = design.getBlock()
clearance = int(float(env.get("HELD_CLEARANCE", "0.1")) * block.getDbUnitsPerMicron())

route = names(env["HELD_NETS"])
new_cells = names(env["HELD_CELLS"])
boxes = []
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        fail(f"new cell {name} is not in the DEF")
    box = inst.getBBox()
    boxes.append((box.xMin() - clearance, box.yMin() - clearance,
                  box.xMax() + clearance, box.yMax() + clearance))
near_layers = {"M1", "V1", "M2"}


def near_new_cell(layers, box):
    if not layers & near_layers:
        return False
    for x0, y0, x1, y1 in boxes:
        if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
            return True
    return False


def wire_shapes(wire):
    """(layer names, via or None, box, path point) for each shape of a wire, patches too"""
    shapes = patches(wire)
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                shapes.append((layers, via, shape.getBox(), point))
            else:
                shapes.append(({shape.getTechLayer().getName()}, None, shape.getBox(), point))
    return shapes


def patches(wire):
    """The wire's patches (RECT in DEF): the path iterator leaves them out
    A patch is a rectangle on the current layer, relative to the last point. On run 28's first
    build the router, not seeing the held nets' patches, routed over them: sign-off's trace found
    170 shorts, each between a routed net and a held one."""
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            if x is None:
                fail(f"net {wire.getNet().getName()}: a patch before any point")
            at = decoder.getJunctionId()
            x1, y1, x2, y2 = [wire.getData(at + k) for k in range(4)]
            found.append(({decoder.getLayer().getName()}, None, odb.Rect(x + x1, y + y1, x + x2, y + y2),
                          odb.Point(x, y)))
        opcode = decoder.next()
    return found


D = odb.dbWireDecoder


def read_wire(wire):
    """A wire's operations, with names for layers, terminals and vias, to write again elsewhere"""
    ops = []
    decoder = D()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        if opcode == D.PATH:
            ops.append(("PATH", decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == D.JUNCTION:
            ops.append(("JUNCTION", decoder.getJunctionValue(), decoder.getWireType()))
        elif opcode == D.SHORT:
            ops.append(("SHORT", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == D.VWIRE:
            ops.append(("VWIRE", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()))
        elif opcode == D.POINT:
            ops.append(("POINT", decoder.getJunctionId(), decoder.getPoint()))
        elif opcode == D.POINT_EXT:
            ops.append(("POINT", decoder.getJunctionId(), decoder.getPoint_ext()))
        elif opcode == D.TECH_VIA:
            ops.append(("TECH_VIA", decoder.getJunctionId(), decoder.getTechVia()))
        elif opcode == D.VIA:
            ops.append(("VIA", decoder.getJunctionId(), decoder.getVia()))
        elif opcode == D.RECT:
            # The decoder gives a patch's corners only through references, which Python lacks: read
            # the four operands from the wire at the decoder's position
            at = decoder.getJunctionId()
            ops.append(("RECT", [wire.getData(at + k) for k in range(4)]))
        elif opcode == D.ITERM:
            term = decoder.getITerm()
            ops.append(("ITERM", term.getInst().getName(), term.getMTerm().getName()))
        elif opcode == D.BTERM:
            ops.append(("BTERM", decoder.getBTerm().getName()))
        elif opcode == D.RULE:
            # A non-default rule (the clock tree's roots) belongs to the path before it
            if not ops or ops[-1][0] not in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                fail(f"net {wire.getNet().getName()}: a rule that follows no path")
            rule = decoder.getRule()
            ops[-1] = ops[-1] + ((rule.getNonDefaultRule().getName(), rule.getLayer().getName()),)
        else:
            fail(f"net {wire.getNet().getName()}: wire opcode {opcode} not read")
        opcode = decoder.next()
    return ops


def find_via(via, to_block, to_tech):
    if isinstance(via, odb.dbTechVia):
        found = to_tech.findVia(via.getName())
    else:
        found = to_block.findVia(via.getName())
        if found is None:
            if not via.hasParams():
                fail(f"block via {via.getName()} has no parameters to copy")
            found = odb.dbVia_create(to_block, via.getName())
            found.setViaParams(via.getViaParams())
    if found is None:
        fail(f"via {via.getName()} is not in the target database")
    return found


def find_rule(op, to_block, to_tech):
    """The layer rule of a path read with a non-default rule, as a tuple to append, or ()"""
    if not isinstance(op[-1], tuple):
        return ()
    ndr_name, layer_name = op[-1]
    ndr = to_block.findNonDefaultRule(ndr_name) or to_tech.findNonDefaultRule(ndr_name)
    rule = ndr.getLayerRule(to_tech.findLayer(layer_name)) if ndr else None
    if rule is None:
        fail(f"non-default rule {ndr_name} on {layer_name} is not in the target database")
    return (rule,)


def write_wire(ops, net, to_block, to_tech, wire_type):
    """Write a wire read by read_wire on net, every path as wire_type if one is given"""
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    for op in ops:
        kind = op[0]
        if kind == "PATH":
            encoder.newPath(to_tech.findLayer(op[1]), wire_type or op[2], *find_rule(op, to_block, to_tech))
        elif kind == "JUNCTION":
            encoder.newPath(junctions[op[1]], wire_type or op[2], *find_rule(op, to_block, to_tech))
        elif kind == "SHORT":
            encoder.newPathShort(junctions[op[1]], to_tech.findLayer(op[2]), wire_type or op[3],
                                 *find_rule(op, to_block, to_tech))
        elif kind == "VWIRE":
            encoder.newPathVirtualWire(junctions[op[1]], to_tech.findLayer(op[2]), wire_type or op[3],
                                       *find_rule(op, to_block, to_tech))
        elif kind == "POINT":
            junctions[op[1]] = encoder.addPoint(*op[2])
        elif kind == "TECH_VIA":
            junctions[op[1]] = encoder.addTechVia(find_via(op[2], to_block, to_tech))
        elif kind == "VIA":
            junctions[op[1]] = encoder.addVia(find_via(op[2], to_block, to_tech))
        elif kind == "RECT":
            encoder.addRect(*op[1])
        elif kind == "ITERM":
            encoder.addITerm(to_block.findInst(op[1]).findITerm(op[2]))
        elif kind == "BTERM":
            encoder.addBTerm(to_block.findBTerm(op[1]))
    encoder.end()


def shape_key(shape):
    layers, via, box, point = shape
    return (sorted(layers), via.getName() if via else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shape_keys(wire):
    return sorted(shape_key(shape) for shape in wire_shapes(wire))


held = 0
cleared = []
missing = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name in route:
        continue
    wire = net.getWire()
    if wire is None:
        if net.getITermCount() + net.getBTermCount() > 1:
            missing.append(name)
        continue
    shapes = wire_shapes(wire)
    if any(near_new_cell(layers, box) for layers, via, box, point in shapes):
        cleared.append(name)
        route.add(name)
        odb.dbWire_destroy(wire)
        continue
    ops = read_wire(wire)
    odb.dbWire_destroy(wire)
    write_wire(ops, net, block, tech.getDB().getTech(), "FIXED")
    if shape_keys(net.getWire()) != sorted(shape_key(shape) for shape in shapes):
        fail(f"net {name}: its FIXED wire differs from its start wire")
    held += 1
if missing:
    fail(f"{len(missing)} start nets have no wires, such as {missing[:5]}")
for name in sorted(route):
    if block.findNet(name) is None:
        fail(f"net {name} to route is not in the DEF")
print(f"HELD: {held} nets held, {len(route)} to route, of which {len(cleared)} held nets run near new cells")
with open(os.path.join(reports, "held_routed_nets.txt"), "w") as stream:
    stream.write("\n".join(sorted(route)) + "\n")

threads = env.get("NUM_CORES", "4")
iterations = env.get("HELD_ITERATIONS", "64")
drc = os.path.join(reports, "held_drc.rpt")


def run(command):
    print(f"HELD: {command}")
    design.evalTclString(command)


run(f"set_thread_count {threads}")
run(f"source {env['FASTROUTE_TCL']}")
run(f"global_route -allow_congestion -congestion_report_file {reports}/held_congestion.rpt -verbose")

# A held net with no shape within HELD_NEAR of a routed net's guides cannot meet a routed wire, so
# it becomes a special net, whose wires the router reads as plain obstructions: the router then
# checks only the held nets near the routed ones against every rule. With every held net FIXED,
# each of the router's first two iterations took 18 min at 8 threads on the top (run 29).
near = int(float(env.get("HELD_NEAR", "1.0")) * block.getDbUnitsPerMicron())
bucket = 5 * block.getDbUnitsPerMicron()
guides = {}
for name in route:
    for guide in block.findNet(name).getGuides():
        box = guide.getBox()
        x0, y0, x1, y1 = box.xMin() - near, box.yMin() - near, box.xMax() + near, box.yMax() + near
        for bx in range(x0 // bucket, x1 // bucket + 1):
            for by in range(y0 // bucket, y1 // bucket + 1):
                guides.setdefault((bx, by), []).append((x0, y0, x1, y1))
if not guides:
    fail("the global router left the nets to route without guides")


def near_guide(box):
    for bx in range(box.xMin() // bucket, box.xMax() // bucket + 1):
        for by in range(box.yMin() // bucket, box.yMax() // bucket + 1):
            for x0, y0, x1, y1 in guides.get((bx, by), ()):
                if box.xMin() <= x1 and box.xMax() >= x0 and box.yMin() <= y1 and box.yMax() >= y0:
                    return True
    return False


far = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in route or net.getWire() is None:
        continue
    shapes = wire_shapes(net.getWire())
    if any(near_guide(box) for layers, via, box, point in shapes):
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    done_vias = set()
    for layers, via, box, point in shapes:
        if via is not None:
            key = (via.getName(), point.x(), point.y())
            if key in done_vias:
                continue
            done_vias.add(key)
            odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
        else:
            odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layers.pop()),
                              box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    for term in net.getITerms():
        term.setSpecial()
    far += 1
print(f"HELD: {held - far} held nets near the routed nets' guides keep FIXED wires, {far} become special")

run(f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {iterations}")

# Judge only violations on routed nets: the held nets are the start's, which sign-off passed
import re
violations = 0
held_only = 0
if os.path.exists(drc):
    with open(drc) as stream:
        for sources in re.findall(r"^\s*srcs:(.*)$", stream.read(), re.M):
            nets = re.findall(r"net:(\S+)", sources)
            if any(n in route for n in nets) or not nets:
                violations += 1
            else:
                held_only += 1
print(f"HELD: {violations} violations on routed nets, {held_only} among held nets alone")
if violations:
    fail(f"{violations} routing violations left")

# Copy the routed nets' wires into the ECO's database
target_db = odb.dbDatabase.create()
odb.read_db(target_db, env["HELD_DB"])
target = target_db.getChip().getBlock()
target_tech = target_db.getTech()
copied = 0
for name in sorted(route):
    source_net = block.findNet(name)
    net = target.findNet(name)
    if net is None:
        fail(f"net {name} is not in the ECO's database")
    wire = source_net.getWire()
    if wire is None:
        if source_net.getITermCount() + source_net.getBTermCount() > 1:
            fail(f"net {name} was not routed")
        continue
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    write_wire(read_wire(wire), net, target, target_tech, None)
    if shape_keys(net.getWire()) != shape_keys(wire) or net.getWire().getLength() != wire.getLength():
        fail(f"net {name}: the copied wire differs from the routed one")
    copied += 1
print(f"HELD: copied the wires of {copied} nets into the ECO's database")


# Put back the start's fill cells that no new cell overlaps, by name, master and place; the rest
# of the rows are filled after this (held_route.tcl)
start_db = odb.dbDatabase.create()
odb.read_db(start_db, env["HELD_START_DB"])
new_boxes = []
for name in new_cells:
    box = target.findInst(name).getBBox()
    new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
restored = 0
dropped = []
for inst in start_db.getChip().getBlock().getInsts():
    if not inst.getMaster().isFiller():
        continue
    if target.findInst(inst.getName()) is not None:
        fail(f"fill cell {inst.getName()} is still in the ECO's database")
    box = inst.getBBox()
    if any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0
           for x0, y0, x1, y1 in new_boxes):
        dropped.append(inst.getName())
        continue
    master = target_db.findMaster(inst.getMaster().getName())
    fill = odb.dbInst_create(target, master, inst.getName())
    fill.setOrient(inst.getOrient())
    fill.setLocation(*inst.getLocation())
    fill.setPlacementStatus(inst.getPlacementStatus())
    restored += 1
print(f"HELD: {restored} start fill cells put back, {len(dropped)} under new cells left out")
with open(os.path.join(reports, "held_fill_removed.txt"), "w") as stream:
    stream.write("\n".join(sorted(dropped)) + "\n")
odb.write_db(target_db, env["HELD_DB_OUT"])
