# BPC rasterizer channel

SHELL := /bin/bash
.DEFAULT_GOAL := all

LANES ?= 10
SIGNOFF_CONFIG := signoff/bpc_channel.toml
SIGNOFF_CORES ?= 8

include model/model.mk
include tools/bench.mk
include tb/tb.mk
include tools/tools.mk
include tools/checks.mk
include tools/reports.mk

.PHONY: all layout signoff release signoff-quick ci ci-function ci-flow ci-early clean

# every result: layout, GDS, hand-off views, picture and own checks
all: layout views picture checks

layout: flow-gds

# The full sign-off: the layout from this checkout, then the sign-off command
# and the project's own checks. Its failures are the next work.
signoff: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The release: the same with the release bars, under which nothing may be
# open. Run it on a clean checkout, whose build folder starts empty.
release: all
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release $(SIGNOFF_FLAGS)

# slack and electrical only, between layouts
signoff-quick: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical --out build/signoff/quick

# continuous integration: function, then the flow through global placement
ci: ci-function ci-flow ci-early

ci-function: check-cases
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci-flow: flow-place flow-equivalence check-floorplan check-reset-assertion

ci-early: flow-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place/$(DESIGN).def --out build/signoff/early

clean:
	rm -rf build/flow build/checks build/tb build/model build/signoff
