# ECO 1: the CONFIGURATION register, on the routed database of release 1.1
# The release's RTL and bench stay as they are. Their patched copies, the synthesis of the patched RTL and
# every ECO result live under build/eco1.
ECO1 = build/eco1
ECO1_SOURCES_INPUTS = eco/eco1.mk eco/eco1_rtl.patch eco/eco1_tb.patch design.json $(sort $(wildcard rtl/*.v)) \
	tb/mendoza_ace_tb.sv
ECO1_SOURCES_KEY := $(call content_hash,$(ECO1_SOURCES_INPUTS))
ECO1_SOURCES_STAMP = $(ECO1)/src/.key-$(ECO1_SOURCES_KEY)
ECO1_SYNTH_KEY := $(call chain_hash,$(ECO1_SOURCES_KEY) $(call content_hash,flow/config.mk) lags=$(LAGS))
ECO1_SYNTH_STAMP = $(ECO1)/synth/.key-$(ECO1_SYNTH_KEY)
ECO1_ORFS_RESULTS = $(ECO1)/orfs/results/ihp-sg13g2/mendoza_ace/base

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SOURCES_STAMP)
eco1-synth: $(ECO1_SYNTH_STAMP)

# patched copies of the RTL and bench, and the design description that names them
$(ECO1_SOURCES_STAMP):
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb $(ECO1)/src/
	patch -s -d $(ECO1)/src -p1 < eco/eco1_rtl.patch
	patch -s -d $(ECO1)/src -p1 < eco/eco1_tb.patch
	sed -e 's#"rtl/#"$(ECO1)/src/rtl/#' -e 's#"tb/#"$(ECO1)/src/tb/#' design.json > $(ECO1)/src/design.json
	touch $@

# synthesis of the patched RTL, as the release's synthesis stage runs it
$(ECO1_SYNTH_STAMP): $(ECO1_SOURCES_STAMP)
	rm -rf $(ECO1)/synth $(ECO1)/orfs
	mkdir -p $(ECO1)/synth build/logs
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO1)/orfs FLOW_HOME=$(FLOW_HOME) \
		VERILOG_FILES="$(patsubst rtl/%,$(CURDIR)/$(ECO1)/src/rtl/%,$(sort $(wildcard rtl/*.v)))" LAGS=$(LAGS) NUM_CORES=4 synth \
		> build/logs/eco1_synth.log 2>&1
	cp $(ECO1_ORFS_RESULTS)/1_2_yosys.v $(ECO1)/synth/mendoza_ace.v
	touch $@

# the ECO on the release's final database
# Its result goes where the finish stage expects the ECO stage's database, in a folder that maps the build
# paths of the finish stage, which then fills, extracts and streams it unchanged.
ECO1_TREE = $(ECO1)/tree
ECO1_INPUTS = eco/eco1.tcl flow/common.tcl flow/backend.tcl sdc/func.sdc
ECO1_KEY := $(call chain_hash,$(FINISH_KEY) $(call content_hash,$(ECO1_INPUTS)))
ECO1_FINISH_KEY := $(call chain_hash,$(ECO1_KEY) $(call content_hash,$(FINISH_INPUTS)))
ECO1_STAMP = $(ECO1_TREE)/build/eco/.key-$(ECO1_KEY)
ECO1_FINISH_STAMP = $(ECO1_TREE)/build/final/.key-$(ECO1_FINISH_KEY)

.PHONY: eco1 eco1-finish

eco1: $(ECO1_STAMP)
eco1-finish: $(ECO1_FINISH_STAMP)

$(ECO1_STAMP): $(FINISH_STAMP)
	rm -rf $(ECO1_TREE) $(ECO1)/reports
	mkdir -p $(ECO1_TREE)/build/eco build/logs
	$(OPENROAD) eco/eco1.tcl > build/logs/eco1.log 2>&1; \
		status=$$?; grep '^eco1' build/logs/eco1.log; exit $$status
	touch $@

$(ECO1_FINISH_STAMP): $(ECO1_STAMP)
	rm -rf $(ECO1_TREE)/build/final
	mkdir -p $(ECO1_TREE)/build/final
	ln -sfn $(CURDIR)/flow $(ECO1_TREE)/flow
	ln -sfn $(CURDIR)/sdc $(ECO1_TREE)/sdc
	ln -sfn $(CURDIR)/build/kit $(ECO1_TREE)/build/kit
	cd $(ECO1_TREE) && $(OPENROAD) flow/finish.tcl > $(CURDIR)/build/logs/eco1_finish.log 2>&1; \
		status=$$?; grep '^finish' $(CURDIR)/build/logs/eco1_finish.log; exit $$status
	touch $@

# views and hand-off of the ECO database
# The hand-off of release 1.2 is written from the ECO's tree, as a finished build under its own keys.
ECO1_VIEWS_KEY := $(call chain_hash,$(ECO1_FINISH_KEY) $(call content_hash,$(VIEWS_INPUTS)))
ECO1_VIEWS_STAMP = $(ECO1_TREE)/build/views/.key-$(ECO1_VIEWS_KEY)

.PHONY: eco1-views eco1-handoff

eco1-views: $(ECO1_VIEWS_STAMP)

$(ECO1_VIEWS_STAMP): $(ECO1_FINISH_STAMP)
	$(call write_views,$(ECO1_TREE),eco1_views)
	touch $@

eco1-handoff: $(ECO1_VIEWS_STAMP)
	$(MAKE) handoff BUILD=$(ECO1_TREE)/build RUN=$(RUN) HANDOFF_TREE=$(HANDOFF_TREE)

# the project's own scripts on the ECO database
# The ECO moves no register, clock buffer or pin, so the scan chains and clock trees are those of the
# release. The scan shift still runs on the new netlist, and the strict antenna check on the new GDS.
ECO1_BUILD = $(ECO1_TREE)/build

.PHONY: eco1-scan-shift eco1-antenna-strict eco1-cell-count eco1-loop-report eco1-paths

eco1-scan-shift: $(ECO1_FINISH_STAMP)
	SCAN_NETLIST=$(ECO1_BUILD)/final/mendoza_ace.v SCAN_WORK=$(ECO1)/scan bash scripts/scan_shift.sh

eco1-antenna-strict: $(ECO1_FINISH_STAMP)
	bash scripts/antenna_strict.sh $(ECO1_BUILD)/final/mendoza_ace.gds mendoza_ace $(ECO1)/antenna

eco1-cell-count: $(ECO1_FINISH_STAMP)
	FINAL_ODB=$(ECO1_BUILD)/final/mendoza_ace.odb $(OPENROAD) scripts/cell_count.tcl > build/logs/eco1_cell_count.log 2>&1; \
		status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' build/logs/eco1_cell_count.log; exit $$status

eco1-loop-report: $(ECO1_FINISH_STAMP)
	BUILD=$(ECO1_BUILD) $(OPENROAD) scripts/loop_report.tcl > build/logs/eco1_loop_report.log 2>&1; \
		status=$$?; grep '^loops' build/logs/eco1_loop_report.log; exit $$status

# worst setup and hold through the added cells, with the sign-off's derates, one corner a session
eco1-paths: $(ECO1_FINISH_STAMP)
	for corner in slow fast; do \
		(cd $(ECO1_TREE) && CORNER=$$corner $(OPENROAD) $(CURDIR)/eco/eco1_paths.tcl) \
			> build/logs/eco1_paths_$$corner.log 2>&1 || { tail -5 build/logs/eco1_paths_$$corner.log; exit 1; }; \
		grep '^eco1 paths' build/logs/eco1_paths_$$corner.log; \
	done
