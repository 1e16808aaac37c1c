# ocote-trig build

PYTHON  ?= python3
YOSYS   ?= yosys
NEXTPNR ?= nextpnr-ecp5
ECPPACK ?= ecppack

VARIANT ?= A
SEED    ?= 1
UNIT    ?=
FREQ    ?=

FLOW   := build/flow
STAGE  := FLOW_STAMPS=$(FLOW)/stamps $(PYTHON) flow/stage.py
DEVICE := --85k --package CABGA554 --speed 8
LPF    := constraints/ocote_top.lpf

SHELL_SOURCES  := $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/top/*.sv))
CORE_SOURCES_A ?= flow/proto/core_loop.sv
CORE_SOURCES_B ?= flow/proto/core_count.sv
CORE_SOURCES   ?= $(CORE_SOURCES_$(VARIANT))
OOC_SOURCES    ?= $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/top/*.sv))

SHELL_DIR   := $(FLOW)/shell
VARIANT_DIR := $(FLOW)/$(VARIANT)
PNR_DIR     := $(VARIANT_DIR)/seed$(SEED)
OOC_DIR     := $(FLOW)/ooc/$(UNIT)

.PHONY: pins synth shell-diff pnr pack ooc flow-deps flow-test model-test

## Pins

pins:
	$(PYTHON) flow/pinplan.py --check

## Synthesis

synth:
	@mkdir -p $(SHELL_DIR) $(VARIANT_DIR)
	$(STAGE) shell --tool "$(YOSYS) -V" \
	  --in $(SHELL_SOURCES) flow/core_ports.sv flow/ecp5_bb.sv flow/synth_shell.tcl \
	  --out $(SHELL_DIR)/shell.json -- \
	  env FLOW_OUT=$(SHELL_DIR) SOURCES="$(SHELL_SOURCES)" \
	  $(YOSYS) -q -l $(SHELL_DIR)/yosys.log -c flow/synth_shell.tcl
	$(STAGE) core-$(VARIANT) --tool "$(YOSYS) -V" \
	  --in $(CORE_SOURCES) flow/ecp5_bb.sv flow/synth_core.tcl \
	  --out $(VARIANT_DIR)/core.json -- \
	  env FLOW_OUT=$(VARIANT_DIR) VARIANT=$(VARIANT) SOURCES="$(CORE_SOURCES)" \
	  $(YOSYS) -q -l $(VARIANT_DIR)/core.log -c flow/synth_core.tcl
	$(STAGE) join-$(VARIANT) --tool "$(YOSYS) -V" \
	  --in $(SHELL_DIR)/shell.json $(VARIANT_DIR)/core.json flow/join.tcl \
	  --out $(VARIANT_DIR)/design.json -- \
	  env FLOW_OUT=$(VARIANT_DIR) SHELL_JSON=$(SHELL_DIR)/shell.json CORE_JSON=$(VARIANT_DIR)/core.json \
	  $(YOSYS) -q -l $(VARIANT_DIR)/join.log -c flow/join.tcl

# Shell cells must carry the same names in both variants
shell-diff:
	$(PYTHON) flow/shell_diff.py $(FLOW)/A/design.json $(FLOW)/B/design.json

## Place and route

flow-deps:
	$(PYTHON) -m pip install -q -r flow/requirements.txt

pnr: pins
	$(STAGE) pnr-$(VARIANT)-seed$(SEED) --tool "$(NEXTPNR) --version" \
	  --in $(VARIANT_DIR)/design.json $(LPF) \
	  --out $(PNR_DIR)/routed.json $(PNR_DIR)/report.json $(PNR_DIR)/ocote.config -- \
	  $(NEXTPNR) $(DEVICE) --json $(VARIANT_DIR)/design.json --lpf $(LPF) \
	  --placer static --seed $(SEED) --report $(PNR_DIR)/report.json \
	  --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/ocote.config \
	  -q -l $(PNR_DIR)/nextpnr.log
	$(PYTHON) flow/report.py $(PNR_DIR)/report.json $(PNR_DIR)/nextpnr.log --out $(PNR_DIR)/summary.txt
	$(PYTHON) flow/placement.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png

## Bitstream

pack:
	$(STAGE) pack-$(VARIANT)-seed$(SEED) --in $(PNR_DIR)/ocote.config \
	  --out $(PNR_DIR)/ocote_$(VARIANT).bit -- \
	  $(ECPPACK) --compress $(PNR_DIR)/ocote.config $(PNR_DIR)/ocote_$(VARIANT).bit

## Out-of-context timing of one unit

ooc:
	@test -n "$(UNIT)" -a -n "$(FREQ)" || { echo "usage: make ooc UNIT=<module> FREQ=<MHz>"; exit 2; }
	@mkdir -p $(OOC_DIR)
	$(STAGE) ooc-synth-$(UNIT) --tool "$(YOSYS) -V" \
	  --in $(OOC_SOURCES) flow/ecp5_bb.sv flow/synth_ooc.tcl \
	  --out $(OOC_DIR)/unit.json -- \
	  env FLOW_OUT=$(OOC_DIR) UNIT=$(UNIT) SOURCES="$(OOC_SOURCES)" \
	  $(YOSYS) -q -l $(OOC_DIR)/yosys.log -c flow/synth_ooc.tcl
	@# nextpnr stops with an error when the unit misses FREQ, but its report still names the fmax
	$(STAGE) ooc-pnr-$(UNIT)-$(FREQ) --tool "$(NEXTPNR) --version" \
	  --in $(OOC_DIR)/unit.json --out $(OOC_DIR)/$(FREQ)MHz/report.json -- \
	  $(NEXTPNR) $(DEVICE) --out-of-context --freq $(FREQ) --json $(OOC_DIR)/unit.json \
	  --placer static --seed $(SEED) --report $(OOC_DIR)/$(FREQ)MHz/report.json \
	  -q -l $(OOC_DIR)/$(FREQ)MHz/nextpnr.log; \
	status=$$?; \
	$(PYTHON) flow/report.py --ooc $(OOC_DIR)/$(FREQ)MHz/report.json $(OOC_DIR)/$(FREQ)MHz/nextpnr.log \
	  --out $(OOC_DIR)/$(FREQ)MHz/summary.txt || status=1; \
	exit $$status

## Checks of the flow scripts and the ECP5 models

flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/tests

model-test:
	$(PYTHON) sim/ecp5/tests/run.py --build $(FLOW)/sim_ecp5
	$(PYTHON) sim/ecp5/tests/mutants.py
