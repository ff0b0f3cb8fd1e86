"""Layers of each bus at the top, read from the routed database.

Run as: BUS_TOP_ODB=top.odb BUS_LANE_ODB=lane.odb BUS_OUT=dir \
        openroad -python -no_init -exit scripts/bus_layers.py

For every bus of the bus plan it sums the routed wire of its nets in the top
by layer, and counts the nets with wire over an SRAM: the top's latency SRAMs
and the lanes' SRAMs (read from the lane's database and placed with each lane
instance). A net over an SRAM is listed with the cells that it connects, the
repeater or register sites of that wire; a shape counts as over an SRAM
where it reaches more than 2 um inside the SRAM's outline. Groups: the lane buses by the lane
pin they touch, the framer's nets into the latency SRAMs, and the readout's
nets to the east pins. It fails when a group has no net, when a group's nets
carry no routed wire, or when a database cannot be read.
"""

import csv
import os
import sys

import odb

LANE_BUSES = [
    ("sample", "Samples"),
    ("energy", "Energies"),
    ("coef_req", "Coefficient request"),
    ("coef_resp", "Coefficient response"),
    ("scan", "Scan"),
]
SRAM_INPUTS = ("A_DIN", "A_ADDR", "A_BM", "A_WEN", "A_REN", "A_MEN", "A_DLY")
READOUT_PORTS = ("ro_data", "ro_valid", "ro_last")


def fail(message):
    print(f"BUS LAYERS FAIL: {message}")
    sys.exit(1)


def read_block(path):
    if not path or not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        fail(f"no design in {path}")
    return chip.getBlock()


def is_signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND", "CLOCK")


def main():
    top = read_block(os.environ.get("BUS_TOP_ODB"))
    lane = read_block(os.environ.get("BUS_LANE_ODB"))
    out = os.environ.get("BUS_OUT") or fail("BUS_OUT not set")
    os.makedirs(out, exist_ok=True)
    dbu = top.getDbUnitsPerMicron()
    margin = 2 * dbu

    # SRAM outlines: the top's own, and the lane's under each lane instance.
    srams = []
    lane_srams = [i.getBBox() for i in lane.getInsts() if i.getMaster().isBlock()]
    lanes = []
    for inst in top.getInsts():
        master = inst.getMaster()
        if master.getName() == "vattern_lane":
            lanes.append(inst)
            x, y = inst.getLocation()
            if inst.getOrient() != "R0":
                fail(f"{inst.getName()} is placed {inst.getOrient()}; only R0 is read")
            for box in lane_srams:
                srams.append((f"{inst.getName()}/SRAM", box.xMin() + x, box.yMin() + y,
                              box.xMax() + x, box.yMax() + y))
        elif master.isBlock():
            box = inst.getBBox()
            srams.append((inst.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if len(lanes) != 4:
        fail(f"{len(lanes)} lane instances, not 4")
    if len(srams) != 4 * len(lane_srams) + 3 or not lane_srams:
        fail(f"{len(srams)} SRAM outlines found ({len(lane_srams)} in the lane)")

    # Nets of each group.
    groups = {label: {} for _, label in LANE_BUSES}
    groups["Framer to latency SRAMs"] = {}
    groups["Readout to east pins"] = {}
    for inst in lanes:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not is_signal(net):
                continue
            name = iterm.getMTerm().getName()
            for prefix, label in LANE_BUSES:
                if name.startswith(prefix + "_"):
                    groups[label][net.getName()] = net
    for inst in top.getInsts():
        if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("RM_IHPSG13"):
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if is_signal(net) and iterm.getMTerm().getName().startswith(SRAM_INPUTS):
                    groups["Framer to latency SRAMs"][net.getName()] = net
    for bterm in top.getBTerms():
        if bterm.getName().startswith(READOUT_PORTS) and is_signal(bterm.getNet()):
            groups["Readout to east pins"][bterm.getNet().getName()] = bterm.getNet()

    layers_seen = []
    rows = []
    crossings = []
    for label, nets in groups.items():
        if not nets:
            fail(f"no net found for {label}")
        length = {}
        over = {}
        for name, net in sorted(nets.items()):
            wire = net.getWire()
            if wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    box = shape.shape
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer not in layers_seen:
                        layers_seen.append(layer)
                    width = min(box.xMax() - box.xMin(), box.yMax() - box.yMin())
                    run = max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) - width
                    length[layer] = length.get(layer, 0.0) + max(run, 0) / dbu
                    for sram, x0, y0, x1, y1 in srams:
                        # Inside the outline less a margin, so that a pin's
                        # own stub at the SRAM's edge does not count.
                        x0, y0, x1, y1 = x0 + margin, y0 + margin, x1 - margin, y1 - margin
                        if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                            over.setdefault(name, set()).add((sram, layer))
        total = sum(length.values())
        if total == 0.0:
            fail(f"the nets of {label} carry no routed wire")
        rows.append((label, len(nets), total, length, len(over)))
        for name in sorted(over):
            net = nets[name]
            cells = sorted(f"{t.getInst().getName()} ({t.getInst().getMaster().getName()})"
                           for t in net.getITerms())
            crossings.append((label, name, sorted(over[name]), cells))

    order = [l for l in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
             if l in layers_seen]
    with open(os.path.join(out, "bus_layers.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bus", "nets", "total_um"] + [f"{l}_um" for l in order] + ["nets_over_sram"])
        for label, count, total, length, over in rows:
            writer.writerow([label, count, f"{total:.0f}"] + [f"{length.get(l, 0.0):.0f}" for l in order] + [over])
    print(f"{'bus':26s} {'nets':>5s} {'total um':>9s} " + " ".join(f"{l:>9s}" for l in order) + "  over SRAM")
    for label, count, total, length, over in rows:
        print(f"{label:26s} {count:5d} {total:9.0f} "
              + " ".join(f"{100.0 * length.get(l, 0.0) / total:8.1f}%" for l in order) + f"  {over:9d}")
    with open(os.path.join(out, "bus_layers_over_sram.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bus", "net", "sram_and_layer", "cells"])
        for label, name, where, cells in crossings:
            writer.writerow([label, name, "; ".join(f"{s} {l}" for s, l in where), "; ".join(cells)])
    shown = {}
    for label, name, where, cells in crossings:
        shown[label] = shown.get(label, 0) + 1
        if shown[label] > 5:
            continue
        sites = ", ".join(c for c in cells if "RM_IHPSG13" not in c)
        print(f"over SRAM: {label}: net {name} on {', '.join(f'{s} {l}' for s, l in where)}; cells beside it: {sites}")
    for label, count in shown.items():
        if count > 5:
            print(f"over SRAM: {label}: {count - 5} more nets in bus_layers_over_sram.csv")
    print(f"BUS LAYERS DONE: {len(rows)} buses, {len(crossings)} nets with wire over an SRAM")


main()
