# Inverts the column compare of both crossing points, so that a 2x2 grid records its crossing twice
653s/(pictures\[build_entry\]\.points\[c\]\.x == point_x)/(pictures[build_entry].points[c].x != point_x)/
