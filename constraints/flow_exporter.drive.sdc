# flow_exporter port drivers and loads

# The flow cache and the injection port drive and receive through their own
# port registers a short distance away.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
