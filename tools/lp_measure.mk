# POWER MEASUREMENT
# The simulator draws the start state of every register table (the cells'
# flops) from the seed given, so that a register that is never loaded holds
# a value rather than X. Its trace takes unpacked arrays only when asked.
SIM_RANDOM_REGISTERS = -initreg random:$(1)
SIM_TRACE_ARRAYS    := +vcd_arrays
