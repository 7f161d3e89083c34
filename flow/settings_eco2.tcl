# Gazania-RPE layout settings, engineering change 2

# The change is the base's flow on its patched copy
source flow/settings_spares.tcl

# Hold delay cells
# Hold repair may use the kit's delay cells, which every other step keeps out
# with the rest of the xp cells. The change's 1,361 new flops take the routed
# design from the base's 58.8% of the core to 61.1% with buffers as hold delay,
# over the ceiling of 60%, and a delay cell gives a hold path its delay in fewer
# cells (run R038). A delay cell drives weakly, so slew and load are repaired
# after each hold repair, where one drives an SRAM's inputs.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
