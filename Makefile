# Dolomite-ACQ

.DEFAULT_GOAL := all
SHELL := /bin/bash

include flow/flow.mk
include tools/tools.mk
include scripts/checks.mk
include scripts/spares.mk
include eco/eco.mk
include flow/metal.mk
include flow/stepping.mk
include flow/memory.mk
include ci.mk
-include model/model.mk
-include tb/bench.mk
-include formal/formal.mk
-include tests/mutants/mutants.mk

.PHONY: all
all: handoff
