export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ADDER_MAP_FILE =

# Every array in the RTL is a set of registers behind per-entry clock gates, which the memory
# mapper cannot take apart. Memory inference is turned off, so they stay flip-flops.
export SYNTH_SLANG_ARGS = --no-implicit-memories
