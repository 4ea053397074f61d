# Tool commands of the hand-off views.

# a hand-off step in the layout tool, on at most four threads: $(PNR_HANDOFF_RUN) SCRIPT
PNR_HANDOFF_RUN = $(PNR) -threads 4 -no_init -no_splash -exit

# the top-level testbench on a netlist: $(call SIM_BENCH_GATE,FILE_LIST,CELL_MODELS,TEST)
SIM_BENCH_GATE = $(call SIM_GATE,$(1),$(2),dunker_rm_tb) +test=$(3)
