# Timing ECO of sctcm_dec

ECO_OUT := build/eco
ECO_VIEWS_OUT := build/eco_views
ECO_PERIOD := 8.5
# Each round routes every signal net again in detail and takes about 25 minutes on 8 threads.
# Rounds stop when timing is met or a round gains nothing. One round left pass 35's ECO at
# -0.034 ns on one endpoint, so make signoff allows three.
ECO_ROUNDS := 3
ECO_BUDGET_STOP := 2.5

.PHONY: eco eco-budget eco-views

# The ECO's own stages are left out when this file is read again for the ECO's GDS below.
ifneq ($(FLOW_OUT),$(ECO_OUT))

eco: $(ECO_OUT)/final.gds $(ECO_OUT)/budget.rpt
eco-budget: $(ECO_OUT)/budget.rpt
eco-views: $(ECO_VIEWS_OUT)/views.done

$(ECO_OUT)/eco.inputs: flow/eco.mk flow/eco.tcl flow/repair_round.tcl flow/round.tcl flow/fill.tcl flow/extract.tcl $(COMMON) $(FLOW_OUT)/final.odb FORCE
	@mkdir -p $(ECO_OUT)
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

# Route a copy of the routed base again and repair it in rounds at the ECO period.
$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.inputs
	DEC_CLK_PERIOD=$(ECO_PERIOD) ECO_OUT=$(ECO_OUT) ECO_BASE=$(FLOW_OUT)/final.odb ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_BUDGET_STOP=$(ECO_BUDGET_STOP) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/rounds.txt: $(ECO_OUT)/final.odb ;

# Stream the ECO's GDS with the base's recipe, in a make of its own that takes the ECO
# folder as its flow folder and leaves its databases as they are.
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def
	$(MAKE) FLOW_OUT=$(ECO_OUT) -o $(ECO_OUT)/final.odb -o $(ECO_OUT)/final.def $(ECO_OUT)/final.gds

# Write the ECO's views with the base's recipe at the ECO period, in a make of its own on the
# ECO folder.
$(ECO_VIEWS_OUT)/views.done: $(ECO_OUT)/final.gds
	DEC_CLK_PERIOD=$(ECO_PERIOD) $(MAKE) FLOW_OUT=$(ECO_OUT) VIEWS_OUT=$(ECO_VIEWS_OUT) \
	  -o $(ECO_OUT)/final.odb -o $(ECO_OUT)/final.def -o $(ECO_OUT)/final.gds $@

# Count the cells that the ECO added, removed, resized or moved, against the 3% budget.
$(ECO_OUT)/budget.rpt: $(ECO_OUT)/final.odb $(FLOW_OUT)/final.odb checks/eco_budget.tcl
	BUDGET_BASE=$(FLOW_OUT)/final.odb BUDGET_ECO=$(ECO_OUT)/final.odb \
	  $(OPENROAD) checks/eco_budget.tcl 2>&1 | tee $@.log
	mv $@.log $@

endif
