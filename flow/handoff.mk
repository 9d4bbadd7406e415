BUILD ?= build
RUN ?= unnamed

# The hand-off stage is keyed like the flow's stages, on the views' key, its own inputs, the run name and
# the commit, so that the manifest never names a commit other than the one it was made from.
HANDOFF_INPUTS = flow/handoff.mk scripts/handoff_sdc.tcl scripts/handoff_manifest.sh scripts/pin_order.tcl \
	sdc/func.sdc sdc/shift.sdc
HANDOFF_COMMIT := $(shell git rev-parse HEAD)
HANDOFF_TREE := $(if $(shell git status --porcelain),modified,clean)

# A BUILD other than build/ is a copy of a finished build, taken as it stands under the keys it carries.
ifeq ($(BUILD),build)
HANDOFF_FINAL_STAMP = $(FINISH_STAMP)
HANDOFF_VIEWS_STAMP = $(VIEWS_STAMP)
HANDOFF_VIEWS_KEY = $(VIEWS_KEY)
else
HANDOFF_FINAL_STAMP := $(firstword $(wildcard $(BUILD)/final/.key-*) $(BUILD)/final/.key-missing)
HANDOFF_VIEWS_STAMP := $(firstword $(wildcard $(BUILD)/views/.key-*) $(BUILD)/views/.key-missing)
HANDOFF_VIEWS_KEY = $(subst .key-,,$(notdir $(HANDOFF_VIEWS_STAMP)))
endif
HANDOFF_KEY := $(call chain_hash,$(HANDOFF_VIEWS_KEY) $(call content_hash,$(HANDOFF_INPUTS)) run=$(RUN) \
	commit=$(HANDOFF_COMMIT) tree=$(HANDOFF_TREE))
HANDOFF_STAMP = $(BUILD)/handoff/.key-$(HANDOFF_KEY)
HANDOFF = $(BUILD)/handoff

.PHONY: handoff handoff-check handoff-selftest floorplan-picture

handoff: $(HANDOFF_STAMP)

# macro, abstract, timing views, netlist, parasitics, constraints by mode, pin order and manifest
$(HANDOFF_STAMP): $(HANDOFF_FINAL_STAMP) $(HANDOFF_VIEWS_STAMP)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	cp $(BUILD)/final/mendoza_ace.gds $(BUILD)/final/mendoza_ace.v $(BUILD)/views/mendoza_ace.lef $(HANDOFF)/
	for view in early late; do \
		cp $(BUILD)/views/mendoza_ace_slow_$$view.lib $(HANDOFF)/mendoza_ace_slow_1p08V_125C_$$view.lib; \
		cp $(BUILD)/views/mendoza_ace_fast_$$view.lib $(HANDOFF)/mendoza_ace_fast_1p32V_m40C_$$view.lib; \
	done
	cp $(BUILD)/final/parasitics/mendoza_ace_slow.spef $(BUILD)/final/parasitics/mendoza_ace_fast.spef $(HANDOFF)/
	for mode in func shift; do \
		MODE=$$mode BUILD=$(BUILD) $(OPENROAD) scripts/handoff_sdc.tcl > $(BUILD)/logs/handoff_sdc_$$mode.log 2>&1 \
			|| { tail -n 5 $(BUILD)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	done
	BUILD=$(BUILD) $(OPENROAD) scripts/pin_order.tcl > $(BUILD)/logs/handoff_pin_order.log 2>&1; \
		status=$$?; tail -n 1 $(BUILD)/logs/handoff_pin_order.log; exit $$status
	cp $(BUILD)/final/pin_order.txt $(HANDOFF)/mendoza_ace_pin_order.txt
	bash scripts/handoff_manifest.sh $(HANDOFF) "$(RUN)" $(HANDOFF_VIEWS_KEY) $(HANDOFF_TREE)
	touch $@

# the views read as the chip will read them
handoff-check: $(HANDOFF_STAMP)
	$(PYTHON) scripts/handoff_check.py $(HANDOFF) $(BUILD)/final $(BUILD)/handoff_check

# the check on a copy with a Liberty pin removed, a LEF pin moved to the wrong edge, the old obstructions that
# left the south strip open, a supply given as a signal pin, an input hold arc 1 ns longer and the ahb_hrdata
# clock-to-output arcs of release 1.1's fast view, which gave the latest path where hold needs the earliest, a
# GDS pin label renamed, a functional constraint on a port that does not exist and the shift constraints
# without hclk
handoff-selftest: $(HANDOFF_STAMP)
	rm -rf $(BUILD)/handoff_bad $(BUILD)/handoff_release_1_1
	OUT=$(BUILD)/handoff_release_1_1 BUILD=$(BUILD) $(OPENROAD) scripts/handoff_timing_model.tcl \
		> $(BUILD)/logs/handoff_timing_model.log 2>&1 || { tail -n 5 $(BUILD)/logs/handoff_timing_model.log; exit 1; }
	$(PYTHON) scripts/handoff_bad_views.py $(HANDOFF) $(BUILD)/handoff_bad $(BUILD)/handoff_release_1_1/mendoza_ace_fast.lib
	bash scripts/handoff_manifest.sh $(BUILD)/handoff_bad selftest $(HANDOFF_VIEWS_KEY) $(HANDOFF_TREE)
	$(PYTHON) scripts/handoff_check.py $(BUILD)/handoff_bad $(BUILD)/final $(BUILD)/handoff_bad_check \
		> $(BUILD)/handoff_bad_check.txt; echo "exit $$?" >> $(BUILD)/handoff_bad_check.txt
	cat $(BUILD)/handoff_bad_check.txt
	if grep -q '^exit [1-9]' $(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL ports liberty fast early (sta): .*fe_sample_valid' $(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL ports liberty fast early (yosys): .*fe_sample_valid' $(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL pin edges: .*ahb_hsel' $(BUILD)/handoff_bad_check.txt \
		&& [ $$(grep -c '^FAIL abstract cover \(Metal[1-5]\|TopMetal1\): .* open within 0 0 ' \
			$(BUILD)/handoff_bad_check.txt) -eq 6 ] \
		&& grep -q '^FAIL pin access: .*under an obstruction' $(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL supply pins liberty slow late: VDD is a signal pin' $(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL arcs fast early: .*ahb_hrdata\[[0-9]*\] earliest clock-to-output ([a-z]*) [0-9.]* ns in the view' \
			$(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL port hold fe_\* fast: negative hold slack: input .* at fe_sample\[5\]' \
			$(BUILD)/handoff_bad_check.txt \
		&& grep -q '^FAIL pin shapes: .*no label scan_in\[3\] on its Metal3 shape .*(labelled scan_in\[16\])' \
			$(BUILD)/handoff_bad_check.txt \
		&& grep -q "^FAIL sdc readback func: .*port 'fe_sample_ready' not found" $(BUILD)/handoff_bad_check.txt \
		&& grep -q "^FAIL sdc readback shift: .*clock 'hclk' not found" $(BUILD)/handoff_bad_check.txt \
		&& [ $$(grep -c '^FAIL' $(BUILD)/handoff_bad_check.txt) -eq 16 ]; then \
		echo "PASS handoff_selftest: the check failed on exactly the nine spoils"; \
	else echo "FAIL handoff_selftest: the check did not fail on exactly the nine spoils"; \
		exit 1; fi

# floorplan picture for the README
floorplan-picture: $(HANDOFF_FINAL_STAMP)
	BUILD=$(BUILD) $(OPENROAD) scripts/floorplan_picture.tcl > $(BUILD)/logs/floorplan_picture.log 2>&1; \
		status=$$?; tail -n 1 $(BUILD)/logs/floorplan_picture.log; exit $$status
	$(PYTHON_EXE) scripts/floorplan_picture.py $(BUILD)/final/floorplan_cells.txt $(BUILD)/final/floorplan.png
