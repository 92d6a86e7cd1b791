# Layout picture

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE.odb PICTURE.png [SLICE_SITES]
# Macros are blue with their pin edge red, slice registers green (pipe 0) and blue (pipe 1), clock buffers
# magenta and clock gates purple (both drawn larger), the clock tree above its taps as dark purple lines,
# hold buffers cyan, other flops grey, other logic tan, taps light grey and ports red.
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

odb_file = sys.argv[1]
picture_file = sys.argv[2]
sites_file = sys.argv[3] if len(sys.argv) > 3 else None
scale = 4.0

print(f"layout_picture: reading {odb_file}")
tech = Tech()
design = Design(tech)
design.readDb(odb_file)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Read the pipe of each slice register
slice_pipes = {}
if sites_file:
    with open(sites_file) as sites:
        for line in sites:
            fields = line.split()
            if len(fields) >= 4:
                slice_pipes[fields[0]] = fields[3]

die = block.getDieArea()
width = int(die.dx() / dbu * scale) + 1
height = int(die.dy() / dbu * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]


def paint(box, colour, outline=None):
    x0 = int(box.xMin() / dbu * scale)
    x1 = max(x0 + 1, int(box.xMax() / dbu * scale))
    y0 = int(box.yMin() / dbu * scale)
    y1 = max(y0 + 1, int(box.yMax() / dbu * scale))
    for y in range(max(0, y0), min(height, y1)):
        row = image[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            edge = outline and (x in (x0, x1 - 1) or y in (y0, y1 - 1))
            row[x] = outline if edge else colour


def grown(box, margin):
    step = int(margin * dbu)
    return odb.Rect(box.xMin() - step, box.yMin() - step, box.xMax() + step, box.yMax() + step)


def is_clock_buffer(inst):
    if not inst.getMaster().getName().startswith(("BUF", "INV", "CKINV")):
        return False
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() and iterm.getNet().getSigType() == "CLOCK":
            return True
    return False


def line(x0, y0, x1, y1, colour):
    # Draw an L of two straight segments, the horizontal one first
    for x in range(min(x0, x1), max(x0, x1) + 1):
        for y in (y0, y0 + 1):
            if 0 <= x < width and 0 <= y < height:
                image[height - 1 - y][x] = colour
    for y in range(min(y0, y1), max(y0, y1) + 1):
        for x in (x1, x1 + 1):
            if 0 <= x < width and 0 <= y < height:
                image[height - 1 - y][x] = colour


def centre(box):
    return int((box.xMin() + box.xMax()) / 2 / dbu * scale), int((box.yMin() + box.yMax()) / 2 / dbu * scale)


# Paint the core, blockages and cells
paint(block.getCoreArea(), (245, 245, 245))
for blockage in block.getBlockages():
    paint(blockage.getBBox(), (255, 235, 200))

counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    master_name = master.getName()
    name = inst.getName()
    if not inst.isPlaced() or master_name.startswith(("FILLER", "DECAP")):
        continue
    if master.isBlock():
        kind = "macro"
        box = inst.getBBox()
        paint(box, (120, 120, 200), (20, 20, 80))
        # mark the pin edge, west for R0 and east for MY
        pin_x = box.xMin() if inst.getOrient() == "R0" else box.xMax() - int(0.4 * dbu)
        paint(odb.Rect(pin_x, box.yMin(), pin_x + int(0.4 * dbu), box.yMax()), (220, 40, 40))
    elif master_name.startswith("TAPCELL"):
        kind = "tap"
        paint(inst.getBBox(), (200, 200, 200))
    elif name in slice_pipes:
        kind = "slice"
        paint(inst.getBBox(), (0, 150, 0) if slice_pipes[name] == "u_pipe0" else (0, 110, 180))
    elif master_name.startswith("ICG"):
        kind = "clock gate"
        paint(grown(inst.getBBox(), 0.6), (120, 0, 120))
    elif is_clock_buffer(inst):
        kind = "clock"
        paint(grown(inst.getBBox(), 0.3), (200, 0, 200))
    elif name.startswith("hold"):
        kind = "hold"
        paint(inst.getBBox(), (0, 180, 180))
    elif master_name.startswith("SDFH"):
        kind = "flop"
        paint(inst.getBBox(), (160, 160, 160))
    else:
        kind = "logic"
        paint(inst.getBBox(), (230, 190, 120))
    counts[kind] = counts.get(kind, 0) + 1

# Draw the clock tree above the taps: the nets driven by a clock port or a BUFx24
drawn = 0
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            for pin in bterm.getBPins():
                driver = centre(pin.getBBox())
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith("BUFx24"):
            driver = centre(iterm.getInst().getBBox())
    if driver is None:
        continue
    for iterm in net.getITerms():
        if iterm.isInputSignal():
            x, y = centre(iterm.getInst().getBBox())
            line(driver[0], driver[1], x, y, (90, 0, 90))
            drawn += 1
print(f"layout_picture: {drawn} clock branches above the taps drawn")

# Paint the signal ports
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            margin = int(0.3 * dbu)
            paint(odb.Rect(box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin),
                  (200, 0, 0))

# Write the PNG
raw = b"".join(b"\x00" + bytes(sum(row, ())) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(picture_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print(f"layout_picture: {width} x {height} pixels, " + ", ".join(f"{counts[k]} {k}" for k in sorted(counts)))
if not counts.get("slice") and sites_file:
    sys.exit("layout_picture: no slice register found in the database")
