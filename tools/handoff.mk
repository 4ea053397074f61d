# Tool commands of the hand-off views.

# a hand-off step in the layout tool, on at most four threads: $(PNR_HANDOFF_RUN) SCRIPT
PNR_HANDOFF_RUN = $(PNR) -threads 4 -no_init -no_splash -exit

# The hand-off SPEF comes from OpenROAD's extraction, which reads the DEF. The
# layout tool's own extraction with the same rules and via resistances gave
# 62.1 pF where sign-off's gives 56.3 pF. After the platform's RC settings it
# also takes their via resistances, which are in kilohms, as ohms.
# $(OPENROAD_HANDOFF_RUN) SCRIPT
OPENROAD_HANDOFF_RUN = $(OPENROAD) -threads 4 -no_init -no_splash -exit

# the top-level testbench on a netlist, on at most four threads: $(call SIM_BENCH_GATE,FILE_LIST,CELL_MODELS,TEST)
SIM_BENCH_GATE = $(call SIM_GATE,$(1),$(2),dunker_rm_tb) --threads 4 --build-threads 4 +test=$(3)
