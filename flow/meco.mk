# Metal-only ECO of sctcm_dec to revision B

REVB_OUT := build/revb
REVB_DEFINES := SCTCM_REV_B
MECO_OUT := build/meco
MECO_VIEWS_OUT := build/meco_views

.PHONY: synth-revb meco meco-views spares

# The ECO's own stages are left out when this file is read again for the GDS and views below.
ifeq ($(filter $(FLOW_OUT),$(ECO_OUT) $(MECO_OUT)),)

synth-revb: $(REVB_OUT)/synth.v
meco: $(MECO_OUT)/final.gds $(MECO_OUT)/masks.rpt
meco-views: $(MECO_VIEWS_OUT)/views.done
spares: $(FLOW_OUT)/spares.txt $(ECO_OUT)/spares.txt $(MECO_OUT)/spares.txt

# Synthesize revision B with its define.
$(REVB_OUT)/synth.inputs: flow/synth.tcl flow/settings.tcl flow/abc.script flow/meco.mk $(RTL_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(REVB_OUT)/synth.v: $(REVB_OUT)/synth.inputs
	FLOW_OUT=$(REVB_OUT) SYNTH_DEFINES="$(REVB_DEFINES)" $(YOSYS) -l $(REVB_OUT)/synth.log -c flow/synth.tcl

# Patch revision B onto spare cells of the timing ECO's final database, and route only the
# changed nets.
$(MECO_OUT)/meco.inputs: flow/meco.mk flow/meco.tcl flow/repair_round.tcl flow/extract.tcl $(COMMON) $(ECO_OUT)/final.odb FORCE
	@mkdir -p $(MECO_OUT)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(MECO_OUT)/final.odb: $(MECO_OUT)/meco.inputs
	DEC_CLK_PERIOD=$(ECO_PERIOD) MECO_BASE=$(ECO_OUT)/final.odb MECO_OUT=$(MECO_OUT) \
	  $(OPENROAD) flow/meco.tcl 2>&1 | tee $(MECO_OUT)/meco.log

$(MECO_OUT)/final.def $(MECO_OUT)/final.v $(MECO_OUT)/meco.rpt: $(MECO_OUT)/final.odb ;

# Stream the GDS and write the views with the base's recipes, in a make of their own on the
# metal ECO's folder.
$(MECO_OUT)/final.gds: $(MECO_OUT)/final.def
	$(MAKE) FLOW_OUT=$(MECO_OUT) -o $(MECO_OUT)/final.odb -o $(MECO_OUT)/final.def $(MECO_OUT)/final.gds

$(MECO_VIEWS_OUT)/views.done: $(MECO_OUT)/final.gds
	DEC_CLK_PERIOD=$(ECO_PERIOD) $(MAKE) FLOW_OUT=$(MECO_OUT) VIEWS_OUT=$(MECO_VIEWS_OUT) \
	  -o $(MECO_OUT)/final.odb -o $(MECO_OUT)/final.def -o $(MECO_OUT)/final.gds $@

# List the masks that differ from the timing ECO. The report keeps the verdict, which make
# signoff judges, so a failing comparison still leaves its report.
$(MECO_OUT)/masks.rpt: $(ECO_OUT)/final.gds $(MECO_OUT)/final.gds checks/mask_diff.py
	$(PYTHON_EXE) checks/mask_diff.py $(ECO_OUT)/final.gds $(MECO_OUT)/final.gds $@.new > $(MECO_OUT)/masks.log 2>&1 || true
	cat $(MECO_OUT)/masks.log
	touch $@.new
	mv $@.new $@

# List every spare cell of each revision's final database. make signoff judges the log.
%/spares.txt: %/final.odb checks/spare_list.tcl
	SPARE_DB=$< SPARE_LIST=$@.new $(OPENROAD) checks/spare_list.tcl > $*/spares.log 2>&1 || true
	tail -n 1 $*/spares.log
	touch $@.new
	mv $@.new $@

endif
