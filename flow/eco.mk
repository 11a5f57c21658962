# Post-route repair of the base and timing ECO of sctcm_dec

ECO_OUT := build/eco
ECO_PERIOD := 8.5
ECO_ROUNDS := 4
ECO_BUDGET_STOP := 2.5

.PHONY: repair eco eco-budget

repair: $(FLOW_OUT)/8_3_repair.odb

# Repair the base once on its routed wires, at the base period.
$(FLOW_OUT)/repair.inputs: flow/repair_routed.tcl $(COMMON) $(FLOW_OUT)/8_2_drt.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/8_3_repair.odb: $(FLOW_OUT)/repair.inputs
	rm -f $(FLOW_OUT)/repair_rounds.txt $(FLOW_OUT)/repair_start.txt
	REPAIR_INPUT=$(FLOW_OUT)/8_2_drt.odb REPAIR_OUTPUT=$@ REPAIR_ROUND=base \
	  REPAIR_TABLE=$(FLOW_OUT)/repair_rounds.txt REPAIR_REFERENCE=$(FLOW_OUT)/repair_start.txt \
	  $(OPENROAD) flow/repair_routed.tcl 2>&1 | tee $(FLOW_OUT)/repair.log

# The ECO's own stages are left out when this file is read again for the ECO's GDS below.
ifneq ($(FLOW_OUT),$(ECO_OUT))

eco: $(ECO_OUT)/final.gds $(ECO_OUT)/budget.rpt
eco-budget: $(ECO_OUT)/budget.rpt

$(ECO_OUT)/eco.inputs: flow/eco.mk flow/eco.tcl flow/repair_routed.tcl $(COMMON) $(FLOW_OUT)/final.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

# Run repair rounds at the ECO period on a copy of the routed base.
$(ECO_OUT)/final.odb: $(ECO_OUT)/eco.inputs
	DEC_CLK_PERIOD=$(ECO_PERIOD) ECO_OUT=$(ECO_OUT) ECO_BASE=$(FLOW_OUT)/final.odb ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_BUDGET_STOP=$(ECO_BUDGET_STOP) OPENROAD="$(OPENROAD)" tclsh flow/eco.tcl 2>&1 | tee $(ECO_OUT)/eco.log

$(ECO_OUT)/final.def $(ECO_OUT)/final.v $(ECO_OUT)/rounds.txt: $(ECO_OUT)/final.odb ;

# Stream the ECO's GDS with the base's recipe, in a make of its own that takes the ECO
# folder as its flow folder and leaves its databases as they are.
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.def
	$(MAKE) FLOW_OUT=$(ECO_OUT) -o $(ECO_OUT)/final.odb -o $(ECO_OUT)/final.def $(ECO_OUT)/final.gds

# Count the cells that the ECO added, removed, resized or moved, against the 3% budget.
$(ECO_OUT)/budget.rpt: $(ECO_OUT)/final.odb $(FLOW_OUT)/final.odb checks/eco_budget.tcl
	BUDGET_BASE=$(FLOW_OUT)/final.odb BUDGET_ECO=$(ECO_OUT)/final.odb \
	  $(OPENROAD) checks/eco_budget.tcl 2>&1 | tee $@.log
	mv $@.log $@

endif
