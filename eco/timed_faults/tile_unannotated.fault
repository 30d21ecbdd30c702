# Tile 5 runs without its SDF, so its cells have no delay and its clock tree
# none either.
corner ss
drop u_tile_5
limit 1
expect FAIL timed_tb.dut.u_tile_5: annotated 0 times with stu_tile.sdf
