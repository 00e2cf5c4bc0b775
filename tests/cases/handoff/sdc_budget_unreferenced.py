# A port budget of the written constraints without its reference pin
# fails: sdc
# reason: dbf_stitcher_shift.sdc: 1 port budgets without a reference pin

import re
import sys

from spoil import rewrite

rewrite(sys.argv[1], 'dbf_stitcher_shift.sdc',
        lambda text: re.sub(r' -reference_pin \[get_pins \{[^}]+\}\]', '', text, count=1))
