# Revision B1: RTL and bench patches applied to a copy, and its synthesis

B1_COPY = build/b1
B1_CONFIG = signoff/sbd_b1.toml
B1_SYNTH = $(FLOW_WORK)/results/asap7/sbd/b1_synth

.PHONY: b1-sources b1-function b1-saturation b1-checks b1-synth

# The copy is made again only when rtl/, tb/ or a patch differs in content
# from what it was made from, so a rerun leaves a good copy and its
# builds alone. The hash is written last, so a failed patch is retried.
b1-sources:
	@hash=$$(find rtl tb eco/b1_rtl.patch eco/b1_tb.patch -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat $(B1_COPY)/sources.sha256 2>/dev/null)" = "$$hash" ]; then \
	  echo "b1-sources: $(B1_COPY) is up to date"; exit 0; \
	fi; \
	rm -rf $(B1_COPY) && mkdir -p $(B1_COPY) && cp -R rtl tb $(B1_COPY)/ && \
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(B1_COPY) < eco/b1_rtl.patch && \
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(B1_COPY) < eco/b1_tb.patch && \
	echo "$$hash" > $(B1_COPY)/sources.sha256 && \
	echo "b1-sources: $(B1_COPY) made from rtl/ and tb/ with eco/b1_rtl.patch and eco/b1_tb.patch"

# Bench, mutants and coverage on the patched copy
b1-function: b1-sources
	$(SIGNOFF) run $(B1_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/b1-function

# The clear of a saturated counter, which only the RTL can reach
b1-saturation: b1-sources
	eco/b1_saturation.sh

# Everything that make ci runs for B1
b1-checks: b1-function b1-saturation

# B1's synthesis, the reference that equivalence compares B1's layout with.
# Its netlist must hold the clear register and the sixteen ID tie cells.
b1-synth: b1-sources
	$(ORFS) synth DESIGN_JSON=$(CURDIR)/eco/b1_design.json FLOW_VARIANT=b1_synth
	python3 eco/b1_synth_check.py $(B1_SYNTH)/1_2_yosys.v
