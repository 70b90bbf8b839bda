# kemnay-sbd: RTL checks, implementation flow and sign-off

SIGNOFF ?= signoff
SIGNOFF_THREADS ?= 8
CONFIG = signoff/sbd.toml
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all lint bench mutants function early ci clean picture fourstate

all: bench

include flow/Makefile.inc
include models/model.mk

# RTL
lint:
	verilator --lint-only -Wall --top-module sbd_top $(RTL_FILES)

# Bench and mutants on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only mutants --out build/signoff/mutants

function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out build/signoff/function

# Constraints and taps of the placed design
early:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration: function checks, the flow through placement with
# its checks, and the early sign-off on the placed database
ci: function fourstate flow-ci early

clean:
	rm -rf build/flow build/signoff build/model

# Layout picture of the placed design (doc/layout.png)
picture:
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def build/place.def' > build/picture.tcl
	openroad -no_splash -exit build/picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py build/place.def doc/layout.png

# Four-state simulation in Icarus: no control output unknown after reset
fourstate:
	scripts/fourstate.sh
