# Lint and parse of the whole design, both variants

VERILATOR ?= verilator
YOSYS     ?= yosys

LINT_DIR      := build/mutation/lint
LINT_PACKAGES := $(sort $(wildcard rtl/common/*_pkg.sv))
LINT_SOURCES  := $(LINT_PACKAGES) $(filter-out $(LINT_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
LINT_FLAGS    := --lint-only -Wall --timescale 1ns/1ps -y sim/ecp5
LINT_CELLS     = $(shell $(YOSYS)-config --datdir)/ecp5/cells_bb.v
LINT_MESSAGE  := : (warning|error): |^(Warning|ERROR):

.PHONY: lint

# Variant A also lints every module that ocote_top does not instantiate, as a
# top of its own. MULTITOP only reports those extra tops, so it is waived there.
# Slang prints warnings without failing, so its logs are searched for them.
lint:
	@mkdir -p $(LINT_DIR)
	@status=0; \
	for variant in A B; do \
	  if [ $$variant = A ]; then tops=-Wno-MULTITOP; else tops="--top-module ocote_top"; fi; \
	  echo "verilator -Wall, variant $$variant"; \
	  $(VERILATOR) $(LINT_FLAGS) $$tops -GVARIANT="\"$$variant\"" $(LINT_SOURCES) \
	    >$(LINT_DIR)/verilator_$$variant.log 2>&1 \
	    || { grep -E '^%(Warning|Error)' $(LINT_DIR)/verilator_$$variant.log; status=1; }; \
	  if [ $$variant = A ]; then tops=; else tops="--top ocote_top"; fi; \
	  echo "yosys read_slang, variant $$variant"; \
	  $(YOSYS) -q -l $(LINT_DIR)/slang_$$variant.log \
	    -p "read_slang -v $(LINT_CELLS) -v flow/ecp5_bb.sv $$tops -G VARIANT=\"$$variant\" $(LINT_SOURCES)" \
	    >/dev/null 2>&1 || status=1; \
	  log=$(LINT_DIR)/slang_$$variant.log; \
	  if grep -qE '$(LINT_MESSAGE)' $$log; then \
	    echo "$$(grep -E '$(LINT_MESSAGE)' $$log | sort -u | wc -l) distinct messages in $$log:"; \
	    grep -E '$(LINT_MESSAGE)' $$log | sort -u | head -10; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "PASS lint"; else echo "FAIL lint (logs in $(LINT_DIR))"; fi; \
	exit $$status
