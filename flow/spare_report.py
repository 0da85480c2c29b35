#!/usr/bin/env python3
# Spare cell report

import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--reach", type=float, required=True)
parser.add_argument("--area-min", type=float, required=True)
parser.add_argument("--area-max", type=float, required=True)
parser.add_argument("--kinds", required=True)
parser.add_argument("--picture")
parser.add_argument("--used")
arguments = parser.parse_args()
failures = []


def fail(message):
    print(f"spare_report: FAIL {message}")
    failures.append(message)


# Read the cell sizes from the abstracts
sizes = {}
macro_masters = set()
for path in arguments.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
            elif master and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                macro_masters.add(master)
print(f"spare_report: {len(sizes)} cell sizes from {len(arguments.lef)} abstracts")

# Read the placed components of the layout
units = None
die = None
components = []
component_pattern = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
revision_nets = []
with open(arguments.def_file) as layout:
    inside = False
    in_nets = False
    net_pins = None
    net_ended = True
    pending = ""
    for line in layout:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif die is None and line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            # Keep the pins of every net that a metal revision tie or its partner drives
            if line.lstrip().startswith("- "):
                net_pins = [] if "u_metal_revision" in line or "spare_revision_" in line else None
                net_ended = False
                if net_pins is not None:
                    revision_nets.append(net_pins)
            if net_pins is not None and not net_ended:
                net_pins.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+")[0].split(";")[0]))
            net_ended = net_ended or "+" in line or ";" in line
        elif inside:
            pending += " " + line.strip()
            if pending.rstrip().endswith(";"):
                match = component_pattern.match(pending.strip())
                if match:
                    components.append(match.groups())
                pending = ""
if units is None or die is None or not components:
    print("spare_report: FAIL the layout has no units, die area or placed components")
    sys.exit(1)
print(f"spare_report: {len(components)} placed components in {arguments.def_file}")

# Read the spares that a metal-only change uses, from the lines "cell used NAME (MASTER)" of its list
used = set()
if arguments.used:
    with open(arguments.used) as changes:
        for line in changes:
            match = re.match(r"^cell used (spare_g\S+) \(", line)
            if match:
                used.add(match.group(1))
    print(f"spare_report: {len(used)} spares in use by the change in {arguments.used}")

# Sort the components into spares, their hold ties, logic cells and the rest
kinds = arguments.kinds.split()
spares = {kind: [] for kind in kinds}
free_spares = {kind: [] for kind in kinds}
found_used = set()
revision_partners = []
cells = []
macros = []
spare_area = 0.0
cell_area = 0.0
hold_ties = 0
revision_ties = {}
partners = {}
flavours = {"all": {}, "without spares": {}}
for name, master, status, x, y, orient in components:
    if master not in sizes:
        fail(f"no abstract for {master} ({name})")
        continue
    width, height = sizes[master]
    left = float(x) / units
    bottom = float(y) / units
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    centre = (left + width / 2, bottom + height / 2)
    area = width * height
    if master in macro_masters:
        macros.append((left, bottom, width, height))
        continue
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    flavour = master.rsplit("_", 1)[-1]
    flavours["all"][flavour] = flavours["all"].get(flavour, 0) + 1
    if not name.startswith("spare_"):
        flavours["without spares"][flavour] = flavours["without spares"].get(flavour, 0) + 1
    bit = re.match(r"u_metal_revision\.g_bit\\?\[(\d)\\?\]\..*u_tie$", name)
    if bit:
        revision_ties[int(bit.group(1))] = (name, master, status, centre)
    if name.startswith("spare_revision_"):
        partners[int(name.rsplit("_", 1)[-1])] = (name, master, status, centre)
    if name.startswith("spare_"):
        spare_area += area
        if status != "FIXED":
            fail(f"{name} is {status}, not fixed")
        if name.endswith("_hold"):
            hold_ties += 1
            continue
        if name.startswith("spare_revision_"):
            revision_partners.append(centre)
            continue
        kind = name.split("_")[2]
        if kind not in spares:
            fail(f"{name} is of no listed kind")
            continue
        spares[kind].append(centre)
        if name in used:
            found_used.add(name)
        else:
            free_spares[kind].append(centre)
        continue
    cell_area += area
    cells.append(centre)
cells = numpy.array(cells)
spare_count = sum(len(places) for places in spares.values()) + len(revision_partners)
share = 100.0 * spare_area / cell_area
print(f"spare_report: {spare_count} spares ({len(revision_partners)} revision partners) and {hold_ties} hold ties, "
      f"{spare_area:.1f} um2, {share:.2f}% of the {cell_area:.1f} um2 of the other standard cells")
if not arguments.area_min <= share <= arguments.area_max:
    fail(f"spare area {share:.2f}% outside {arguments.area_min} to {arguments.area_max}%")

# Report the SLVT share with and without the spares and their ties
for group, counts in flavours.items():
    total = sum(counts.values())
    print(f"spare_report: SLVT {100.0 * counts.get('SL', 0) / total:.2f}% of {total} cells, {group}")

# Check that each metal revision bit has a tie of its own, fixed, with a tie of the other value beside it
for bit in range(4):
    if bit not in revision_ties or bit not in partners:
        fail(f"metal revision bit {bit} lacks its tie or its partner")
        continue
    tie_name, tie_master, tie_status, tie_centre = revision_ties[bit]
    partner_name, partner_master, partner_status, partner_centre = partners[bit]
    pair = {tie_name.replace("\\", ""), partner_name}
    nets = [pins for pins in revision_nets if sum(instance.replace("\\", "") in pair for instance, pin in pins) >= 1]
    gap = abs(tie_centre[0] - partner_centre[0]) + abs(tie_centre[1] - partner_centre[1])
    values = {tie_master[:5], partner_master[:5]}
    loads = [len(pins) - 1 for pins in nets]
    print(f"spare_report: metal revision bit {bit} on {tie_master}, partner {partner_master} {gap:.2f} um away, "
          f"loads of the nets they drive {loads}")
    if len(nets) != 1 or loads[0] < 1 or sum(instance.replace("\\", "") in pair for instance, pin in nets[0]) != 1:
        fail(f"metal revision bit {bit}: not exactly one of its tie and partner drives a net with loads")
    if values != {"TIEHI", "TIELO"}:
        fail(f"metal revision bit {bit}: tie and partner are not of opposite values")
    if gap > 1.0:
        fail(f"metal revision bit {bit}: partner {gap:.2f} um from the tie")
    if tie_status != "FIXED" or partner_status != "FIXED":
        fail(f"metal revision bit {bit}: tie or partner not fixed")

for name in sorted(used - found_used):
    fail(f"{name}, in use by the change, is no spare of a listed kind in the layout")


# Measure from every standard cell to the nearest of some places, straight and along the axes
def reach(places):
    straight = numpy.full(len(cells), numpy.inf)
    manhattan = numpy.full(len(cells), numpy.inf)
    for start in range(0, len(cells), 4096):
        block = cells[start:start + 4096, None, :] - places[None, :, :]
        straight[start:start + 4096] = numpy.sqrt((block ** 2).sum(axis=2)).min(axis=1)
        manhattan[start:start + 4096] = numpy.abs(block).sum(axis=2).min(axis=1)
    return straight, manhattan


# Measure from every standard cell to the nearest spare of each kind
# The base's spares are judged all together. The reach left to free spares after a change is
# reported and not judged, since a change uses the spares nearest to its logic.
for kind in kinds:
    places = numpy.array(spares[kind])
    if not len(places):
        fail(f"no spare of kind {kind}")
        continue
    if used:
        free = numpy.array(free_spares[kind])
        in_use = len(places) - len(free)
        if len(free):
            straight, manhattan = reach(free)
            print(f"spare_report: {kind:6s} {in_use:4d} in use, {len(free):4d} free, farthest cell from a free one "
                  f"{straight.max():5.1f} um straight ({manhattan.max():5.1f} um along the axes)")
        else:
            print(f"spare_report: {kind:6s} {in_use:4d} in use, none free")
    straight, manhattan = reach(places)
    farthest = int(straight.argmax())
    print(f"spare_report: {kind:6s} {len(places):4d} spares, farthest cell {straight.max():5.1f} um straight "
          f"({manhattan.max():5.1f} um along the axes) at ({cells[farthest][0]:.1f}, {cells[farthest][1]:.1f})")
    if straight.max() > arguments.reach:
        fail(f"a cell lies {straight.max():.1f} um from the nearest {kind} spare, over {arguments.reach} um")


# Draw the spares over the macros, one dot a spare
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            picture.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF))


if arguments.picture:
    size = 480
    scale = size / ((die[2] - die[0]) / units)
    pixels = numpy.full((size, size, 3), 255, dtype=numpy.uint8)
    for left, bottom, width, height in macros:
        x0, x1 = int(left * scale), int((left + width) * scale)
        y0, y1 = int(size - (bottom + height) * scale), int(size - bottom * scale)
        pixels[max(y0, 0):y1, max(x0, 0):x1] = (190, 190, 190)
    for x, y in cells[::4]:
        pixels[min(int(size - y * scale), size - 1), min(int(x * scale), size - 1)] = (200, 220, 255)
    for places, colour in [(numpy.concatenate([numpy.array(spares[kind]) for kind in kinds if spares[kind]]), (0, 110, 0)),
                           (numpy.array(revision_partners), (220, 0, 0))]:
        for x, y in places:
            column, row = int(x * scale), int(size - y * scale)
            pixels[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = colour
    write_png(arguments.picture, pixels)
    print(f"spare_report: picture {arguments.picture}")

if failures:
    print(f"spare_report: FAIL, {len(failures)} failures")
    sys.exit(1)
print("spare_report: passed")
