PYTHON ?= /usr/bin/python3
LAGS ?= 1
CONFIG := signoff/mendoza_ace.toml

.PHONY: all check cases check-cases prove four-state bench early clean

all: place

include flow/flow.mk
include flow/backend.mk

cases:
	$(PYTHON) tests/generate_cases.py --lags $(LAGS)

check-cases:
	$(PYTHON) tests/check_cases.py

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
