# testbench in the four-state simulator, one compile and run for each plusargs entry
SIM ?= poppy
SIM_BENCH_FLAGS := --timescale 1ns/1ps -nospecify --threads 1 --seed 1

# $(call sim_bench_command,FILELIST[,TOP]), the top being fcam_tb unless given
sim_bench_command = $(SIM) sim $(SIM_BENCH_FLAGS) --top $(if $(2),$(2),fcam_tb) -f $(1)
