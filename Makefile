# Line log index: build, checks and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := lli_shard lli_top

include tools/tools.mk
include mk/flow.mk
include mk/model.mk
include mk/checks.mk

.PHONY: help ci ci-function ci-early ci-floorplan signoff

help:
	@echo "make ci         checks run on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"

# function checks of both levels
ci-function:
	signoff run signoff/lli_shard.toml --only lock,design,bench --out build/ci/lli_shard.function
	signoff run signoff/lli_top.toml --only lock,design,bench --out build/ci/lli_top.function

ci: ci-function
