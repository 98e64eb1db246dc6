"""Layout stream of oct_processor"""

import os
import sys

import klayout.db as db

build_dir = os.environ["BUILD_DIR"]
kit_dir = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
results_dir = os.path.join(build_dir, "results")
design = "oct_processor"
sram_names = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

lef_files = [
    os.path.join(kit_dir, "sky130_fd_sc_hd", "techlef", "sky130_fd_sc_hd__nom.tlef"),
    os.path.join(kit_dir, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
] + [os.path.join(kit_dir, "sky130_sram_macros", "lef", name + ".lef") for name in sram_names]
gds_files = [
    os.path.join(kit_dir, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"),
] + [os.path.join(kit_dir, "sky130_sram_macros", "gds", name + ".gds") for name in sram_names]
metals = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}


def main():
    # Read the layout with the platform's layer map
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    options.lefdef_config.macro_layout_files = gds_files
    layout = db.Layout()
    print("gds: reading the final DEF", flush=True)
    layout.read(os.path.join(results_dir, "6_final.def"), options)
    top = layout.top_cell()
    if top is None or top.name != design:
        sys.exit("gds: the DEF has no top cell %s" % design)

    # Check that every cell has a layout
    # A master the kit's GDS lacks would leave an empty cell behind.
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
    if empty:
        sys.exit("gds: %d cells have no layout, such as %s" % (len(empty), ", ".join(sorted(empty)[:5])))

    # Copy the pins to the drawing datatype
    # The DEF's pins land on datatype 16 only, where the top's wires would stop short of them.
    for name, number in metals.items():
        pin = layout.find_layer(number, 16)
        if pin is None:
            continue
        drawing = layout.layer(number, 20)
        shapes = top.shapes(pin)
        print("gds: %s pins %d shapes" % (name, shapes.size()), flush=True)
        top.shapes(drawing).insert(shapes)

    # Write the stream
    output = os.path.join(results_dir, "6_final.gds")
    layout.write(output)
    print("gds: wrote %s with %d cells" % (output, layout.cells()), flush=True)


if __name__ == "__main__":
    main()
