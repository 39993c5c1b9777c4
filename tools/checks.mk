# simulator runs of the project's own checks: $(call simulate_check,TOP,FILE_LIST,INCLUDE_DIR,PLUSARGS,LOG)
# Specify blocks are off, since the runs are zero-delay and the kit's timing checks would only warn of races that
# the netlist does not have. Exit 0 means only that the run ended; the testbench prints the verdict.
CHECK_SIM_SECONDS := 600

define simulate_check
	timeout $(CHECK_SIM_SECONDS) $(SIMULATOR) sim -nospecify --threads $(THREADS) --seed 1 --top $(1) \
		$(if $(3),+incdir+$(3)) -f $(2) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# a run whose judge reads the whole log, assertion messages included: $(call simulate_logged,TOP,FILE_LIST,PLUSARGS,LOG)
# The exit code goes into the log, since a failed assertion ends the run with 1 after its last line.
define simulate_logged
	timeout $(CHECK_SIM_SECONDS) $(SIMULATOR) sim -nospecify --threads $(THREADS) --seed 1 --top $(1) \
		-f $(2) $(3) > $(4) 2>&1; echo "exit $$?" >> $(4)
endef

# a bench run from a random two-state start of one design module, the bench itself in four states:
# $(call random_start_run,TOP,MODULE,FILE_LIST,SEED,PLUSARGS,LOG)
# The exit code goes into the log, so that every seed runs and the judge sees each verdict.
define random_start_run
	timeout $(CHECK_SIM_SECONDS) $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 1 --seed 1 --top $(1) \
		-f $(3) --two-state=random:$(4) --two-state-module $(2) $(5) > $(6) 2>&1; echo "exit $$?" >> $(6)
endef
