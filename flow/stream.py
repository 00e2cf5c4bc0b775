# GDS stream
# Run as: klayout -zz -r flow/stream.py -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd gds="GDS ..."

import pya

# Read the routed design with the platform's layer map
# The LEF files are named in full, because the technology file finds them relative to the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print("stream: read %s, top cell %s" % (design, top.name))

# Merge the standard cell layouts into the cells that the design uses
missing = {cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()}
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        if cell.name not in missing:
            continue
        target = layout.cell(cell.name)
        target.clear()
        target.copy_tree(cell)
        missing.discard(cell.name)
    print("stream: merged %s" % path)

# Leave the SRAM macros as black boxes
# The kit has no layout for them, so sign-off checks only their pins.
for name in sorted(missing):
    print("stream: no layout for %s" % name)
unexpected = [name for name in missing if not name.startswith("fakeram")]
if unexpected:
    raise RuntimeError("cells without a layout: %s" % " ".join(sorted(unexpected)))

# Without timestamps, so that the same layout always streams to the same bytes and checksum
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("stream: wrote %s" % out)
