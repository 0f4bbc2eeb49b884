# Every input, clocks included, is driven as from the neighbouring block's port buffer.
# Abstract views leave this file out, because the timing model would count the clock driver into every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
