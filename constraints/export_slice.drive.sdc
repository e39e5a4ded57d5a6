# export_slice port drivers and loads

# Inputs come from the top's repeaters. Outputs may run 150 um of M7 to the
# band before the top buffers them (south row), about 22 fF, plus the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 25 [all_outputs]
