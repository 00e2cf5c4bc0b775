# Refuses an even non-zero x0 instead of an odd one
121s/r\[i\]\.x0\[0\])/~r[i].x0[0])/
