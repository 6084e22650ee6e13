# Outline and channel check

import argparse
import os
import sys

import odb

UTILIZATION = 0.56
ASPECT_RATIO = 1.5
CHANNEL_MAX = 30.0
SITE_WIDTH = 0.48
PARTITION_MASTER = "mrr_resolver"
FIFO_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
MIDDLE_UNITS = ["u_merge", "u_regs", "u_config", "u_frame", "u_power", "u_mbist", "u_test"]
FIFO_UNITS = {"west": "u_fifo_west", "east": "u_fifo_east"}
SOUTH_GROUPS = ["res_", "apb_"]

failures = []


def report(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL outline check can't run: {path} does not exist")
        sys.exit(1)
    print(f"Reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        print(f"FAIL outline check can't run: {path} holds no design")
        sys.exit(1)
    return database.getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_physical(inst):
    master = inst.getMaster()
    return master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")


# Sum standard cells and macros over the core
def utilization(block):
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    cells = macros = spares = 0.0
    count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        elif not is_physical(inst):
            cells += area
            count += 1
            if inst.getName().startswith("spare_"):
                spares += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return (cells + macros) / core_area, cells, macros, count, core_area, spares


def check_partition(placed_path, final_path):
    placed = load(placed_path)
    final = load(final_path)

    # Measure utilization at placement and after routing
    # The target is stated in whole percent, so the placed figure is compared after rounding. The die is sized at
    # placement, and the cells that the tree, repair and antenna diodes add afterwards are reported, not judged.
    figures = {}
    for stage, block in (("placement", placed), ("routing", final)):
        value, cells, macros, count, core_area, spares = utilization(block)
        figures[stage] = value
        print(f"Utilization after {stage}: {100 * value:.2f}% ({count} cells {cells:.0f} um2 with {spares:.0f} um2 "
              f"of spare cells, macros {macros:.0f} um2, core {core_area:.0f} um2; "
              f"{100 * (cells - spares + macros) / core_area:.2f}% without the spare cells)", flush=True)
    report(round(100 * figures["placement"]) == round(100 * UTILIZATION), "partition utilization",
           f"{100 * figures['placement']:.2f}% at placement, {100 * figures['routing']:.2f}% after routing, "
           f"target {100 * UTILIZATION:.0f}% at placement")

    # Check the die's outline
    dbu = final.getDb().getTech().getDbUnitsPerMicron()
    die = box_um(final.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    off = width - ASPECT_RATIO * height
    report(abs(off) <= SITE_WIDTH, "partition outline",
           f"die {width:.2f} x {height:.2f} um, width over height {width / height:.4f}, "
           f"{off:+.2f} um from 3:2 in width, within one site ({SITE_WIDTH} um)")
    placed_die = box_um(placed.getDieArea(), dbu)
    report(placed_die == die, "partition outline unchanged",
           f"placed die {placed_die[2] - placed_die[0]:.2f} x {placed_die[3] - placed_die[1]:.2f} um, "
           f"final die {width:.2f} x {height:.2f} um")
    return figures, (width, height)


def pin_side(inst, dbu):
    box = box_um(inst.getBBox(), dbu)
    ys = [box_um(iterm.getBBox(), dbu)[1] for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
    mean = sum(ys) / len(ys)
    return "south" if mean - box[1] < box[3] - mean else "north"


# Tell whether an instance is on a histogram port's net or a partition's histogram net
def on_histogram_net(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if any(bterm.getName().startswith("hist") for bterm in net.getBTerms()):
            return True
        if any(other.getInst().getMaster().getName() == PARTITION_MASTER and other.getMTerm().getName().startswith("hist_")
               for other in net.getITerms()):
            return True
    return False


def histogram_nets(block):
    # Follow the histogram nets through buffers and diodes from the ports and the partitions' hist_ pins
    found = set()
    pending = []
    for net in block.getNets():
        if any(bterm.getName().startswith("hist") for bterm in net.getBTerms()) or any(
                iterm.getInst().getMaster().getName() == PARTITION_MASTER and iterm.getMTerm().getName().startswith("hist_")
                for iterm in net.getITerms()):
            found.add(net.getName())
            pending.append(net)
    while pending:
        net = pending.pop()
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if master.isBlock() or not (master.getName().startswith("sg13g2_buf") or master.getName().startswith("sg13g2_dly")):
                continue
            for other in iterm.getInst().getITerms():
                other_net = other.getNet()
                if other_net is not None and other_net.getSigType() not in ("POWER", "GROUND") and other_net.getName() not in found:
                    found.add(other_net.getName())
                    pending.append(other_net)
    return found


def on_nets(inst, names):
    return any(iterm.getNet() is not None and iterm.getNet().getName() in names for iterm in inst.getITerms())


def ties_partition_pin(inst):
    if not inst.getMaster().getName().startswith("sg13g2_tie"):
        return False
    loads = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or not iterm.isOutputSignal():
            continue
        loads += [other for other in net.getITerms() if other.isInputSignal()
                  and not other.getInst().getMaster().getName().startswith("sg13g2_antenna")]
    return bool(loads) and all(other.getInst().getMaster().getName() == PARTITION_MASTER for other in loads)


def check_top(top_path, partition_size):
    block = load(top_path)
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    insts = list(block.getInsts())
    partitions = sorted((inst for inst in insts if inst.getMaster().getName() == PARTITION_MASTER),
                        key=lambda inst: inst.getName())
    fifos = [inst for inst in insts if inst.getMaster().getName() == FIFO_MASTER]
    names = [inst.getName() for inst in partitions]
    report(names == ["u_part0", "u_part1", "u_part2", "u_part3"] and len(fifos) == 2, "top macros",
           f"partitions {' '.join(names)}, {len(fifos)} FIFO SRAMs")
    if len(partitions) != 4 or len(fifos) != 2:
        return None

    # Compare the partition abstract with the final partition
    master = partitions[0].getMaster()
    size = (master.getWidth() / dbu, master.getHeight() / dbu)
    if partition_size:
        same = abs(size[0] - partition_size[0]) < 0.005 and abs(size[1] - partition_size[1]) < 0.005
        report(same, "partition abstract", f"{size[0]:.2f} x {size[1]:.2f} um in the top, "
               f"{partition_size[0]:.2f} x {partition_size[1]:.2f} um in the partition's database")

    # Check that the partitions stand in a row, west to east
    boxes = [box_um(inst.getBBox(), dbu) for inst in partitions]
    for inst, box in zip(partitions, boxes):
        print(f"{inst.getName()} {inst.getOrient()} at {box[0]:.2f} {box[1]:.2f} to {box[2]:.2f} {box[3]:.2f}", flush=True)
    orients = {inst.getOrient() for inst in partitions}
    in_row = all(abs(box[1] - boxes[0][1]) < 0.005 for box in boxes) and all(
        boxes[index][2] <= boxes[index + 1][0] for index in range(3))
    report(in_row and len(orients) == 1, "partition row",
           f"u_part0 to u_part3 west to east at y {boxes[0][1]:.2f} um, orientation {' '.join(sorted(orients))}")

    # Measure the channels between the partitions' outlines
    channels = [boxes[index + 1][0] - boxes[index][2] for index in range(3)]
    report(all(0 < width <= CHANNEL_MAX for width in channels), "channels",
           f"{' '.join(f'{width:.2f}' for width in channels)} um, at most {CHANNEL_MAX} um")
    bottom = max(box[1] for box in boxes)
    top = min(box[3] for box in boxes)
    regions = [[boxes[index][2], bottom, boxes[index + 1][0], top] for index in range(3)]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    intruders = [inst.getName() for inst in cells if not is_physical(inst)
                 and any(overlaps(box_um(inst.getBBox(), dbu), region) for region in regions)]
    report(not intruders, "plain channels", f"{len(intruders)} cells in the channels {' '.join(intruders[:5])}")

    # Check that the top's own cells lie in the band, and only histogram buffers over the partitions
    logic = [inst for inst in cells if not is_physical(inst)]
    band = []
    north = []
    elsewhere = []
    for inst in logic:
        box = box_um(inst.getBBox(), dbu)
        if box[3] <= bottom + 0.005:
            band.append(inst)
        elif box[1] >= top - 0.005:
            north.append(inst)
        else:
            elsewhere.append(inst.getName())
    # A tie cell of an unused partition input, and its diode, may sit beside that pin
    hist_nets = histogram_nets(block)
    ties = [inst for inst in logic if ties_partition_pin(inst)]
    tie_nets = {iterm.getNet().getName() for inst in ties for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getNet().getSigType() not in ("POWER", "GROUND")}
    stray = [inst for inst in north if not on_nets(inst, hist_nets) and not on_nets(inst, tie_nets)]
    elsewhere = [name for name in elsewhere if not on_nets(block.findInst(name), tie_nets)]

    # Allow plain repeaters in the end strips beside the outer partitions
    # A wire from the port strip down to the band can pass only there, since the channels hold no cells. Any other
    # cell beside the partitions still fails.
    west_edge = boxes[0][0]
    east_edge = boxes[-1][2]
    repeaters = []
    for name in elsewhere:
        inst = block.findInst(name)
        box = box_um(inst.getBBox(), dbu)
        in_strip = box[2] <= west_edge + 0.005 or box[0] >= east_edge - 0.005
        if in_strip and inst.getMaster().getName().startswith("sg13g2_buf_"):
            repeaters.append(name)
    elsewhere = [name for name in elsewhere if name not in repeaters]
    report(True, "end strips", f"{len(repeaters)} repeaters beside the outer partitions {' '.join(repeaters[:5])}")
    kinds = {}
    for inst in stray:
        kinds[inst.getMaster().getName()] = kinds.get(inst.getMaster().getName(), 0) + 1
    report(not elsewhere, "band", f"{len(band)} of {len(logic)} cells under the partitions, "
           f"{len(north)} over them, {len(elsewhere)} beside them other than ties of partition pins {' '.join(elsewhere[:5])}")
    report(not stray, "north strip", f"{len(north) - len(stray)} cells on histogram paths or tying partition pins, {len(stray)} others "
           + " ".join(f"{count} {master}" for master, count in sorted(kinds.items()))
           + (f" (first {stray[0].getName()})" if stray else ""))

    # Check each FIFO under the boundary of the two partitions that write it
    fifo_boxes = {}
    for side, left in (("west", 0), ("east", 2)):
        inst = next((inst for inst in fifos if side in inst.getName()), None)
        if inst is None:
            report(False, f"{side} FIFO", "no FIFO SRAM with that name")
            continue
        box = box_um(inst.getBBox(), dbu)
        fifo_boxes[side] = box
        boundary = (boxes[left][2] + boxes[left + 1][0]) / 2
        spans = box[0] <= boxes[left][2] and box[2] >= boxes[left + 1][0] and box[3] <= bottom + 0.005
        report(spans, f"{side} FIFO", f"{inst.getName()} from {box[0]:.2f} to {box[2]:.2f} um under the channel "
               f"{boxes[left][2]:.2f} to {boxes[left + 1][0]:.2f} um, centre {(box[0] + box[2]) / 2 - boundary:+.2f} um "
               f"from the boundary, pins facing {pin_side(inst, dbu)}")
    if len(fifo_boxes) != 2:
        return channels
    middle = (fifo_boxes["west"][2], fifo_boxes["east"][0])

    # Find the cells that keep their unit's name, mostly registers
    def named_cells(prefix):
        return [box_um(inst.getBBox(), dbu) for inst in logic if inst.getName().startswith(prefix + ".")
                or inst.getName().startswith(prefix + "/")]

    # A FIFO's logic must lie nearer the boundary of its writers than any other partition boundary
    boundaries = [(boxes[index][2] + boxes[index + 1][0]) / 2 for index in range(3)]
    for (side, unit), own in zip(FIFO_UNITS.items(), (0, 2)):
        found = named_cells(unit)
        if not found:
            report(False, f"{unit} logic", "no cells with this name")
            continue
        x = sum((box[0] + box[2]) / 2 for box in found) / len(found)
        distances = [abs(x - boundary) for boundary in boundaries]
        report(min(range(3), key=lambda index: distances[index]) == own, f"{unit} logic",
               f"{len(found)} named cells centred at x {x:.2f} um, {distances[own]:.2f} um from the boundary of "
               f"u_part{own} and u_part{own + 1}, SRAM from {fifo_boxes[side][0]:.2f} to {fifo_boxes[side][2]:.2f} um")
    for unit in MIDDLE_UNITS:
        found = named_cells(unit)
        if not found:
            report(False, f"{unit} logic", "no cells with this name")
            continue
        x = sum((box[0] + box[2]) / 2 for box in found) / len(found)
        report(middle[0] <= x <= middle[1], f"{unit} logic",
               f"{len(found)} named cells centred at x {x:.2f} um, between the FIFOs at {middle[0]:.2f} and {middle[1]:.2f} um")

    # Check the histogram pins straight above the partition pins they feed
    misplaced = []
    count = 0
    for quarter, inst in enumerate(partitions):
        origin = inst.getBBox().xMin()
        for mterm in inst.getMaster().getMTerms():
            if not mterm.getName().startswith("hist_"):
                continue
            count += 1
            name = f"hist{quarter}{mterm.getName()[4:]}"
            bterm = block.findBTerm(name)
            x = (origin + (mterm.getBBox().xMin() + mterm.getBBox().xMax()) / 2) / dbu
            box = box_um(bterm.getBBox(), dbu) if bterm else None
            if box is None or abs(box[3] - die[3]) > 0.005 or abs((box[0] + box[2]) / 2 - x) > 0.005:
                misplaced.append(name)
    report(count and not misplaced, "histogram pins",
           f"{count - len(misplaced)} of {count} on the north edge above their partition pin {' '.join(misplaced[:5])}")

    # Check the result and APB pins on the south edge between the FIFOs
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if not any(bterm.getName().startswith(prefix) for prefix in SOUTH_GROUPS):
            continue
        count += 1
        box = box_um(bterm.getBBox(), dbu)
        if abs(box[1] - die[1]) > 0.005 or not middle[0] <= (box[0] + box[2]) / 2 <= middle[1]:
            misplaced.append(bterm.getName())
    report(count and not misplaced, "result and APB pins",
           f"{count - len(misplaced)} of {count} on the south edge between the FIFOs {' '.join(misplaced[:5])}")
    return channels


def main():
    parser = argparse.ArgumentParser(description="Partition utilization and outline, and the top's channels and band.")
    parser.add_argument("--partition-placed", default="build/mrr_resolver/placed.odb")
    parser.add_argument("--partition", default="build/mrr_resolver/final.odb")
    parser.add_argument("--top", default="build/mrr_top/final.odb")
    args = parser.parse_args()

    figures, size = check_partition(args.partition_placed, args.partition)
    channels = check_top(args.top, size)

    summary = (f"utilization {100 * figures['placement']:.2f}% placed, {100 * figures['routing']:.2f}% routed; "
               f"die {size[0]:.2f} x {size[1]:.2f} um ({size[0] / size[1]:.4f}); channels "
               + (" ".join(f"{width:.2f}" for width in channels) + " um" if channels else "not measured"))
    if failures:
        print(f"FAIL outline: {len(failures)} failed ({', '.join(failures)}); {summary}")
        sys.exit(1)
    print(f"PASS outline: {summary}")


if __name__ == "__main__":
    main()
