# Keep-out check on the GDS

import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40}
DIE_LAYERS = [(235, 0), (100, 0)]


def fail(code, message):
    print(f"keep-out gds: {message}")
    sys.exit(code)


# Run as: klayout -b -zz -r scripts/check_keepout_gds.py -rd gds=FILE -rd size=30
# Exit 1 on a shape in the keep-out, 2 when the layout cannot be judged
def main():
    try:
        path = gds
        size_um = float(size)
    except NameError:
        fail(2, "give -rd gds=FILE -rd size=UM")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(2, f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(2, f"{path} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu

    die = db.Box()
    for number, datatype in DIE_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            die += top.bbox_per_layer(index)
    if die.empty():
        fail(2, "no DIEAREA or BOUNDARY shape gives the die")
    edge = int(round(size_um / dbu))
    keepout = db.Box(die.right - edge, die.top - edge, die.right, die.top)
    print("keep-out gds: die %.3f %.3f %.3f %.3f um, keep-out %.3f %.3f %.3f %.3f um" % (
        die.left * dbu, die.bottom * dbu, die.right * dbu, die.top * dbu,
        keepout.left * dbu, keepout.bottom * dbu, keepout.right * dbu, keepout.top * dbu))

    found = 0
    shown = 0
    region_box = db.Region(keepout)
    for name, number in LAYERS.items():
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
        if not any(not top.bbox_per_layer(index).empty() for index in indexes):
            fail(2, f"the layout holds no {name} shape at all, so it cannot be judged")
        for index in indexes:
            info = layout.get_info(index)
            shapes = db.Region(top.begin_shapes_rec(index))
            inside = shapes & region_box
            count = inside.count()
            if count:
                found += count
                for polygon in inside.each():
                    if shown < 10:
                        box = polygon.bbox()
                        print("keep-out gds: %s %d/%d shape at %.3f %.3f %.3f %.3f um" % (
                            name, info.layer, info.datatype, box.left * dbu, box.bottom * dbu,
                            box.right * dbu, box.top * dbu))
                        shown += 1
            print(f"keep-out gds: {name} {info.layer}/{info.datatype}: {count} shapes inside")
    if found:
        fail(1, f"FAIL, {found} M1 to M4 shapes in the keep-out")
    print("keep-out gds: ok, no M1 to M4 shape in the keep-out")


main()
