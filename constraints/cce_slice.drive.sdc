# Slice port drivers for sign-off

# Read after a mode file when the slice is signed off on its own. The timing views are written
# without this file, because a driver on the clock port would be counted into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
