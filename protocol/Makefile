# Murphi models of the window life cycle and the record merger pipeline.
# They need rumur (Debian package rumur) and a C compiler, and run outside CI.

BUILD_DIR ?= ../build/protocol
export BUILD_DIR

RUN := ./run.sh

.PHONY: all life merger mutants clean

all: life merger

life:
	@rm -f $(BUILD_DIR)/results.txt
	$(RUN) window_life life_steady FAULTS=0 T0S=9
	$(RUN) window_life life_one_fault FAULTS=1 T0S=5
	$(RUN) window_life life_two_faults FAULTS=2 T0S=4

merger:
	$(RUN) merger_pipeline merger_tags
	$(RUN) merger_pipeline merger_store DC=18 SMAX=18 GMAX=18 BMAX=24 T0S=3 COVER_STORE=1

# Each rule dropped in turn must give a counterexample. The merger's rules
# run with the longer deadline, where results with tracks can be accepted.
LIFE_RULES := ACK_AFTER_CLOSE RETIRE_AFTER_ABORT IGNORE_IDLE_ABORT CORE_FLUSH_TO_ACK \
  ORDER_AFTER_FLUSH CLEAR_WHILE_FLUSH HOLD_EARLY_RESULT SEE_ENG_RESET \
  RELEASE_BY_PAGE RESYNC_AFTER_FLUSH NEXT_FROM_NEW
MERGER_RULES := FULL_SIZE EXPIRE_FRESH GAP EMPTY_EXACT

mutants:
	@for rule in $(LIFE_RULES); do \
	  EXPECT=error THREADS=1 LIMIT=600 $(RUN) window_life drop_$$rule RULE_$$rule=0 FAULTS=2 T0S=5 || exit 1; \
	done
	@for rule in $(MERGER_RULES); do \
	  EXPECT=error THREADS=1 $(RUN) merger_pipeline drop_$$rule RULE_$$rule=0 \
	    DC=18 SMAX=18 GMAX=18 BMAX=24 T0S=3 || exit 1; \
	done

clean:
	rm -rf $(BUILD_DIR)
