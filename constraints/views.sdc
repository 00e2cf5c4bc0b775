# Functional mode for the block's timing views

# The functional mode without the ports' drive and load. A timing model counts an input's driving
# cell into every arc from that input, and the chip's own driver and wire take its place there.
source constraints/functional.tcl
