# Simulator command lines of the netlist checks

# Compile and run a testbench with the design in four states. The top and the files follow the command.
# The kit's cell models run functional and give each flop and latch a 1 ns clock-to-output delay, so that
# the zero-delay clock tree of a routed netlist can't race the data. They are read as a library, so only
# the cells in use are compiled.
CHECK_CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SIMULATE = poppy sim --threads 3 --build-threads 3 --seed 1 --timescale 1ns/1ps -DFUNCTIONAL \
  -DUNIT_DELAY=\#1 -v $(CHECK_CELL_MODELS)/primitives.v -v $(CHECK_CELL_MODELS)/sky130_fd_sc_hd.v --top
