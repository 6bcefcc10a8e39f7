# Board drivers and loads

# Every output pad sees 2 pF, the most that the 16 mA pad's slow-corner Liberty allows
# (2.095 pF, 1.2 ns transition), so a heavier board net needs a buffer on the board.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 2.0 [all_outputs]
