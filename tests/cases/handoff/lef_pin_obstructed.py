# Abstract whose M5 obstruction covers the whole die again, over the pins on M5
# fails: pin_access
# reason: obstruction (0 0 328.752 206.28) within 0.072 um

import re
import sys

from spoil import rewrite


def cover(text):
    head, obs = text.split('\n  OBS\n', 1)
    obs = re.sub(r'(    LAYER M5 ;\n)', r'\1     RECT  0 0 328.752 206.28 ;\n', obs, count=1)
    return head + '\n  OBS\n' + obs


rewrite(sys.argv[1], 'dbf_stitcher.lef', cover)
