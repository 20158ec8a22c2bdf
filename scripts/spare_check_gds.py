# Spare cell check on the GDS

import sys

import klayout.db as db

# DEF orientation: KLayout rotation in quarter turns, mirror about x first, and the corner of the
# placed box, in widths and heights from its lower left, where the master's origin lands.
# Rows hold R0 and MX cells, and flipping gives MY and R180; a quarter-turned cell is reported
# as unmatched rather than guessed. The size comes from the list, not from the GDS cell, whose
# well shapes overhang the LEF box.
ORIENTS = {
    "R0": (0, False, 0, 0),
    "MX": (0, True, 0, 1),
    "MY": (2, True, 1, 0),
    "R180": (2, False, 1, 1),
}


def fail(code, message):
    print(f"spare gds: {message}")
    sys.exit(code)


def read_list(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(2, f"cannot read {path}: {error}")
    units = None
    box = None
    spares = []
    names = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "dbu" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "keepout" and len(fields) == 5:
                box = [float(value) for value in fields[1:]]
            elif len(fields) == 7:
                name, master, x, y, orient, width, height = fields
                spares.append((name, master, int(x), int(y), orient, int(width), int(height)))
                if name in names:
                    fail(2, f"{path} line {number}: {name} listed twice")
                names.add(name)
            else:
                raise ValueError("wrong field count")
        except ValueError:
            fail(2, f"cannot parse line {number} of {path}: {line}")
    if units is None:
        fail(2, f"{path} gives no dbu line")
    if not spares:
        fail(2, f"{path} lists no spare cell")
    return units, box, spares


# Run as: klayout -b -zz -r scripts/spare_check_gds.py -rd gds=FILE -rd list=FILE [-rd keepout="X0 Y0 X1 Y1"]
# The keep-out in um comes from -rd keepout, else from the list's keepout line.
# Exit 1 on a spare missing or in the keep-out, 2 when the layout cannot be judged
def main():
    # Read the variables from globals: a missing -rd list would otherwise find Python's list type
    gds_path = globals().get("gds")
    list_path = globals().get("list")
    if not isinstance(gds_path, str) or not isinstance(list_path, str) or not gds_path or not list_path:
        fail(2, "give -rd gds=FILE -rd list=FILE")
    units, keepout_um, spares = read_list(list_path)
    given = globals().get("keepout")
    if given:
        try:
            keepout_um = [float(value) for value in given.split()]
        except ValueError:
            keepout_um = []
        if len(keepout_um) != 4:
            fail(2, f"cannot read keep-out '{given}', give four numbers in um")
    if keepout_um is None:
        fail(2, "no keep-out: give -rd keepout or a keepout line in the list")
    print("spare gds: %d spare cells in %s, keep-out %.3f %.3f %.3f %.3f um" % (len(spares), list_path, *keepout_um))

    # Read the layout
    print(f"spare gds: reading {gds_path}")
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except Exception as error:
        fail(2, f"cannot read {gds_path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(2, f"{gds_path} has {len(tops)} top cells")
    top = tops[0]
    scale = 1.0 / (units * layout.dbu)
    print(f"spare gds: top cell {top.name}, {layout.dbu} um per GDS unit, {scale:g} GDS units per list unit")

    # Index the top cell's instances of the spare masters by master and origin
    masters = {spare[1] for spare in spares}
    absent = sorted(master for master in masters if layout.cell(master) is None)
    if absent:
        fail(1, f"FAIL, the GDS holds no cell {', '.join(absent)}")
    placed = {}
    scanned = 0
    for instance in top.each_inst():
        scanned += 1
        name = instance.cell.name
        if name not in masters:
            continue
        for trans in instance.cell_inst.each_trans():
            key = (name, trans.disp.x, trans.disp.y)
            placed.setdefault(key, []).append((trans.angle, trans.is_mirror()))
    count = sum(len(found) for found in placed.values())
    print(f"spare gds: {scanned} instances in the top cell, {count} of the spare masters")

    # Match each spare and check the keep-out
    kx0, ky0, kx1, ky1 = (round(value * units) for value in keepout_um)
    problems = []
    matched = 0
    inside = 0
    for name, master, x, y, orient, width, height in spares:
        where = "%s %s at %.3f %.3f um %s" % (name, master, x / units, y / units, orient)
        if orient not in ORIENTS:
            problems.append(f"{where}: orientation not handled")
            continue
        rotation, mirror, across, up = ORIENTS[orient]
        origin = (master, round((x + across * width) * scale), round((y + up * height) * scale))
        if (rotation, mirror) in placed.get(origin, []):
            matched += 1
        else:
            # Look for the same box under another orientation, to tell a flip from a move
            others = []
            for other, (other_rotation, other_mirror, other_across, other_up) in ORIENTS.items():
                key = (master, round((x + other_across * width) * scale), round((y + other_up * height) * scale))
                if other != orient and (other_rotation, other_mirror) in placed.get(key, []):
                    others.append(other)
            if others:
                problems.append(f"{where}: the GDS holds it as {', '.join(others)}")
            else:
                problems.append(f"{where}: no instance of {master} at its origin")
        if x < kx1 and kx0 < x + width and y < ky1 and ky0 < y + height:
            inside += 1
            problems.append(f"{where}: in the keep-out")

    for problem in problems[:20]:
        print(f"spare gds: {problem}")
    if len(problems) > 20:
        print(f"spare gds: and {len(problems) - 20} more")
    print(f"spare gds: {matched} of {len(spares)} spare cells found at their place and orientation, "
          f"{inside} in the keep-out")
    if problems:
        fail(1, f"FAIL, {len(spares) - matched} spare cells not found as placed, {inside} in the keep-out")
    print("spare gds: ok, every spare cell in the GDS as placed, none in the keep-out")


main()
