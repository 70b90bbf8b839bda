# Revision B1: the metal-only ECO on B0's routed database

.PHONY: b1 b1-plan b1-trial-plan b1-trial signoff-b1

B1_INPUT ?= $(FLOW_WORK)/results/asap7/sbd/b0/6_final.odb
B1_TRIAL_INPUT ?= $(ECO_RESULTS)/6_final.odb
B1_SIGNOFF_THREADS ?= 6

# Layers that the patch may use, chosen from make b1-plan before the run.
# signoff/sbd_b1.toml holds every other layer in its frozen table, so the
# two lists change together.
B1_LAYERS ?= M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

# Mapping and layer plan alone, on B0's database, and on A0's for the trial
b1-plan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1_plan \
	  FLOW_VARIANT=b1 ECO_INPUT=$(B1_INPUT) B1_PLAN_ONLY=1

b1-trial-plan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/b1_eco.tcl RUN_LOG_NAME_STEM=6_0_b1_trial_plan \
	  FLOW_VARIANT=b1_trial ECO_INPUT=$(B1_TRIAL_INPUT) B1_PLAN_ONLY=1

# The same patch on A0's signed-off database, to try the spare plan while
# the base layers can still change
b1-trial:
	$(call eco_round,b1_trial,b1_eco,ECO_INPUT=$(B1_TRIAL_INPUT) B1_LAYERS='$(B1_LAYERS)')

b1:
	$(call eco_round,b1,b1_eco,ECO_INPUT=$(B1_INPUT) B1_LAYERS='$(B1_LAYERS)')
	$(ORFS) do-6_report do-gds FLOW_VARIANT=b1

signoff-b1:
	$(SIGNOFF) run signoff/sbd_b1.toml -j $(B1_SIGNOFF_THREADS) --out build/signoff/sbd_b1
