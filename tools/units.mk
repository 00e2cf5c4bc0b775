# Unit synthesis command line

# unit_cells FILE_LIST UNIT OUT_DIR, one unit synthesized alone for its cell count
unit_cells = gatesyn tools/unit_cells.tcl $(1) $(2) $(3)
