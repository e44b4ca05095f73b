# SIMULATION
# The check scripts take the simulator from these templates: {files} is an
# argument file of sources and {top} the testbench module.
SIM_RTL = $(SIM) sim --threads 4 --seed 1 --timescale 1ns/1ps -f {files} --top {top}

# Gate-level runs go without specify blocks, because the cell models' delayed
# inputs and zero-limit timing checks only add events.
SIM_GATES = $(SIM) sim --threads 4 --seed 1 -nospecify -f {files} --top {top}

export SIM_RTL SIM_GATES
