# ---------------------------------------------------------------------------
# pins.mk   Pins-and-outline DEF of release 1.2
# ---------------------------------------------------------------------------

PINS_DEF         := flow/pins_outline.def
PINS_DEF_LAYOUT  ?= build/polarity/final/$(TOP).odb
PINS_DEF_RELEASE := 1.2
PINS_DEF_COMMIT  := 8efb829

.PHONY: pins_def

# The DEF is committed, since a clean checkout holds no release layout. Run
# only on the layout that make signoff built at the release's commit.
pins_def:
	openroad -no_init -no_splash -threads 1 -exit -python scripts/pins_def.py \
	  $(PINS_DEF_LAYOUT) $(PINS_DEF_RELEASE) $(PINS_DEF_COMMIT) $(PINS_DEF)
