# ======================================================================
# sce_part_sram_lef.py
# Run-time SRAM abstract with M5 access to turned pins
# ======================================================================

import argparse
import re
import sys

# Dimensions in nm, from the technology LEF. A VIA45 on a pin of the
# turned macro has a 46 x 24 nm M4 enclosure that runs along the pin edge
# and covers the 24 nm pin depth. M4 wider than 25 nm needs 72 nm of
# spacing, and the router holds both the supply bars (96 nm) and the
# obstruction to that. In the shipped abstract the bars end 48 nm and the
# obstruction 0 nm from the pin edge, so no pin can take a via.
#
# With --obstruct-strip-ends the strip that this frees is obstructed again
# where no landing needs it: from each end of the pin edge to the first
# pin, and in the gaps between pins that are wide enough. A landing's M4 is
# at least 84 nm long (the 0.002 um2 minimum area at 24 nm width), so it
# may reach 60 nm past its pin along the edge, and the obstruction keeps
# the 72 nm wide spacing beyond that. Without it the router ran foreign M4
# along the pin track into the strip at the pinless end of the edge (runs
# 027 and 030, make check-sram-strip). Between pins at the 288 nm pitch no
# piece fits; there a foreign wire could not leave the strip. A version
# that obstructed every gap up to 72 nm from the enclosures left about
# 2,100 M4 spacing, end-of-line and minimum-area violations that detailed
# routing did not resolve (run 031). This one routed clean and passed the
# strip check, but missed hold at FF by 0.65 ps on one input (runs 032
# and 038); the partition ECO's hold pass by slower flavours mends that
# (sce_part_vt_eco.tcl, trial 038), and the flow obstructs the ends
# (PART_SRAM_STRIP_ENDS, default 1).
PIN_DEPTH        = 24
ENCLOSURE_END    = 11
WIDE_SPACING     = 72
CLEAR_EDGE       = PIN_DEPTH + WIDE_SPACING
LANDING_REACH    = 84 - PIN_DEPTH
PIECE_CLEARANCE  = LANDING_REACH + WIDE_SPACING

RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def gap(low_a, high_a, low_b, high_b):
    return max(low_b - high_a, low_a - high_b, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--obstruct-strip-ends", action="store_true",
                        help="obstruct the freed strip beyond reach of every pin's landing")
    args = parser.parse_args()

    with open(args.kit) as kit:
        lines = kit.read().split("\n")

    # Pin edge at x = 0 in the macro's own frame, pins along y
    enclosures = []
    pin = None
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
        rect = RECT.search(line)
        if rect and pin not in (None, "VDD", "VSS"):
            x_low, y_low, x_high, y_high = (nm(value) for value in rect.groups())
            if x_low != 0 or x_high != PIN_DEPTH:
                sys.exit(f"fakeram_256x128: pin {pin} is not on the x = 0 edge")
            enclosures.append((y_low - ENCLOSURE_END, y_high + ENCLOSURE_END))
        if re.match(r"\s*END\s+", line):
            pin = None if line.strip() != "END" else pin

    # Supply bars whose pin-side end lies within the wide spacing of an
    # enclosure start later. Bars out of reach of every pin keep their end.
    trimmed = 0
    strip_at = None
    supply = None
    in_obstruction = False
    obstruction_layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN VDD") or stripped.startswith("PIN VSS"):
            supply = stripped.split()[1]
        elif supply and stripped == f"END {supply}":
            supply = None
        elif stripped == "OBS":
            in_obstruction = True
        elif in_obstruction and stripped.startswith("LAYER"):
            obstruction_layer = stripped.split()[1]
        elif in_obstruction and stripped == "END":
            in_obstruction = False
        rect = RECT.search(line)
        if not rect:
            continue
        x_low, y_low, x_high, y_high = (nm(value) for value in rect.groups())
        if supply and x_low < CLEAR_EDGE:
            near = any((gap(0, PIN_DEPTH, x_low, x_high) ** 2 + gap(low, high, y_low, y_high) ** 2) < WIDE_SPACING ** 2
                       for low, high in enclosures)
            if near:
                lines[index] = line[:rect.start()] + f"RECT {um(CLEAR_EDGE)} {um(y_low)} {um(x_high)} {um(y_high)} ;"
                trimmed += 1
        elif in_obstruction and obstruction_layer == "M4" and x_low < CLEAR_EDGE:
            lines[index] = line[:rect.start()] + f"RECT {um(CLEAR_EDGE)} {um(y_low)} {um(x_high)} {um(y_high)} ;"
            strip_at = index

    # The strip beyond the landings' reach, obstructed again
    pieces = []
    if args.obstruct_strip_ends:
        if strip_at is None:
            sys.exit("fakeram_256x128: no M4 obstruction found")
        size = next(re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines
                    if re.match(r"\s*SIZE\s", line))
        edge_length = nm(size.group(2))
        keep_outs = sorted((low + ENCLOSURE_END - PIECE_CLEARANCE, high - ENCLOSURE_END + PIECE_CLEARANCE)
                           for low, high in enclosures)
        start = 0
        for low, high in keep_outs:
            if low > start:
                pieces.append((start, low))
            start = max(start, high)
        if start < edge_length:
            pieces.append((start, edge_length))
        indent = re.match(r"\s*", lines[strip_at]).group(0)
        lines[strip_at + 1:strip_at + 1] = [f"{indent}RECT 0.000 {um(low)} {um(CLEAR_EDGE)} {um(high)} ;"
                                            for low, high in pieces]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"fakeram_256x128: {len(enclosures)} signal pins, {trimmed} supply bars and the M4 "
          f"obstruction start {CLEAR_EDGE} nm from the pin edge"
          + (f"; {len(pieces)} pieces of the strip obstructed again beyond {PIECE_CLEARANCE} nm of every pin"
             if args.obstruct_strip_ends else ""))


if __name__ == "__main__":
    main()
