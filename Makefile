SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

# DEVICE
DEVICE := --85k --package CABGA381 --speed 8
LPF    := constraints/converter.lpf

# SEEDS
# SEED is the committed seed of the product. The sweep runs three more beside it.
# On 465be93's netlist, the RTL of this release, seed 4 met every clock with
# no hold violation (core_clk 107.79 MHz) after 4,067 s of router1 in release
# run 6, and seed 24, committed for that run as the seed with the least wire
# after placement, was stopped at 3.5 h with 39,841 arcs of overuse left
# (runs/release-1.0.md, run 6). So seed 4 is committed and 24 joins the sweep
# with 6 and 1.
SEED  := 4
SEEDS := $(SEED) 24 6 1

# The sign-off bar: the committed seed and two of the three others meet every
# clock. A seed still placing or routing after PNR_TIMEOUT seconds is stopped
# and counts as a miss. At the 3 h limit of release runs 4 and 5, seed 6 of
# 508603b and seed 5 of a24cfc2 were stopped with 9,362 and 21,417 arcs of
# overuse left and falling, and seed 1 of a24cfc2 had come down from 21,189
# arcs to none in 1,326 s (runs/release-1.0.md). So a run may take 3.5 h,
# within the 4 h of a release stage.
SEEDS_NEED  := 2
PNR_TIMEOUT := 12600

# At 80% of the LUT positions both placers finish. The static placer used
# less wire, and its seeds routed in 2,082 to 2,929 s of router1 against
# 4,676 s for the one HeAP seed that finished (runs/pnr-634a4bf.md). At 85%
# and more its strict legalisation made no progress (runs/pnr-placers.md).
PLACER := --placer static

# The pre-place script holds the block RAMs and multipliers of each unit in
# its region. It is passed only on request, because it failed with both
# placers at 86% and has been tried on two seeds at 80% only:
# make FLOORPLAN="--pre-place syn/floorplan.py" pnr
FLOORPLAN :=

# CLOCKS
# Targets that every full-design run must report, name=MHz.
CLOCKS := rx_sclk=150 tx_sclk=150 core_clk=100 loop_clk=80 ctrl_clk=50 ref_clk=25
TRIAL_CLOCKS := rx_sclk=150 tx_sclk=150 core_clk=100 loop_clk=80 ctrl_clk=50 ref_global=25

BUILD  := build/flow

# RTL
RTL_LIST   := syn/rtl_files.f
RTL        := $(shell sed -e 's/\#.*//' $(RTL_LIST))
SHARED_RTL := $(shell sed -n -e '/^\# SHARED/,/^\# UNITS/p' $(RTL_LIST) | sed -e 's/\#.*//')
SHARED_MODULES := $(basename $(notdir $(filter-out %_pkg.sv,$(SHARED_RTL))))
CELLS_BB   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v

SYNTH_JSON := $(BUILD)/synth/converter_top.json

# Wide-LUT muxes gave more LUT4 on the mapper than plain LUT4s, so synthesis
# runs without them.
SYNTH_OPTIONS := -nowidelut

define need_files
@missing=""; for file in $(1); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "missing input:$$missing" >&2; exit 1; fi
endef

# A phony target without a recipe would pass without doing anything.
define sub_make
@[ -n "$$($(MAKE) -s -C $(1) -n $(2) 2>/dev/null)" ] || { echo "$(1)/Makefile has no $(2) recipe" >&2; exit 1; }
$(MAKE) -C $(1) $(2)
endef

define need_tools
@for tool in $(1); do command -v $$tool >/dev/null || { echo "$$tool not found" >&2; exit 1; }; done
endef

.PHONY: test lint lint-shared model synth pack pnr pnr-diag paths crossings seeds bit placement placements ooc \
        release FORCE \
        io-trial clean

test:
	python3 scripts/stages.py run

# LINT
lint:
	$(call need_tools,verilator iverilog yosys)
	$(call need_files,$(RTL_LIST) $(RTL) syn/lint.vlt $(CELLS_BB))
	@unlisted="$(filter-out $(RTL),$(wildcard rtl/*.sv))"; \
	if [ -n "$$unlisted" ]; then echo "not in $(RTL_LIST): $$unlisted" >&2; exit 1; fi
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall syn/lint.vlt -v $(CELLS_BB) --top-module converter_top $(RTL)
	iverilog -g2012 -s converter_top -o $(BUILD)/lint/converter_top.vvp $(RTL) -l $(CELLS_BB)
	yosys -q -l $(BUILD)/lint/slang.log \
	  -p "read_slang -v $(CELLS_BB) $(RTL) --top converter_top; hierarchy -check -top converter_top"

lint-shared:
	$(call need_tools,verilator iverilog yosys)
	$(call need_files,$(RTL_LIST) $(SHARED_RTL) syn/lint.vlt)
	mkdir -p $(BUILD)/lint
	for top in $(SHARED_MODULES); do \
	  echo "lint $$top"; \
	  verilator --lint-only -Wall syn/lint.vlt --top-module $$top $(SHARED_RTL); \
	  iverilog -g2012 -s $$top -o $(BUILD)/lint/$$top.vvp $(SHARED_RTL); \
	  yosys -q -l $(BUILD)/lint/$$top.slang.log \
	    -p "read_slang $(SHARED_RTL) --top $$top; hierarchy -check -top $$top"; \
	done

# MODEL
model:
	$(call need_files,model/Makefile)
	$(MAKE) -C model

# SYNTHESIS
synth: $(SYNTH_JSON)

# CONTENT STAMPS
# A stamp changes only when the content of its inputs or the command changes,
# so a fresh checkout does not rerun synthesis or place and route on dates.
STAMPS := $(BUILD)/stamps

define stamp
@mkdir -p $(@D); new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call need_files,$(RTL_LIST) $(RTL))
	$(call stamp,$(RTL_LIST) $(RTL),$(SYNTH_OPTIONS) $(shell yosys -V 2>/dev/null))

$(STAMPS)/lpf.sha: FORCE
	$(call need_files,$(LPF) syn/floorplan.py)
	$(call stamp,$(LPF) syn/floorplan.py,$(DEVICE) $(PLACER) $(FLOORPLAN) $(shell nextpnr-ecp5 --version 2>&1 | head -n 1))

FORCE:

$(SYNTH_JSON): $(STAMPS)/synth.sha
	$(call need_tools,yosys)
	$(call need_files,$(CELLS_BB))
	mkdir -p $(@D)
	yosys -q -l $(BUILD)/synth/yosys.log \
	  -p "read_slang -v $(CELLS_BB) $(RTL) --top converter_top; synth_ecp5 $(SYNTH_OPTIONS) -top converter_top -json $@"

# PACKING
# Reads the netlist of make synth and never starts a synthesis of its own.
pack:
	$(call need_tools,nextpnr-ecp5)
	$(call need_files,$(SYNTH_JSON) $(LPF))
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only -q -l $(BUILD)/pack/nextpnr.log
	python3 scripts/report.py --pack $(BUILD)/pack/nextpnr.log

# PLACE AND ROUTE
# No allow-fail or allow-unconstrained option, so a missed clock or an
# unplaced port ends the run with an error.
pnr: pnr-seed-$(SEED)

# A seed's run ends in seed<N>/status, which holds nextpnr's exit status, or
# 1 when report.py finds a clock missed or a section missing. The status file
# is kept whatever it says, so a seed that failed or was stopped at
# PNR_TIMEOUT is not placed and routed again by a later pnr, bit, crossings
# or placement on the same netlist and constraints, whose result would be the
# same. Delete the seed's folder to run it again.
.PRECIOUS: $(BUILD)/pnr/seed%/status

pnr-seed-%: $(BUILD)/pnr/seed%/status
	@cat $(BUILD)/pnr/seed$*/timing.txt
	@status=$$(cat $<); [ "$$status" = 0 ] || { echo "seed $*: place and route ended with status $$status" >&2; exit 1; }

$(BUILD)/pnr/seed%/status: $(SYNTH_JSON) $(STAMPS)/lpf.sha
	$(call need_tools,nextpnr-ecp5)
	mkdir -p $(@D)
	rm -f $(@D)/routed.json $(@D)/converter.config $(@D)/timing.txt
	status=0; \
	timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) $(PLACER) --json $(SYNTH_JSON) --lpf $(LPF) $(FLOORPLAN) --seed $* \
	  --write $(@D)/routed.json --textcfg $(@D)/converter.config \
	  --report $(@D)/report.json -q -l $(@D)/nextpnr.log || status=$$?; \
	python3 scripts/report.py $(@D)/nextpnr.log $(addprefix --clock ,$(CLOCKS)) > $(@D)/timing.txt || \
	  { [ $$status -ne 0 ] || status=1; }; \
	echo $$status > $@.new; mv $@.new $@

seeds: $(SYNTH_JSON)
	mkdir -p $(BUILD)
	status=0; $(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS)) > $(BUILD)/seeds.log 2>&1 || status=$$?; \
	python3 scripts/seeds.py $(SEED) $(foreach seed,$(SEEDS),$(BUILD)/pnr/seed$(seed)/nextpnr.log) \
	  $(addprefix --clock ,$(CLOCKS)) --need $(SEEDS_NEED) | tee $(BUILD)/seeds.txt

bit: pnr-seed-$(SEED)
	$(call need_tools,ecppack)
	mkdir -p $(BUILD)/bit
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/converter.config $(BUILD)/bit/converter.bit

# PLACEMENT SWEEP
# Placement only, with the options of pnr, for a view of the wire length of
# many seeds before any is routed. On the netlists of 508603b and a24cfc2,
# the one seed of four that routed within 3 h was each time the one with the
# least wire after placement. On 465be93 that rule failed: seed 24, the least
# of 21 placements (580,673), stalled near 39,800 arcs, and seed 4, the
# fifth (596,487), routed in 4,067 s (runs/closure-seed.md). The table is a
# diagnostic, not a choice of seed. The placement of a seed is the one that
# pnr routes. The estimates before routing are printed but are no sign-off,
# hence the allow-fail option.
PLACE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
PLACE_JOBS  ?= 12
PLACE := $(BUILD)/place

.PRECIOUS: $(PLACE)/seed%/nextpnr.log

placements: $(SYNTH_JSON) $(STAMPS)/lpf.sha
	mkdir -p $(PLACE)
	status=0; $(MAKE) -k -j$(PLACE_JOBS) $(addprefix $(PLACE)/seed,$(addsuffix /nextpnr.log,$(PLACE_SEEDS))) \
	  > $(PLACE)/make.log 2>&1 || status=$$?; \
	python3 scripts/placements.py $(foreach seed,$(PLACE_SEEDS),$(PLACE)/seed$(seed)/nextpnr.log) \
	  $(addprefix --clock ,$(CLOCKS)) | tee $(PLACE)/placements.txt || status=1; exit $$status

$(PLACE)/seed%/nextpnr.log: $(SYNTH_JSON) $(STAMPS)/lpf.sha
	$(call need_tools,nextpnr-ecp5)
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) $(PLACER) --json $(SYNTH_JSON) --lpf $(LPF) $(FLOORPLAN) --seed $* --no-route \
	  --timing-allow-fail -q -l $@.new
	mv $@.new $@

# DIAGNOSTIC PLACE AND ROUTE
# The netlist, seed and options of pnr with --timing-allow-fail, so that a run
# whose timing fails still writes its placement. One seed of one netlist
# routes to the same configuration in every run (runs/repro-seed6.md), but
# this run has an option of its own, and its verdict is never a sign-off.
pnr-diag: $(BUILD)/pnr/diag/timing.txt
	@cat $<

$(BUILD)/pnr/diag/timing.txt: $(SYNTH_JSON) $(STAMPS)/lpf.sha
	$(call need_tools,nextpnr-ecp5)
	mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) $(PLACER) --json $(SYNTH_JSON) --lpf $(LPF) $(FLOORPLAN) --seed $(SEED) --timing-allow-fail \
	  --write $(@D)/routed.json --report $(@D)/report.json -q -l $(@D)/nextpnr.log
	python3 scripts/report.py $(@D)/nextpnr.log $(addprefix --clock ,$(CLOCKS)) > $@ || true

# WORST PATHS
# nextpnr prints one path per clock. The routed netlist of a seed is read
# back to write its SDF, and scripts/sdf_paths.py lists the worst endpoints
# of one clock with their paths: make paths PATH_SEED=2 PATH_CLOCK=core_clk
PATH_SEED  ?= $(SEED)
PATH_CLOCK ?= core_clk
PATH_NS    ?= 10

paths:
	$(call need_tools,nextpnr-ecp5)
	$(call need_files,$(BUILD)/pnr/seed$(PATH_SEED)/routed.json)
	run=$(BUILD)/pnr/seed$(PATH_SEED); \
	nextpnr-ecp5 $(DEVICE) --json $$run/routed.json --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $$run/routed.sdf -q -l $$run/sdf.log; \
	python3 scripts/sdf_paths.py $$run/routed.sdf --clock $(PATH_CLOCK) --period $(PATH_NS) \
	  --count 200 --paths 20 > $$run/paths_$(PATH_CLOCK).txt; \
	head -n 60 $$run/paths_$(PATH_CLOCK).txt

# ROUTED CROSSINGS
# The SDF of the committed seed's routed netlist, checked against every row
# of the table "Routed bounds" in doc/crossings.rst.
crossings:
	$(call need_tools,nextpnr-ecp5)
	$(call need_files,$(BUILD)/pnr/seed$(SEED)/routed.json $(LPF) doc/crossings.rst)
	run=$(BUILD)/pnr/seed$(SEED); \
	nextpnr-ecp5 $(DEVICE) --json $$run/routed.json --lpf $(LPF) --no-pack --no-place --no-route \
	  --sdf $$run/routed.sdf -q -l $$run/sdf.log; \
	python3 scripts/crossing_check.py --sdf $$run/routed.sdf | tee $$run/crossings.txt

# The sign-off run writes its routed netlist even when a clock fails, so the
# picture comes from it whenever routing finished.
placement:
	status=0; $(MAKE) pnr || status=$$?; \
	run=$(BUILD)/pnr/seed$(SEED); \
	[ -f $$run/routed.json ] || { echo "placement: $$run has no routed netlist" >&2; exit 1; }; \
	python3 scripts/placement_png.py --units $$run/routed.json $$run/placement.png; \
	echo "placement of $$run"; exit $$status

# UNIT TIMING
# Each unit testbench folder owns its out-of-context run as its ooc target.
UNIT_DIRS := $(patsubst %/Makefile,%,$(wildcard tb/unit/*/Makefile))

ooc:
	@[ -n "$(UNIT_DIRS)" ] || { echo "no unit folder with a Makefile under tb/unit" >&2; exit 1; }
	status=0; for dir in $(UNIT_DIRS); do \
	  echo "ooc $$dir"; \
	  if [ -z "$$($(MAKE) -s -C $$dir -n ooc 2>/dev/null)" ]; then \
	    echo "ooc $$dir FAILED, its Makefile has no ooc recipe" >&2; status=1; continue; fi; \
	  $(MAKE) -C $$dir ooc || { echo "ooc $$dir FAILED" >&2; status=1; }; \
	done; exit $$status

# RELEASE
# Every full-size run from committed files, in the stages of
# syn/release_stages.txt, then the record of the run. Any failed stage fails
# the release after the record is written.
RELEASE_DIR := $(BUILD)/release

release:
	$(call need_files,syn/release_stages.txt scripts/stages.py scripts/release_record.py)
	status=0; python3 scripts/stages.py run --stages syn/release_stages.txt --pending none --misses none \
	  --logs $(RELEASE_DIR)/logs --timeout $(RELEASE_TIMEOUT) --summary $(RELEASE_DIR)/stages.tsv || status=$$?; \
	python3 scripts/release_record.py --build $(BUILD) --seed $(SEED) --seeds "$(SEEDS)" \
	  > $(RELEASE_DIR)/record.md || status=1; \
	echo "release: record in $(RELEASE_DIR)/record.md"; exit $$status

# A release stage ends after 4 h, well past the longest router run seen.
RELEASE_TIMEOUT := 14400

# I/O TRIAL
# Flow check of the pinout with the real primitives, not part of the product.
TRIAL := $(BUILD)/io_trial

io-trial:
	$(call need_tools,yosys nextpnr-ecp5 ecppack)
	$(call need_files,syn/io_trial/io_trial.sv $(SHARED_RTL) $(LPF) $(CELLS_BB))
	mkdir -p $(TRIAL)
	yosys -q -l $(TRIAL)/yosys.log \
	  -p "read_slang -v $(CELLS_BB) $(SHARED_RTL) syn/io_trial/io_trial.sv --top io_trial; synth_ecp5 -top io_trial -json $(TRIAL)/io_trial.json"
	nextpnr-ecp5 $(DEVICE) --json $(TRIAL)/io_trial.json --lpf $(LPF) --seed $(SEED) \
	  --write $(TRIAL)/routed.json --textcfg $(TRIAL)/io_trial.config --report $(TRIAL)/report.json \
	  -q -l $(TRIAL)/nextpnr.log
	python3 scripts/report.py $(TRIAL)/nextpnr.log $(addprefix --clock ,$(TRIAL_CLOCKS)) | tee $(TRIAL)/timing.txt
	ecppack --compress $(TRIAL)/io_trial.config $(TRIAL)/io_trial.bit
	python3 scripts/placement_png.py $(TRIAL)/routed.json $(TRIAL)/placement.png

clean:
	rm -rf build/flow build/mutants
