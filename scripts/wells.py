#!/usr/bin/env python3
"""Every n-well of a GDS reaches a tap cell, wherever in the hierarchy the tap lies."""

import argparse
import sys

import klayout.db as db

NWELL = (1, 0)
TAP_PREFIX = "TAPCELL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--without-taps-in", metavar="CELL",
                        help="drop the tap cells placed inside CELL first (the check's fault case)")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"FAIL cannot read {arguments.gds}: {error}")
        return 1
    top = layout.top_cell()

    if arguments.without_taps_in:
        cell = layout.cell(arguments.without_taps_in)
        if cell is None:
            print(f"FAIL {arguments.gds} has no cell {arguments.without_taps_in}")
            return 1
        dropped = [inst for inst in cell.each_inst() if inst.cell.name.startswith(TAP_PREFIX)]
        for inst in dropped:
            inst.delete()
        print(f"dropped {len(dropped)} tap cells inside {arguments.without_taps_in}")

    layer = layout.find_layer(*NWELL)
    if layer is None:
        print(f"FAIL {arguments.gds} has no n-well layer {NWELL[0]}/{NWELL[1]}")
        return 1
    wells = db.Region(top.begin_shapes_rec(layer))
    wells.merge()

    taps = db.Region()
    instances = top.begin_instances_rec()
    while not instances.at_end():
        cell = instances.inst_cell()
        if cell.name.startswith(TAP_PREFIX):
            taps.insert(cell.bbox().transformed(instances.trans() * instances.inst_trans()))
        instances.next()

    print(f"{arguments.gds}: {wells.count()} n-well regions, {taps.count()} tap cells")
    if wells.count() == 0 or taps.count() == 0:
        print("FAIL no n-well or no tap cell found")
        return 1

    untied = list(wells.not_interacting(taps).each())
    for polygon in untied[:10]:
        centre = polygon.bbox().center()
        print(f"untied n-well at {centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f} um")
    if untied:
        print(f"FAIL {len(untied)} n-well regions reach no tap")
        return 1
    print("pass: every n-well region holds a tap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
