PYTHON_EXE ?= $(shell command -v python3)
export PYTHON_EXE
ROUTE_SETUP_LIMIT ?= -0.3

CTS_INPUTS = flow/common.tcl flow/backend.tcl flow/cts.tcl sdc/func.sdc
ROUTE_INPUTS = flow/common.tcl flow/backend.tcl flow/route.tcl sdc/func.sdc
ECO_INPUTS = flow/common.tcl flow/backend.tcl flow/eco_session.tcl flow/eco.tcl flow/eco_round2.tcl flow/eco_check.tcl \
	sdc/func.sdc sdc/shift.sdc
CLOSURE_INPUTS = flow/common.tcl flow/backend.tcl flow/eco_session.tcl flow/closure.tcl flow/mode_check.tcl \
	sdc/func.sdc sdc/shift.sdc
FINISH_INPUTS = flow/common.tcl flow/backend.tcl flow/finish.tcl sdc/func.sdc
VIEWS_INPUTS = flow/views.tcl sdc/func.sdc scripts/handoff_abstract_obstructions.py scripts/handoff_liberty_views.py

CTS_KEY := $(call chain_hash,$(PLACE_KEY) $(call content_hash,$(CTS_INPUTS)))
ROUTE_KEY := $(call chain_hash,$(CTS_KEY) $(call content_hash,$(ROUTE_INPUTS)))
ECO_KEY := $(call chain_hash,$(ROUTE_KEY) $(call content_hash,$(ECO_INPUTS)))
CLOSURE_KEY := $(call chain_hash,$(ECO_KEY) $(call content_hash,$(CLOSURE_INPUTS)))
FINISH_KEY := $(call chain_hash,$(CLOSURE_KEY) $(call content_hash,$(FINISH_INPUTS)))
VIEWS_KEY := $(call chain_hash,$(FINISH_KEY) $(call content_hash,$(VIEWS_INPUTS)))

CTS_STAMP = build/cts/.key-$(CTS_KEY)
ROUTE_STAMP = build/route/.key-$(ROUTE_KEY)
ECO_STAMP = build/eco/.key-$(ECO_KEY)
CLOSURE_STAMP = build/closure/.key-$(CLOSURE_KEY)
FINISH_STAMP = build/final/.key-$(FINISH_KEY)
VIEWS_STAMP = build/views/.key-$(VIEWS_KEY)

.PHONY: cts route eco closure finish views signoff-full clock-report scan-shift

cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
eco: $(ECO_STAMP)
closure: $(CLOSURE_STAMP)
finish: $(FINISH_STAMP)
views: $(VIEWS_STAMP)

# clock trees, timing repair at both corners
$(CTS_STAMP): $(PLACE_STAMP)
	rm -rf build/cts
	mkdir -p build/cts build/logs
	$(OPENROAD) flow/cts.tcl > build/logs/cts.log 2>&1
	grep '^cts\|^memory\|^clock net\|^rebuffer' build/logs/cts.log
	touch $@

# global route, repair, antennas and detailed route
# ROUTE_SETUP_LIMIT is the worst setup slack at global route with which detailed routing may start.
$(ROUTE_STAMP): $(CTS_STAMP)
	rm -rf build/route
	mkdir -p build/route build/logs
	ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) $(OPENROAD) flow/route.tcl > build/logs/route.log 2>&1; \
		status=$$?; grep '^global route\|^route' build/logs/route.log; exit $$status
	touch $@

# last repairs on the extracted routed database
# Each round is followed by its timing in both modes at both corners, one session each, as sign-off reads it.
define eco_checks
	jobs=""; \
	for mode in func shift; do for corner in slow fast; do \
		ECO_CHECK_BASE=build/eco/$(1) ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner \
			openroad -exit -no_init -threads 2 flow/eco_check.tcl > build/logs/eco_check_$(1)_$${mode}_$$corner.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^eco check' build/logs/eco_check_$(1)_*.log; \
	if [ $$status -ne 0 ]; then tail -n 5 build/logs/eco_check_$(1)_*.log; exit 1; fi
endef

$(ECO_STAMP): $(ROUTE_STAMP)
	rm -rf build/eco
	mkdir -p build/eco build/logs
	$(OPENROAD) flow/eco.tcl > build/logs/eco.log 2>&1; \
		status=$$?; grep '^eco' build/logs/eco.log; exit $$status
	$(call eco_checks,round_1)
	$(OPENROAD) flow/eco_round2.tcl > build/logs/eco_round2.log 2>&1; \
		status=$$?; grep '^eco' build/logs/eco_round2.log; exit $$status
	$(call eco_checks,mendoza_ace)
	touch $@

# last repairs with the constraints read on the extraction, and both modes at both corners after them
$(CLOSURE_STAMP): $(ECO_STAMP)
	rm -rf build/closure
	mkdir -p build/closure build/logs
	$(OPENROAD) flow/closure.tcl > build/logs/closure.log 2>&1; \
		status=$$?; grep '^closure\|^eco' build/logs/closure.log; exit $$status
	jobs=""; \
	for mode in func shift; do for corner in slow fast; do \
		CHECK_BASE=build/closure/mendoza_ace CHECK_MODE=$$mode CHECK_CORNER=$$corner \
			openroad -exit -no_init -threads 2 flow/mode_check.tcl > build/logs/closure_check_$${mode}_$$corner.log 2>&1 & \
		jobs="$$jobs $$!"; \
	done; done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^check' build/logs/closure_check_*.log; \
	if [ $$status -ne 0 ]; then tail -n 5 build/logs/closure_check_*.log; exit 1; fi
	touch $@

# fill, database, DEF, netlist, parasitics and GDS
$(FINISH_STAMP): $(CLOSURE_STAMP)
	rm -rf build/final
	mkdir -p build/final build/logs
	$(OPENROAD) flow/finish.tcl > build/logs/finish.log 2>&1; \
		status=$$?; grep '^finish' build/logs/finish.log; exit $$status
	touch $@

# abstract and timing views
# Each corner takes two sessions, one for the slews of the link's driver and one for the arcs, and gives an early
# view for hold and a late view for setup. The two corners run side by side. The abstract's obstructions are completed afterwards. The steps run
# in the folder $(1), which holds the final database under build/, so that the ECO's databases get the same
# views; $(2) names their logs.
define write_views
	rm -rf $(1)/build/views
	mkdir -p $(1)/build/views build/logs
	jobs=""; \
	for corner in slow fast; do \
		{ (cd $(1) && VIEW_CORNER=$$corner VIEW_STEP=link $(OPENROAD) flow/views.tcl) \
			> build/logs/$(2)_link_$$corner.log 2>&1 \
		&& (cd $(1) && VIEW_CORNER=$$corner VIEW_STEP=arcs $(OPENROAD) flow/views.tcl) \
			> build/logs/$(2)_$$corner.log 2>&1; } & \
		jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 build/logs/$(2)_*.log; exit 1; fi
	grep -h '^views' build/logs/$(2)_link_slow.log build/logs/$(2)_slow.log build/logs/$(2)_link_fast.log \
		build/logs/$(2)_fast.log
	$(PYTHON) scripts/handoff_abstract_obstructions.py $(1)/build/views/written/mendoza_ace.lef \
		$(1)/build/views/mendoza_ace.lef
	$(PYTHON) scripts/handoff_liberty_views.py $(1)/build/views/arcs_slow.txt \
		$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib slow $(1)/build/views/mendoza_ace_slow_early.lib \
		$(1)/build/views/mendoza_ace_slow_late.lib
	$(PYTHON) scripts/handoff_liberty_views.py $(1)/build/views/arcs_fast.txt \
		$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib fast $(1)/build/views/mendoza_ace_fast_early.lib \
		$(1)/build/views/mendoza_ace_fast_late.lib
endef

$(VIEWS_STAMP): $(FINISH_STAMP)
	$(call write_views,.,views)
	touch $@

clock-report: $(FINISH_STAMP)
	$(OPENROAD) scripts/clock_report.tcl > build/logs/clock_report.log 2>&1; \
		status=$$?; sed -n '/^clock  /,$$p' build/logs/clock_report.log; exit $$status

scan-shift: $(FINISH_STAMP)
	bash scripts/scan_shift.sh


signoff-full: $(FINISH_STAMP) $(VIEWS_STAMP)
	signoff run $(CONFIG)
