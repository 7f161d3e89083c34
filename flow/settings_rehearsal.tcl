# Gazania-RPE layout settings, spare-cell ECO rehearsal

# Spare-cell base
source flow/settings_spares.tcl

# Threads
# The rehearsal's stages run beside other builds on a shared machine, so they take six threads.
set back_end_thread_count 6
