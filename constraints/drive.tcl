# Drive and load every port
# A separate file, so that the block's timing views can be written without the inputs' driving cell.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
