# Gazania-RPE synthesis of one unit for a proof

# Build each SRAM's cycle model from flip-flops
# One 128x64 macro holds 8192 bits, twice the default limit for a memory of registers.
set_memory_limit 8192
source tools/synth.tcl
