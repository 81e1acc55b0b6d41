# ======================================================================
# add_wire.py
# Copy of a routed partition with one wire in an SRAM
# ======================================================================
#
# Run with: openroad -python -exit -no_init add_wire.py ARGS

import argparse

import odb

LENGTH_NM = 2000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", required=True, choices=["along", "foreign", "deep"])
    parser.add_argument("--sram", default="u_bank_a_lo/u_sram")
    parser.add_argument("--pin", default="rd_out[5]")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    inst = block.findInst(args.sram)
    iterm = inst.findITerm(args.pin)
    box = iterm.getBBox()
    x_mid = (box.xMin() + box.xMax()) // 2
    y_mid = (box.yMin() + box.yMax()) // 2
    outline = inst.getBBox()
    tech = db.getTech()
    encoder = odb.dbWireEncoder()

    # along: the pin's own net runs on along the strip past its pin
    if args.case == "along":
        encoder.append(iterm.getNet().getWire())
        encoder.newPath(tech.findLayer("M4"), "ROUTED")
        encoder.addPoint(x_mid, y_mid)
        encoder.addPoint(x_mid + LENGTH_NM, y_mid)
        encoder.end()

    # foreign: a net of its own crosses the pin
    elif args.case == "foreign":
        net = odb.dbNet_create(block, "strip_probe_foreign")
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(tech.findLayer("M4"), "ROUTED")
        encoder.addPoint(x_mid - LENGTH_NM // 2, y_mid)
        encoder.addPoint(x_mid + LENGTH_NM // 2, y_mid)
        encoder.end()

    # deep: M3 in the middle of the macro, away from every pin
    else:
        net = odb.dbNet_create(block, "strip_probe_deep")
        x_centre = (outline.xMin() + outline.xMax()) // 2
        y_centre = (outline.yMin() + outline.yMax()) // 2
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(tech.findLayer("M3"), "ROUTED")
        encoder.addPoint(x_centre, y_centre)
        encoder.addPoint(x_centre, y_centre + LENGTH_NM)
        encoder.end()

    odb.write_db(db, args.out)
    print(f"{args.case}: one wire added in {args.sram}, written to {args.out}")


if __name__ == "__main__":
    main()
