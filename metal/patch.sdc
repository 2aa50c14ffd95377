# The kept sum bits arrive about 600 ps after the clock edge at SS and the
# offset register needs its data by about 1,400 ps. Mapped for area alone,
# the patch became a ripple of 13 gates that missed by 216 ps, so it is
# mapped for 220 ps and the wires between spares take the rest.
create_clock -name patch -period 220
set_input_delay 0 -clock patch [all_inputs]
set_output_delay 0 -clock patch [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]
