#!/usr/bin/env python3
"""Supply grid of six rows of the top's west spine strip, as in 1.2, as mended,
and as first built in 2.0.

In 1.2 the outer VSS straps lie in the halos of the partition (west) and of
code table 0 (east), beyond the rows' ends, so each VSS rail of the strip
has one stack only. The mended grid carries the VSS rails on in Metal1 under
those straps and stacks them there. The first 2.0 top also copied a TopVia2
onto each carried stack, and where a VDD TopMetal2 strap passes over one its
pad shorts VDD to VSS.
"""

import os
import sys

ROW_START, ROW_END = 1435680, 1527360
ROW_HEIGHT = 3780
FIRST_ROW, ROWS = 99, 6
FIRST_Y = 408240
RAIL_WIDTH = 440
STRAP_WIDTH = 2200
STRAPS = [(1431840, "VSS"), (1457040, "VDD"), (1482240, "VSS"), (1507440, "VDD"), (1532640, "VSS")]
STRAP_SPAN = (FIRST_Y - ROW_HEIGHT, FIRST_Y + (ROWS + 1) * ROW_HEIGHT)

# TopMetal2 straps across the strip, both over VSS rails as in the top
TOP_STRAPS = [(412020, "VDD"), (427140, "VSS")]
TOP_SPAN = (STRAPS[0][0] - 5000, STRAPS[-1][0] + 5000)
TOP_VIA = "via6_7_2200_2200_1_1_1960_1960"
CARRIED_TOP_VIA = (STRAPS[0][0], 412020)

# Via definitions as the router wrote them in the 1.2 top
VIAS = [
    "via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2"
    "  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5",
    "via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3"
    "  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5",
    "via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4"
    "  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5",
    "via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5"
    "  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5",
    "via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1"
    "  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2",
    TOP_VIA + " + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2"
    "  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 650",
]
STACK = [("Metal%d" % (number + 1), definition.split()[0]) for number, definition in enumerate(VIAS[:5])]


def rail_net(y):
    # The strip's first row is flipped, so VDD runs along its bottom edge.
    return "VDD" if (y - FIRST_Y) // ROW_HEIGHT % 2 == 0 else "VSS"


def stack(x, y):
    shapes = ["NEW %s 0 + SHAPE STRIPE ( %d %d ) %s" % (layer, x, y, via) for layer, via in reversed(STACK)]
    shapes.append("NEW Metal5 620 + SHAPE DRCFILL ( %d %d ) ( %d %d )" % (x - 965, y, x + 965, y))
    return shapes


def write(path, mended, carried_top_via=False):
    rails = [FIRST_Y + row * ROW_HEIGHT for row in range(ROWS + 1)]
    shapes = {"VDD": [], "VSS": []}
    for x, net in STRAPS:
        shapes[net].append("NEW TopMetal1 %d + SHAPE STRIPE ( %d %d ) ( %d %d )"
                           % (STRAP_WIDTH, x, STRAP_SPAN[0], x, STRAP_SPAN[1]))
    for y, net in TOP_STRAPS:
        shapes[net].append("NEW TopMetal2 %d + SHAPE STRIPE ( %d %d ) ( %d %d )"
                           % (STRAP_WIDTH, TOP_SPAN[0], y, TOP_SPAN[1], y))
        shapes[net] += ["NEW TopMetal1 0 + SHAPE STRIPE ( %d %d ) %s" % (x, y, TOP_VIA)
                        for x, strap_net in STRAPS if strap_net == net]
    for y in rails:
        net = rail_net(y)
        shapes[net].append("NEW Metal1 %d + SHAPE FOLLOWPIN ( %d %d ) ( %d %d )"
                           % (RAIL_WIDTH, ROW_START, y, ROW_END, y))
        for x, strap_net in STRAPS:
            if strap_net == net and ROW_START < x - STRAP_WIDTH // 2 and x + STRAP_WIDTH // 2 < ROW_END:
                shapes[net] += stack(x, y)

    # mend: VSS rails on into both halos, under the outer straps
    if mended:
        for y in rails:
            if rail_net(y) != "VSS":
                continue
            west, east = STRAPS[0][0], STRAPS[-1][0]
            shapes["VSS"].append("NEW Metal1 %d + SHAPE STRIPE ( %d %d ) ( %d %d )"
                                 % (RAIL_WIDTH, west - STRAP_WIDTH // 2, y, ROW_START, y))
            shapes["VSS"].append("NEW Metal1 %d + SHAPE STRIPE ( %d %d ) ( %d %d )"
                                 % (RAIL_WIDTH, ROW_END, y, east + STRAP_WIDTH // 2, y))
            shapes["VSS"] += stack(west, y) + stack(east, y)

    # first 2.0 copy: the carried stack goes on to TopMetal2 under a VDD strap
    if carried_top_via:
        shapes["VSS"].append("NEW TopMetal1 0 + SHAPE STRIPE ( %d %d ) %s" % (*CARRIED_TOP_VIA, TOP_VIA))

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN hist_top ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( %d %d ) ( %d %d ) ;" % (STRAPS[0][0] - 10000, STRAP_SPAN[0] - 10000,
                                                STRAPS[-1][0] + 10000, STRAP_SPAN[1] + 10000)]
    for row in range(ROWS):
        lines.append("ROW ROW_%d_2 CoreSite %d %d %s DO %d BY 1 STEP 480 0 ;"
                     % (FIRST_ROW + row, ROW_START, FIRST_Y + row * ROW_HEIGHT, "FS" if row % 2 == 0 else "N",
                        (ROW_END - ROW_START) // 480))
    lines.append("VIAS %d ;" % len(VIAS))
    lines += ["    - %s ;" % definition for definition in VIAS]
    lines.append("END VIAS")
    lines.append("SPECIALNETS 2 ;")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines.append("    - %s ( * %s ) + USE %s" % (net, net, use))
        body = shapes[net]
        lines.append("      + ROUTED " + body[0][4:])
        lines += ["      " + shape for shape in body[1:-1]]
        lines.append("      %s ;" % body[-1])
    lines += ["END SPECIALNETS", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "bad.def"), mended=False)
    write(os.path.join(folder, "mended.def"), mended=True)
    write(os.path.join(folder, "carried_top_via.def"), mended=True, carried_top_via=True)


if __name__ == "__main__":
    main()
