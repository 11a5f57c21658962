# Project tests, the README's test command
TEST_OUT := build/test
TEST_JOBS := 8

.PHONY: test test-model test-signoff test-signoff-revb test-revisions test-workers1 test-inside test-reset test-docs \
  test-flow test-early

# The flow to global placement, the simulation steps and revision B's function checks run
# beside the sign-off function checks, each into its own log, which is printed when the
# step ends. The early sign-off run on the placed database comes last.
FIRST_TESTS := test-model test-docs test-signoff
SIDE_TESTS := test-flow test-workers1 test-inside test-reset test-revisions test-signoff-revb
LAST_TESTS := test-early

test:
	@mkdir -p $(TEST_OUT)
	@passed=0; failed=0; pids=(); \
	judge() { \
	  if [ "$$2" -eq 0 ]; then passed=$$((passed + 1)); echo "test: $$1 passed"; \
	  else failed=$$((failed + 1)); echo "test: $$1 FAILED"; fi; \
	}; \
	for step in $(SIDE_TESTS); do \
	  $(MAKE) --no-print-directory $$step > $(TEST_OUT)/$$step.log 2>&1 & pids+=($$!); \
	done; \
	for step in $(FIRST_TESTS); do \
	  echo "test: $$step"; $(MAKE) --no-print-directory $$step; judge $$step $$?; \
	done; \
	index=0; \
	for step in $(SIDE_TESTS); do \
	  wait $${pids[$$index]}; status=$$?; index=$$((index + 1)); \
	  echo "test: $$step"; cat $(TEST_OUT)/$$step.log; judge $$step $$status; \
	done; \
	for step in $(LAST_TESTS); do \
	  echo "test: $$step"; $(MAKE) --no-print-directory $$step; judge $$step $$?; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	python3 model/check_model.py

test-docs:
	for doc in doc/*.rst runs/*.rst; do python3 -m docutils --halt=warning $$doc > /dev/null || exit 1; done

test-signoff:
	signoff run signoff/sctcm_dec.toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function -j $(TEST_JOBS)

test-signoff-revb:
	signoff run signoff/sctcm_dec_meco.toml --only lock,design,bench,coverage,mutants --out $(TEST_OUT)/function_revb \
	  -j $(TEST_JOBS)

test-revisions:
	tb/run_revisions.sh

test-workers1:
	tb/run_workers1.sh

test-inside:
	tb/run_inside.sh

test-reset:
	checks/reset_xprop.sh

test-flow: ci

test-early: $(FLOW_OUT)/5_1_gpl.odb
	signoff run signoff/sctcm_dec.toml --early $(FLOW_OUT)/5_1_gpl.odb --out $(TEST_OUT)/early -j $(TEST_JOBS)

# Supply feed points for the drop analysis, from the power grid
$(FLOW_OUT)/power_sources.toml: flow/power_sources.tcl $(FLOW_OUT)/4_pdn.odb
	$(OPENROAD) flow/power_sources.tcl 2>&1 | tee $(FLOW_OUT)/power_sources.log

# Full sign-off of the three revisions: the base at 8.8 ns, the timing ECO at 8.5 ns on
# the routed base, and revision B by metal ECO on the timing ECO's database. Each sign-off
# run starts as soon as its revision's layout and views are built (make -j3 runs them beside
# the later stages), with its log in build/signoff. The project's own checks then run on
# each revision, the recursion loop boxes on the placed, globally routed and final databases
# among them. Each check's outcome goes to one results file, and checks/signoff_summary.sh
# prints the table and sets make's status: a failure that signoff/pending lists is printed
# and passes, as the sign-off command's OPEN does, and an expected check without a row fails.
SIGNOFF_RESULTS := build/signoff/checks.tsv
SIGNOFF_EXPECTED := build/signoff/expected.tsv
SIGNOFF_LOGS := build/signoff/sctcm_dec.log build/signoff/sctcm_dec_eco.log build/signoff/sctcm_dec_meco.log
LOOP_DATABASES := $(FLOW_OUT)/5_2_place.odb $(FLOW_OUT)/8_1_route.odb $(FLOW_OUT)/final.odb $(ECO_OUT)/final.odb \
  $(MECO_OUT)/final.odb

# One sign-off run for each configuration. The log keeps the verdict, which the summary judges.
build/signoff/sctcm_dec.log: $(FLOW_OUT)/final.gds $(VIEWS_OUT)/views.done $(FLOW_OUT)/power_sources.toml
build/signoff/sctcm_dec_eco.log: $(ECO_OUT)/final.gds $(ECO_VIEWS_OUT)/views.done
build/signoff/sctcm_dec_meco.log: $(MECO_OUT)/final.gds $(MECO_VIEWS_OUT)/views.done $(REVB_OUT)/synth.v
$(SIGNOFF_LOGS): build/signoff/%.log:
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(TEST_JOBS) > $@.new 2>&1 || true
	mv $@.new $@

.PHONY: signoff
signoff: $(SIGNOFF_LOGS) $(ECO_OUT)/budget.rpt $(MECO_OUT)/masks.rpt \
  $(FLOW_OUT)/spares.txt $(ECO_OUT)/spares.txt $(MECO_OUT)/spares.txt
	mkdir -p build/signoff
	: > $(SIGNOFF_RESULTS)
	: > $(SIGNOFF_EXPECTED)
	cat $(SIGNOFF_LOGS)
	cmp $(FLOW_OUT)/power_sources.toml signoff/sctcm_dec.power.toml > build/signoff/power_sources.log 2>&1; \
	  printf 'power_sources\t%s\t%s\t%s\n' "feed points against signoff/sctcm_dec.power.toml" $$? \
	  build/signoff/power_sources.log >> $(SIGNOFF_RESULTS)
	printf 'power_sources\t%s\n' "feed points against signoff/sctcm_dec.power.toml" >> $(SIGNOFF_EXPECTED)
	grep -q '^eco_budget: PASS' $(ECO_OUT)/budget.rpt; \
	  printf 'eco_budget\t%s\t%s\t%s\n' $(ECO_OUT)/final.odb $$? $(ECO_OUT)/budget.rpt >> $(SIGNOFF_RESULTS)
	printf 'eco_budget\t%s\n' $(ECO_OUT)/final.odb >> $(SIGNOFF_EXPECTED)
	grep -q '^mask_diff: PASS' $(MECO_OUT)/masks.rpt; \
	  printf 'mask_diff\t%s\t%s\t%s\n' $(MECO_OUT)/final.gds $$? $(MECO_OUT)/masks.rpt >> $(SIGNOFF_RESULTS)
	printf 'mask_diff\t%s\n' $(MECO_OUT)/final.gds >> $(SIGNOFF_EXPECTED)
	for revision in $(FLOW_OUT) $(ECO_OUT) $(MECO_OUT); do \
	  grep -q '^spare_list: [0-9]* spare cells' $$revision/spares.log; \
	  printf 'spare_list\t%s\t%s\t%s\n' $$revision/final.odb $$? $$revision/spares.log >> $(SIGNOFF_RESULTS); \
	  printf 'spare_list\t%s\n' $$revision/final.odb >> $(SIGNOFF_EXPECTED); \
	  tail -n 1 $$revision/spares.txt; \
	done
	for views in $(VIEWS_OUT) $(ECO_VIEWS_OUT) $(MECO_VIEWS_OUT); do \
	  grep -q '^views_readback: PASS' $$views/readback.log; \
	  printf 'views_readback\t%s\t%s\t%s\n' $$views $$? $$views/readback.log >> $(SIGNOFF_RESULTS); \
	  printf 'views_readback\t%s\n' $$views >> $(SIGNOFF_EXPECTED); \
	done
	for revision in $(FLOW_OUT) $(ECO_OUT) $(MECO_OUT); do \
	  CHECK_DB=$$revision/final.odb FLOORPLAN_DB=$(FLOW_OUT)/2_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl \
	    > $$revision/check_floorplan_final.log 2>&1; \
	  printf 'check_floorplan\t%s\t%s\t%s\n' $$revision/final.odb $$? $$revision/check_floorplan_final.log >> $(SIGNOFF_RESULTS); \
	  printf 'check_floorplan\t%s\n' $$revision/final.odb >> $(SIGNOFF_EXPECTED); \
	  tail -n 20 $$revision/check_floorplan_final.log; \
	done
	for pair in $(FLOW_OUT):$(ECO_OUT) $(ECO_OUT):$(MECO_OUT); do \
	  start=$${pair%%:*}/final.odb; eco=$${pair##*:}/final.odb; \
	  CLOCK_WIRES_BASE=$$start CLOCK_WIRES_ECO=$$eco $(OPENROAD) checks/clock_wires.tcl > $${eco%.odb}.clock_wires.log 2>&1; \
	  printf 'clock_wires\t%s\t%s\t%s\n' $$eco $$? $${eco%.odb}.clock_wires.log >> $(SIGNOFF_RESULTS); \
	  printf 'clock_wires\t%s\n' $$eco >> $(SIGNOFF_EXPECTED); \
	  grep "^clock_wires:" $${eco%.odb}.clock_wires.log | tail -n 4; \
	done
	for database in $(LOOP_DATABASES); do \
	  LOOP_DB=$$database LOOP_REPORT=$${database%.odb}.loops.rpt $(OPENROAD) checks/loop_box.tcl \
	    > $${database%.odb}.loops.log 2>&1; \
	  printf 'loop_box\t%s\t%s\t%s\n' $$database $$? $${database%.odb}.loops.log >> $(SIGNOFF_RESULTS); \
	  printf 'loop_box\t%s\n' $$database >> $(SIGNOFF_EXPECTED); \
	  grep "^loop_box:" $${database%.odb}.loops.log || true; \
	done
	checks/run_all.sh 2>&1 | tee build/signoff/run_all.log; \
	  printf 'run_all\t%s\t%s\t%s\n' $(FLOW_OUT) $${PIPESTATUS[0]} build/signoff/run_all.log >> $(SIGNOFF_RESULTS)
	RUN_ALL_LOGS=build/checks/run_all_eco FINAL_NETLIST=$(ECO_OUT)/final.v CLOCK_DB=$(ECO_OUT)/final.odb \
	  CHAIN_REPORT=$(FLOW_OUT)/scan_chains.rpt checks/run_all.sh 2>&1 | tee build/signoff/run_all_eco.log; \
	  printf 'run_all\t%s\t%s\t%s\n' $(ECO_OUT) $${PIPESTATUS[0]} build/signoff/run_all_eco.log >> $(SIGNOFF_RESULTS)
	RUN_ALL_LOGS=build/checks/run_all_meco SYNTH_NETLIST=$(REVB_OUT)/synth.v FINAL_NETLIST=$(MECO_OUT)/final.v \
	  CLOCK_DB=$(MECO_OUT)/final.odb CHAIN_REPORT=$(FLOW_OUT)/scan_chains.rpt RESET_DEFINES=$(REVB_DEFINES) \
	  checks/run_all.sh 2>&1 | tee build/signoff/run_all_meco.log; \
	  printf 'run_all\t%s\t%s\t%s\n' $(MECO_OUT) $${PIPESTATUS[0]} build/signoff/run_all_meco.log >> $(SIGNOFF_RESULTS)
	for revision in $(FLOW_OUT) $(ECO_OUT) $(MECO_OUT); do \
	  printf 'run_all\t%s\n' $$revision >> $(SIGNOFF_EXPECTED); \
	done
	checks/signoff_summary.sh $(SIGNOFF_RESULTS) $(SIGNOFF_EXPECTED) signoff/pending $(SIGNOFF_LOGS)
