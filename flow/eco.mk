# Timing ECO revisions on a routed database
# B0 (850 MHz) is a timing ECO on A0's final database, and C0 (900 MHz) one on B0's. Both run the
# one ECO stage, flow/14_eco.tcl, with the revision's period, start folder and stage, setup target,
# order of moves and run folder as its parameters. The Makefile includes this after its layout keys
# and ahead of the hand-off, which takes each revision's folder and period from here.

SHIFT_SDC := constraints/javari_trb_shift.sdc

# Hold target of both revisions' rounds
# The router's hold at FF read up to 5.6 ps better than the sign-off's on SRAM inputs of C0, more
# than the 5 ps margin of the layout stages, so the ECO rounds aim at 8 ps (design review R28).
ECO_HOLD_TARGET_PS := 8

# B0: 850 MHz from A0's final database, one repair choosing among Vt swaps, sizes and buffers
B0_PERIOD_PS := 1176.5
B0_RUN ?= b0
B0_DEFAULT_START_DIR := $(RUN_DIR)
B0_START_DIR ?= $(B0_DEFAULT_START_DIR)
B0_START_STAGE := 13_final
B0_DEFAULT_START := $(RUN_DIR)/13_final.$(FINAL_KEY).done
B0_SETUP_TARGET_PS :=
B0_SEQUENCE :=
B0_VIA_DEFS :=

# C0: 900 MHz from B0's database, with Vt swaps first, then sizes, then buffers (run c0-1)
C0_PERIOD_PS := 1111.1
C0_RUN ?= c0
C0_DEFAULT_START_DIR = $(B0_DIR)
C0_START_DIR ?= $(C0_DEFAULT_START_DIR)
C0_START_STAGE := 14_eco
C0_DEFAULT_START = $(B0_DIR)/14_eco.$(B0_ECO_KEY).done
C0_SETUP_TARGET_PS :=
C0_SEQUENCE := vt_swap sizeup buffer
C0_VIA_DEFS = $(B0_DIR)/14_eco.def

# Cells touched are counted against A0's final database for both revisions, so that C0's count
# holds B0's edits and its own together. C0's count also goes through B0's DEF, so that a cell that
# B0 changed and C0 put back still counts (design review R29).
ECO_BASE_DEF = $(B0_START_DIR)/13_final.def

# eco_revision,REV: the rules of one revision
# The ECO starts from the start folder's database, which make brings up to date first. A start
# folder given on the command line (REV_START_DIR=build/...) is taken as it stands, keyed by the
# name of its stage stamp, which holds the content key of that database.
define eco_revision
$(1)_DIR := build/$$($(1)_RUN)
ifeq ($$($(1)_START_DIR),$$($(1)_DEFAULT_START_DIR))
$(1)_START := $$($(1)_DEFAULT_START)
else
$(1)_START := $$(firstword $$(wildcard $$($(1)_START_DIR)/$$($(1)_START_STAGE).*.done))
endif
$(1)_ECO_KEY := $$(call key,$$(notdir $$($(1)_START)) $$($(1)_PERIOD_PS) $$($(1)_SETUP_TARGET_PS) $$(ECO_HOLD_TARGET_PS) $$($(1)_SEQUENCE),flow/14_eco.tcl $$(LAYOUT_COMMON))
$(1)_GDS_KEY := $$(call key,$$($(1)_ECO_KEY),flow/gds.py)
$(1)_CHECK_KEY := $$(call key,$$($(1)_GDS_KEY),scripts/check_eco)

# ECO rounds
$$($(1)_DIR)/14_eco.$$($(1)_ECO_KEY).done: | $$($(1)_START)
	@test -n "$$($(1)_START)" || { echo "$(1): no $$($(1)_START_STAGE) database in $$($(1)_START_DIR)"; exit 1; }
	@echo "$(1) ECO from $$($(1)_START_DIR) in $$($(1)_DIR)"
	rm -f $$($(1)_DIR)/*.done
	mkdir -p $$($(1)_DIR)
	RUN_DIR=$$($(1)_DIR) ECO_START_DIR=$$($(1)_START_DIR) ECO_START_STAGE=$$($(1)_START_STAGE) \
	  CLK_PERIOD_PS=$$($(1)_PERIOD_PS) $$(if $$($(1)_SETUP_TARGET_PS),ECO_SETUP_TARGET_PS=$$($(1)_SETUP_TARGET_PS)) \
	  ECO_HOLD_TARGET_PS=$$(ECO_HOLD_TARGET_PS) \
	  $$(if $$($(1)_SEQUENCE),ECO_SEQUENCE="$$($(1)_SEQUENCE)") SDC_FILE=$$(FUNC_SDC) \
	  SHIFT_SDC_FILE=$$(SHIFT_SDC) FLOW_HOME=$$(FLOW_HOME) \
	  $$(ROUTER) flow/14_eco.tcl > $$($(1)_DIR)/14_eco.log 2>&1 || { tail -20 $$($(1)_DIR)/14_eco.log; exit 1; }
	grep -E '^eco: |^(start|round [0-9]+|final) ' $$($(1)_DIR)/14_eco.log
	test ! -s $$($(1)_DIR)/14_eco_drc.rpt || { echo "router violations left"; exit 1; }
	touch $$@

# GDS, merged as A0's
$$($(1)_DIR)/gds.$$($(1)_GDS_KEY).done: | $$($(1)_DIR)/14_eco.$$($(1)_ECO_KEY).done
	rm -f $$($(1)_DIR)/gds.*.done $$($(1)_DIR)/check_eco.*.done
	$$(KLAYOUT_PYTHON) flow/gds.py $$($(1)_DIR)/14_eco.def $$($(1)_DIR)/javari_trb.gds $$(PLATFORM_DIR) \
	  > $$($(1)_DIR)/gds.log 2>&1 || { tail -20 $$($(1)_DIR)/gds.log; exit 1; }
	grep '^gds:' $$($(1)_DIR)/gds.log
	touch $$@

# Cells touched and SLVT share against A0's final database
$$($(1)_DIR)/check_eco.$$($(1)_CHECK_KEY).done: | $$($(1)_DIR)/gds.$$($(1)_GDS_KEY).done
	rm -f $$($(1)_DIR)/check_eco.*.done
	$$(PYTHON) scripts/check_eco $$(ECO_BASE_DEF) $$($(1)_DIR)/14_eco.def $$(addprefix --via ,$$($(1)_VIA_DEFS))
	touch $$@
endef

$(eval $(call eco_revision,B0))
$(eval $(call eco_revision,C0))

.PHONY: b0 c0 b0-check c0-check b0-check-faults eco-paths

b0: $(B0_DIR)/check_eco.$(B0_CHECK_KEY).done
c0: $(C0_DIR)/check_eco.$(C0_CHECK_KEY).done

b0-check:
	$(PYTHON) scripts/check_eco $(ECO_BASE_DEF) $(B0_DIR)/14_eco.def

c0-check:
	$(PYTHON) scripts/check_eco $(ECO_BASE_DEF) $(C0_DIR)/14_eco.def $(addprefix --via ,$(C0_VIA_DEFS))

# Endpoint slack by unit, path classes and cells on the paths under the target, at the start and
# end of a revision's ECO (ECO_REVISION=B0 or C0), against the touch budget of 5% of A0's cells
ECO_REVISION ?= C0
ECO_BUDGET ?= 2691

eco-paths:
	@for table in start final; do \
	  echo "eco-paths: $(ECO_REVISION) $$table"; \
	  $(PYTHON) scripts/eco_paths $($(ECO_REVISION)_DIR)/14_eco_$${table}_endpoints.txt \
	    --target $(if $($(ECO_REVISION)_SETUP_TARGET_PS),$($(ECO_REVISION)_SETUP_TARGET_PS),10) --budget $(ECO_BUDGET) \
	    $(if $(ECO_USED),--used $(ECO_USED)) || exit 1; \
	done

# check_eco seen to fail on faulty copies of the B0 DEF in B0_DIR/faults: every RVT cell made SLVT
# (over both limits), and the DEF cut short inside its components
B0_FAULTS_DIR := $(B0_DIR)/faults

b0-check-faults:
	rm -rf $(B0_FAULTS_DIR) && mkdir -p $(B0_FAULTS_DIR)
	sed -E '/^COMPONENTS /,/^END COMPONENTS/{/ (FILLER|TAPCELL)/!s/^( *- \S+ \S+)_ASAP7_75t_R /\1_ASAP7_75t_SL /}' \
	  $(B0_DIR)/14_eco.def > $(B0_FAULTS_DIR)/slvt.def
	sed '/^END COMPONENTS/,$$d' $(B0_DIR)/14_eco.def > $(B0_FAULTS_DIR)/cut.def
	@for fault in slvt cut; do \
	  if $(PYTHON) scripts/check_eco $(ECO_BASE_DEF) $(B0_FAULTS_DIR)/$$fault.def; then \
	    echo "b0-check-faults: check_eco passed the $$fault fault"; exit 1; \
	  fi; \
	  echo "b0-check-faults: check_eco failed the $$fault fault, as it must"; \
	done
