ROOT      := $(abspath ../../..)
RTL_DIR   ?= $(ROOT)/rtl
BUILD_DIR ?= $(ROOT)/build/ingress/tb
VERILATOR ?= verilator
JOBS      ?= 4
VFLAGS    := --cc --exe --build -O2 -j $(JOBS) --x-assign unique --x-initial unique \
             -CFLAGS "-O2 -std=c++17 -I$(CURDIR)" -Wno-fatal -Wno-UNUSEDPARAM
PKG       := $(RTL_DIR)/fgotn_pkg.sv $(RTL_DIR)/secded.sv
UNIT_RTL  := $(PKG) $(RTL_DIR)/container_delineator.sv $(RTL_DIR)/ingress_delineation.sv \
             $(RTL_DIR)/arrival_timestamper.sv $(RTL_DIR)/store_pool.sv
UNITS     := ingress_delineation arrival_timestamper store_pool
BENCHES   := delineation timestamper store secded

.PHONY: all lint test build fault ooc clean

all: lint test

# The read outputs of the store pool and store_ready must leave from
# flip-flops: the check fails when any other cell drives them.
STORE_OUTPUTS := w:str_valid w:str_data w:str_bad w:store_ready %u %u %u

lint:
	mkdir -p $(BUILD_DIR)
	for top in $(UNITS); do \
	  verilator --lint-only -Wall $(ROOT)/syn/lint.vlt --top-module $$top $(UNIT_RTL) || exit 1; \
	  iverilog -g2012 -s $$top -o $(BUILD_DIR)/$$top.vvp $(UNIT_RTL) || exit 1; \
	  yosys -q -p "read_slang $(UNIT_RTL) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done
	yosys -q -p "read_slang $(UNIT_RTL) --top store_pool; synth -flatten -top store_pool -run :fine; \
	  select -set outputs $(STORE_OUTPUTS); select -assert-none @outputs %ci1 w:* %d t:\$$*dff* %d; \
	  select -assert-min 4 @outputs %ci1 t:\$$*dff* %i"

test: build
	./run.sh $(BUILD_DIR)

build: $(foreach b,$(BENCHES),$(BUILD_DIR)/$(b)/tb_$(b))

$(BUILD_DIR)/delineation/tb_delineation: tb_delineation.cpp reference.hpp check.hpp $(PKG) \
    $(RTL_DIR)/container_delineator.sv $(RTL_DIR)/ingress_delineation.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module ingress_delineation -Mdir $(@D) -o tb_delineation \
	  $(PKG) $(RTL_DIR)/container_delineator.sv $(RTL_DIR)/ingress_delineation.sv \
	  $(CURDIR)/tb_delineation.cpp > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BUILD_DIR)/timestamper/tb_timestamper: tb_timestamper.cpp reference.hpp check.hpp $(PKG) \
    $(RTL_DIR)/arrival_timestamper.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module arrival_timestamper -GGROUP=1 -Mdir $(@D) -o tb_timestamper \
	  $(PKG) $(RTL_DIR)/arrival_timestamper.sv $(CURDIR)/tb_timestamper.cpp > $(@D).log 2>&1 \
	  || (cat $(@D).log; exit 1)

$(BUILD_DIR)/store/tb_store: tb_store.cpp reference.hpp check.hpp $(PKG) $(RTL_DIR)/store_pool.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module store_pool -Mdir $(@D) -o tb_store \
	  $(PKG) $(RTL_DIR)/store_pool.sv $(CURDIR)/tb_store.cpp > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

$(BUILD_DIR)/secded/tb_secded: tb_secded.cpp tb_secded_wrap.sv reference.hpp check.hpp $(PKG)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module tb_secded_wrap -Mdir $(@D) -o tb_secded \
	  $(PKG) tb_secded_wrap.sv $(CURDIR)/tb_secded.cpp > $(@D).log 2>&1 || (cat $(@D).log; exit 1)

# Planted faults, one run each: the overflow limit of the acceptance table
# moved from 256 to 255, a release without a sample posted as a normal
# release, and store_ready raised one cycle before the clear ends. The
# target passes only when the testbench fails on every faulty copy.
FAULT := $(ROOT)/build/ingress/fault

fault:
	rm -rf $(FAULT)
	for n in 1 2 3; do mkdir -p $(FAULT)/$$n/rtl; cp $(UNIT_RTL) $(FAULT)/$$n/rtl/; done
	sed -i 's/at_least(13.(s4_fill\[8:0\]), 13.d257);/at_least(13'"'"'(s4_fill[8:0]), 13'"'"'d256);/' $(FAULT)/1/rtl/arrival_timestamper.sv
	sed -i 's/: s6_no_sample  *? REL_NO_SAMPLE : EV_SAMPLE;/: EV_SAMPLE;/' $(FAULT)/2/rtl/arrival_timestamper.sv
	sed -i 's/(STORE_WORDS - 1)) store_ready/(STORE_WORDS - 2)) store_ready/' $(FAULT)/3/rtl/store_pool.sv
	for f in 1/rtl/arrival_timestamper.sv 2/rtl/arrival_timestamper.sv 3/rtl/store_pool.sv; do \
	  ! diff -q $(RTL_DIR)/$$(basename $$f) $(FAULT)/$$f > /dev/null || { echo "fault $$f not planted"; exit 1; }; \
	done
	for n in 1 2 3; do \
	  { $(MAKE) -s RTL_DIR=$(FAULT)/$$n/rtl BUILD_DIR=$(FAULT)/$$n/tb test > $(FAULT)/$$n/test.log 2>&1; \
	    echo $$? > $(FAULT)/$$n/rc; } & \
	done; wait
	status=0; for n in 1 2 3; do \
	  echo "fault $$n: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(FAULT)/$$n/test.log)"; \
	  grep -E "^FAIL" $(FAULT)/$$n/test.log | head -3; \
	  test "$$(cat $(FAULT)/$$n/rc)" != 0 || { echo "fault $$n not detected"; status=1; }; \
	done; exit $$status

# Out-of-context timing of each unit at 133 MHz (core 100 MHz x 1.33). The
# target fails unless every seed of every unit reports PASS. The store pool
# is placed with the static placer, because the default placer put the
# read decode far from the block RAM row at every seed tried.
OOC       := $(ROOT)/build/ingress/ooc
PNR_SEEDS ?= 1 2 3 4
OOC_MHZ   ?= 133

ooc:
	mkdir -p $(OOC)
	for top in $(UNITS); do \
	  yosys -q -l $(OOC)/$$top.yosys.log -p "read_slang $(UNIT_RTL) --top $$top; \
	    synth_ecp5 -top $$top -json $(OOC)/$$top.json; tee -o $(OOC)/$$top.stat.txt stat" & \
	done; wait
	for top in $(UNITS); do for s in $(PNR_SEEDS); do \
	  placer=; test $$top != store_pool || placer="--placer static"; \
	  { nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --timing-allow-fail $$placer \
	      --json $(OOC)/$$top.json --freq $(OOC_MHZ) --seed $$s --log $(OOC)/$$top.seed$$s.log --quiet; \
	    echo $$? > $(OOC)/$$top.seed$$s.rc; } & \
	done; done; wait
	status=0; for top in $(UNITS); do for s in $(PNR_SEEDS); do \
	  test "$$(cat $(OOC)/$$top.seed$$s.rc)" = 0 || { echo "$$top seed $$s: nextpnr failed"; status=1; continue; }; \
	  line=$$(grep "Max frequency for clock" $(OOC)/$$top.seed$$s.log | tail -1); \
	  echo "$$top seed $$s: $$line"; \
	  echo "$$line" | grep -q PASS || status=1; \
	done; done; exit $$status

clean:
	rm -rf $(BUILD_DIR) $(FAULT) $(OOC)
