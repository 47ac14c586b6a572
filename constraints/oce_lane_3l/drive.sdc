# The timing views leave this out, because a driving cell on the clock pins would go into
# every arc of the model.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
