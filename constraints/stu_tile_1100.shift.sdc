# Scan shift runs at 100 MHz in both speed grades.
source constraints/stu_tile.shift.sdc
