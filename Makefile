# ---------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
CONFIG      := signoff/cyanite_sync.toml
PYTHON      ?= python3

.PHONY: all test ci model signoff clean

all: place

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	$(PYTHON) model/ber.py

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

ci:
	bash .ci/checks

clean:
	rm -rf build/flow build/signoff
