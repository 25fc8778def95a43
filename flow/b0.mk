# B0 (850 MHz): timing ECO on the final A0 database
# The Makefile includes this after its layout keys and ahead of the hand-off, which takes B0_DIR and
# B0_PERIOD_PS from here.

B0_PERIOD_PS := 1176.5
SHIFT_SDC := constraints/javari_trb_shift.sdc
B0_RUN ?= b0
B0_DIR := build/$(B0_RUN)

# Start database
# The ECO starts from this run's final database, which make brings up to date first. A start folder
# given on the command line (B0_START_DIR=build/...) is taken as it stands, keyed by the name of its
# final stamp, which holds the content key of that database.
B0_START_DIR ?= $(RUN_DIR)
ifeq ($(B0_START_DIR),$(RUN_DIR))
B0_START := $(RUN_DIR)/13_final.$(FINAL_KEY).done
else
B0_START := $(firstword $(wildcard $(B0_START_DIR)/13_final.*.done))
endif

B0_ECO_KEY := $(call key,$(notdir $(B0_START)) $(B0_PERIOD_PS),flow/14_eco.tcl $(LAYOUT_COMMON))
B0_GDS_KEY := $(call key,$(B0_ECO_KEY),flow/gds.py)
B0_CHECK_KEY := $(call key,$(B0_GDS_KEY),scripts/check_eco)

.PHONY: b0 b0-check b0-check-faults

b0: $(B0_DIR)/check_eco.$(B0_CHECK_KEY).done

# ECO rounds
$(B0_DIR)/14_eco.$(B0_ECO_KEY).done: | $(B0_START)
	@test -n "$(B0_START)" || { echo "b0: no final database in $(B0_START_DIR)"; exit 1; }
	@echo "B0 ECO from $(B0_START_DIR) in $(B0_DIR)"
	rm -f $(B0_DIR)/*.done
	mkdir -p $(B0_DIR)
	RUN_DIR=$(B0_DIR) ECO_START_DIR=$(B0_START_DIR) CLK_PERIOD_PS=$(B0_PERIOD_PS) SDC_FILE=$(FUNC_SDC) \
	  SHIFT_SDC_FILE=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) flow/14_eco.tcl > $(B0_DIR)/14_eco.log 2>&1 || { tail -20 $(B0_DIR)/14_eco.log; exit 1; }
	grep -E '^eco: |^(start|round [0-9]+|final) ' $(B0_DIR)/14_eco.log
	test ! -s $(B0_DIR)/14_eco_drc.rpt || { echo "router violations left"; exit 1; }
	touch $@

# GDS, merged as A0's
$(B0_DIR)/gds.$(B0_GDS_KEY).done: | $(B0_DIR)/14_eco.$(B0_ECO_KEY).done
	rm -f $(B0_DIR)/gds.*.done $(B0_DIR)/check_eco.*.done
	$(KLAYOUT_PYTHON) flow/gds.py $(B0_DIR)/14_eco.def $(B0_DIR)/javari_trb.gds $(PLATFORM_DIR) \
	  > $(B0_DIR)/gds.log 2>&1 || { tail -20 $(B0_DIR)/gds.log; exit 1; }
	grep '^gds:' $(B0_DIR)/gds.log
	touch $@

# Cells touched and SLVT share against the start
$(B0_DIR)/check_eco.$(B0_CHECK_KEY).done: | $(B0_DIR)/gds.$(B0_GDS_KEY).done
	rm -f $(B0_DIR)/check_eco.*.done
	$(PYTHON) scripts/check_eco $(B0_START_DIR)/13_final.def $(B0_DIR)/14_eco.def
	touch $@

b0-check:
	$(PYTHON) scripts/check_eco $(B0_START_DIR)/13_final.def $(B0_DIR)/14_eco.def

# check_eco seen to fail on faulty copies of the B0 DEF in B0_DIR/faults: every RVT cell made SLVT
# (over both limits), and the DEF cut short inside its components
B0_FAULTS_DIR := $(B0_DIR)/faults

b0-check-faults:
	rm -rf $(B0_FAULTS_DIR) && mkdir -p $(B0_FAULTS_DIR)
	sed -E '/^COMPONENTS /,/^END COMPONENTS/{/ (FILLER|TAPCELL)/!s/^( *- \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /}' \
	  $(B0_DIR)/14_eco.def > $(B0_FAULTS_DIR)/slvt.def
	sed '/^END COMPONENTS/,$$d' $(B0_DIR)/14_eco.def > $(B0_FAULTS_DIR)/cut.def
	@for fault in slvt cut; do \
	  if $(PYTHON) scripts/check_eco $(B0_START_DIR)/13_final.def $(B0_FAULTS_DIR)/$$fault.def; then \
	    echo "b0-check-faults: check_eco passed the $$fault fault"; exit 1; \
	  fi; \
	  echo "b0-check-faults: check_eco failed the $$fault fault, as it must"; \
	done
