PYTHON ?= /usr/bin/python3
LAGS ?= 1
CONFIG := signoff/mendoza_ace.toml
SIGNOFF_FLAGS ?= -j 8

.PHONY: all layout-picture check cases check-cases prove four-state bench early clean pin-order loop-report signoff \
	antenna-strict antenna-selftest low-snr lags-check cell-count

all: place

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include flow/fill.mk

# layout pictures of the filled database: the whole block's metal, and the north-east corner with its fill
layout-picture: $(FILL_STAMP)
	klayout -zz -rd gds=$(FILL_BUILD)/final/mendoza_ace.gds -rd png=$(FILL_BUILD)/final/layout.png \
		-r scripts/layout_picture.py
	klayout -zz -rd gds=$(FILL_BUILD)/final/mendoza_ace.gds -rd png=$(FILL_BUILD)/final/layout_corner.png \
		-rd window=1813.56,1209,1858.56,1239 -rd layers=1,5,8 -rd width=800 -r scripts/layout_picture.py

cases:
	$(PYTHON) tests/generate_cases.py --lags $(LAGS)

check-cases:
	$(PYTHON) tests/check_cases.py

low-snr:
	$(PYTHON) tests/check_low_snr.py

# bench runs with gaps at LAGS = 3, against vectors made for it (about 30 s)
lags-check:
	bash tests/lags_check.sh build/lags_check

prove:
	bash formal/prove_average.sh

four-state:
	bash tests/four_state.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

early: place
	signoff run $(CONFIG) --early build/place/mendoza_ace.odb

check:
	bash tests/run_checks.sh

clean:
	rm -rf build/*

# hand-off figures on the final database
pin-order: $(FINISH_STAMP)
	$(OPENROAD) scripts/pin_order.tcl > build/logs/pin_order.log 2>&1; \
		status=$$?; tail -n 1 build/logs/pin_order.log; exit $$status

loop-report: $(FINISH_STAMP)
	$(OPENROAD) scripts/loop_report.tcl > build/logs/loop_report.log 2>&1; \
		status=$$?; grep '^loops' build/logs/loop_report.log; exit $$status

# placed standard cells of the final database, filler and decap apart
cell-count: $(FINISH_STAMP)
	$(OPENROAD) scripts/cell_count.tcl > build/logs/cell_count.log 2>&1; \
		status=$$?; grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' build/logs/cell_count.log; exit $$status

# strict antenna check of the GDS (about 12 minutes), and its run on a layout built to fail it
antenna-strict: $(FINISH_STAMP)
	bash scripts/antenna_strict.sh build/final/mendoza_ace.gds mendoza_ace build/antenna

antenna-selftest:
	mkdir -p build/antenna_bad
	klayout -zz -rd out=build/antenna_bad/bad.gds -r scripts/antenna_bad_gds.py
	bash scripts/antenna_strict.sh build/antenna_bad/bad.gds antenna_bad build/antenna_bad \
		> build/antenna_bad/result.txt || true
	cat build/antenna_bad/result.txt
	if grep -q '^FAIL antenna_strict: [1-9][0-9]* markers' build/antenna_bad/result.txt; then \
		echo "PASS antenna_selftest: the check found the markers of a layout built to fail it"; \
	else echo "FAIL antenna_selftest: the check did not find the markers of a layout built to fail it"; exit 1; fi

# the whole sign-off: the filled database by the command, and the project's own scripts
# The hand-off is written before the command runs, because --record rewrites runs/signoff.csv and the manifest
# must name the checkout as it was. The own scripts run beside the command, which locks runs/signoff.csv while it
# records. Fill changes no cell, wire or pin, so the floorplan, clock and pin-order scripts read the finished
# database, and the rest read the filled one.
signoff: $(FINISH_STAMP) $(FILL_VIEWS_STAMP)
	$(MAKE) fill-handoff RUN=$(RUN) HANDOFF_TREE=$(HANDOFF_TREE) > build/logs/fill_build.log 2>&1; \
		status=$$?; cat build/logs/fill_build.log; exit $$status
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) > build/logs/signoff.log 2>&1 & release=$$!; \
	$(MAKE) -k four-state check-floorplan clock-report pin-order antenna-selftest floorplan-picture || status=1; \
	$(MAKE) -k fill-compare fill-compare-selftest fill-timing fill-scan-shift fill-antenna-strict fill-cell-count \
		fill-loop-report handoff-check handoff-selftest BUILD=$(FILL_BUILD) HANDOFF_TREE=$(HANDOFF_TREE) \
		|| status=1; \
	wait $$release || status=1; \
	cat build/logs/signoff.log; \
	exit $$status
