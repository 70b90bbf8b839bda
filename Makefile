# kemnay-sbd: RTL checks, implementation flow and sign-off

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
CONFIG = signoff/sbd.toml
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint bench mutants function early ci clean picture fourstate \
  coverage retire-check scan-shift check-layout pin-order pin-order-doc clock-report power-sources signoff signoff-a0 signoff-b0 own-checks \
  worst-paths

all: bench

include flow/Makefile.inc
include flow/handoff.mk
include models/model.mk
include flow/spares.mk
include eco/b1.mk
include flow/b1.mk

# RTL
lint:
	verilator --lint-only -Wall --top-module sbd_top $(RTL_FILES)

# Bench and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/function

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out build/signoff/coverage

# Constraints and taps of the placed design
early:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration: function checks, the flow through placement with
# its checks, the early sign-off on the placed database, and B1's function
# checks. B1's checks run beside the flow, whose placement leaves most cores
# idle, and their log is printed after the flow's.
ci: function retire-check fourstate
	mkdir -p build
	$(MAKE) --no-print-directory b1-checks > build/ci-b1.log 2>&1 & b1=$$!; \
	status=0; \
	$(MAKE) --no-print-directory flow-ci early || status=1; \
	wait $$b1 || status=1; \
	cat build/ci-b1.log; \
	exit $$status

# Bench runs with the bank writer's retire-order check bound in
retire-check:
	scripts/retire_check.sh

clean:
	rm -rf build/flow build/signoff build/model

# Layout picture of the final routed design, filler cells left out
# (doc/layout.png)
picture:
	echo 'read_db $(A0_RESULTS)/6_final.odb; remove_fillers; write_def build/route.def' > build/picture.tcl
	openroad -no_splash -exit build/picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/route.def doc/layout.png

# Four-state simulation in Icarus: no control output unknown after reset
fourstate:
	scripts/fourstate.sh

# Own checks of the layout
# Scan shift through every chain, SLVT share, hold-buffer area and clock-net
# slew on the final database of each revision, the starting utilization of the
# floorplan that every revision shares, spare cells and ID tie cells where
# the placement stage put them, and the four-state simulation. Each writes its misses, under keys
# without a colon, to build/own/, and own-checks merges them into
# signoff/pending. A revision's keys carry its prefix (b0_, b1_), and A0's
# none. Every revision's scan shift is checked against the chains that A0's
# placement stitched, since an ECO must leave them as they are.
OWN = build/own
OWN_REVISIONS ?= a0 b0 b1
OWN_KEYS = (b0_|b1_)?(scan_shift|slvt_share|hold_buffer_area|floorplan_utilization|layout_checks|clock_net_slew)|fourstate|spare_cells
REVISION_RESULTS_a0 = $(A0_RESULTS)
REVISION_RESULTS_b0 = $(FLOW_WORK)/results/asap7/sbd/b0
REVISION_RESULTS_b1 = $(FLOW_WORK)/results/asap7/sbd/b1
REVISION_PREFIX_a0 =
REVISION_PREFIX_b0 = b0_
REVISION_PREFIX_b1 = b1_
REVISION_SIGNOFF_a0 = build/signoff/sbd
REVISION_SIGNOFF_b0 = build/signoff/sbd_b0
REVISION_SIGNOFF_b1 = build/signoff/sbd_b1

scan-shift-%:
	mkdir -p $(OWN)
	echo "$(REVISION_PREFIX_$*)scan_shift  the scan shift simulation of $* stopped before its verdict" > $(OWN)/scan_shift_$*.txt
	SCAN_BUILD=$(CURDIR)/build/scan/$* \
	  scripts/scan_shift.sh $(REVISION_RESULTS_$*)/6_final.odb $(FLOW_RESULTS)/scan_chains.txt > $(OWN)/scan_shift_$*.log 2>&1; \
	  status=$$?; tail -15 $(OWN)/scan_shift_$*.log; \
	  if [ $$status -eq 0 ]; then : > $(OWN)/scan_shift_$*.txt; \
	  else echo "$(REVISION_PREFIX_$*)scan_shift  $*: $$(grep 'scan_shift:' $(OWN)/scan_shift_$*.log | tail -1)" > $(OWN)/scan_shift_$*.txt; fi; \
	  exit $$status

check-layout-%:
	mkdir -p $(OWN)
	echo "$(REVISION_PREFIX_$*)layout_checks  scripts/check_layout.tcl did not start on $*" > $(OWN)/layout_$*.txt
	CHECK_FINAL_ODB=$(REVISION_RESULTS_$*)/6_final.odb \
	CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_KEY_PREFIX=$(REVISION_PREFIX_$*) \
	CHECK_MISSES=$(OWN)/layout_$*.txt \
	openroad -no_splash -exit scripts/check_layout.tcl

# Clock nets against the specification's 100 ps at SS, on the parasitics
# that the revision's sign-off extracted. A0's sign-off judges every net at
# its 150 ps data limit, so this is the only check of A0's clock nets.
clock-slew-%:
	mkdir -p $(OWN)/slew-$*
	echo "$(REVISION_PREFIX_$*)clock_net_slew  the clock slew report of $* was not made (build/own/clock_slew_$*.log)" > $(OWN)/clock_slew_$*.txt
	rm -f $(OWN)/clock_slew_$*.rpt
	ln -sfn $(abspath $(REVISION_RESULTS_$*))/6_final.odb $(OWN)/slew-$*/final.odb
	ln -sfn $(abspath $(REVISION_RESULTS_$*))/6_1_fill.sdc $(OWN)/slew-$*/final.sdc
	ln -sfn $(abspath $(REVISION_SIGNOFF_$*))/parasitics/SS.spef $(OWN)/slew-$*/final_slow.spef
	SBD_SLEW_INPUT=$(abspath $(OWN))/slew-$*/final SBD_SLEW_OUTPUT=$(abspath $(OWN))/clock_slew_$*.rpt \
	SBD_SLEW_STAGE=6_final SBD_SLEW_PARASITICS=sign-off \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_slew.tcl RUN_LOG_NAME_STEM=clock_slew_$* \
	  > $(OWN)/clock_slew_$*.log 2>&1 || exit 1
	row=$$(grep -E '^slow +100 ' $(OWN)/clock_slew_$*.rpt) || exit 1; \
	set -- $$row; \
	if [ "$$4" = 0 ]; then \
	  : > $(OWN)/clock_slew_$*.txt; echo "clock nets of $*: worst $$3 ps at SS at $$5, none over 100 ps"; \
	else \
	  echo "$(REVISION_PREFIX_$*)clock_net_slew  $*: $$4 clock pins over 100 ps at SS on sign-off's parasitics, worst $$3 ps at $$5" > $(OWN)/clock_slew_$*.txt; \
	  cat $(OWN)/clock_slew_$*.txt; exit 1; \
	fi

scan-shift: $(addprefix scan-shift-,$(OWN_REVISIONS))

check-layout: $(addprefix check-layout-,$(OWN_REVISIONS))

own-checks:
	mkdir -p $(OWN)
	status=0; \
	for revision in $(OWN_REVISIONS); do \
	  $(MAKE) scan-shift-$$revision || status=1; \
	  $(MAKE) check-layout-$$revision || status=1; \
	  $(MAKE) clock-slew-$$revision || status=1; \
	done; \
	$(MAKE) check-spares || status=1; \
	if $(MAKE) fourstate; then : > $(OWN)/fourstate.txt; \
	else echo "fourstate  a control output is unknown after reset (build/fourstate/run.log)" > $(OWN)/fourstate.txt; status=1; fi; \
	touch signoff/pending; \
	grep -v -E '^($(OWN_KEYS))  ' signoff/pending > $(OWN)/pending.new || true; \
	for revision in $(OWN_REVISIONS); do \
	  cat $(OWN)/scan_shift_$$revision.txt $(OWN)/layout_$$revision.txt $(OWN)/clock_slew_$$revision.txt >> $(OWN)/pending.new; \
	done; \
	cat $(OWN)/spares.txt $(OWN)/fourstate.txt >> $(OWN)/pending.new; \
	mv $(OWN)/pending.new signoff/pending; \
	exit $$status

# Neighbour pin orders
# The orders in doc/ were handed to the neighbours at release 1.0 and the
# pins are frozen since, so each revision's order is written apart and must
# equal them. pin-order-doc writes doc/ again from A0.
PIN_ORDER_REVISIONS = a0:$(A0_RESULTS) b0:$(FLOW_WORK)/results/asap7/sbd/b0 b1:$(FLOW_WORK)/results/asap7/sbd/b1

pin-order:
	status=0; \
	for pair in $(PIN_ORDER_REVISIONS); do \
	  revision=$${pair%%:*}; results=$${pair#*:}; \
	  mkdir -p build/pin-order-$$revision; \
	  PIN_ORDER_ODB=$$results/6_final.odb PIN_ORDER_DIR=build/pin-order-$$revision \
	    openroad -no_splash -exit scripts/pin_order.tcl || { status=1; continue; }; \
	  for edge in north south west; do \
	    if diff -I '^# Generated' doc/pin_order_$$edge.txt build/pin-order-$$revision/pin_order_$$edge.txt; then \
	      echo "pin order: $$revision equals doc/pin_order_$$edge.txt"; \
	    else echo "pin order: $$revision differs from doc/pin_order_$$edge.txt"; status=1; fi; \
	  done; \
	done; exit $$status

pin-order-doc:
	PIN_ORDER_ODB=$(A0_RESULTS)/6_final.odb openroad -no_splash -exit scripts/pin_order.tcl

# Clock balance report of a routed database on extracted parasitics, at SS,
# TT and FF, by default A0's signed-off database on sign-off's parasitics
CLOCK_ODB ?= $(A0_RESULTS)/6_final.odb
CLOCK_SDC ?= $(A0_RESULTS)/6_1_fill.sdc
# The % in CLOCK_SPEF stands for SS, TT or FF.
CLOCK_SPEF ?= build/signoff/sbd/parasitics/%.spef
CLOCK_OUT ?= build/clock-report/final

clock-report:
	mkdir -p $(dir $(CLOCK_OUT))
	for pair in slow:SS typical:TT fast:FF; do \
	  corner=$${pair%:*}; spef=$$(echo $(abspath $(CLOCK_SPEF)) | sed "s/%/$${pair#*:}/"); \
	  rm -f $(CLOCK_OUT)_$$corner.rpt; \
	  SBD_CLOCK_CORNER=$$corner SBD_CLOCK_INPUT=$(abspath $(CLOCK_ODB)) SBD_CLOCK_SDC=$(abspath $(CLOCK_SDC)) \
	  SBD_CLOCK_SPEF=$$spef SBD_CLOCK_OUTPUT=$(abspath $(CLOCK_OUT))_$$corner \
	  SBD_CLOCK_STAGE=$(notdir $(CLOCK_ODB)) SBD_CLOCK_PARASITICS=extracted \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    > $(CLOCK_OUT)_$$corner.log 2>&1 & \
	done; wait
	status=0; for corner in slow typical fast; do \
	  if [ -f $(CLOCK_OUT)_$$corner.rpt ]; then cat $(CLOCK_OUT)_$$corner.rpt; \
	  else tail -20 $(CLOCK_OUT)_$$corner.log; status=1; fi; \
	done; exit $$status

# Five worst setup paths at SS and hold paths at FF in func, clock paths
# expanded, re-timed from the inputs of a sign-off run (WORST_PATHS_RUN)
WORST_PATHS_RUN ?= build/signoff/sbd
WORST_PATHS_OUT = build/worst-paths/$(notdir $(WORST_PATHS_RUN))

worst-paths:
	mkdir -p $(WORST_PATHS_OUT)
	for pair in max:SS min:FF; do \
	  kind=$${pair%:*}; corner=$${pair#*:}; \
	  WORST_PATHS_DIR=$(abspath $(WORST_PATHS_RUN))/timing/func/$$corner WORST_PATHS_KIND=$$kind \
	    openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl > $(WORST_PATHS_OUT)/$$kind.rpt 2>&1 || exit 1; \
	  echo "$$kind, func, $$corner:"; python3 scripts/worst_paths.py $(WORST_PATHS_OUT)/$$kind.rpt || exit 1; \
	done

power-sources:
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_TOML=signoff/sbd_power.toml \
	openroad -no_splash -exit scripts/power_sources.tcl

# Sign-off of A0 on its ECO database, the B0 ECO on that database and its
# parasitics, sign-off of B0, B1's synthesis, the B1 ECO on B0's database
# and its sign-off, and the own checks. Every part runs, and the
# target fails at the end if any failed. B0's start is passed to its
# configuration, so that it is the database that make b0 started from.
signoff-a0:
	$(SIGNOFF) run signoff/sbd.toml -j $(SIGNOFF_THREADS) --out build/signoff/sbd

signoff-b0:
	$(SIGNOFF) run signoff/sbd_b0.toml -j $(SIGNOFF_THREADS) -D a0=$(A0_RESULTS) --out build/signoff/sbd_b0

signoff: eco
	status=0; \
	$(MAKE) signoff-a0 || status=1; \
	$(MAKE) b0 || status=1; \
	$(MAKE) signoff-b0 || status=1; \
	$(MAKE) b1-synth || status=1; \
	$(MAKE) b1 || status=1; \
	$(MAKE) signoff-b1 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
