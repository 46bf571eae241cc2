# Layout settings of the clock tree stage

# Tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_slew 50
set clock_max_skew 30
# The macros' clock pins lead the mean register arrival by this much at the slow corner
set macro_clock_lead 40
set macro_clock_reach 70
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set macro_clock_buffer_guess 20

# Timing repair after the tree
# Delay cells are barred by the placement's xp pattern and freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5
