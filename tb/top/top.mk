# Top-level testbench of ocote_top, Verilator and Icarus
# Included from the top Makefile, and runnable as make -f tb/top/top.mk from the checkout root.

PYTHON    ?= python3
VERILATOR ?= verilator

TB_TOP_VARIANT ?= A
TB_TOP_JOBS    ?= 4
TB_TOP_SEED    ?= 1
TB_TOP_PREFIX  ?= 4500
TB_TOP_BUILD   ?= build/tbtop
TB_TOP_CFG     := $(TB_TOP_BUILD)/cfg
TB_TOP_OBJ     := $(TB_TOP_BUILD)/obj
TB_TOP_BIN     := $(TB_TOP_OBJ)/tb_top

# Packages and the multi-module top files first, every other module by name
# TB_TOP_EXTRA names files that replace a unit by module name, such as a stand-in core
TB_TOP_EXTRA   ?=
TB_TOP_FIRST   := $(sort $(wildcard rtl/common/*_pkg.sv)) $(sort $(wildcard rtl/top/*.sv)) $(TB_TOP_EXTRA)
TB_TOP_LIBS    := -y rtl/common -y rtl/shell -y rtl/core -y rtl/top -y sim/ecp5
TB_TOP_RTL     := $(wildcard rtl/*/*.sv sim/ecp5/*.sv)
TB_TOP_CXX     := tb/top/tb_top.cpp tb/top/line_code.h tb/top/records.h tb/top/ethernet.h

.PHONY: tb-top-build tb-top-short tb-top-full tb-top-selftest tb-top-xcheck tb-top-xcheck-selftest \
        tb-top-config tb-top-cases tb-top-coverage tb-top-reset-selftest

## Build

$(TB_TOP_CFG)/tb_config.h: tb/top/configure.py rtl/top/ocote_top.sv model/tools/gen_geometry.py model/tools/gen_drift_table.py
	$(PYTHON) tb/top/configure.py --out $(TB_TOP_CFG) --variant $(TB_TOP_VARIANT)

$(TB_TOP_BIN): $(TB_TOP_CFG)/tb_config.h tb/top/tb_top.sv $(TB_TOP_CXX) $(TB_TOP_RTL)
	$(VERILATOR) --cc --exe --build --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --coverage-line --top-module tb_top +incdir+$(TB_TOP_CFG) $(TB_TOP_LIBS) \
	  $(TB_TOP_FIRST) tb/top/tb_top.sv tb/top/tb_top.cpp \
	  -CFLAGS "-std=c++20 -O2 -I$(abspath $(TB_TOP_CFG)) -I$(abspath tb/top)" \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" -j 4 --Mdir $(TB_TOP_OBJ) -o tb_top \
	  > $(TB_TOP_BUILD)/verilator.log 2>&1 || { tail -40 $(TB_TOP_BUILD)/verilator.log; exit 1; }

tb-top-build: $(TB_TOP_BIN)

# The checker alone, on records sent by the testbench itself
$(TB_TOP_BUILD)/tb_check: $(TB_TOP_CXX)
	@mkdir -p $(TB_TOP_BUILD)/cfg-check
	printf '#define TB_REGISTER_BUS 0\n' > $(TB_TOP_BUILD)/cfg-check/tb_config.h
	$(CXX) -std=c++20 -O2 -DTB_LOOPBACK_ONLY -I$(TB_TOP_BUILD)/cfg-check -Itb/top tb/top/tb_top.cpp -o $@

## Stimulus from the model

$(TB_TOP_BUILD)/%/stamp: tests/cases/top_%.json tb/top/stimulus.py $(wildcard model/ocote_model/*.py) model/tools/run_stream.py
	@mkdir -p $(TB_TOP_BUILD)/$*
	$(PYTHON) tb/top/stimulus.py tests/cases/top_$*.json --out $(TB_TOP_BUILD)/$* --variant $(TB_TOP_VARIANT)
	touch $@

## Runs

tb-top-selftest: $(TB_TOP_BUILD)/tb_check $(TB_TOP_BUILD)/short/stamp
	$(PYTHON) tb/top/selftest.py --checker $(TB_TOP_BUILD)/tb_check --case $(TB_TOP_BUILD)/short/rated \
	  --work $(TB_TOP_BUILD)/selftest

# The parts of tb-top-short one at a time, as the checks run them
tb-top-config: $(TB_TOP_CFG)/tb_config.h

tb-top-cases: $(TB_TOP_BUILD)/tb_check
	$(MAKE) -f tb/top/top.mk $(TB_TOP_BIN) $(TB_TOP_BUILD)/short/stamp
	$(PYTHON) tb/top/run.py --bin $(TB_TOP_BIN) --cases $(TB_TOP_BUILD)/short \
	  --out $(TB_TOP_BUILD)/short-run --jobs $(TB_TOP_JOBS) --seed $(TB_TOP_SEED) \
	  --prefix-us $(TB_TOP_PREFIX)

tb-top-coverage:
	$(PYTHON) tb/top/coverage.py --run $(TB_TOP_BUILD)/short-run --target 90

# Every part runs even when an earlier one fails, and the target fails at the end
tb-top-short: TB_TOP_SET := short
tb-top-full:  TB_TOP_SET := full
tb-top-short tb-top-full: $(TB_TOP_BUILD)/tb_check
	@mkdir -p $(TB_TOP_BUILD)
	@status=0; \
	$(MAKE) -f tb/top/top.mk tb-top-selftest || status=1; \
	$(MAKE) -f tb/top/top.mk $(TB_TOP_BIN) $(TB_TOP_BUILD)/$(TB_TOP_SET)/stamp || status=1; \
	$(PYTHON) tb/top/run.py --bin $(TB_TOP_BIN) --cases $(TB_TOP_BUILD)/$(TB_TOP_SET) \
	  --out $(TB_TOP_BUILD)/$(TB_TOP_SET)-run --jobs $(TB_TOP_JOBS) --seed $(TB_TOP_SEED) \
	  --prefix-us $(TB_TOP_PREFIX) || status=1; \
	$(MAKE) -f tb/top/top.mk tb-top-xcheck || status=1; \
	$(PYTHON) tb/top/coverage.py --run $(TB_TOP_BUILD)/$(TB_TOP_SET)-run --target 90 \
	  $(if $(filter full,$(TB_TOP_SET)),--enforce) || status=1; \
	if [ $$status = 0 ]; then echo "PASS tb-top-$(TB_TOP_SET)"; else echo "FAIL tb-top-$(TB_TOP_SET)"; fi; \
	exit $$status

# The reset bounds must fail on a SOFT_RESET bit that resets nothing (clk_eng)
# and on one that never clears (sclk_out). The good design runs the same case
# and must show neither. No lane needs to train, so the prefix only has to
# outlast the timing-clock monitor's first millisecond.
TB_TOP_RESET_BAD := $(TB_TOP_BUILD)/reset-bad

tb-top-reset-selftest: $(TB_TOP_BIN) $(TB_TOP_BUILD)/reset_selftest/stamp
	@mkdir -p $(TB_TOP_RESET_BAD)
	sed "s/soft_resets       <= csr_wdata\[5:0\];/soft_resets       <= (csr_wdata[5:0] \& 6'b110111) | (soft_resets \& 6'b010000);/" \
	  rtl/shell/csr_system.sv > $(TB_TOP_RESET_BAD)/csr_system.sv
	@! cmp -s rtl/shell/csr_system.sv $(TB_TOP_RESET_BAD)/csr_system.sv \
	  || { echo "FAIL reset self-test: SOFT_RESET is no longer written this way in csr_system"; exit 1; }
	$(MAKE) -f tb/top/top.mk TB_TOP_BUILD=$(TB_TOP_RESET_BAD)/build TB_TOP_EXTRA=$(TB_TOP_RESET_BAD)/csr_system.sv \
	  $(TB_TOP_RESET_BAD)/build/obj/tb_top
	-$(PYTHON) tb/top/run.py --bin $(TB_TOP_BIN) --cases $(TB_TOP_BUILD)/reset_selftest \
	  --out $(TB_TOP_RESET_BAD)/good-run --seed $(TB_TOP_SEED) --prefix-us 1200 > $(TB_TOP_RESET_BAD)/good.log 2>&1
	-$(PYTHON) tb/top/run.py --bin $(TB_TOP_RESET_BAD)/build/obj/tb_top --cases $(TB_TOP_BUILD)/reset_selftest \
	  --out $(TB_TOP_RESET_BAD)/bad-run --seed $(TB_TOP_SEED) --prefix-us 1200 > $(TB_TOP_RESET_BAD)/bad.log 2>&1
	@status=0; \
	for text in 'sets the eng bit was answered' 'reset of eng requested at .* did not assert by' \
	            'clears the out bit was answered' 'reset of out requested until .* did not end by'; do \
	  if grep -q "$$text" $(TB_TOP_RESET_BAD)/bad-run/reset_bounds.log; then echo "reset self-test: caught: $$text"; \
	  else echo "reset self-test: not caught: $$text"; status=1; fi; \
	done; \
	grep -q 'summary reset_bounds' $(TB_TOP_RESET_BAD)/good-run/reset_bounds.log \
	  || { echo "reset self-test: the good design's run did not finish"; status=1; }; \
	if grep -E 'did not (assert|end)|is still (set|clear)|had not (asserted|ended)' \
	  $(TB_TOP_RESET_BAD)/good-run/reset_bounds.log; then \
	  echo "reset self-test: the good design fails a reset bound"; status=1; fi; \
	if [ $$status = 0 ]; then echo "PASS reset self-test"; else echo "FAIL reset self-test"; fi; \
	exit $$status

## Four-state check in Icarus

tb-top-xcheck: $(TB_TOP_CFG)/tb_config.h
	$(PYTHON) tb/top/xcheck.py --cfg $(TB_TOP_CFG) --out $(TB_TOP_BUILD)/xcheck --extra $(TB_TOP_EXTRA)

# The four-state run must fail when a control register loses its reset value
tb-top-xcheck-selftest: $(TB_TOP_CFG)/tb_config.h
	@mkdir -p $(TB_TOP_BUILD)/xcheck-bad
	sed '/sd_cke *<= *1.b1;/d' rtl/shell/sdram_controller.sv > $(TB_TOP_BUILD)/xcheck-bad/sdram_controller.sv
	@! cmp -s rtl/shell/sdram_controller.sv $(TB_TOP_BUILD)/xcheck-bad/sdram_controller.sv \
	  || { echo "FAIL xcheck self-test: the SDRAM controller no longer resets sd_cke this way"; exit 1; }
	@if $(PYTHON) tb/top/xcheck.py --cfg $(TB_TOP_CFG) --out $(TB_TOP_BUILD)/xcheck-bad \
	  --extra $(TB_TOP_BUILD)/xcheck-bad/sdram_controller.sv > $(TB_TOP_BUILD)/xcheck-bad/run.log 2>&1; \
	then echo "FAIL xcheck self-test: an unknown CKE was not caught"; exit 1; fi
	@grep -m 2 'unknown control output sdram_cke' $(TB_TOP_BUILD)/xcheck-bad/run.log \
	  || { echo "FAIL xcheck self-test: the run failed for another reason"; exit 1; }
	@echo "PASS xcheck self-test: an unknown CKE fails the four-state run"
