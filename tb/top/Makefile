SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := ci

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/tb-top
HERE  := $(ROOT)/tb/top

RTL_LIST := $(ROOT)/syn/rtl_files.f
RTL      := $(addprefix $(ROOT)/,$(shell sed -e 's/\#.*//' $(RTL_LIST)))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v)
MODEL_SOURCES := $(wildcard $(ROOT)/model/src/*.cpp)
MODEL_HEADER  := $(ROOT)/model/include/fgotn_model.hpp
HARNESS := $(addprefix $(HERE)/,main.cpp bench.cpp tracker.cpp framer.cpp receiver.cpp host.cpp checks.cpp selftest.cpp)
HEADERS := $(wildcard $(HERE)/*.hpp)

JOBS ?= 3

SIM := $(BUILD)/obj/tb_top
RUN := cd $(ROOT) && $(SIM) +verilator+rand+reset+2

# VERILATOR
# Unknown values start random and stay random at every run, so a missing
# reset shows up as a mismatch rather than as a lucky zero.
VERILATOR_FLAGS := --cc --exe --build --timing -O2 --x-assign unique --x-initial unique \
  --top-module tb_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --no-sched-zero-delay -j $(JOBS) -Mdir $(BUILD)/obj -o tb_top

CXX_FLAGS := -O2 -std=c++17 -I$(ROOT)/model/include -I$(HERE)

CASES := short full r2 r6 r8 resets c4 admit move readd d1 accept secded clocks epochs held heldhold split owed \
  batchreset latecancel clockoff acquiring txwhole resend txshort cancelnote corephase

.PHONY: build ci $(CASES) planted fourstate release clean

build: $(SIM)

$(SIM): $(RTL_LIST) $(RTL) $(PRIMITIVES) $(HERE)/tb_top.sv $(HARNESS) $(HEADERS) $(MODEL_SOURCES) $(MODEL_HEADER)
	@missing=""; for file in $(RTL) $(PRIMITIVES); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "missing input:$$missing" >&2; exit 1; fi
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -CFLAGS "$(CXX_FLAGS)" \
	  $(ROOT)/syn/lint.vlt $(PRIMITIVES) $(RTL) $(HERE)/tb_top.sv $(HARNESS) $(MODEL_SOURCES) \
	  > $(BUILD)/verilator.log 2>&1 || { tail -n 40 $(BUILD)/verilator.log >&2; exit 1; }
	@# Unconnected unit ports of the top level, other than the trace outputs
	verilator --lint-only -Wno-fatal --timing --timescale 1ns/1ps $(PRIMITIVES) $(RTL) --top-module converter_top \
	  2>&1 | grep -E "PINMISSING: .*converter_top.sv" | grep -v "'trc_" | sed -e 's/^%Warning-PINMISSING: //' \
	  > $(BUILD)/ports.txt || true
	@if [ -s $(BUILD)/ports.txt ]; then echo "converter_top leaves unit ports unconnected:"; cat $(BUILD)/ports.txt; fi

# CASES
$(CASES): $(SIM)
	$(RUN) --case $@ 2>&1 | tee $(BUILD)/$@.log

# The CI run: the short case and two of the shorter new ones, one after the other
ci: $(SIM)
	status=0; for case in short admit secded; do \
	  $(RUN) --case $$case > $(BUILD)/$$case.log 2>&1 || status=1; \
	  grep -E "^(FAIL|case |[0-9]+ passed)" $(BUILD)/$$case.log || true; \
	done; exit $$status

# PLANTED FAULTS
# Each plant breaks one class of check, as plant:class, or plant:class:case
# when the class needs another case than plant. A plant counts as caught when
# its class passes on the clean run of the same case and fails with the plant.
PLANTS := lanes:lanes crc:header byte:streams descriptor:descriptors share:shares idle:idle \
  fill:fills loopframe:loopframes action:acceptance arrival:arrivals wait:releaseframes \
  timeout:holdovers command:commands count:counters register:registers late:model replace:replaces \
  admission:admission kind:releases relock:relock selftest:receiver contention:host time:time \
  powerup:resets rate:rates bound:timeouts:c4 pintable:pintable:r8 \
  reset-rx:reset-rx:resets reset-ctrl:reset-ctrl:resets reset-loop:reset-loop:resets \
  reset-core:reset-core:resets reset-tx:reset-tx:resets resume:streams:resets \
  oldwords:oldwords sources:sources cmdcount:admission held:counters storecount:secded \
  secded:secded:secded rules:rules:accept window:oldwords:d1 clocks:clocks:clocks quiet:quiet:admit \
  owed:tables:owed unseen:cancelnote:cancelnote phase:corephase:corephase
PLANT_CASES := plant c4 r8 resets secded accept d1 clocks admit owed cancelnote corephase

planted: $(SIM)
	cd $(ROOT) && for job in $(addprefix clean:,$(PLANT_CASES)) $(PLANTS); do \
	  plant=$$(echo $$job | cut -d: -f1); case=$$(echo $$job | cut -d: -f3); case=$${case:-plant}; \
	  [ $$plant = clean ] && { case=$$(echo $$job | cut -d: -f2); option=""; log=clean-$$case; } \
	    || { option="--plant $$plant"; log=$$plant; }; \
	  ( code=0; $(SIM) +verilator+rand+reset+2 --case $$case $$option > $(BUILD)/planted-$$log.log 2>&1 || code=$$?; \
	    echo $$code > $(BUILD)/planted-$$log.status ) & \
	  while [ $$(jobs -r | wc -l) -ge $(JOBS) ]; do sleep 1; done; \
	done; wait
	status=0; for job in $(PLANTS); do \
	  plant=$$(echo $$job | cut -d: -f1); class=$$(echo $$job | cut -d: -f2); \
	  case=$$(echo $$job | cut -d: -f3); case=$${case:-plant}; \
	  log=$(BUILD)/planted-$$plant.log; \
	  [ "$$(cat $(BUILD)/planted-$$plant.status)" = 0 ] && result=passed || result=failed; \
	  if ! grep -q "^PASS $$case.$$class:" $(BUILD)/planted-clean-$$case.log; then \
	    echo "planted $$plant: not shown, the $$class check does not pass on the clean run of $$case"; status=1; \
	  elif [ $$result = passed ]; then \
	    echo "planted $$plant: missed, the run passed"; status=1; \
	  elif grep -q "^FAIL $$case.$$class:" $$log; then \
	    echo "planted $$plant: caught, $$(grep -m1 "^FAIL $$class:" $$log | cut -c1-160)"; \
	  else \
	    echo "planted $$plant: missed, the run failed outside the $$class check"; status=1; \
	  fi; \
	done; exit $$status

# FOUR-STATE RUN
FOURSTATE := $(BUILD)/fourstate

fourstate: $(RTL) $(PRIMITIVES) $(HERE)/tb_fourstate.sv
	mkdir -p $(FOURSTATE)
	iverilog -g2012 -s tb_fourstate -o $(FOURSTATE)/tb_fourstate.vvp $(PRIMITIVES) $(RTL) $(HERE)/tb_fourstate.sv \
	  > $(FOURSTATE)/iverilog.log 2>&1 || { grep -v "sorry: constant selects" $(FOURSTATE)/iverilog.log >&2; exit 1; }
	cd $(ROOT) && vvp -n $(FOURSTATE)/tb_fourstate.vvp | tee $(FOURSTATE)/fourstate.log
	grep -q "^fourstate: passed" $(FOURSTATE)/fourstate.log

# RELEASE
release: full r2 r6 r8 resets c4 admit move readd d1 accept secded clocks epochs held heldhold split owed \
  batchreset latecancel clockoff acquiring txwhole resend txshort cancelnote corephase planted fourstate

clean:
	rm -rf $(BUILD)
