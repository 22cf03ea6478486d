# Router build and test
SHELL := /bin/bash
BUILD ?= build
SEED ?= 1
TIMING_ALLOW_FAIL ?= 0
JOBS ?= $(shell nproc)

# The release steps run side by side after one synthesis, so they can be told not to run it again.
SYNTH_STEP ?= synth
PNR_SEEDS ?= 1 2 3 4

PACKAGES := rtl/pkg/router_hash_pkg.sv rtl/pkg/router_pkg.sv rtl/pkg/router_regs_pkg.sv
SKELETON_FILES := $(shell grep -v '^\#' rtl/skeleton.f)
ROUTER_FILES := $(shell grep -v '^\#' rtl/router.f)
VERILATOR_TB_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-BLKSEQ -Wno-ZERODLY lint/verilator.vlt

.PHONY: pnr-seeds mutant-check mutants all lint test test-skeleton test-skeleton-icarus test-checks synth pnr pack skeleton skeleton-synth model release clean check-generated ebr-sites

all: lint test synth pack

# generated files must match their generators
check-generated:
	python3 scripts/pinplan.py --check
	python3 scripts/gen_hash.py --check
	python3 flow/lpf_check.py constraints/router.lpf

# lint with Verilator and slang
lint: check-generated
	@echo "lint: verilator"
	verilator --lint-only -Wall lint/verilator.vlt tb/sim/ecp5_models.sv -Wno-BLKSEQ -Wno-ZERODLY --timing $(ROUTER_FILES) --top-module router_top
	@echo "lint: slang"
	yosys -q -p "read_slang rtl/io/ecp5_cells.sv $(ROUTER_FILES) --top router_top; hierarchy -check -top router_top"
	@echo "lint: pass"

# skeleton testbench in Verilator and the four-state run in Icarus
$(BUILD)/tb/skeleton/skeleton_tb: $(SKELETON_FILES) tb/skeleton/skeleton_tb.sv tb/sim/ecp5_models.sv
	mkdir -p $(BUILD)/tb/skeleton
	verilator $(VERILATOR_TB_FLAGS) --top-module skeleton_tb -Mdir $(BUILD)/tb/skeleton -o skeleton_tb \
	  tb/sim/ecp5_models.sv $(SKELETON_FILES) tb/skeleton/skeleton_tb.sv > $(BUILD)/tb/skeleton/build.log

test-skeleton: $(BUILD)/tb/skeleton/skeleton_tb
	$(BUILD)/tb/skeleton/skeleton_tb

test-skeleton-icarus:
	mkdir -p $(BUILD)/tb/icarus
	iverilog -g2012 -o $(BUILD)/tb/icarus/skeleton.vvp tb/sim/ecp5_models.sv $(SKELETON_FILES) tb/skeleton/skeleton_tb.sv -s skeleton_tb
	vvp -n $(BUILD)/tb/icarus/skeleton.vvp

test-checks:
	bash tests/check_checks.sh

-include model/model.mk
-include refmodel/refmodel.mk
-include $(wildcard tb/unit/*/unit.mk)
-include tb/top/top.mk
-include tb/top/coverage.mk
-include tb/top/gate.mk

UNIT_TESTS := $(patsubst tb/unit/%/unit.mk,unit-%,$(wildcard tb/unit/*/unit.mk))

# list the top-level tests first, so that make -j starts their long testbench build early
test: check-generated $(TEST_EXTRA) test-checks test-skeleton test-skeleton-icarus refmodel-test $(UNIT_TESTS)
	@echo "test: pass"

# the checks that every planted fault must trip
mutant-check: test skeleton

mutants:
	python3 scripts/run_mutations.py

# synthesis, place and route, and packing of the whole design
synth:
	flow/synth.sh rtl/router.f $(BUILD)/synth
	python3 flow/io_check.py $(BUILD)/synth/router.json
	python3 flow/units.py $(BUILD)/synth/router.json --check-rx-fifo
	python3 tb/unit/ingress/check_registered.py $(BUILD)/synth/router.json --top router_top \
	  $(foreach port,0 1 2 3 4 5 6 7,--prefix 'core.port_path[$(port)].parser.')

# The whole design routes with router1 on the static placer, while router2 stalls near 1 % of its
# wires overused. TIMING_ALLOW_FAIL=1 writes the route and bitstream of a run that fails timing,
# which then cannot sign off.
pnr: $(SYNTH_STEP)
	TIMING_ALLOW_FAIL=$(TIMING_ALLOW_FAIL) PLACER=static ROUTER=router1 flow/pnr.sh $(BUILD)/synth/router.json $(BUILD)/pnr $(SEED)
	python3 flow/placement_png.py $(BUILD)/pnr/routed.json $(BUILD)/pnr/placement.png
	python3 flow/paths.py $(BUILD)/pnr/report.json > $(BUILD)/pnr/paths.txt
	python3 flow/hold.py $(BUILD)/pnr/router.sdf
	python3 flow/crossings.py $(BUILD)/pnr/report.json --minimum 275 --sdf $(BUILD)/pnr/router.sdf \
	  --routed $(BUILD)/pnr/routed.json --buses host_request host_read sram_write sram_readback
	python3 flow/report.py $(BUILD)/pnr/pnr.log --routed $(BUILD)/pnr/routed.json

# Sign-off place and route: every seed of PNR_SEEDS side by side, all reported, passing when the
# committed seed and at least one other meet every clock, hold and crossing bound.
pnr-seeds: $(SYNTH_STEP)
	flow/pnr_seeds.sh $(BUILD)/synth/router.json $(BUILD)/pnr-seeds $(SEED) $(PNR_SEEDS)

# Remake the block RAM site table: place with free block RAMs, then fix each on the site nearest
# its logic. Run it again on the resulting placement to refine the table.
EBR_PLACEMENT ?= $(BUILD)/ebr_sites/placed.json

$(BUILD)/ebr_sites/placed.json: synth
	mkdir -p $(BUILD)/ebr_sites
	EBR_SITES=none nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/synth/router.json \
	  --lpf constraints/router.lpf --seed $(SEED) --placer static --pre-place flow/floorplan.py --no-route \
	  --write $@ --log $(BUILD)/ebr_sites/place.log --quiet

ebr-sites: $(EBR_PLACEMENT)
	python3 flow/ebr_sites.py $(EBR_PLACEMENT) --out constraints/ebr_sites.csv $(if $(EBR_KEEP),--keep $(EBR_KEEP))

pack: $(SYNTH_STEP)
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(BUILD)/synth/router.json --lpf constraints/router.lpf --pack-only --log $(BUILD)/synth/pack.log --quiet
	@echo "pack: pass"

skeleton-synth:
	flow/synth.sh rtl/skeleton.f $(BUILD)/skeleton/synth
	python3 flow/io_check.py $(BUILD)/skeleton/synth/router.json
	sed 's/^RGMII_RX_DEL_VALUE = [0-9]*/RGMII_RX_DEL_VALUE = 38/' doc/io_settings.txt > $(BUILD)/skeleton/io_settings_wrong.txt
	! python3 flow/io_check.py $(BUILD)/skeleton/synth/router.json --settings $(BUILD)/skeleton/io_settings_wrong.txt > /dev/null

skeleton: skeleton-synth
	flow/pnr.sh $(BUILD)/skeleton/synth/router.json $(BUILD)/skeleton/pnr $(SEED)
	python3 flow/report.py $(BUILD)/skeleton/pnr/pnr.log --routed $(BUILD)/skeleton/pnr/routed.json
	python3 flow/crossings.py $(BUILD)/skeleton/pnr/report.json --minimum 92
	python3 flow/hold.py $(BUILD)/skeleton/pnr/router.sdf
	python3 flow/placement_png.py $(BUILD)/skeleton/pnr/routed.json $(BUILD)/skeleton/pnr/placement.png

# every result from committed files, on a clean checkout
release:
	BUILD=$(BUILD) flow/release.sh

clean:
	rm -rf $(BUILD)/*
