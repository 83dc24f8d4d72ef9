# the simulator for the project's own checks, four-state, with the cells' timing left out
# {top} and {files} are filled in by the check
SIM ?= poppy
SIM_CHECK_COMMAND := $(SIM) sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 4 --seed 1 --top {top} -f {files}
