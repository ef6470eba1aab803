SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := all

ROOT  := $(abspath ../..)
HERE  := $(ROOT)/tb/first_cycle

RTL_ROOT ?= $(ROOT)
BUILD    ?= $(ROOT)/build/first_cycle

RTL_LIST   := $(RTL_ROOT)/syn/rtl_files.f
RTL        := $(addprefix $(RTL_ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_LIST)))
PRIMITIVES := $(wildcard $(RTL_ROOT)/sim/ecp5/*.v)
BENCH      := $(HERE)/tb_first_cycle.sv
SIM        := $(BUILD)/obj/tb_first_cycle
DOMAINS    := rx core loop tx ctrl

# Seed of the recorded runs (runs/tb-first-cycle.md).
SEED := 1
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+$(SEED)

VERILATOR_FLAGS := --binary --timing -O2 --x-assign unique --x-initial unique \
  --top-module tb_first_cycle --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -j 3 -Mdir $(BUILD)/obj -o tb_first_cycle

.PHONY: all build planted clean $(DOMAINS)

all: $(DOMAINS)
	@status=0; for domain in $(DOMAINS); do \
	  if grep -q "^first_cycle: passed" $(BUILD)/$$domain.log; then echo "first_cycle $$domain: passed"; \
	  else echo "first_cycle $$domain: failed"; status=1; fi; \
	done; exit $$status

build: $(SIM)

$(SIM): $(RTL_LIST) $(RTL) $(PRIMITIVES) $(BENCH)
	@missing=""; for file in $(RTL) $(PRIMITIVES) $(BENCH); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "missing input:$$missing" >&2; exit 1; fi
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL_ROOT)/syn/lint.vlt $(PRIMITIVES) $(RTL) $(BENCH) \
	  > $(BUILD)/verilator.log 2>&1 || { tail -n 40 $(BUILD)/verilator.log >&2; exit 1; }

$(DOMAINS): $(SIM)
	cd $(ROOT) && timeout 600 $(SIM) $(RUN_FLAGS) +domain=$@ > $(BUILD)/$@.log 2>&1 || true
	@grep -E "^(PASS|FAIL|note)" $(BUILD)/$@.log || true
	@grep -q "^first_cycle: passed" $(BUILD)/$@.log || echo "first_cycle $@: failed, see $(BUILD)/$@.log"

planted: $(SIM)
	status=0; for domain in $(DOMAINS); do \
	  log=$(BUILD)/planted-$$domain.log; \
	  ( cd $(ROOT) && timeout 600 $(SIM) $(RUN_FLAGS) +domain=$$domain +plant > $$log 2>&1 ) || true; \
	  if grep -q "^first_cycle: passed" $$log; then echo "planted $$domain: missed, the run passed"; status=1; \
	  elif grep -q "^FAIL $$domain: outcome" $$log; then echo "planted $$domain: caught, $$(grep -m1 "^FAIL $$domain: outcome" $$log | cut -c1-200)"; \
	  else echo "planted $$domain: missed, no outcome check failed"; status=1; fi; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
