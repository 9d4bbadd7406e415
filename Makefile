PYTHON ?= /usr/bin/python3
LAGS ?= 1
CONFIG := signoff/mendoza_ace.toml

.PHONY: all cases check-cases prove four-state bench mutants coverage early ci signoff clean

all: place

include flow/flow.mk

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

ci:
	bash .ci/run

clean:
	rm -rf build/*
