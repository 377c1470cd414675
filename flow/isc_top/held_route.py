# Route an ECO's nets with every other wire held (openroad -python)
#
# The detailed router rips up and reroutes the routed nets near the ones it routes, and on the top
# it then leaves violations on nets that the ECO never touched (run 27's first ECO attempt). Here
# the database comes in a scratch session from its DEF, every net that is not to be routed becomes
# a special net whose wires are special wires, so that the router sees them as fixed shapes, and
# only the ECO's nets are routed. Their wires are then copied into the ECO's own database, which
# keeps its hierarchy and everything else.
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
    swire = odb.dbSWire_create(net, "ROUTED")
    done_vias = set()
    for layers, via, box, point in shapes:
        if via is not None:
            key = (id(via), point.x(), point.y())
            if key in done_vias:
                continue
            done_vias.add(key)
            odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
        else:
            odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layers.pop()),
                              box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    for term in net.getITerms():
        term.setSpecial()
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
for command in [
    f"set_thread_count {threads}",
    f"source {env['FASTROUTE_TCL']}",
    f"global_route -allow_congestion -congestion_report_file {reports}/held_congestion.rpt -verbose",
    f"detailed_route -output_drc {drc} -verbose 1 -droute_end_iter {iterations}",
]:
    print(f"HELD: {command}")
    design.evalTclString(command)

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
D = odb.dbWireDecoder


def target_via(via):
    if isinstance(via, odb.dbTechVia):
        found = target_tech.findVia(via.getName())
    else:
        found = target.findVia(via.getName())
        if found is None:
            if not via.hasParams():
                fail(f"block via {via.getName()} has no parameters to copy")
            found = odb.dbVia_create(target, via.getName())
            found.setViaParams(via.getViaParams())
    if found is None:
        fail(f"via {via.getName()} is not in the ECO's database")
    return found


def shape_keys(wire):
    return sorted((sorted(layers), via.getName() if via else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for layers, via, box, point in wire_shapes(wire))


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
    decoder = D()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    junctions = {}
    opcode = decoder.next()
    while opcode != D.END_DECODE:
        if opcode == D.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == D.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == D.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == D.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_via(decoder.getTechVia()))
        elif opcode == D.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(target_via(decoder.getVia()))
        elif opcode == D.RECT:
            # The decoder gives a patch's corners only through references, which Python lacks: read
            # the four operands from the wire at the decoder's position
            at = decoder.getJunctionId()
            encoder.addRect(*[wire.getData(at + k) for k in range(4)])
        elif opcode == D.ITERM:
            term = decoder.getITerm()
            inst = target.findInst(term.getInst().getName())
            encoder.addITerm(inst.findITerm(term.getMTerm().getName()))
        elif opcode == D.BTERM:
            encoder.addBTerm(target.findBTerm(decoder.getBTerm().getName()))
        elif opcode == D.RULE:
            fail(f"net {name} has a non-default rule in its wire")
        else:
            fail(f"net {name}: wire opcode {opcode} not copied")
        opcode = decoder.next()
    encoder.end()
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
