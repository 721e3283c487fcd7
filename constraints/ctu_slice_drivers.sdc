# ctu_slice port drivers

# Every input of the slice, its clock included, is driven from the top's band
# through a buffer of this size. The block's timing views are written without
# this file, so that no driver delay is counted into their arcs.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
