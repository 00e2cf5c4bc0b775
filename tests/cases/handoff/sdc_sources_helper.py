# Written constraints that source a file from the machine
# fails: sdc
# reason: dbf_stitcher_func.sdc: sources /opt/helper.tcl

import sys

from spoil import rewrite

rewrite(sys.argv[1], 'dbf_stitcher_func.sdc', lambda text: 'source /opt/helper.tcl\n' + text)
