# Spare cells: checks of their names, types and places through the stages

# Every database from the placement stage on, of the base flow and of each
# ECO variant present, is compared with 3_place.odb. The placement stage's
# database must be there, and so must one later database at least.
SPARE_RESULTS ?= $(FLOW_WORK)/results/asap7/sbd
SPARE_VARIANTS ?= base eco b0 b1
SPARE_OUT ?= build/spares

.PHONY: check-spares spare-picture

check-spares:
	mkdir -p $(OWN) $(SPARE_OUT)
	rm -f $(SPARE_OUT)/*.log $(SPARE_OUT)/*.txt
	echo "spare_cells  the spare check stopped before its verdict" > $(OWN)/spares.txt
	@status=0; checked=0; \
	reference=$(SPARE_RESULTS)/base/3_place.odb; \
	run() { \
	  env SPARE_ODB=$$1 SPARE_LIST=$(SPARE_OUT)/$$2.txt $$3 \
	    openroad -no_splash -no_init -exit scripts/check_spares.tcl > $(SPARE_OUT)/$$2.log 2>&1; \
	  result=$$?; grep '^spare_cells:' $(SPARE_OUT)/$$2.log || echo "spare_cells: $$2: no verdict, see $(SPARE_OUT)/$$2.log"; \
	  return $$result; \
	}; \
	if [ ! -f $$reference ]; then echo "spare_cells: no placement database $$reference"; status=1; \
	else \
	  run $$reference reference "" || status=1; \
	  for variant in $(SPARE_VARIANTS); do \
	    for database in $(SPARE_RESULTS)/$$variant/[456]_*.odb; do \
	      [ -f $$database ] || continue; \
	      run $$database $${variant}_$$(basename $$database .odb) SPARE_REFERENCE=$(SPARE_OUT)/reference.txt || status=1; \
	      checked=$$((checked + 1)); \
	    done; \
	  done; \
	  [ $$checked -gt 0 ] || { echo "spare_cells: no database after placement"; status=1; }; \
	fi; \
	if [ $$status -eq 0 ]; then : > $(OWN)/spares.txt; echo "spare_cells: $$checked databases equal to 3_place.odb"; \
	else echo "spare_cells  $$(grep -h '^spare_cells:' $(SPARE_OUT)/*.log | grep -v 'as placed' | head -1 | sed 's/^spare_cells: //')" > $(OWN)/spares.txt; fi; \
	exit $$status

# Layout picture with the spare groups framed and numbered, filler cells
# left out, by default of A0's signed-off database
SPARE_PICTURE_ODB ?= $(A0_RESULTS)/6_final.odb
SPARE_PICTURE ?= build/spare_map.png

spare-picture:
	mkdir -p $(SPARE_OUT)
	echo 'read_db $(SPARE_PICTURE_ODB); remove_fillers; write_def $(SPARE_OUT)/picture.def' > $(SPARE_OUT)/picture.tcl
	openroad -no_splash -exit $(SPARE_OUT)/picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(SPARE_OUT)/picture.def $(SPARE_PICTURE) --spares
