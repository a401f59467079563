# FOUR-STATE SIMULATION
# $(call fourstate_sim,FILE_LIST,TOP) runs a testbench from unknown register
# and memory values. The simulator exits 1 on $error or a failed assertion.
FOURSTATE_THREADS := 4
FOURSTATE_SEED    := 1

fourstate_sim = poppy sim -f $(1) --top $(2) --seed $(FOURSTATE_SEED) \
                --threads $(FOURSTATE_THREADS) --timescale 1ns/1ps
