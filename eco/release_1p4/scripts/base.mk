# ---------------------------------------------------------------------------
# base.mk   Base digests and mask list of the metal ECO
# ---------------------------------------------------------------------------

BASE_DIR         ?= build/base_check
BASE_GDS         ?= build/flow/final/cyanite_sync.gds
BASE_DEF         ?= build/flow/final/cyanite_sync.def
BASE_SOURCE      ?= release 1.3, make signoff at 2c01b5e
BASE_DIGEST_FILE := eco/base_1p3.digest
BASE_DIGEST      := $(PYTHON_EXE) scripts/base_digest.py
BASE_MOVE        := tests/cases/base_moved_cell.txt

MASK_NEW         ?=
MASK_OLD         ?= build/flow/final/cyanite_sync.gds
MASK_ALLOWED     ?= Metal1 Via1 Metal2 Via2 Metal3
MASK_REPORT      ?= $(BASE_DIR)/mask_list.rpt
MASK_LIST        := $(PYTHON_EXE) scripts/mask_list.py --threads 4

.PHONY: base_digest base_check base_check_bad mask_list mask_list_bad

# ---------------------------------------------------------------------------
# Base digests
# ---------------------------------------------------------------------------

base_digest:
	$(BASE_DIGEST) --gds $(BASE_GDS) --def $(BASE_DEF) --source "$(BASE_SOURCE)" --out $(BASE_DIGEST_FILE)

base_check:
	$(BASE_DIGEST) --gds $(BASE_GDS) --def $(BASE_DEF) --check $(BASE_DIGEST_FILE)

# The bad base is the signed-off DEF with one component moved by one site.
# The edit must hit exactly one line, and the check must then name the
# findings of the case and nothing else.
base_check_bad:
	@rm -rf $(BASE_DIR)/moved_cell && mkdir -p $(BASE_DIR)/moved_cell
	@component=$$(awk '$$1 == "component" {print $$2}' $(BASE_MOVE)); \
	  from=$$(awk '$$1 == "from" {print $$2, $$3}' $(BASE_MOVE)); \
	  to=$$(awk '$$1 == "to" {print $$2, $$3}' $(BASE_MOVE)); \
	  COMPONENT="$$component" FROM="( $$from )" TO="( $$to )" awk \
	  '$$1 == "-" && $$2 == ENVIRON["COMPONENT"] && index($$0, ENVIRON["FROM"]) { \
	     sub(/\( [-0-9]+ [-0-9]+ \)/, ENVIRON["TO"]); moved++ } {print} \
	   END {if (moved != 1) {print "moved " moved + 0 " components" > "/dev/stderr"; exit 1}}' \
	  $(BASE_DEF) > $(BASE_DIR)/moved_cell/moved_cell.def
	@$(BASE_DIGEST) --gds $(BASE_GDS) --def $(BASE_DIR)/moved_cell/moved_cell.def --check $(BASE_DIGEST_FILE) \
	  > $(BASE_DIR)/moved_cell/check.log 2>&1; status=$$?; grep '^FAIL' $(BASE_DIR)/moved_cell/check.log; \
	  test $$status -eq 1 || exit 1; \
	  expected=$$(grep -c '^finding' $(BASE_MOVE)); \
	  test $$(grep -c '^FAIL' $(BASE_DIR)/moved_cell/check.log) -eq $$expected || exit 1; \
	  sed -n 's/^finding  *//p' $(BASE_MOVE) | while read -r finding; do \
	    grep -q "^FAIL $$finding (" $(BASE_DIR)/moved_cell/check.log || exit 1; done
	@echo "base check failed on the moved component, as it must"

# ---------------------------------------------------------------------------
# Mask list
# ---------------------------------------------------------------------------

mask_list:
	@test -n "$(MASK_NEW)" || { echo "mask_list: MASK_NEW is not set"; exit 1; }
	@mkdir -p $(dir $(MASK_REPORT))
	$(MASK_LIST) --new $(MASK_NEW) --old $(MASK_OLD) --allowed $(MASK_ALLOWED) --report $(MASK_REPORT)

# One flop of the 1.3 GDS moved by one site must fail on its base layers
mask_list_bad:
	@rm -rf $(BASE_DIR)/mask_bad && mkdir -p $(BASE_DIR)/mask_bad
	$(PYTHON_EXE) tests/cases/mask_moved_cell.py $(MASK_OLD) $(BASE_DIR)/mask_bad/moved_cell.gds
	@$(MASK_LIST) --new $(BASE_DIR)/mask_bad/moved_cell.gds --old $(MASK_OLD) --allowed $(MASK_ALLOWED) \
	  --report $(BASE_DIR)/mask_bad/mask_list.rpt > $(BASE_DIR)/mask_bad/check.log 2>&1; \
	  status=$$?; grep '^FAIL' $(BASE_DIR)/mask_bad/check.log; \
	  test $$status -eq 1 && grep -q '^MASK LIST FAIL' $(BASE_DIR)/mask_bad/check.log && \
	  grep -q '^FAIL base layer Activ.drawing (1/0) changed' $(BASE_DIR)/mask_bad/check.log && \
	  grep -q '^FAIL base layer GatPoly.drawing (5/0) changed' $(BASE_DIR)/mask_bad/check.log
	@echo "mask list failed on the moved flop, as it must"
