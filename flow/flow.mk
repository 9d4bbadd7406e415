export FLOW_HOME ?= /opt/orfs/flow
LAGS ?= 1
KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
OPENROAD = openroad -exit -no_init -threads 4
ORFS_RESULTS = build/orfs/results/ihp-sg13g2/mendoza_ace/base
ORFS_REPORTS = build/orfs/reports/ihp-sg13g2/mendoza_ace/base

# Every stage is keyed by a hash of its inputs' content and of the stage before it, so a fresh checkout
# over a kept build/ rebuilds exactly what changed, whatever the files' dates.
content_hash = $(shell cat $(1) /dev/null | sha1sum | cut -c1-16)
chain_hash = $(shell printf '%s\n' $(1) | sha1sum | cut -c1-16)

SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) flow/config.mk
FLOORPLAN_INPUTS = flow/common.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_INPUTS = flow/common.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/loops.tcl sdc/func.sdc

SYNTH_KEY := $(call chain_hash,$(call content_hash,$(SYNTH_INPUTS)) lags=$(LAGS))
FLOORPLAN_KEY := $(call chain_hash,$(SYNTH_KEY) $(call content_hash,$(FLOORPLAN_INPUTS)))
PLACE_KEY := $(call chain_hash,$(FLOORPLAN_KEY) $(call content_hash,$(PLACE_INPUTS)))

SYNTH_STAMP = build/synth/.key-$(SYNTH_KEY)
FLOORPLAN_STAMP = build/floorplan/.key-$(FLOORPLAN_KEY)
PLACE_STAMP = build/place/.key-$(PLACE_KEY)

.PHONY: synth floorplan place check-floorplan ci-flow kit-views

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)

# run-time copies of the SRAM views
KIT_VIEWS = build/kit/$(SRAM)_slow_1p08V_125C.lib build/kit/$(SRAM)_fast_1p32V_m55C.lib
kit-views: $(KIT_VIEWS)
build/kit/%.lib: $(KIT_LIB)/%.lib
	mkdir -p build/kit
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@
	grep -q 'max_capacitance  : 0.064' $@

# synthesis
$(SYNTH_STAMP):
	rm -rf build/synth build/orfs/*/ihp-sg13g2/mendoza_ace
	mkdir -p build/synth build/logs
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/orfs \
		FLOW_HOME=$(FLOW_HOME) LAGS=$(LAGS) NUM_CORES=4 synth > build/logs/synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v build/synth/mendoza_ace.v
	cp $(ORFS_REPORTS)/synth_stat.txt build/synth/synth_stat.txt
	awk '$$1 ~ /^[0-9]+$$/ && $$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_buf_/ { cells += $$1 } \
		$$1 ~ /^[0-9]+$$/ && $$3 ~ /^sg13g2_buf_/ { buffers += $$1 } \
		END { printf "synthesis: LAGS $(LAGS), %d logic cells and %d buffers\n", cells, buffers }' \
		build/synth/synth_stat.txt | tee build/synth/cells.txt
	touch $@

# floorplan, scan replacement and power grid
$(FLOORPLAN_STAMP): $(SYNTH_STAMP) $(KIT_VIEWS)
	rm -rf build/floorplan
	mkdir -p build/floorplan build/logs
	$(OPENROAD) flow/floorplan.tcl > build/logs/floorplan.log 2>&1
	$(OPENROAD) flow/scan_replace.tcl > build/logs/scan_replace.log 2>&1
	$(OPENROAD) flow/pdn.tcl > build/logs/pdn.log 2>&1
	grep '^synthesized\|^outline' build/logs/floorplan.log
	touch $@

# placement, scan stitching and its reports
$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -rf build/place
	mkdir -p build/place build/logs
	$(OPENROAD) flow/place.tcl > build/logs/place.log 2>&1
	$(OPENROAD) flow/place_report.tcl > build/logs/place_report.log 2>&1
	grep '^worst\|^tns\|^memory\|^loops\|^passage\|^scan chain' build/logs/place.log build/logs/place_report.log
	touch $@

check-floorplan: $(PLACE_STAMP)
	$(OPENROAD) scripts/check_floorplan.tcl > build/logs/check_floorplan.log 2>&1; \
		status=$$?; grep '^PASS\|^FAIL' build/logs/check_floorplan.log; exit $$status

ci-flow: check-floorplan
