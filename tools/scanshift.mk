# SCAN SHIFT SIMULATION
# $(call scanshift_sim,FILE_LIST,TOP) runs a stitched gate netlist with the
# kit's cell models and exits 1 on $error. The models' specify blocks hold
# zero delays and zero limits and are left on, because -nospecify made the
# slice run seventy times slower (46 s against 0.6 s).
SCANSHIFT_THREADS := 4
SCANSHIFT_SEED    := 1

scanshift_sim = poppy sim -f $(1) --top $(2) --seed $(SCANSHIFT_SEED) \
                --threads $(SCANSHIFT_THREADS) --build-threads $(SCANSHIFT_THREADS) \
                --timescale 1ns/1ps
