# Line log index: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := lli_shard lli_top

include tools/tools.mk
include mk/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/correlation.mk
include mk/pictures.mk
include mk/units.mk
include mk/glitch.mk

.PHONY: help ci ci-function ci-early ci-floorplan signoff

help:
	@echo "make ci         checks run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"

# Function checks of both levels. The top's bench holds every module, the
# shard's included, so the mutants and coverage run on the top's
# configuration.
ci-function:
	signoff run signoff/lli_shard.toml --only lock,design,bench --out build/ci/lli_shard.function
	signoff run signoff/lli_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/lli_top.function

# Constraints and taps of every level before routing: the shard on the DEF that
# ci-flow placed, the top on its synthesized netlist.
ci-early: ci-flow shard-abstract build/lli_top/synth.v
	signoff run signoff/lli_shard.toml --early build/lli_shard/early.def --out build/ci/lli_shard.early
	signoff run signoff/lli_top.toml --early build/lli_top/synth.v --out build/ci/lli_top.early

ci: ci-function ci-units ci-flow ci-equiv ci-early ci-floorplan check-via-enclosure-cases

# Unit benches of the SRAM clock gates, of the shard's SRAM writes and of victims updated in
# place, and their mutants
.PHONY: ci-units
ci-units: check-units check-units-mutants check-units-writes check-units-writes-mutant check-units-victim check-units-victim-mutant
