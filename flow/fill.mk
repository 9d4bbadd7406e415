# metal, Activ and GatPoly fill on the finished database
# The fill is computed from the finished GDS, one layer a process, in two rounds. The first round's fill is tied to
# ground in a scratch copy, and every net on a setup path that then keeps less than FILL_MARGIN ns is kept clear of
# the second round's fill. The metal fill goes into the database as fill shapes and reaches the GDS through the
# DEF; Activ and GatPoly fill go into the GDS alone. The filled build lies in a folder of its own, laid out as a
# finished build, so that the views and the hand-off are written from it.
FILL = build/fill
FILL_TREE = $(FILL)/tree
FILL_BUILD = $(FILL_TREE)/build
FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 Activ
FILL_MARGIN = 0.1
FILL_SHAPES_INPUTS = flow/fill.mk scripts/fill_shapes.py
FILL_CRITICAL_INPUTS = flow/common.tcl flow/backend.tcl scripts/fill_timing.tcl sdc/func.sdc sdc/shift.sdc
FILL_INPUTS = flow/common.tcl flow/backend.tcl flow/fill.tcl scripts/fill_merge.py sdc/func.sdc
FILL_FIRST_KEY := $(call chain_hash,$(FINISH_KEY) $(call content_hash,$(FILL_SHAPES_INPUTS)))
FILL_CRITICAL_KEY := $(call chain_hash,$(FILL_FIRST_KEY) $(call content_hash,$(FILL_CRITICAL_INPUTS)))
FILL_SHAPES_KEY := $(call chain_hash,$(FILL_CRITICAL_KEY) $(call content_hash,$(FILL_SHAPES_INPUTS)))
FILL_KEY := $(call chain_hash,$(FILL_SHAPES_KEY) $(call content_hash,$(FILL_INPUTS)))
FILL_VIEWS_KEY := $(call chain_hash,$(FILL_KEY) $(call content_hash,$(VIEWS_INPUTS)))
FILL_FIRST_STAMP = $(FILL)/first/.key-$(FILL_FIRST_KEY)
FILL_CRITICAL_STAMP = $(FILL)/critical/.key-$(FILL_CRITICAL_KEY)
FILL_SHAPES_STAMP = $(FILL)/shapes/.key-$(FILL_SHAPES_KEY)
FILL_STAMP = $(FILL_BUILD)/final/.key-$(FILL_KEY)
FILL_VIEWS_STAMP = $(FILL_BUILD)/views/.key-$(FILL_VIEWS_KEY)

.PHONY: fill-shapes fill fill-views fill-handoff fill-compare fill-compare-selftest

fill-shapes: $(FILL_SHAPES_STAMP)
fill: $(FILL_STAMP)
fill-views: $(FILL_VIEWS_STAMP)

# fill shapes of one round, four layers at a time: $(1) is the folder, $(2) any further arguments
define fill_shapes
	rm -rf $(1)
	mkdir -p $(1) build/logs
	printf '%s\n' $(FILL_LAYERS) | xargs -P 4 -I LAYER sh -c \
		'klayout -b -r scripts/fill_shapes.py -rd gds=build/final/mendoza_ace.gds -rd top=mendoza_ace \
			-rd sram=$(SRAM) -rd layer=LAYER -rd out=$(1) $(2) > $(1)/LAYER.log 2>&1 \
		|| { tail -n 5 $(1)/LAYER.log; exit 255; }'
	cat $(addprefix $(1)/,$(addsuffix .density,$(FILL_LAYERS)))
endef

$(FILL_FIRST_STAMP): $(FINISH_STAMP)
	$(call fill_shapes,$(FILL)/first,)
	touch $@

# nets under the margin with the first round's fill tied to ground, at each corner of each mode
$(FILL_CRITICAL_STAMP): $(FILL_FIRST_STAMP)
	rm -rf $(FILL)/critical
	mkdir -p $(FILL)/critical
	FILL_DATABASE=build/final/mendoza_ace.odb FILL_SHAPES=$(FILL)/first FILL_TIMING_WORK=$(FILL)/critical \
		FILL_TIMING_STEP=extract $(OPENROAD) scripts/fill_timing.tcl > $(FILL)/critical/extract.log 2>&1 \
		|| { tail -n 5 $(FILL)/critical/extract.log; exit 1; }
	printf '%s\n' func.slow func.fast shift.slow shift.fast | xargs -P 4 -I RUN sh -c \
		'MODE=$$(echo RUN | cut -d. -f1) CORNER=$$(echo RUN | cut -d. -f2) PARASITICS=grounded \
			CRITICAL_SLACK=$(FILL_MARGIN) FILL_DATABASE=build/final/mendoza_ace.odb \
			FILL_TIMING_WORK=$(FILL)/critical FILL_TIMING_STEP=slack $(OPENROAD) scripts/fill_timing.tcl \
			> $(FILL)/critical/RUN.log 2>&1 || { tail -n 5 $(FILL)/critical/RUN.log; exit 255; }'
	grep -h '^fill timing' $(FILL)/critical/*.log
	cat $(FILL)/critical/critical_*.txt | sort -u > $(FILL)/critical/nets.txt
	echo "fill: $$(wc -l < $(FILL)/critical/nets.txt) critical nets"
	touch $@

$(FILL_SHAPES_STAMP): $(FILL_CRITICAL_STAMP)
	$(call fill_shapes,$(FILL)/shapes,-rd def=build/final/mendoza_ace.def -rd nets=$(FILL)/critical/nets.txt)
	touch $@

# filled database, DEF, netlist, parasitics and GDS
$(FILL_STAMP): $(FILL_SHAPES_STAMP)
	rm -rf $(FILL_BUILD)/final
	mkdir -p $(FILL_BUILD)/final build/logs
	ln -sfn $(CURDIR)/flow $(FILL_TREE)/flow
	ln -sfn $(CURDIR)/sdc $(FILL_TREE)/sdc
	ln -sfn $(CURDIR)/build/kit $(FILL_BUILD)/kit
	FILL_SOURCE=build/final FILL_SHAPES=$(FILL)/shapes FILL_FINAL=$(FILL_BUILD)/final \
		$(OPENROAD) flow/fill.tcl > build/logs/fill.log 2>&1; \
		status=$$?; grep '^fill' build/logs/fill.log; exit $$status
	touch $@

# views and hand-off of the filled database
$(FILL_VIEWS_STAMP): $(FILL_STAMP)
	$(call write_views,$(FILL_TREE),fill_views)
	touch $@

fill-handoff: $(FILL_VIEWS_STAMP)
	$(MAKE) handoff BUILD=$(FILL_BUILD) RUN=$(RUN) HANDOFF_TREE=$(HANDOFF_TREE)

# the filled database against the finished one: the DEF without its fill and the netlists must be equal
fill-compare: $(FILL_STAMP)
	bash scripts/fill_compare.sh $(FILL_BUILD)/final build/final

# the comparison on a copy with one cell moved by a site
fill-compare-selftest: $(FILL_STAMP)
	rm -rf $(FILL)/compare_bad
	mkdir -p $(FILL)/compare_bad
	cp $(FILL_BUILD)/final/mendoza_ace.v $(FILL)/compare_bad/
	cp $(FILL_BUILD)/final/mendoza_ace_power.v $(FILL)/compare_bad/
	perl -pe 'if (!$$moved && /^\s*- \S+ sg13g2_sdfrbp\S* .*PLACED \( (\d+)/) { $$x = $$1 + 480; s/PLACED \( \d+/PLACED ( $$x/; $$moved = 1 }' \
		$(FILL_BUILD)/final/mendoza_ace.def > $(FILL)/compare_bad/mendoza_ace.def
	bash scripts/fill_compare.sh $(FILL)/compare_bad build/final > $(FILL)/compare_bad/result.txt || true
	cat $(FILL)/compare_bad/result.txt
	if grep -q '^FAIL fill compare: DEF' $(FILL)/compare_bad/result.txt; then \
		echo "PASS fill_compare_selftest: the comparison found the moved cell"; \
	else echo "FAIL fill_compare_selftest: the comparison did not find the moved cell"; exit 1; fi

# the project's own scripts on the filled database
.PHONY: fill-scan-shift fill-antenna-strict fill-cell-count fill-loop-report

fill-scan-shift: $(FILL_STAMP)
	SCAN_NETLIST=$(FILL_BUILD)/final/mendoza_ace.v SCAN_WORK=$(FILL)/scan bash scripts/scan_shift.sh

fill-antenna-strict: $(FILL_STAMP)
	bash scripts/antenna_strict.sh $(FILL_BUILD)/final/mendoza_ace.gds mendoza_ace $(FILL)/antenna

fill-cell-count: $(FILL_STAMP)
	FINAL_ODB=$(FILL_BUILD)/final/mendoza_ace.odb $(OPENROAD) scripts/cell_count.tcl > build/logs/fill_cell_count.log 2>&1; \
		status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' build/logs/fill_cell_count.log; exit $$status

fill-loop-report: $(FILL_STAMP)
	BUILD=$(FILL_BUILD) $(OPENROAD) scripts/loop_report.tcl > build/logs/fill_loop_report.log 2>&1; \
		status=$$?; grep '^loops' build/logs/fill_loop_report.log; exit $$status

# worst slack of each mode at each corner with the fill tied to ground, beside the slack as extracted
# The sign-off's extraction leaves the fill out (runs/fill.rst), so this bound stands in for it, and fails on a
# negative slack.
FILL_TIMING = $(FILL)/timing

.PHONY: fill-timing

fill-timing: $(FILL_STAMP)
	rm -rf $(FILL_TIMING)
	mkdir -p $(FILL_TIMING)
	FILL_DATABASE=$(FILL_BUILD)/final/mendoza_ace.odb FILL_TIMING_WORK=$(FILL_TIMING) FILL_TIMING_STEP=extract \
		$(OPENROAD) scripts/fill_timing.tcl \
		> build/logs/fill_timing_extract.log 2>&1 || { tail -n 5 build/logs/fill_timing_extract.log; exit 1; }
	grep '^fill timing' build/logs/fill_timing_extract.log
	printf '%s\n' func.slow func.fast shift.slow shift.fast | sed 's/\./ /' | while read mode corner; do \
		for parasitics in extracted grounded; do echo $$mode $$corner $$parasitics; done; done \
		| xargs -P 4 -L 1 sh -c 'FILL_DATABASE=$(FILL_BUILD)/final/mendoza_ace.odb FILL_TIMING_WORK=$(FILL_TIMING) \
			FILL_TIMING_STEP=slack \
			MODE=$$0 CORNER=$$1 PARASITICS=$$2 $(OPENROAD) scripts/fill_timing.tcl \
			> $(FILL_TIMING)/$$0_$$1_$$2.log 2>&1 || { tail -n 5 $(FILL_TIMING)/$$0_$$1_$$2.log; exit 255; }'
	grep -h '^fill timing' $(FILL_TIMING)/*_*_*.log
	! grep -h '^fill timing: .* -[0-9.]* ns' $(FILL_TIMING)/*_*_*.log
