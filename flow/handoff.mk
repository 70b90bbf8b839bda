# Hand-off views of every revision, each from the database it is signed off on

HANDOFF = build/handoff
HANDOFF_THREADS ?= 1

# A0 takes the database that its sign-off configuration reads (the base
# variant, or the ECO variant once sign-off reads that). B0 and B1 take
# the variants of their own ECOs, and B1 is timed at B0's figures.
HANDOFF_A0_RESULTS ?= $(patsubst %/,%,$(dir $(shell sed -n 's/^odb = "\(.*\)"$$/\1/p' signoff/sbd.toml)))
HANDOFF_B0_RESULTS ?= $(FLOW_WORK)/results/asap7/sbd/b0
HANDOFF_B1_RESULTS ?= $(FLOW_WORK)/results/asap7/sbd/b1

# Sign-off figures that the SDCs take from the environment (ps)
HANDOFF_A0_FIGURES = HOLD_UNCERTAINTY=5 MAX_DATA_TRANSITION=150
HANDOFF_B0_FIGURES = HOLD_UNCERTAINTY=10 MAX_DATA_TRANSITION=100

# Kit libraries of the flow's two threshold voltages at each corner, and the
# macros' views, for the scripts to read
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
handoff_libs = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(HANDOFF)/libs/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_NLDM)/$(macro).lib)
export HANDOFF_LIBS_SS = $(call handoff_libs,SS)
export HANDOFF_LIBS_FF = $(call handoff_libs,FF)
export HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The sequential libraries are run-time copies without the condition on the
# clock gate's clock arc. With it, OpenSTA passes no clock through a gate
# whose test enable is held at 1, so in shift mode every gated register
# would be left unclocked.
HANDOFF_SEQ_LIBS = $(foreach corner,SS FF,$(foreach vt,LVT SLVT, \
  $(HANDOFF)/libs/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF)/libs/%.lib: $(HANDOFF_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

HANDOFF_OPENROAD = openroad -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit

# A tool's output goes to a log beside the views, and the log's tail to the
# terminal when the tool fails
handoff_log = > $(@D)/logs/$(@F).log 2>&1 || { tail -20 $(@D)/logs/$(@F).log; exit 1; }

# Views of one revision: name, database folder, sign-off figures
define handoff_revision
HANDOFF_$(1)_VIEWS = $(addprefix $(HANDOFF)/$(1)/sbd_top,.gds .v .lef _SS.spef _FF.spef _func.sdc _shift.sdc _SS.lib _FF.lib)

$(HANDOFF)/$(1)/sbd_top.gds: $(2)/6_final.gds
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(HANDOFF)/$(1)/sbd_top.v: $(2)/6_final.v
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(HANDOFF)/$(1)/sbd_top.lef: $(2)/6_final.odb flow/handoff/abstract.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_ODB=$$< HANDOFF_LEF=$$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl $$(handoff_log)

# The kit has one set of extraction rules, so both corners read one
# extraction, as in sign-off.
$(HANDOFF)/$(1)/sbd_top_SS.spef: $(2)/6_final.odb flow/handoff/extract.tcl
	mkdir -p $$(@D)/logs
	HANDOFF_ODB=$$< HANDOFF_SPEF=$$@ $(HANDOFF_OPENROAD) flow/handoff/extract.tcl $$(handoff_log)

$(HANDOFF)/$(1)/sbd_top_FF.spef: $(HANDOFF)/$(1)/sbd_top_SS.spef
	cp $$< $$@

$(HANDOFF)/$(1)/sbd_top_%.sdc: flow/constraints/%.sdc $(2)/6_final.odb $(HANDOFF)/$(1)/sbd_top_SS.spef $(HANDOFF_SEQ_LIBS) flow/handoff/sdc.tcl
	$(3) SCAN_EN_FREE=0 HANDOFF_REVISION=$(1) HANDOFF_MODE_SDC=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(HANDOFF)/$(1)/sbd_top_SS.spef \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl $$(handoff_log)

# Liberty views are of the functional mode.
$(HANDOFF)/$(1)/sbd_top_%.lib: $(HANDOFF)/$(1)/sbd_top_func.sdc $(HANDOFF)/$(1)/sbd_top_%.spef $(2)/6_final.odb $(HANDOFF_SEQ_LIBS) flow/handoff/timing_model.tcl
	HANDOFF_CORNER=$$* HANDOFF_SDC=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/sbd_top_$$*.spef \
	  HANDOFF_ODB=$(2)/6_final.odb HANDOFF_LIB=$$@ $(HANDOFF_OPENROAD) flow/handoff/timing_model.tcl $$(handoff_log)

# Every view read back: the abstract and both models against the routed
# block, the netlist with its parasitics and each mode's SDC at both corners, the
# GDS against the abstract, and the FF model's clock-to-output against the
# SS model's
$(HANDOFF)/$(1)/logs/readback.log: $$(HANDOFF_$(1)_VIEWS) $(2)/6_final.odb $(HANDOFF_SEQ_LIBS) flow/handoff/read_views.tcl flow/handoff/read_timing.tcl flow/handoff/read_gds.py flow/handoff/compare_models.py
	( HANDOFF_ODB=$(2)/6_final.odb HANDOFF_LEF=$(HANDOFF)/$(1)/sbd_top.lef \
	    HANDOFF_MODELS='$(HANDOFF)/$(1)/sbd_top_SS.lib $(HANDOFF)/$(1)/sbd_top_FF.lib' \
	    $(HANDOFF_OPENROAD) flow/handoff/read_views.tcl && \
	  for corner in SS FF; do for mode in func shift; do \
	    echo "mode $$$$mode at $$$$corner"; \
	    HANDOFF_CORNER=$$$$corner HANDOFF_VERILOG=$(HANDOFF)/$(1)/sbd_top.v \
	      HANDOFF_SPEF=$(HANDOFF)/$(1)/sbd_top_$$$$corner.spef HANDOFF_SDC=$(HANDOFF)/$(1)/sbd_top_$$$$mode.sdc \
	      HANDOFF_LOG=$(HANDOFF)/$(1)/logs/read_sdc_$$$$mode.log \
	      $(HANDOFF_STA) flow/handoff/read_timing.tcl || exit 1; \
	  done; done && \
	  $(PYTHON_EXE) flow/handoff/read_gds.py $(HANDOFF)/$(1)/sbd_top.gds $(HANDOFF)/$(1)/sbd_top.lef && \
	  $(PYTHON_EXE) flow/handoff/compare_models.py $(HANDOFF)/$(1)/sbd_top_SS.lib $(HANDOFF)/$(1)/sbd_top_FF.lib \
	) > $$@.partial 2>&1 || { grep -v 1212 $$@.partial | tail -20; exit 1; }
	mv $$@.partial $$@
	grep -E '^(routed block|abstract|models?|parasitics|mode|worst|tns|gds)' $$@

handoff-$(1): $(HANDOFF)/$(1)/logs/readback.log
endef

$(eval $(call handoff_revision,a0,$(HANDOFF_A0_RESULTS),$(HANDOFF_A0_FIGURES)))
$(eval $(call handoff_revision,b0,$(HANDOFF_B0_RESULTS),$(HANDOFF_B0_FIGURES)))
$(eval $(call handoff_revision,b1,$(HANDOFF_B1_RESULTS),$(HANDOFF_B0_FIGURES)))

.PHONY: handoff handoff-a0 handoff-b0 handoff-b1
handoff: handoff-a0 handoff-b0 handoff-b1
