# Functional mode

source constraints/functional.tcl
source constraints/drive.tcl
