"""Summary of a hand-off GDS: its top cell, bounding box, child cells and layers.

Usage: klayout -b -r scripts/gds_summary.py -rd gds=FILE.gds -rd top=TOP [-rd lyp=LAYERS.lyp]
   or: python3 scripts/gds_summary.py FILE.gds TOP [LAYERS.lyp], where python3 has the klayout module

Reads the GDS with KLayout's Python module and prints, in this order: the file, the one top cell
(which must be TOP), the top cell's bounding box in um, the number of cells in the library and the
instances of each cell other than standard cells and vias that the top cell places directly, cells with no shapes at any depth (an
empty stub or a black box), and each layer with its shape count over the whole hierarchy (each
cell counted once, not per placement). Layer names come from the layer properties file, where
one is given. The script exits non-zero, after the line that says why, when the file cannot be
read, when it has no cell or more than one top cell, when the top cell is not TOP, or when the
top cell's box is empty.
"""

import re
import sys
import xml.etree.ElementTree as ET

try:
    import pya as kdb  # inside klayout -b -r
except ImportError:
    import klayout.db as kdb


def fail(why):
    print(f"FAIL {why}")
    sys.exit(1)


def layer_names(lyp):
    names = {}
    if not lyp:
        return names
    for props in ET.parse(lyp).getroot().iter("properties"):
        source = props.findtext("source") or ""
        name = props.findtext("name") or ""
        m = re.match(r"(\d+)/(\d+)", source)
        if m:
            names[(int(m.group(1)), int(m.group(2)))] = " ".join(name.split()[3:]) or name
    return names


def main(argv):
    if len(argv) not in (3, 4):
        fail("usage: gds_summary.py FILE.gds TOP [LAYER_PROPERTIES.lyp]")
    path, top_name = argv[1], argv[2]
    names = layer_names(argv[3] if len(argv) == 4 else None)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as err:  # KLayout raises RuntimeError on a bad stream
        fail(f"cannot read {path}: {str(err).splitlines()[0]}")
    tops = [layout.cell(i) for i in layout.each_top_cell()]
    if not tops:
        fail(f"{path} holds no cell")
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells: " + ", ".join(c.name for c in tops[:5]))
    top = tops[0]
    if top.name != top_name:
        fail(f"top cell is {top.name}, not {top_name}")
    box = top.dbbox()
    if box.empty() or box.area() == 0:
        fail(f"top cell {top.name} has an empty bounding box")
    print(f"file {path}")
    print(f"top cell {top.name}")
    print(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
          f"{box.width():.3f} x {box.height():.3f} um, {box.area():.1f} um2, dbu {layout.dbu} um")
    print(f"cells in the library {layout.cells()}")
    placed = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        placed[name] = placed.get(name, 0) + inst.size()
    big = sorted(placed.items(), key=lambda kv: (-kv[1], kv[0]))
    print(f"instances placed by the top cell {sum(placed.values())} of {len(placed)} cells; "
          "the cells that are neither standard cells nor vias:")
    for name, count in big:
        if not name.startswith("VIA_") and "_ASAP7_75t_" not in name:
            print(f"  {name} x {count}")
    empty = [layout.cell(i).name for i in range(layout.cells())
             if layout.cell(i).bbox().empty()]
    print(f"cells with no shapes {len(empty)}" + (": " + ", ".join(sorted(empty)[:10]) if empty else ""))
    print("layers (layer/datatype, name, shapes in the hierarchy):")
    for li in sorted(layout.layer_indexes(),
                     key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(li)
        shapes = sum(layout.cell(i).shapes(li).size() for i in range(layout.cells()))
        name = names.get((info.layer, info.datatype), "")
        print(f"  {info.layer}/{info.datatype} {name or '-'} {shapes}")
    print("PASS gds summary")


if __name__ == "__main__":
    if "gds" in globals():  # variables given by klayout's -rd
        args = ["gds_summary.py", globals()["gds"], globals().get("top", "")]
        if globals().get("lyp"):
            args.append(globals()["lyp"])
        main(args)
    else:
        main(sys.argv)
