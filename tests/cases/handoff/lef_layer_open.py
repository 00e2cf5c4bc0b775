# Abstract with one M2 obstruction rectangle left out, so that M2 is open away from any pin
# fails: obstructions
# reason: M2 is open at 1 places away from its pins

import re
import sys

from spoil import rewrite


def open_layer(text):
    head, obs = text.split('\n  OBS\n', 1)
    obs = re.sub(r'(    LAYER M2 ;\n)     RECT [^\n]*\n', r'\1     RECT  0 0 328.752 100 ;\n', obs, count=1)
    return head + '\n  OBS\n' + obs


rewrite(sys.argv[1], 'dbf_stitcher.lef', open_layer)
