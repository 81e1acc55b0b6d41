# ======================================================================
# check_sram_strip.py
# Partition metal inside SRAM outlines lands only on pins
# ======================================================================
#
# Run with: openroad -python -exit -no_init check_sram_strip.py ARGS

import argparse
import os
import sys

import odb


def fail(message):
    print(f"FAIL     {message}")
    print("SRAM STRIP FAIL")
    sys.exit(1)


def read_kit_lef(path, macro):
    """Size in um and the obstructed layers of the macro in the kit's LEF."""
    size = None
    layers = []
    in_macro = in_obstruction = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layers.append(words[1])
            elif in_obstruction and words == ["END"]:
                in_obstruction = False
            elif words[0] == "END" and words[1:] == [macro]:
                in_macro = False
    return size, layers


def overlap(first, second):
    """Intersection of two rectangles with positive area, else None."""
    x_low, y_low = max(first[0], second[0]), max(first[1], second[1])
    x_high, y_high = min(first[2], second[2]), min(first[3], second[3])
    if x_low < x_high and y_low < y_high:
        return (x_low, y_low, x_high, y_high)
    return None


def beyond(rect, pin):
    """How far rect reaches past pin on any side, in database units."""
    return max(pin[0] - rect[0], pin[1] - rect[1], rect[2] - pin[2], rect[3] - pin[3], 0)


def via_boxes(via, origin):
    x, y = origin
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes() if box.getTechLayer() is not None]


# ----------------------------------------------------------------------
# Partition shapes
# ----------------------------------------------------------------------

def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        path_shape = odb.dbWirePathShape()
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                for layer, rect in via_boxes(via, shape.getViaXY()):
                    yield "via", layer, rect
            else:
                yield "wire", shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def supply_shapes(net):
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                for layer, rect in via_boxes(via, box.getViaXY()):
                    yield "supply via", layer, rect
            else:
                yield "supply wire", box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def all_shapes(block):
    for net in block.getNets():
        name = net.getName()
        for shape in wire_shapes(net):
            yield (name,) + shape
        for shape in supply_shapes(net):
            yield (name,) + shape
    for fill in block.getFills():
        rect = odb.Rect()
        fill.getRect(rect)
        yield (None, "fill", fill.getTechLayer().getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


# ----------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------

def sram_pins(inst, layers):
    """{layer: [(rect, net name)]} of the instance's pins, in the block's frame."""
    transform = inst.getTransform()
    pins = {layer: [] for layer in layers}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        name = net.getName() if net else None
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in pins:
                    continue
                low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                rect = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
                pins[layer.getName()].append((rect, name))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--kit-lef", required=True)
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--overhang", type=int, default=11,
                        help="nm that a landing may reach past its pin (a VIA45 enclosure is 46 nm on a 24 nm pin)")
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    for path in (args.db, args.kit_lef):
        if not os.path.isfile(path):
            fail(f"inputs         {path} does not exist")
    kit_size, layers = read_kit_lef(args.kit_lef, args.macro)
    if kit_size is None or not layers:
        fail(f"kit-lef        no size or obstruction of {args.macro} in {args.kit_lef}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"db             no block in {args.db}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.macro]
    if not srams:
        fail(f"db             no {args.macro} in {args.db}")
    master = srams[0].getMaster()
    if (master.getWidth(), master.getHeight()) != tuple(round(value * dbu) for value in kit_size):
        fail(f"kit-lef        {args.macro} is {master.getWidth() / dbu} x {master.getHeight() / dbu} um in the database, "
             f"{kit_size[0]} x {kit_size[1]} um in {args.kit_lef}")
    print(f"INFO     layers         {' '.join(layers)} obstructed over the whole {args.macro} in the kit's abstract")

    outlines = []
    for inst in srams:
        box = inst.getBBox()
        outlines.append((inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), sram_pins(inst, layers)))

    # Shapes inside an outline
    allowance = round(args.overhang * dbu / 1000)
    landings = {inst.getName(): {"signal": 0, "supply": 0, "reach": 0} for inst in srams}
    offenders = []
    for net, kind, layer, rect in all_shapes(block):
        if layer not in layers:
            continue
        for inst, outline, pins in outlines:
            inside = overlap(rect, outline)
            if inside is None:
                continue
            touched = [(pin, pin_net) for pin, pin_net in pins[layer] if overlap(inside, pin)]
            own = [pin for pin, pin_net in touched if pin_net is not None and pin_net == net]
            reach = min((beyond(inside, pin) for pin in own), default=None)
            if reach is not None and reach <= allowance:
                record = landings[inst.getName()]
                record["supply" if kind.startswith("supply") else "signal"] += 1
                record["reach"] = max(record["reach"], reach)
                continue
            if reach is not None:
                reason = f"reaches {reach / dbu * 1000:.0f} nm past its pin"
            elif touched:
                reason = f"on the pin of {touched[0][1]}"
            else:
                reason = "on no pin"
            offenders.append((inst.getName(), layer, kind, net, inside, reason))

    # Verdict
    status = True
    for inst in srams:
        record = landings[inst.getName()]
        count = sum(1 for offender in offenders if offender[0] == inst.getName())
        verdict = "PASS" if count == 0 else "FAIL"
        status = status and count == 0
        print(f"{verdict:8s} {inst.getName():22s} {record['signal']} signal and {record['supply']} supply landings on "
              f"its pins, at most {record['reach'] / dbu * 1000:.0f} nm past a pin; {count} shapes elsewhere")
    for name, layer, kind, net, rect, reason in offenders[:args.list]:
        corners = " ".join(f"{value / dbu:.3f}" for value in rect)
        print(f"FAIL     {name:22s} {layer} {kind} of {net} at ({corners}) um {reason}")
    if len(offenders) > args.list:
        print(f"FAIL     {len(offenders) - args.list} more shapes not listed")
    if not offenders and not any(record["signal"] for record in landings.values()):
        print(f"FAIL     routing        no wire lands on a signal pin of any {args.macro}; the database is not routed")
        status = False
    print("SRAM STRIP PASS" if status else "SRAM STRIP FAIL")
    sys.exit(0 if status else 1)


if __name__ == "__main__":
    main()
