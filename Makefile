# Javari-TRB build

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Design
# DESIGN=javari_trb5 builds the five-lane derivative in build/trb5, with its own design description,
# layout settings and period; the four-lane block is the default. The derivative's folders and
# period are set for either value, because the whole sign-off and the hand-off reach both blocks.
DESIGN ?= javari_trb
TRB5_SYNTH_DIR := build/trb5/synth
TRB5_RUN := trb5/place
TRB5_RUN_DIR := build/$(TRB5_RUN)
TRB5_PERIOD_PS := 1176.5
ifeq ($(DESIGN),javari_trb5)
DESIGN_JSON ?= designs/javari_trb5.json
SYNTH_DIR ?= $(TRB5_SYNTH_DIR)
RUN ?= $(TRB5_RUN)
DESIGN_SETTINGS := flow/javari_trb5.tcl
DESIGN_ENV := TOP=javari_trb5 DESIGN_SETTINGS=$(DESIGN_SETTINGS) CLK_PERIOD_PS=$(TRB5_PERIOD_PS)
DESIGN_PERIOD_PS := $(TRB5_PERIOD_PS)
DESIGN_BUILD := build/trb5
DESIGN_SUFFIX := _trb5
DESIGN_LANES := 5
DESIGN_SIGNOFF_DIR := build/signoff/javari_trb5
SIM_TOP_DEFINE := +define+TOP_MODULE=javari_trb5
else ifeq ($(DESIGN),javari_trb)
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
RUN ?= place
DESIGN_SETTINGS :=
DESIGN_ENV :=
DESIGN_PERIOD_PS := 1219.5
DESIGN_BUILD := build
DESIGN_SUFFIX :=
DESIGN_LANES := 4
DESIGN_SIGNOFF_DIR := build/signoff/javari_trb
SIM_TOP_DEFINE :=
else
$(error DESIGN is javari_trb or javari_trb5, not $(DESIGN))
endif

# The revisions, the drill and the targets over every block start from the four-lane run, so they
# refuse the derivative
FOUR_LANE_GOALS := ci signoff handoff handoff-a0 handoff-faults b0 c0 b0-check c0-check b0-check-faults eco-paths \
  drill drill-%
ifneq ($(DESIGN),javari_trb)
ifneq ($(filter $(FOUR_LANE_GOALS),$(MAKECMDGOALS)),)
$(error the targets $(filter $(FOUR_LANE_GOALS),$(MAKECMDGOALS)) start from the four-lane run; leave DESIGN unset)
endif
endif
TOP := $(DESIGN)
FUNC_SDC := constraints/javari_trb_func.sdc
SHIFT_SDC := constraints/javari_trb_shift.sdc
SDC_FILES := $(FUNC_SDC) constraints/javari_trb_shift.sdc constraints/javari_trb_common.sdc
RUN_DIR := build/$(RUN)
NETLIST ?= $(SYNTH_DIR)/$(TOP).v

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES = $(shell jq -r '.inc[]?' $(DESIGN_JSON) 2>/dev/null)

# Content keys
# Each stage's key is a hash of its own input files and the key of the stage before it, so a stage
# is redone only when the content of something it depends on changes, never for a date alone.
key = $(firstword $(shell { echo '$(strip $(1))'; cat $(2) /dev/null; } | sha256sum))

SYNTH_KEY := $(call key,synth $(DESIGN_ENV),$(DESIGN_JSON) $(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SDC_FILES))
LAYOUT_COMMON := flow/settings.tcl $(DESIGN_SETTINGS) flow/load.tcl $(SDC_FILES) $(TOOLS_DIR)/tools.mk \
  $(TOOLS_DIR)/router_hooks.tcl
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(NETLIST),flow/1_floorplan.tcl $(LAYOUT_COMMON))
MACROS_KEY := $(call key,$(FLOORPLAN_KEY),flow/2_macros.tcl $(LAYOUT_COMMON))
PINS_KEY := $(call key,$(MACROS_KEY),flow/3_pins.tcl $(LAYOUT_COMMON))
POWER_KEY := $(call key,$(PINS_KEY),flow/4_power.tcl $(LAYOUT_COMMON))
SCAN_SWAP_KEY := $(call key,$(POWER_KEY),flow/5_scan_swap.tcl $(LAYOUT_COMMON))
PLACE_KEY := $(call key,$(SCAN_SWAP_KEY),flow/6_place.tcl $(LAYOUT_COMMON))
SCAN_STITCH_KEY := $(call key,$(PLACE_KEY),flow/7_scan_stitch.tcl $(LAYOUT_COMMON))
DETAIL_PLACE_KEY := $(call key,$(SCAN_STITCH_KEY),flow/8_detail_place.tcl $(LAYOUT_COMMON))
PICTURE_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/picture.tcl)
PLACE_CHECKS_KEY := $(call key,$(PLACE_KEY),flow/checks.tcl)
DETAIL_PLACE_CHECKS_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/checks.tcl)
EQUIVALENCE_KEY := $(call key,$(DETAIL_PLACE_KEY),$(EQUIVALENCE_FILES))
CLOCK_TREE_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/9_clock_tree.tcl $(LAYOUT_COMMON))
REPAIR_KEY := $(call key,$(CLOCK_TREE_KEY),flow/10_repair.tcl flow/spares.tcl $(LAYOUT_COMMON))
GLOBAL_ROUTE_KEY := $(call key,$(REPAIR_KEY),flow/11_global_route.tcl flow/decaps.tcl $(LAYOUT_COMMON))
CONGESTION_KEY := $(call key,$(GLOBAL_ROUTE_KEY),flow/congestion.tcl)
DETAIL_ROUTE_KEY := $(call key,$(GLOBAL_ROUTE_KEY),flow/12_detail_route.tcl $(LAYOUT_COMMON))
FINAL_KEY := $(call key,$(DETAIL_ROUTE_KEY),flow/13_final.tcl $(LAYOUT_COMMON))
GDS_KEY := $(call key,$(FINAL_KEY),flow/gds.py)
ROUTED_PICTURE_KEY := $(call key,$(FINAL_KEY),flow/picture.tcl)
LAYOUT_PICTURE_KEY := $(call key,$(FINAL_KEY),flow/floorplan_picture.py)

.PHONY: synth floorplan place picture check-floorplan cts repair global-route congestion route final gds \
  routed-picture layout-picture check-clock-tree check-slvt

synth: $(SYNTH_DIR)/synth.$(SYNTH_KEY).done
floorplan: $(RUN_DIR)/4_power.$(POWER_KEY).done
place: $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done $(RUN_DIR)/6_place.checks.$(PLACE_CHECKS_KEY).done \
  $(RUN_DIR)/8_detail_place.checks.$(DETAIL_PLACE_CHECKS_KEY).done
picture: $(RUN_DIR)/picture.$(PICTURE_KEY).done
cts: $(RUN_DIR)/9_clock_tree.$(CLOCK_TREE_KEY).done
repair: $(RUN_DIR)/10_repair.$(REPAIR_KEY).done
global-route: $(RUN_DIR)/11_global_route.$(GLOBAL_ROUTE_KEY).done
congestion: $(RUN_DIR)/congestion.$(CONGESTION_KEY).done
route: $(RUN_DIR)/12_detail_route.$(DETAIL_ROUTE_KEY).done
final: $(RUN_DIR)/13_final.$(FINAL_KEY).done
gds: $(RUN_DIR)/gds.$(GDS_KEY).done
routed-picture: $(RUN_DIR)/routed_picture.$(ROUTED_PICTURE_KEY).done
layout-picture: $(RUN_DIR)/layout_picture.$(LAYOUT_PICTURE_KEY).done

# Synthesis
$(SYNTH_DIR)/synth.$(SYNTH_KEY).done:
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	rm -f $(SYNTH_DIR)/*.done
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(DESIGN_ENV) $(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(FUNC_SDC) $(PLATFORM_DIR) $(TOP) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt
	touch $@

# Layout stages
# A stage reads the database of the one before it and writes its own; running it drops the stamps of
# every later stage, whose databases no longer follow from it.
stage = \
	echo "layout stage $(1) in $(RUN_DIR)" && \
	rm -f $(foreach later,$(2),$(RUN_DIR)/$(later).*.done) && \
	mkdir -p $(RUN_DIR) && \
	RUN_DIR=$(RUN_DIR) NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(DESIGN_ENV) \
	  $(ROUTER) flow/$(1).tcl > $(RUN_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(RUN_DIR)/$(1).log; exit 1; } && \
	touch $@

LATER_1 := 1_floorplan 2_macros 3_pins 4_power 5_scan_swap 6_place 7_scan_stitch 8_detail_place picture \
  9_clock_tree 10_repair 11_global_route congestion 12_detail_route 13_final gds routed_picture layout_picture

$(RUN_DIR)/1_floorplan.$(FLOORPLAN_KEY).done: | $(SYNTH_DIR)/synth.$(SYNTH_KEY).done
	@$(call stage,1_floorplan,$(LATER_1))
	grep '^floorplan:' $(RUN_DIR)/1_floorplan.log

$(RUN_DIR)/2_macros.$(MACROS_KEY).done: | $(RUN_DIR)/1_floorplan.$(FLOORPLAN_KEY).done
	@$(call stage,2_macros,$(wordlist 2,99,$(LATER_1)))

$(RUN_DIR)/3_pins.$(PINS_KEY).done: | $(RUN_DIR)/2_macros.$(MACROS_KEY).done
	@$(call stage,3_pins,$(wordlist 3,99,$(LATER_1)))

$(RUN_DIR)/4_power.$(POWER_KEY).done: | $(RUN_DIR)/3_pins.$(PINS_KEY).done
	@$(call stage,4_power,$(wordlist 4,99,$(LATER_1)))

$(RUN_DIR)/5_scan_swap.$(SCAN_SWAP_KEY).done: | $(RUN_DIR)/4_power.$(POWER_KEY).done
	@$(call stage,5_scan_swap,$(wordlist 5,99,$(LATER_1)))

$(RUN_DIR)/6_place.$(PLACE_KEY).done: | $(RUN_DIR)/5_scan_swap.$(SCAN_SWAP_KEY).done
	@$(call stage,6_place,$(wordlist 6,99,$(LATER_1)))

$(RUN_DIR)/7_scan_stitch.$(SCAN_STITCH_KEY).done: | $(RUN_DIR)/6_place.checks.$(PLACE_CHECKS_KEY).done
	@$(call stage,7_scan_stitch,$(wordlist 7,99,$(LATER_1)))

$(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done: | $(RUN_DIR)/7_scan_stitch.$(SCAN_STITCH_KEY).done
	@$(call stage,8_detail_place,$(wordlist 8,99,$(LATER_1)))
	grep -E '^(worst slack|tns|Design area)' $(RUN_DIR)/8_detail_place.log

$(RUN_DIR)/9_clock_tree.$(CLOCK_TREE_KEY).done: | $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done
	@$(call stage,9_clock_tree,$(wordlist 10,99,$(LATER_1)))
	grep -E 'CTS-0901|^macro clock|^Design area' $(RUN_DIR)/9_clock_tree.log

$(RUN_DIR)/10_repair.$(REPAIR_KEY).done: | $(RUN_DIR)/9_clock_tree.$(CLOCK_TREE_KEY).done
	@$(call stage,10_repair,$(wordlist 11,99,$(LATER_1)))
	grep -E '^(before|placed|shift|shift_repaired) |^Design area' $(RUN_DIR)/10_repair.log

$(RUN_DIR)/11_global_route.$(GLOBAL_ROUTE_KEY).done: | $(RUN_DIR)/10_repair.$(REPAIR_KEY).done
	@$(call stage,11_global_route,$(wordlist 12,99,$(LATER_1)))
	grep -E '^(routed|repaired) |^Design area|^Total |GRT-9011' $(RUN_DIR)/11_global_route.log

$(RUN_DIR)/12_detail_route.$(DETAIL_ROUTE_KEY).done: | $(RUN_DIR)/11_global_route.$(GLOBAL_ROUTE_KEY).done
	@$(call stage,12_detail_route,$(wordlist 14,99,$(LATER_1)))
	grep -E '^(extracted|repaired|shift|shift_repaired) |^Design area' $(RUN_DIR)/12_detail_route.log
	test ! -s $(RUN_DIR)/12_detail_route_drc.rpt || { echo "router violations left"; exit 1; }

$(RUN_DIR)/13_final.$(FINAL_KEY).done: | $(RUN_DIR)/12_detail_route.$(DETAIL_ROUTE_KEY).done
	@$(call stage,13_final,$(wordlist 15,99,$(LATER_1)))
	grep -E '^final |^Design area' $(RUN_DIR)/13_final.log

# Layout picture, drawn by OpenROAD's own viewer from the placed DEF
$(RUN_DIR)/picture.$(PICTURE_KEY).done: | $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done
	rm -f $(RUN_DIR)/picture.*.done
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(RUN_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/picture.tcl > $(RUN_DIR)/picture.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/picture.log; exit 1; }
	touch $@

# Congestion map at global route, drawn by OpenROAD's viewer, which needs its GUI for the map
# and waits for input if the script stops, hence the time limit
$(RUN_DIR)/congestion.$(CONGESTION_KEY).done: | $(RUN_DIR)/11_global_route.$(GLOBAL_ROUTE_KEY).done
	rm -f $(RUN_DIR)/congestion.*.done
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(RUN_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_FILE=build/$(TOP)_congestion.png \
	  timeout 600 openroad -no_splash -gui flow/congestion.tcl > $(RUN_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/congestion.log; exit 1; }
	test -s build/$(TOP)_congestion.png
	touch $@

# Routed layout picture
$(RUN_DIR)/routed_picture.$(ROUTED_PICTURE_KEY).done: | $(RUN_DIR)/13_final.$(FINAL_KEY).done
	rm -f $(RUN_DIR)/routed_picture.*.done
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(RUN_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_STAGE=13_final \
	  PICTURE_FILE=build/$(TOP)_routed.png \
	  openroad -no_splash -exit flow/picture.tcl > $(RUN_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/routed_picture.log; exit 1; }
	touch $@

# Layout picture by unit: macros by role and standard cells coloured by top-level unit, drawn by
# KLayout, which has the text that OpenROAD's viewer lacks in batch
$(RUN_DIR)/layout_picture.$(LAYOUT_PICTURE_KEY).done: | $(RUN_DIR)/13_final.$(FINAL_KEY).done
	rm -f $(RUN_DIR)/layout_picture.*.done
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(RUN_DIR) FLOW_HOME=$(FLOW_HOME) PICTURE_STAGE=13_final TOP=$(TOP) \
	  PICTURE_FILE=build/$(TOP)_layout.png \
	  klayout -z -nc -rx -r flow/floorplan_picture.py > $(RUN_DIR)/layout_picture.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/layout_picture.log; exit 1; }
	test -s build/$(TOP)_layout.png
	touch $@

# GDS, merged by KLayout from the final DEF and the kit's cell layouts
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

$(RUN_DIR)/gds.$(GDS_KEY).done: | $(RUN_DIR)/13_final.$(FINAL_KEY).done
	rm -f $(RUN_DIR)/gds.*.done
	$(KLAYOUT_PYTHON) flow/gds.py $(RUN_DIR)/13_final.def $(RUN_DIR)/$(TOP).gds $(PLATFORM_DIR) $(TOP) \
	  > $(RUN_DIR)/gds.log 2>&1 || { tail -20 $(RUN_DIR)/gds.log; exit 1; }
	grep '^gds:' $(RUN_DIR)/gds.log
	touch $@

# B0 and C0 timing ECOs
include flow/eco.mk

# Metal-only ECO drill
include flow/drill.mk

# Hand-off views
# Each block's views go to a folder of its own: A0 from the final stage of RUN_DIR, B0 and C0 from
# their timing ECOs, and the derivative from its final stage, with its own top name in every file. A
# hand-off reads the database files as they stand and never starts a layout stage, so its stamps key on
# the content of those files, and a missing file fails. The sessions run one after another on
# HANDOFF_THREADS threads.
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_A0_RUN_DIR ?= $(RUN_DIR)
HANDOFF_A0_STAGE ?= 13_final
HANDOFF_A0_PERIOD_PS ?= 1219.5
HANDOFF_A0_DIR ?= $(HANDOFF_DIR)/a0
HANDOFF_A0_MAKER := make final gds
HANDOFF_A0_TOP := javari_trb
HANDOFF_A0_TITLE := Javari-TRB hand-off views, revision A0
# B0's folder and period are those of the ECO's make include where it comes first
HANDOFF_B0_RUN_DIR ?= $(if $(B0_DIR),$(B0_DIR),build/b0)
HANDOFF_B0_STAGE ?= 14_eco
HANDOFF_B0_PERIOD_PS ?= $(if $(B0_PERIOD_PS),$(B0_PERIOD_PS),1176.5)
HANDOFF_B0_DIR ?= $(HANDOFF_DIR)/b0
HANDOFF_B0_MAKER := the B0 timing ECO
HANDOFF_B0_TOP := javari_trb
HANDOFF_B0_TITLE := Javari-TRB hand-off views, revision B0
HANDOFF_C0_RUN_DIR ?= $(if $(C0_DIR),$(C0_DIR),build/c0)
HANDOFF_C0_STAGE ?= 14_eco
HANDOFF_C0_PERIOD_PS ?= $(if $(C0_PERIOD_PS),$(C0_PERIOD_PS),1111.1)
HANDOFF_C0_DIR ?= $(HANDOFF_DIR)/c0
HANDOFF_C0_MAKER := the C0 timing ECO
HANDOFF_C0_TOP := javari_trb
HANDOFF_C0_TITLE := Javari-TRB hand-off views, revision C0
HANDOFF_TRB5_RUN_DIR ?= $(TRB5_RUN_DIR)
HANDOFF_TRB5_STAGE ?= 13_final
HANDOFF_TRB5_PERIOD_PS ?= $(TRB5_PERIOD_PS)
HANDOFF_TRB5_DIR ?= $(HANDOFF_DIR)/trb5
HANDOFF_TRB5_MAKER := make DESIGN=javari_trb5 final gds
HANDOFF_TRB5_TOP := javari_trb5
HANDOFF_TRB5_TITLE := Javari-TRB5 hand-off views, the five-lane derivative
HANDOFF_TRB5_SPARE_MAP := $(HANDOFF_TRB5_RUN_DIR)/10_repair_spares.txt
# scan shift runs at 100 MHz in every revision
HANDOFF_SHIFT_PERIOD_PS := 10000
# handoff_files,TOP: the views of a block
handoff_files = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(1).v $(1)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_spares.tsv

# Stamps
# The database files come to over 400 MB, so they are hashed only when a hand-off is asked for, and
# their checksums stand in the keys.
HANDOFF_GOALS := $(filter handoff handoff-a0 handoff-b0 handoff-c0 handoff-trb5 handoff-faults,$(MAKECMDGOALS))
HANDOFF_COMMON := flow/handoff_load.tcl flow/settings.tcl $(TOOLS_DIR)/tools.mk
HANDOFF_CHECKS := flow/handoff_check_abstract.tcl flow/handoff_check_views.tcl flow/handoff_check_sdc.tcl \
  flow/handoff_check_netlist.tcl
handoff_sources = $(addprefix $(HANDOFF_$(1)_RUN_DIR)/,$(HANDOFF_$(1)_STAGE).odb $(HANDOFF_$(1)_STAGE).spef $(HANDOFF_$(1)_TOP).gds)
handoff_sums = $(if $(HANDOFF_GOALS),$(shell sha256sum $(wildcard $(call handoff_sources,$(1)))))
handoff_views_key = $(call key,$(HANDOFF_$(1)_SUMS),flow/handoff_abstract.tcl $(HANDOFF_COMMON))
handoff_timed_key = $(call key,$(call handoff_views_key,$(1)) $(HANDOFF_$(1)_PERIOD_PS),$(2) $(SDC_FILES) $(HANDOFF_COMMON))

HANDOFF_A0_SUMS := $(call handoff_sums,A0)
HANDOFF_A0_VIEWS := $(HANDOFF_A0_DIR)/views.$(call handoff_views_key,A0).done
HANDOFF_A0_TIMING := $(HANDOFF_A0_DIR)/timing.$(call handoff_timed_key,A0,flow/handoff_timing.tcl).done
HANDOFF_A0_SDC := $(HANDOFF_A0_DIR)/sdc.$(call handoff_timed_key,A0,flow/handoff_sdc.tcl).done
HANDOFF_A0_CHECK := $(HANDOFF_A0_DIR)/check.$(call key,$(HANDOFF_A0_TIMING) $(HANDOFF_A0_SDC),$(HANDOFF_CHECKS)).done

HANDOFF_B0_SUMS := $(call handoff_sums,B0)
HANDOFF_B0_VIEWS := $(HANDOFF_B0_DIR)/views.$(call handoff_views_key,B0).done
HANDOFF_B0_TIMING := $(HANDOFF_B0_DIR)/timing.$(call handoff_timed_key,B0,flow/handoff_timing.tcl).done
HANDOFF_B0_SDC := $(HANDOFF_B0_DIR)/sdc.$(call handoff_timed_key,B0,flow/handoff_sdc.tcl).done
HANDOFF_B0_CHECK := $(HANDOFF_B0_DIR)/check.$(call key,$(HANDOFF_B0_TIMING) $(HANDOFF_B0_SDC),$(HANDOFF_CHECKS)).done

HANDOFF_C0_SUMS := $(call handoff_sums,C0)
HANDOFF_C0_VIEWS := $(HANDOFF_C0_DIR)/views.$(call handoff_views_key,C0).done
HANDOFF_C0_TIMING := $(HANDOFF_C0_DIR)/timing.$(call handoff_timed_key,C0,flow/handoff_timing.tcl).done
HANDOFF_C0_SDC := $(HANDOFF_C0_DIR)/sdc.$(call handoff_timed_key,C0,flow/handoff_sdc.tcl).done
HANDOFF_C0_CHECK := $(HANDOFF_C0_DIR)/check.$(call key,$(HANDOFF_C0_TIMING) $(HANDOFF_C0_SDC),$(HANDOFF_CHECKS)).done

HANDOFF_TRB5_SUMS := $(call handoff_sums,TRB5)
HANDOFF_TRB5_VIEWS := $(HANDOFF_TRB5_DIR)/views.$(call handoff_views_key,TRB5).done
HANDOFF_TRB5_TIMING := $(HANDOFF_TRB5_DIR)/timing.$(call handoff_timed_key,TRB5,flow/handoff_timing.tcl).done
HANDOFF_TRB5_SDC := $(HANDOFF_TRB5_DIR)/sdc.$(call handoff_timed_key,TRB5,flow/handoff_sdc.tcl).done
HANDOFF_TRB5_CHECK := $(HANDOFF_TRB5_DIR)/check.$(call key,$(HANDOFF_TRB5_TIMING) $(HANDOFF_TRB5_SDC),$(HANDOFF_CHECKS)).done

handoff: handoff-a0 handoff-b0 handoff-c0 handoff-trb5
handoff-a0: $(HANDOFF_A0_CHECK)
handoff-b0: $(HANDOFF_B0_CHECK)
handoff-c0: $(HANDOFF_C0_CHECK)
handoff-trb5: $(HANDOFF_TRB5_CHECK)

$(HANDOFF_A0_VIEWS) $(HANDOFF_A0_TIMING) $(HANDOFF_A0_SDC) $(HANDOFF_A0_CHECK): handoff_revision := A0
$(HANDOFF_A0_TIMING) $(HANDOFF_A0_SDC): | $(HANDOFF_A0_VIEWS)
$(HANDOFF_A0_CHECK): | $(HANDOFF_A0_TIMING) $(HANDOFF_A0_SDC)
$(HANDOFF_B0_VIEWS) $(HANDOFF_B0_TIMING) $(HANDOFF_B0_SDC) $(HANDOFF_B0_CHECK): handoff_revision := B0
$(HANDOFF_B0_TIMING) $(HANDOFF_B0_SDC): | $(HANDOFF_B0_VIEWS)
$(HANDOFF_B0_CHECK): | $(HANDOFF_B0_TIMING) $(HANDOFF_B0_SDC)
$(HANDOFF_C0_VIEWS) $(HANDOFF_C0_TIMING) $(HANDOFF_C0_SDC) $(HANDOFF_C0_CHECK): handoff_revision := C0
$(HANDOFF_C0_TIMING) $(HANDOFF_C0_SDC): | $(HANDOFF_C0_VIEWS)
$(HANDOFF_C0_CHECK): | $(HANDOFF_C0_TIMING) $(HANDOFF_C0_SDC)
$(HANDOFF_TRB5_VIEWS) $(HANDOFF_TRB5_TIMING) $(HANDOFF_TRB5_SDC) $(HANDOFF_TRB5_CHECK): handoff_revision := TRB5
$(HANDOFF_TRB5_TIMING) $(HANDOFF_TRB5_SDC): | $(HANDOFF_TRB5_VIEWS)
$(HANDOFF_TRB5_CHECK): | $(HANDOFF_TRB5_TIMING) $(HANDOFF_TRB5_SDC)

# The revision's settings, for the recipes
handoff_run_dir = $(HANDOFF_$(handoff_revision)_RUN_DIR)
handoff_stage = $(HANDOFF_$(handoff_revision)_STAGE)
handoff_period = $(HANDOFF_$(handoff_revision)_PERIOD_PS)
handoff_top = $(HANDOFF_$(handoff_revision)_TOP)
handoff_spare_map = $(or $(HANDOFF_$(handoff_revision)_SPARE_MAP),$(SPARE_MAP))
handoff_unchanged = test "$$(echo $$(sha256sum $(call handoff_sources,$(handoff_revision))))" = \
  "$(strip $(HANDOFF_$(handoff_revision)_SUMS))"
HANDOFF_ENV = HANDOFF_DIR=$(@D) HANDOFF_THREADS=$(HANDOFF_THREADS) RUN_DIR=$(handoff_run_dir) \
  HANDOFF_STAGE=$(handoff_stage) HANDOFF_TOP=$(handoff_top) CLK_PERIOD_PS=$(handoff_period) FLOW_HOME=$(FLOW_HOME)

# GDS and SPEF copied, abstract and netlists written
# ASAP7 has one extraction rule set, so the one SPEF serves every corner and is copied under each
# corner's name.
$(HANDOFF_A0_VIEWS) $(HANDOFF_B0_VIEWS) $(HANDOFF_C0_VIEWS) $(HANDOFF_TRB5_VIEWS):
	@for file in $(call handoff_sources,$(handoff_revision)); do \
	  test -s $$file || { echo "handoff: FAIL, no $$file ($(HANDOFF_$(handoff_revision)_MAKER) writes it)"; exit 1; }; \
	done
	@$(handoff_unchanged) || { echo "handoff: FAIL, the $(handoff_revision) database changed after make read it"; exit 1; }
	rm -f $(@D)/*.done $(addprefix $(@D)/,$(call handoff_files,$(handoff_top)) README.txt $(handoff_top).sha256)
	mkdir -p $(@D)
	cp $(handoff_run_dir)/$(handoff_top).gds $(@D)/$(handoff_top).gds
	cmp $(handoff_run_dir)/$(handoff_top).gds $(@D)/$(handoff_top).gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(handoff_run_dir)/$(handoff_stage).spef $(@D)/$(handoff_top)_$$corner.spef && \
	    cmp $(handoff_run_dir)/$(handoff_stage).spef $(@D)/$(handoff_top)_$$corner.spef || exit 1; \
	done
	$(PYTHON) scripts/check_spares $(handoff_spare_map) $(handoff_run_dir)/$(handoff_stage).def \
	  --write-map $(@D)/$(handoff_top)_spares.tsv > $(@D)/spares.log 2>&1 || { tail -20 $(@D)/spares.log; exit 1; }
	$(HANDOFF_ENV) $(ROUTER) flow/handoff_abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -20 $(@D)/abstract.log; exit 1; }
	grep '^handoff:' $(@D)/abstract.log
	touch $@

# Timing models, one session a corner
# The models are timed with a copy of the functional SDC made here without set_driving_cell, since
# the model writer can add the clock port's driver to every arc.
$(HANDOFF_A0_TIMING) $(HANDOFF_B0_TIMING) $(HANDOFF_C0_TIMING) $(HANDOFF_TRB5_TIMING):
	rm -f $(@D)/timing.*.done $(@D)/check.*.done
	rm -rf $(@D)/model_sdc && mkdir -p $(@D)/model_sdc
	for sdc in $(FUNC_SDC) constraints/javari_trb_common.sdc; do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(@D)/model_sdc/$$(basename $$sdc) || exit 1; \
	done
	! grep -n set_driving_cell $(@D)/model_sdc/*.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  log=$(@D)/timing_$$corner.log; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_PERIOD_PS=$(handoff_period) \
	    SDC_FILE=$(@D)/model_sdc/$(notdir $(FUNC_SDC)) $(ROUTER) flow/handoff_timing.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep '^handoff:' $$log; \
	done
	touch $@

# SDC of each mode, written back by the timer from the hand-off netlist
$(HANDOFF_A0_SDC) $(HANDOFF_B0_SDC) $(HANDOFF_C0_SDC) $(HANDOFF_TRB5_SDC):
	rm -f $(@D)/sdc.*.done $(@D)/check.*.done
	@for mode in $(HANDOFF_MODES); do \
	  log=$(@D)/sdc_$$mode.log; \
	  case $$mode in shift) period=$(HANDOFF_SHIFT_PERIOD_PS);; *) period=$(handoff_period);; esac; \
	  $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_PERIOD_PS=$$period SDC_FILE=constraints/javari_trb_$$mode.sdc \
	    $(ROUTER) flow/handoff_sdc.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^handoff:' $$log; \
	done
	touch $@

# GDS read-back by KLayout: one top cell, the block's, with the abstract's outline, and no cell
# without layout but the SRAMs, whose layout the kit lacks
define HANDOFF_GDS_CHECK
import re
import sys

import klayout.db as db

gds_path, lef_path, top = sys.argv[1:4]
with open(lef_path) as lef:
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef.read())
outline = (float(size[1]), float(size[2])) if size else (0.0, 0.0)
layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
box = layout.top_cell().dbbox() if len(tops) == 1 else db.DBox()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
checks = [
    (tops == [top], f"GDS top cells: {', '.join(tops)}"),
    (abs(box.width() - outline[0]) < 0.001 and abs(box.height() - outline[1]) < 0.001,
     f"GDS top cell {box.width():.3f} x {box.height():.3f} um, abstract {outline[0]:.3f} x {outline[1]:.3f} um"),
    (empty == ["fakeram7_256x32", "fakeram7_64x256"], f"GDS cells without layout: {', '.join(empty)}"),
]
for passed, text in checks:
    print(f"handoff check: {'pass' if passed else 'FAIL'} {text}")
print(f"handoff check: GDS has {layout.cells()} cells")
sys.exit(0 if all(passed for passed, _ in checks) else 1)
endef
export HANDOFF_GDS_CHECK

# Read-back
# Each view is read again and held against the database, the netlist or the kit: the abstract and
# netlist ports, the models, each mode's SDC (whose functional session lists the ports that the
# block times), the SPEF and arcs against the netlist, and the GDS. Every part runs, and any failure
# fails the target. The README and checksums are written once all pass.
$(HANDOFF_A0_CHECK) $(HANDOFF_B0_CHECK) $(HANDOFF_C0_CHECK) $(HANDOFF_TRB5_CHECK):
	rm -f $(@D)/check.*.done $(@D)/README.txt $(@D)/$(handoff_top).sha256
	rm -rf $(@D)/check && mkdir -p $(@D)/check
	@export $(HANDOFF_ENV); failed=0; \
	part() { \
	  log=$(@D)/check/$$1; shift; "$$@" > $$log 2>&1; status=$$?; \
	  grep '^handoff check:' $$log || tail -20 $$log; \
	  if [ $$status -ne 0 ]; then \
	    grep -E '^(Error|\[ERROR|Traceback)' $$log | tail -3; \
	    echo "handoff check: FAIL, exit $$status, log in $$log"; failed=1; \
	  fi; \
	}; \
	for file in $(call handoff_files,$(handoff_top)); do \
	  if [ -s $(@D)/$$file ]; then echo "handoff check: pass $$file, $$(wc -c < $(@D)/$$file) bytes"; \
	  else echo "handoff check: FAIL $$file is missing or empty"; failed=1; fi; \
	done; \
	for corner in $(HANDOFF_CORNERS); do \
	  if cmp -s $(handoff_run_dir)/$(handoff_stage).spef $(@D)/$(handoff_top)_$$corner.spef; then \
	    echo "handoff check: pass $(handoff_top)_$$corner.spef equals $(handoff_stage).spef"; \
	  else echo "handoff check: FAIL $(handoff_top)_$$corner.spef differs from $(handoff_stage).spef"; failed=1; fi; \
	done; \
	part abstract.log $(ROUTER) flow/handoff_check_abstract.tcl; \
	part models.log $(ROUTER) flow/handoff_check_views.tcl; \
	for mode in $(HANDOFF_MODES); do \
	  case $$mode in shift) period=$(HANDOFF_SHIFT_PERIOD_PS);; *) period=$(handoff_period);; esac; \
	  export HANDOFF_MODE=$$mode HANDOFF_PERIOD_PS=$$period; \
	  part sdc_$$mode.log $(ROUTER) flow/handoff_check_sdc.tcl; \
	done; \
	part netlist.log tclsh flow/handoff_check_netlist.tcl; \
	part gds.log $(KLAYOUT_PYTHON) -c "$$HANDOFF_GDS_CHECK" $(@D)/$(handoff_top).gds $(@D)/$(handoff_top).lef $(handoff_top); \
	if $(handoff_unchanged); then echo "handoff check: pass $(handoff_stage) database unchanged"; \
	else echo "handoff check: FAIL $(handoff_stage) database changed during the hand-off"; failed=1; fi; \
	if [ $$failed -ne 0 ]; then echo "handoff check: $(handoff_revision) FAIL, logs in $(@D)/check"; exit 1; fi
	{ printf '%s\n' "$(HANDOFF_$(handoff_revision)_TITLE)" "" \
	  "Made from $(handoff_run_dir), stage $(handoff_stage) ($(handoff_stage).odb, $(handoff_stage).spef and" \
	  "$(handoff_top).gds), with clk at $(handoff_period) ps in the functional mode and $(HANDOFF_SHIFT_PERIOD_PS) ps in scan shift." \
	  "Every view was read back against the database, the netlist or the kit (logs in check/)." ""; \
	  printf '%-23s %s\n' \
	  $(handoff_top).gds "layout, top cell $(handoff_top); the SRAM cells fakeram7_256x32 and" \
	  "" "fakeram7_64x256 are referenced without layout, since the kit has none" \
	  $(handoff_top).lef "abstract: signal pins, VDD and VSS straps on M7, M1 to M7 blocked" \
	  $(handoff_top)_ss.lib "timing models of the functional mode at SS, TT and FF, each written" \
	  $(handoff_top)_tt.lib "in a session with its corner alone, from the SDC without port" \
	  $(handoff_top)_ff.lib "driving cells; the SRAMs' typical view stands for every corner" \
	  $(handoff_top).v "netlist without fillers and taps" \
	  $(handoff_top)_physical.v "netlist with every instance and the supply connections" \
	  $(handoff_top)_ss.spef "parasitics: the kit has one extraction rule set, so one extraction" \
	  $(handoff_top)_tt.spef "serves every corner, and the three files are the same file under" \
	  $(handoff_top)_ff.spef "each corner's name" \
	  $(handoff_top)_func.sdc "constraints of the functional and scan shift modes, written back by" \
	  $(handoff_top)_shift.sdc "the timer from the project's constraints on this netlist" \
	  $(handoff_top)_spares.tsv "spare cells: cluster, cell, function, master, place, tie net and clock" \
	  "" "net, for a metal-only fix (written by scripts/check_spares)" \
	  $(handoff_top).sha256 "checksums of these files"; } > $(@D)/README.txt
	cd $(@D) && sha256sum README.txt $(call handoff_files,$(handoff_top)) > $(handoff_top).sha256
	cd $(@D) && ls -l $(call handoff_files,$(handoff_top))
	touch $@

# Read-back seen to fail
# Copies of the A0 views in build/handoff_faults, each with one fault, must each fail the read-back:
# a LEF cut inside a pin, an empty TT model, a functional SDC with another clk period, and a GDS cut
# in half. Only the read-back runs in a copy, since its other stamps are current.
HANDOFF_FAULTS_DIR := build/handoff_faults
HANDOFF_FAULTS := lef_cut lib_empty sdc_period gds_cut

handoff-faults: $(HANDOFF_A0_CHECK)
	@for fault in $(HANDOFF_FAULTS); do \
	  copy=$(HANDOFF_FAULTS_DIR)/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy && cp -a $(HANDOFF_A0_DIR)/. $$copy/ && rm -f $$copy/check.*.done || exit 1; \
	  case $$fault in \
	    lef_cut) head -c 50000 $(HANDOFF_A0_DIR)/javari_trb.lef > $$copy/javari_trb.lef;; \
	    lib_empty) : > $$copy/javari_trb_tt.lib;; \
	    sdc_period) sed -E -i '/^create_clock -name clk /s/-period [0-9.]+/-period 1000.0000/' $$copy/javari_trb_func.sdc;; \
	    gds_cut) head -c 60000000 $(HANDOFF_A0_DIR)/javari_trb.gds > $$copy/javari_trb.gds;; \
	  esac; \
	  if $(MAKE) --no-print-directory handoff-a0 HANDOFF_A0_DIR=$$copy > $$copy.log 2>&1; then \
	    echo "handoff-faults: the read-back passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -E '^handoff check: FAIL|^Error|^RuntimeError' $$copy.log | grep -v ', logs in'; \
	  echo "handoff-faults: the read-back failed the $$fault fault, as it must"; \
	done

.PHONY: handoff handoff-a0 handoff-b0 handoff-c0 handoff-trb5 handoff-faults

# Clock tree and SLVT targets, on the final database unless CHECK_STAGE names another
CHECK_STAGE ?= 13_final

check-clock-tree:
	RUN_DIR=$(RUN_DIR) CHECK_STAGE=$(CHECK_STAGE) SDC_FILE=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) $(DESIGN_ENV) \
	  $(ROUTER) scripts/check_clock_tree > $(RUN_DIR)/check_clock_tree_$(CHECK_STAGE).log 2>&1; \
	  status=$$?; grep '^check_clock_tree:' $(RUN_DIR)/check_clock_tree_$(CHECK_STAGE).log \
	  || tail -5 $(RUN_DIR)/check_clock_tree_$(CHECK_STAGE).log; exit $$status

check-slvt:
	$(PYTHON) scripts/check_slvt $(RUN_DIR)/$(CHECK_STAGE).def

# Floorplan and scan targets held against the placed design
# FLOORPLAN_DEF names a later DEF, such as the final one, whose spares join the planned utilization
FLOORPLAN_DEF ?= $(RUN_DIR)/8_detail_place.def

check-floorplan: place
	$(PYTHON) scripts/check_floorplan $(FLOORPLAN_DEF) --plan $(RUN_DIR)/1_floorplan_plan.txt --settings flow/settings.tcl \
	  $(addprefix --settings ,$(DESIGN_SETTINGS))

# Placement checks
# Each mode's SDC is read with every query bound to match, then endpoints, macros and supply pins
# are checked. Stitching waits for the checks after global placement, and the checks are run again
# once detailed placement has legalized the cells. A stamp is named after its stage, so that a new
# run of that stage drops it.
MODE_SDC := $(FUNC_SDC) constraints/javari_trb_shift.sdc
checks = \
	echo "placement checks on $(1) in $(RUN_DIR)" && \
	rm -f $(RUN_DIR)/$(1).checks.*.done && \
	for sdc in $(MODE_SDC); do \
	  log=$(RUN_DIR)/checks_$(1)_$$(basename $$sdc .sdc).log; \
	  RUN_DIR=$(RUN_DIR) CHECK_STAGE=$(1) CHECK_LEGALIZED=$(2) SDC_FILE=$$sdc FLOW_HOME=$(FLOW_HOME) \
	    $(ROUTER) flow/checks.tcl > $$log 2>&1 || { grep -E '^checks: FAIL|^Error' $$log; exit 1; }; \
	done && \
	touch $@

$(RUN_DIR)/6_place.checks.$(PLACE_CHECKS_KEY).done: | $(RUN_DIR)/6_place.$(PLACE_KEY).done
	@$(call checks,6_place,0)

$(RUN_DIR)/8_detail_place.checks.$(DETAIL_PLACE_CHECKS_KEY).done: | $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done
	@$(call checks,8_detail_place,1)

# Each placement check seen to fail once, on faulty copies of the placed design in build/ci_faults
check-faults: $(RUN_DIR)/6_place.checks.$(PLACE_CHECKS_KEY).done
	ROUTER="$(ROUTER)" FLOW_HOME=$(FLOW_HOME) tests/flow/check_faults.sh $(RUN_DIR) build/ci_faults

# Equivalence of the last placed netlist with the RTL
# The netlist after detailed placement is the last of the flow that CI runs, with the scan chains
# stitched. The equivalence checker refuses the one after global placement, whose SI pins are open.
EQUIVALENCE_DIR := $(RUN_DIR)/equivalence

equivalence: $(EQUIVALENCE_DIR)/equivalence.$(EQUIVALENCE_KEY).done

$(EQUIVALENCE_DIR)/equivalence.$(EQUIVALENCE_KEY).done: | $(RUN_DIR)/8_detail_place.checks.$(DETAIL_PLACE_CHECKS_KEY).done
	rm -f $(EQUIVALENCE_DIR)/*.done
	$(EQUIVALENCE) $(EQUIVALENCE_DIR) $(RUN_DIR)/8_detail_place.odb $(SYNTH_DIR) $(PLATFORM_DIR) $(DESIGN_JSON)
	touch $@

# Equivalence of a routed netlist with the RTL
# The sign-off command compares the routed netlist with the synthesized one, and the synthesized one
# with the RTL by a proof that leaves a few points to simulation. This proof joins the routed
# netlist to the RTL directly. It reads the database as it stands and never starts the flow.
ROUTED_DB ?= $(RUN_DIR)/13_final.odb
ROUTED_EQUIVALENCE_DIR ?= $(RUN_DIR)/equivalence_routed

equivalence-routed:
	$(EQUIVALENCE) $(ROUTED_EQUIVALENCE_DIR) $(ROUTED_DB) $(SYNTH_DIR) $(PLATFORM_DIR) $(DESIGN_JSON)

# CI
# Every step is counted. The steps after the flow need its database, so they count as failed
# without running when the flow fails. The derivative takes only its short steps: its top against
# the four-lane one, the model at both lane counts, its synthesis and its reset from X on the RTL.
# Its sign-off bench has no step yet, since its time is still being measured; CI says so where the
# step will go, after the derivative's reset run.
SIGNOFF_CONFIG := signoff/javari_trb.toml
SIGNOFF_JOBS ?= 4

ci:
	@passed=0; failed=0; ci_start=$$(date +%s); \
	step() { \
	  name=$$1; shift; echo "ci: $$name"; start=$$(date +%s); \
	  if "$$@"; then result=pass; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "ci: $$result $$name ($$(($$(date +%s) - start)) s)"; \
	  [ $$result = pass ]; \
	}; \
	step "model self-test" $(PYTHON) tests/model_selftest.py; \
	step "derivative's top in step with the four-lane top" $(PYTHON) tests/tops_in_step.py; \
	step "model and schedule at four and five lanes" $(PYTHON) tests/model_lanes.py; \
	step "sign-off of lock, design, bench, coverage and mutants" \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff-ci; \
	if step "flow through placement, with the placement checks" $(MAKE) --no-print-directory synth place; then \
	  step "equivalence of the placed netlist" $(MAKE) --no-print-directory equivalence; \
	  step "early sign-off on the placed DEF" \
	    signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(RUN_DIR)/8_detail_place.def --out build/signoff-early; \
	  step "floorplan and scan targets" $(MAKE) --no-print-directory check-floorplan; \
	else \
	  for name in "equivalence" "early sign-off" "floorplan and scan targets"; do \
	    echo "ci: FAIL $$name (not run, no placed design)"; failed=$$((failed + 1)); \
	  done; \
	fi; \
	step "derivative's synthesis" $(MAKE) --no-print-directory DESIGN=javari_trb5 synth; \
	step "derivative's reset from X on the RTL" $(MAKE) --no-print-directory DESIGN=javari_trb5 reset-x; \
	step "derivative's bench with its loop probe" $(MAKE) --no-print-directory loop-probe; \
	echo "ci: $$(($$(date +%s) - ci_start)) s in all"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: check-faults equivalence equivalence-routed ci

# Whole sign-off
# Rebuilds A0 to GDS, B0 by its ECO and C0 by its ECO on B0, and the five-lane derivative to GDS,
# runs the sign-off command on the four configurations and the project's own checks on each block,
# then the hand-off views with their read-back. Each step is run even when one before it fails, and
# any failure fails the target. SIGNOFF_FLAGS=--release runs the release bars.
#
# At most two sign-off runs go side by side: two peaked at 31.5 GB, and three at once ran the
# machine's 48 GB out of memory (signoff-6). A0's run, the derivative's run, A0's own checks, the
# hand-off views of A0 and B0, and the derivative's own checks and views take one lane, and B0's and
# C0's runs the other, one after the other. The last hand-off step then builds only C0's views.
# A droop estimate that misses is open only under its block's own row of signoff/pending,
# decap_estimate for the four-lane revisions and trb5_decap_estimate for the derivative.
SIGNOFF_B0_CONFIG := signoff/javari_trb_b0.toml
SIGNOFF_C0_CONFIG := signoff/javari_trb_c0.toml
SIGNOFF_TRB5_CONFIG := signoff/javari_trb5.toml
SIGNOFF_FLAGS ?=
# Release 2.0 targets: standard-cell power on the workload at TT at most 2% above release 1.1
# (7.47 mW A0, 7.75 mW B0), the hold buffers on SRAM inputs as release 1.1 asked (half of the hold
# study's 1,479), and all hold buffers no more than release 1.0's 2,163. Release 3.0 adds C0's
# power target: B0's 7.46 mW scaled to 900 MHz (7.90 mW) and at most 5% more for the ECO's
# leakage and sizing.
POWER_A0_MAX_MW := 7.62
POWER_B0_MAX_MW := 7.90
POWER_C0_MAX_MW := 8.30
HOLD_SRAM_LIMIT := 740
HOLD_TOTAL_LIMIT := 2163

# own_check,LABEL,KEY,PATTERN,COMMAND: an own check of the sign-off. Where it fails, signoff/pending
# lists KEY and every FAIL line that it printed matches PATTERN, the step is open, not failed, and its
# label goes to OPEN_LIST; any other failure fails the step.
OPEN_LIST := build/signoff_open.txt
own_check = output=$$($(4) 2>&1); status=$$?; printf '%s\n' "$$output"; \
	if [ $$status -ne 0 ]; then \
	  if grep -q '^$(2) ' signoff/pending && printf '%s\n' "$$output" | grep -q FAIL \
	      && ! printf '%s\n' "$$output" | grep FAIL | grep -qvE '$(3)'; then \
	    echo "signoff: OPEN $(1), listed in signoff/pending"; echo "$(1)" >> $(OPEN_LIST); \
	  else echo "signoff: FAIL $(1)"; failed=1; fi; \
	fi
HOLD_TOTAL_OPEN := hold buffers in all
TRB5_HOLD_OPEN := hold buffers in all|buffers on SRAM inputs
TRB5_POWER_OPEN := standard-cell power [0-9.]+ mW is over

# The derivative's targets
# Hold buffers: at most 4.0% of the standard cells of its final DEF, with spares, decaps, fill and
# taps left out, the share that gives A0's 2,163 of 54,078; on SRAM inputs 67 a macro, A0's 740 over
# its eleven, so 871 for thirteen. Standard-cell power on the workload at TT: no more energy a
# treelet than B0's in release 4.0, 7.531 mW x 421 cycles / 850 MHz = 3.730 nJ, so at the
# derivative's 850 MHz and N cycles a treelet the limit is 7.531 mW x 421 / N (8.455 mW at N = 375).
# Both limits follow from the derivative's own results, the cell count and the bench's cycles in its
# sign-off report, so they are worked out when the check runs, and a count or figure that can't be
# read fails it.
TRB5_HOLD_PERCENT := 4.0
TRB5_HOLD_SRAM_LIMIT := 871
TRB5_POWER_B0_MW := 7.531
TRB5_POWER_B0_CYCLES := 421
TRB5_CELLS_DEF ?= $(TRB5_RUN_DIR)/13_final.def
TRB5_REPORT ?= build/signoff/javari_trb5/report.json

# standard_cells,DEF: the standard cells of a DEF as the ECO check counts them, spares, decaps, fill,
# taps and macros left out (54,078 in A0's final DEF), or a failure where COMPONENTS is not whole
standard_cells = awk '/^COMPONENTS / {declared = $$2; inside = 1; next} /^END COMPONENTS/ {whole = inside; exit} \
  inside && $$1 == "-" {listed++; if ($$2 !~ /^spare_/ && $$3 !~ /^(FILLER|DECAP|TAPCELL|fakeram)/) cells++} \
  END {if (whole && listed == declared && cells > 0) print cells; else exit 1}' $(1)

trb5-hold-buffers:
	@cells=$$($(call standard_cells,$(TRB5_CELLS_DEF))) \
	  || { echo "hold-buffers: FAIL, no whole COMPONENTS section in $(TRB5_CELLS_DEF)"; exit 1; }; \
	limit=$$(awk "BEGIN {print int($$cells * $(TRB5_HOLD_PERCENT) / 100)}"); \
	echo "hold-buffers: $$cells standard cells in $(TRB5_CELLS_DEF), $(TRB5_HOLD_PERCENT)% of them $$limit"; \
	$(MAKE) --no-print-directory DESIGN=javari_trb5 hold-buffers HOLD_SRAM_MAX=$(TRB5_HOLD_SRAM_LIMIT) HOLD_TOTAL_MAX=$$limit

trb5-power-groups:
	@cycles=$$($(PYTHON) -c 'import json, sys; cycles = float(json.load(open(sys.argv[1]))["figures"]["bench_treelet_cycles"]); print(f"{cycles:g}") if cycles > 0 else sys.exit(1)' \
	  $(TRB5_REPORT) 2> /dev/null) || { echo "power-groups: FAIL, no bench_treelet_cycles in $(TRB5_REPORT)"; exit 1; }; \
	limit=$$(awk "BEGIN {printf \"%.4f\", $(TRB5_POWER_B0_MW) * $(TRB5_POWER_B0_CYCLES) / $$cycles}"); \
	echo "power-groups: $$cycles cycles a treelet in $(TRB5_REPORT), standard-cell power at most $$limit mW"; \
	$(MAKE) --no-print-directory DESIGN=javari_trb5 power-groups POWER_MAX_MW=$$limit

# The derivative's own checks on its final database
# Each runs even when one before it fails. The floorplan check and the proof of the placed netlist
# bring placement up to date first, so the layout must be current (make DESIGN=javari_trb5 final gds).
# Its droop estimate runs in the whole sign-off, beside those of the revisions.
TRB5_CHECKS := check-floorplan check-clock-tree check-slvt scan-sim reset-x reset-x-netlist equivalence \
  equivalence-routed check-spares loop-probe

trb5-checks:
	@failed=0; \
	for check in $(TRB5_CHECKS); do \
	  echo "trb5-checks: $$check"; \
	  $(MAKE) --no-print-directory DESIGN=javari_trb5 $$check FLOORPLAN_DEF=$(TRB5_RUN_DIR)/13_final.def \
	    || { echo "trb5-checks: FAIL $$check"; failed=1; }; \
	done; \
	echo "trb5-checks: trb5-power-groups"; \
	$(call own_check,TRB5 power-groups,trb5_power_groups,$(TRB5_POWER_OPEN),$(MAKE) --no-print-directory trb5-power-groups); \
	echo "trb5-checks: trb5-hold-buffers"; \
	$(call own_check,TRB5 hold-buffers,trb5_hold_buffers,$(TRB5_HOLD_OPEN),$(MAKE) --no-print-directory trb5-hold-buffers); \
	[ $$failed -eq 0 ]

.PHONY: trb5-hold-buffers trb5-power-groups trb5-checks

# eco_signoff_checks,REV,rev: the own checks of an ECO revision, a part of the recipe below
eco_signoff_checks = \
	echo "signoff: $(1) check-floorplan"; \
	$(PYTHON) scripts/check_floorplan $($(1)_DIR)/14_eco.def --plan $(RUN_DIR)/1_floorplan_plan.txt --settings flow/settings.tcl \
	  || { echo "signoff: FAIL $(1) check-floorplan"; failed=1; }; \
	echo "signoff: $(1) $(2)-check"; \
	$(MAKE) --no-print-directory $(2)-check || { echo "signoff: FAIL $(1) $(2)-check"; failed=1; }; \
	for check in check-clock-tree check-slvt; do \
	  echo "signoff: $(1) $$check"; \
	  $(MAKE) --no-print-directory $$check RUN=$($(1)_RUN) CHECK_STAGE=14_eco CLK_PERIOD_PS=$($(1)_PERIOD_PS) \
	    || { echo "signoff: FAIL $(1) $$check"; failed=1; }; \
	done; \
	echo "signoff: $(1) scan-sim"; \
	$(MAKE) --no-print-directory scan-sim PLACE_DB=$($(1)_DIR)/14_eco.odb SCAN_CHAINS=$(RUN_DIR)/9_clock_tree_scan_chains.txt \
	  SCAN_RUN=scan_sim_$(2) || { echo "signoff: FAIL $(1) scan-sim"; failed=1; }; \
	echo "signoff: $(1) reset-x-netlist"; \
	$(MAKE) --no-print-directory reset-x-netlist RESET_NETLIST=$($(1)_DIR)/14_eco.v RESET_RUN=reset_x_$(2) \
	  || { echo "signoff: FAIL $(1) reset-x-netlist"; failed=1; }; \
	echo "signoff: $(1) power-groups"; \
	$(MAKE) --no-print-directory power-groups RUN=$($(1)_RUN) CHECK_STAGE=14_eco POWER_DIR=build/signoff/javari_trb_$(2)/power \
	  POWER_MAX_MW=$(POWER_$(1)_MAX_MW) || { echo "signoff: FAIL $(1) power-groups"; failed=1; }; \
	echo "signoff: $(1) hold-buffers"; \
	$(call own_check,$(1) hold-buffers,hold_buffers,$(HOLD_TOTAL_OPEN),$(MAKE) --no-print-directory hold-buffers \
	  RUN=$($(1)_RUN) HOLD_DB=$($(1)_DIR)/14_eco.odb HOLD_SRAM_MAX=$(HOLD_SRAM_LIMIT) HOLD_TOTAL_MAX=$(HOLD_TOTAL_LIMIT)); \
	echo "signoff: $(1) check-spares"; \
	$(MAKE) --no-print-directory check-spares SPARE_DEFS=$($(1)_DIR)/14_eco.def || { echo "signoff: FAIL $(1) check-spares"; failed=1; }; \
	echo "signoff: $(1) equivalence-routed"; \
	$(MAKE) --no-print-directory equivalence-routed ROUTED_DB=$($(1)_DIR)/14_eco.odb ROUTED_EQUIVALENCE_DIR=$($(1)_DIR)/equivalence \
	  || { echo "signoff: FAIL $(1) equivalence-routed"; failed=1; }

signoff:
	@failed=0; open=0; rm -f $(OPEN_LIST); \
	$(MAKE) --no-print-directory final gds || failed=1; \
	$(MAKE) --no-print-directory b0 || failed=1; \
	$(MAKE) --no-print-directory c0 || failed=1; \
	$(MAKE) --no-print-directory DESIGN=javari_trb5 final gds || failed=1; \
	( failed=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_a0.log 2>&1 || failed=1; \
	  signoff run $(SIGNOFF_TRB5_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_trb5.log 2>&1 || failed=1; \
	  for check in check-floorplan check-clock-tree check-slvt scan-sim reset-x reset-x-netlist equivalence-routed; do \
	    echo "signoff: A0 $$check"; \
	    $(MAKE) --no-print-directory $$check FLOORPLAN_DEF=$(RUN_DIR)/13_final.def || { echo "signoff: FAIL A0 $$check"; failed=1; }; \
	  done; \
	  echo "signoff: A0 power-groups"; \
	  $(MAKE) --no-print-directory power-groups POWER_MAX_MW=$(POWER_A0_MAX_MW) || { echo "signoff: FAIL A0 power-groups"; failed=1; }; \
	  echo "signoff: A0 hold-buffers"; \
	  $(call own_check,A0 hold-buffers,hold_buffers,$(HOLD_TOTAL_OPEN),$(MAKE) --no-print-directory hold-buffers \
	    HOLD_SRAM_MAX=$(HOLD_SRAM_LIMIT) HOLD_TOTAL_MAX=$(HOLD_TOTAL_LIMIT)); \
	  echo "signoff: A0 check-spares"; \
	  $(MAKE) --no-print-directory check-spares || { echo "signoff: FAIL A0 check-spares"; failed=1; }; \
	  echo "signoff: hand-off views of A0 and B0"; \
	  $(MAKE) --no-print-directory handoff-a0 handoff-b0 || { echo "signoff: FAIL handoff of A0 and B0"; failed=1; }; \
	  { echo "signoff: TRB5 own checks"; \
	    $(MAKE) --no-print-directory trb5-checks || { echo "signoff: FAIL TRB5 own checks"; failed=1; }; \
	    echo "signoff: hand-off views of TRB5"; \
	    $(MAKE) --no-print-directory handoff-trb5 || { echo "signoff: FAIL handoff of TRB5"; failed=1; }; \
	  } > build/signoff_trb5_checks.log 2>&1; \
	  exit $$failed ) > build/signoff_a0_checks.log 2>&1 & a0=$$!; \
	( failed=0; \
	  signoff run $(SIGNOFF_B0_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_b0.log 2>&1 || failed=1; \
	  signoff run $(SIGNOFF_C0_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff_c0.log 2>&1 || failed=1; \
	  exit $$failed ) & eco=$$!; \
	wait $$a0 || failed=1; wait $$eco || failed=1; \
	for log in build/signoff_a0.log build/signoff_b0.log build/signoff_c0.log build/signoff_trb5.log; do \
	  grep -E '^(PASS|FAIL|N/A|OPEN) |^SIGNOFF' $$log || { echo "signoff: no verdict in $$log"; failed=1; }; \
	done; \
	cat build/signoff_a0_checks.log; \
	cat build/signoff_trb5_checks.log; \
	$(call eco_signoff_checks,B0,b0); \
	$(call eco_signoff_checks,C0,c0); \
	for revision in A0 B0 C0 TRB5; do \
	  run_dir=$(RUN_DIR); pending_key=decap_estimate; \
	  case $$revision in \
	    A0) args="DECAP_DEF=$(RUN_DIR)/13_final.def DECAP_POWER_DIR=build/signoff/javari_trb/power DECAP_PERIOD_PS=1219.5";; \
	    B0) args="DECAP_DEF=$(B0_DIR)/14_eco.def DECAP_POWER_DIR=build/signoff/javari_trb_b0/power DECAP_PERIOD_PS=$(B0_PERIOD_PS)";; \
	    C0) args="DECAP_DEF=$(C0_DIR)/14_eco.def DECAP_POWER_DIR=build/signoff/javari_trb_c0/power DECAP_PERIOD_PS=$(C0_PERIOD_PS)";; \
	    TRB5) run_dir=$(TRB5_RUN_DIR); pending_key=trb5_decap_estimate; \
	      args="DESIGN=javari_trb5 DECAP_DEF=$(TRB5_RUN_DIR)/13_final.def \
	      DECAP_POWER_DIR=build/signoff/javari_trb5/power DECAP_PERIOD_PS=$(TRB5_PERIOD_PS)";; \
	  esac; \
	  echo "signoff: $$revision decap-estimate"; \
	  $(MAKE) --no-print-directory decap-estimate $$args DECAP_NAME=$$revision; \
	  status=$$(cat $$run_dir/decap_estimate_$$revision.status 2>/dev/null || echo 2); \
	  if [ $$status -ne 0 ]; then \
	    if [ $$status -eq 1 ] && grep -q "^$$pending_key " signoff/pending \
	        && grep -q '^decap_estimate: FAIL, .* tiles droop more than' $$run_dir/decap_estimate_$$revision.txt; then \
	      echo "signoff: OPEN $$revision decap-estimate, tiles over the target, listed in signoff/pending"; open=1; \
	    else echo "signoff: FAIL $$revision decap-estimate"; failed=1; fi; \
	  fi; \
	done; \
	echo "signoff: hand-off views of A0, B0, C0 and TRB5"; \
	$(MAKE) --no-print-directory handoff || { echo "signoff: FAIL handoff"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "signoff: FAIL"; \
	elif [ $$open -ne 0 ] || [ -s $(OPEN_LIST) ]; then echo "signoff: every step passed but those listed in signoff/pending"; \
	else echo "signoff: every step passed"; fi; \
	[ $$failed -eq 0 ]

.PHONY: signoff

# Own simulation checks
# Both read what earlier steps left and never start them: a missing database or netlist fails.
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := $(wildcard model/sram/*.sv)
BUILD_REAL = $(realpath build)

# Kit cell models, one run-time copy for each threshold voltage
# The kit gives its cell Verilog for RVT only, and the cells of every threshold voltage behave alike.
cell_models = \
	rm -rf $(1) && mkdir -p $(1) && \
	for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	  for vt in L R SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(1)/$$(basename $$file .v)_$$vt.v || exit 1; \
	  done; \
	done

# Scan shift
# SCAN_BREAK=CHAIN:POSITION bypasses one flop in the netlist copy (CHAIN:POSITION:open leaves its
# scan input open), which the check must fail; such a run goes to its own folder. The derivative's
# runs go to folders of their own too, and the testbench takes its top by a define.
SCAN_BREAK ?=
SCAN_RUN ?= $(if $(SCAN_BREAK),scan_sim_break,scan_sim)$(DESIGN_SUFFIX)
SCAN_DIR = $(BUILD_REAL)/$(SCAN_RUN)
# The chains are listed as the clock tree stage last ordered them, and the netlist is the final one.
PLACE_DB ?= $(RUN_DIR)/13_final.odb
SCAN_CHAINS ?= $(RUN_DIR)/9_clock_tree_scan_chains.txt

scan-sim:
	@for file in $(PLACE_DB) $(SCAN_CHAINS); do \
	  test -f $$file || { echo "scan-sim: FAIL, no $$file (make final writes it)"; exit 1; }; \
	done
	@test -n "$(BUILD_REAL)" || { echo "scan-sim: FAIL, no build folder"; exit 1; }
	@start=$$(date +%s); \
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR) && cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt && \
	echo "scan-sim: netlist from $(PLACE_DB)$(if $(SCAN_BREAK), with SCAN_BREAK=$(SCAN_BREAK))" && \
	PLACE_DB=$(PLACE_DB) SCAN_CHAINS=$(SCAN_DIR)/scan_chains.txt SCAN_BREAK=$(SCAN_BREAK) \
	  NETLIST_OUT=$(SCAN_DIR)/$(TOP).v $(ROUTER) tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; echo "scan-sim: FAIL, the netlist was not written"; exit 1; }; \
	test -s $(SCAN_DIR)/$(TOP).v || { echo "scan-sim: FAIL, empty netlist"; exit 1; }; \
	grep '^scan break' $(SCAN_DIR)/netlist.log; \
	$(call cell_models,$(SCAN_DIR)/cells) || { echo "scan-sim: FAIL, no cell models"; exit 1; }; \
	{ ls $(SCAN_DIR)/cells/*.v; realpath $(SRAM_MODELS) tests/scan/scan_tb.sv; echo $(SCAN_DIR)/$(TOP).v; } \
	  > $(SCAN_DIR)/files.f; \
	netlist_time=$$(($$(date +%s) - start)); \
	$(call simulate,$(SCAN_DIR)/files.f,scan_tb,$(SIM_NO_TIMING) $(SIM_TOP_DEFINE) +chains=$(SCAN_DIR)/scan_chains.txt) \
	  > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	grep -E '^(scan:|ERROR|FATAL)' $(SCAN_DIR)/sim.log; \
	echo "scan-sim: $$netlist_time s for the netlist, $$(($$(date +%s) - start)) s in all"; \
	if [ $$status -ne 0 ] || ! grep -q '^scan: PASS' $(SCAN_DIR)/sim.log; then \
	  tail -5 $(SCAN_DIR)/sim.log; echo "scan-sim: FAIL (exit $$status), log in $(SCAN_DIR)/sim.log"; exit 1; \
	fi

# Reset from X
# reset-x runs the RTL, reset-x-netlist the routed netlist of the run (RESET_NETLIST names another),
# each for the DESIGN's top.
# RESET_CYCLES sets the reset length (8, the specification's minimum; 4 must fail) and RESET_LEAD
# the cycles with both resets high before they are asserted (0 is a reset from power-on).
RESET_NETLIST ?= $(RUN_DIR)/13_final.v
RESET_CYCLES ?= 8
RESET_LEAD ?= 0
RESET_RUN ?= reset_x$(DESIGN_SUFFIX)
RESET_DIR = $(BUILD_REAL)/$(RESET_RUN)
RESET_PLUSARGS = +reset_cycles=$(RESET_CYCLES) +lead_cycles=$(RESET_LEAD)

# reset_run,NAME: runs the file list in RESET_DIR/NAME and checks its verdict
reset_run = \
	$(call simulate,$(RESET_DIR)/$(1)/files.f,reset_x_tb,$(SIM_NO_TIMING) $(SIM_TOP_DEFINE) $(RESET_PLUSARGS)) \
	  > $(RESET_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	grep -E '^(reset_x:|ERROR|FATAL)' $(RESET_DIR)/$(1)/sim.log; \
	echo "reset-x: $(1) run $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' $(RESET_DIR)/$(1)/sim.log; then \
	  tail -5 $(RESET_DIR)/$(1)/sim.log; echo "reset-x: FAIL on the $(1) (exit $$status), log in $(RESET_DIR)/$(1)/sim.log"; \
	  exit 1; \
	fi

# Five-lane bench with its loop probe
# The derivative's bench binds a probe to the cost loop only under JAVARI_TRB5_LOOP_PROBE, since the
# sign-off's bench may not reach inside the design. This runs the design description's twelve tests
# with the probe: replica writes, their slots and costs, the lanes' reads and the schedule rule.
# Four runs with one expected value broken (+break) must then fail.
LOOP_PROBE_DIR = $(BUILD_REAL)/loop_probe
TRB5_DESIGN_JSON := designs/javari_trb5.json

loop-probe:
	@test -n "$(BUILD_REAL)" || { echo "loop-probe: FAIL, no build folder"; exit 1; }
	@rm -rf $(LOOP_PROBE_DIR) && mkdir -p $(LOOP_PROBE_DIR) && \
	realpath $$(jq -r '.files[]' $(TRB5_DESIGN_JSON)) $(SRAM_MODELS) \
	  $(wildcard $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_*.v) \
	  $$(jq -r '.bench.files[]' $(TRB5_DESIGN_JSON)) > $(LOOP_PROBE_DIR)/files.f \
	  || { echo "loop-probe: FAIL, missing sources"; exit 1; }; \
	jq -r '.bench.plusargs[]' $(TRB5_DESIGN_JSON) > $(LOOP_PROBE_DIR)/tests.txt && test -s $(LOOP_PROBE_DIR)/tests.txt \
	  || { echo "loop-probe: FAIL, no tests in $(TRB5_DESIGN_JSON)"; exit 1; }; \
	failed=0; count=0; \
	while read -r args; do \
	  count=$$((count + 1)); log=$(LOOP_PROBE_DIR)/test_$$count.log; \
	  $(call simulate,$(LOOP_PROBE_DIR)/files.f,javari_trb5_tb,+define+JAVARI_TRB5_LOOP_PROBE $$args) \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'built without JAVARI_TRB5_LOOP_PROBE' $$log; then \
	    echo "loop-probe: pass $$args, $$(grep -m1 -E '^loop: ' $$log)"; \
	  else \
	    echo "loop-probe: FAIL $$args (exit $$status), log in $$log"; tail -3 $$log; failed=1; \
	  fi; \
	done < $(LOOP_PROBE_DIR)/tests.txt; \
	for fault in replica_write cost schedule loop_checker; do \
	  log=$(LOOP_PROBE_DIR)/break_$$fault.log; \
	  $(call simulate,$(LOOP_PROBE_DIR)/files.f,javari_trb5_tb,+define+JAVARI_TRB5_LOOP_PROBE +test=workload +break=$$fault) \
	    > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q '^BENCH PASS' $$log; then \
	    echo "loop-probe: pass, +break=$$fault fails as it must: $$(grep -m1 -iE 'error|fail' $$log | cut -c1-120)"; \
	  else echo "loop-probe: FAIL, +break=$$fault passed (exit $$status), log in $$log"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "loop-probe: PASS, $$count tests and 4 broken ones"

.PHONY: loop-probe

reset-x:
	@test -n "$(BUILD_REAL)" || { echo "reset-x: FAIL, no build folder"; exit 1; }
	@start=$$(date +%s); \
	rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl && \
	realpath $(RTL_FILES) $(SRAM_MODELS) $(wildcard $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_*.v) tests/reset_x/reset_x_tb.sv \
	  > $(RESET_DIR)/rtl/files.f || { echo "reset-x: FAIL, missing sources"; exit 1; }; \
	grep -q SEQ_RVT $(RESET_DIR)/rtl/files.f && grep -q AO_RVT $(RESET_DIR)/rtl/files.f \
	  || { echo "reset-x: FAIL, no kit clock-gate or AND-OR model"; exit 1; }; \
	$(call reset_run,rtl)

reset-x-netlist:
	@test -f $(RESET_NETLIST) || { echo "reset-x: FAIL, no $(RESET_NETLIST) (make final writes it)"; exit 1; }
	@test -n "$(BUILD_REAL)" || { echo "reset-x: FAIL, no build folder"; exit 1; }
	@start=$$(date +%s); \
	rm -rf $(RESET_DIR)/netlist && mkdir -p $(RESET_DIR)/netlist && \
	$(call cell_models,$(RESET_DIR)/netlist/cells) || { echo "reset-x: FAIL, no cell models"; exit 1; }; \
	{ ls $(RESET_DIR)/netlist/cells/*.v; realpath $(SRAM_MODELS) $(RESET_NETLIST) tests/reset_x/reset_x_tb.sv; } \
	  > $(RESET_DIR)/netlist/files.f || { echo "reset-x: FAIL, missing sources"; exit 1; }; \
	$(call reset_run,netlist)

.PHONY: scan-sim reset-x reset-x-netlist

# Power by group and hold buffers by endpoint
# power-groups splits the sign-off power of POWER_DIR by group of cells, with the registers of
# synthesis and the run's DEF at CHECK_STAGE; POWER_MAX_MW, where set, limits the standard-cell
# power. hold-buffers counts the hold buffers of HOLD_DB by the endpoints they serve; HOLD_SRAM_MAX,
# where set, limits those on SRAM inputs, and HOLD_TOTAL_MAX all of them. For B0: RUN=b0
# CHECK_STAGE=14_eco with the B0 power folder and database; for C0 the same with c0.
POWER_DIR ?= $(DESIGN_SIGNOFF_DIR)/power
POWER_MAX_MW ?=
HOLD_DB ?= $(RUN_DIR)/13_final.odb
HOLD_SRAM_MAX ?=
HOLD_TOTAL_MAX ?=
HOLD_NAME = $(basename $(notdir $(HOLD_DB)))

power-groups:
	$(PYTHON) scripts/power_groups $(POWER_DIR) --registers $(SYNTH_DIR)/registers.tsv --def $(RUN_DIR)/$(CHECK_STAGE).def \
	  $(if $(POWER_MAX_MW),--max-mw $(POWER_MAX_MW)) --tsv $(RUN_DIR)/power_groups_$(CHECK_STAGE).tsv \
	  > $(RUN_DIR)/power_groups_$(CHECK_STAGE).txt 2>&1; \
	  status=$$?; cat $(RUN_DIR)/power_groups_$(CHECK_STAGE).txt; exit $$status

hold-buffers:
	HOLD_DB=$(HOLD_DB) HOLD_SRAM_MAX=$(HOLD_SRAM_MAX) HOLD_TOTAL_MAX=$(HOLD_TOTAL_MAX) HOLD_TRACE=$(RUN_DIR)/hold_buffers_$(HOLD_NAME).tsv \
	  $(ROUTER) scripts/hold_buffers > $(RUN_DIR)/hold_buffers_$(HOLD_NAME).log 2>&1; \
	  status=$$?; grep '^hold_buffers:' $(RUN_DIR)/hold_buffers_$(HOLD_NAME).log \
	  || tail -5 $(RUN_DIR)/hold_buffers_$(HOLD_NAME).log; exit $$status

# Hold into every D pin and through every hold buffer of HOLD_DB, by the clock branches of launch and
# capture, each corner in a session of its own (run hold-2); HOLD_EXTRACT=0 times a database that is
# not routed on placement estimates
HOLD_EXTRACT ?= 1

hold-branches:
	@for corner in FF SS; do \
	  HOLD_DB=$(HOLD_DB) HOLD_CORNER=$$corner HOLD_EXTRACT=$(HOLD_EXTRACT) HOLD_LANES=$(DESIGN_LANES) SDC_FILE=$(FUNC_SDC) \
	    HOLD_TABLE=$(RUN_DIR)/hold_branches_$(HOLD_NAME).tsv HOLD_ROWS=$(RUN_DIR)/hold_branches_$(HOLD_NAME)_rows.tsv \
	    $(ROUTER) scripts/hold_branches > $(RUN_DIR)/hold_branches_$(HOLD_NAME)_$$corner.log 2>&1 \
	    || { grep '^hold_branches:' $(RUN_DIR)/hold_branches_$(HOLD_NAME)_$$corner.log || tail -5 $(RUN_DIR)/hold_branches_$(HOLD_NAME)_$$corner.log; exit 1; }; \
	done; grep '^hold_branches:' $(RUN_DIR)/hold_branches_$(HOLD_NAME)_SS.log

.PHONY: power-groups hold-buffers hold-branches

# Spares and decaps
# check-spares holds the spares of SPARE_DEFS to the map that the repair stage wrote when it made
# them; SPARE_MAP_OUT, where set, receives the hand-off spare map. decap-estimate gives the droop at
# the clock edge by 10.8 um tile from a revision's sign-off power (folder DECAP_POWER_DIR) and DEF,
# against a target derived from the smallest setup margin that the three revisions keep at SS (the
# derivative's own margin for the derivative) and from the SS delay of what switches within the
# edge: a leaf clock buffer (25.6 ps) and an SDFHx1's clock-to-output (62.2 ps), the launch of C0's
# worst register path in release 3.0.
SPARE_MAP ?= $(RUN_DIR)/10_repair_spares.txt
SPARE_DEFS ?= $(RUN_DIR)/13_final.def
SPARE_MAP_OUT ?=
DECAP_DEF ?= $(RUN_DIR)/13_final.def
DECAP_POWER_DIR ?= $(DESIGN_SIGNOFF_DIR)/power
DECAP_PERIOD_PS ?= $(DESIGN_PERIOD_PS)
DECAP_STAGES_PS := 87.8
DECAP_OUT_DIR := $(DESIGN_BUILD)/decap
ifeq ($(DESIGN),javari_trb5)
DECAP_REPORTS := $(DESIGN_SIGNOFF_DIR)/report.json
DECAP_MARGIN_OF := the derivative
else
DECAP_REPORTS := build/signoff/javari_trb/report.json build/signoff/javari_trb_b0/report.json \
  build/signoff/javari_trb_c0/report.json
DECAP_MARGIN_OF := the three revisions
endif
DECAP_NAME ?= $(basename $(notdir $(DECAP_DEF)))

check-spares:
	$(PYTHON) scripts/check_spares $(SPARE_MAP) $(SPARE_DEFS) $(if $(SPARE_MAP_OUT),--write-map $(SPARE_MAP_OUT))

decap-estimate:
	@rm -f $(RUN_DIR)/decap_estimate_$(DECAP_NAME).txt $(RUN_DIR)/decap_estimate_$(DECAP_NAME).status; \
	margin=$$($(PYTHON) -c 'import json, sys; print(min(1000 * json.load(open(path))["figures"]["setup_slack_ns"] for path in sys.argv[1:]))' \
	  $(DECAP_REPORTS)) || { echo "decap-estimate: FAIL, no setup margin from $(DECAP_REPORTS)"; exit 1; }; \
	echo "decap-estimate: smallest setup margin of $(DECAP_MARGIN_OF) $$margin ps"; \
	$(PYTHON) scripts/decap_estimate $(DECAP_OUT_DIR) --def $(DECAP_DEF) --power $(DECAP_POWER_DIR) --period-ps $(DECAP_PERIOD_PS) \
	  --margin-ps $$margin --stages-ps $(DECAP_STAGES_PS) --tsv $(RUN_DIR)/decap_estimate_$(DECAP_NAME).tsv \
	  > $(RUN_DIR)/decap_estimate_$(DECAP_NAME).txt 2>&1; status=$$?; \
	echo $$status > $(RUN_DIR)/decap_estimate_$(DECAP_NAME).status; \
	grep -E '^decap_estimate:|^  (DECAP|total)' $(RUN_DIR)/decap_estimate_$(DECAP_NAME).txt | cut -c1-300; exit $$status

# Both checks seen to fail on faulty copies in build/spare_faults: a spare input left floating, a spare
# moved one site, one resized, one whose output a logic net took, a DEF cut short, a spare flop on a
# gated clock, and a used spare with a floating input; a DEF cut inside its components and a power
# folder without its report for the estimate
SPARE_FAULTS_DIR := $(DESIGN_BUILD)/spare_faults

spare-faults:
	@rm -rf $(SPARE_FAULTS_DIR) && mkdir -p $(SPARE_FAULTS_DIR); status=0; \
	echo spare_0_nand2x1_0 > $(SPARE_FAULTS_DIR)/used.txt; \
	for fault in floating moved resized used cut gated used_floating; do \
	  copy=$(SPARE_FAULTS_DIR)/$$fault.def; options=; \
	  case $$fault in \
	    floating) sed 's/ ( spare_0_nand2x1_0 A )//' $(SPARE_DEFS) > $$copy;; \
	    used_floating) sed 's/ ( spare_0_nand2x1_0 A )//' $(SPARE_DEFS) > $$copy; options="--used $(SPARE_FAULTS_DIR)/used.txt";; \
	    gated) sed 's/ ( spare_0_sdfhx1_0 CLK )//' $(SPARE_DEFS) \
	      | awk '/^NETS/ {nets = 1} nets && !done && /GCLK \)/ {sub(/GCLK \)/, "GCLK ) ( spare_0_sdfhx1_0 CLK )"); done = 1} 1' > $$copy;; \
	    moved) awk '$$2 == "spare_0_nand2x1_0" && $$5 == "FIXED" {$$7 += 54} 1' $(SPARE_DEFS) > $$copy;; \
	    resized) sed 's/^\( *- spare_0_nand2x1_0 \)NAND2x1_/\1NAND2x2_/' $(SPARE_DEFS) > $$copy;; \
	    used) awk '/^NETS/ {nets = 1} nets && !done && /^ *- _[0-9]+_ \(/ {sub(/_ \(/, "_ ( spare_0_nand2x1_0 Y ) ("); done = 1} 1' \
	      $(SPARE_DEFS) > $$copy;; \
	    cut) head -c $$(( $$(wc -c < $(SPARE_DEFS)) / 2 )) $(SPARE_DEFS) > $$copy;; \
	  esac; \
	  $(PYTHON) scripts/check_spares $(SPARE_MAP) $$copy $$options > $$copy.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ]; then echo "spare-faults: check_spares passed the $$fault fault"; status=1; \
	  else echo "spare-faults: $$fault, exit $$code: $$(grep -m1 -E '^  FAIL|^check_spares: FAIL' $$copy.log)"; fi; \
	done; \
	head -n 200000 $(DECAP_DEF) > $(SPARE_FAULTS_DIR)/decap_cut.def; mkdir -p $(SPARE_FAULTS_DIR)/power_empty; \
	for fault in decap_cut power_empty; do \
	  case $$fault in \
	    decap_cut) def=$(SPARE_FAULTS_DIR)/decap_cut.def; power=$(DECAP_POWER_DIR);; \
	    power_empty) def=$(DECAP_DEF); power=$(SPARE_FAULTS_DIR)/power_empty;; \
	  esac; \
	  $(PYTHON) scripts/decap_estimate $(DECAP_OUT_DIR) --def $$def --power $$power --period-ps $(DECAP_PERIOD_PS) \
	    --margin-ps 19 --stages-ps $(DECAP_STAGES_PS) > $(SPARE_FAULTS_DIR)/$$fault.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ]; then echo "spare-faults: decap_estimate passed the $$fault fault"; status=1; \
	  else echo "spare-faults: $$fault, exit $$code: $$(grep -m1 'FAIL' $(SPARE_FAULTS_DIR)/$$fault.log)"; fi; \
	done; exit $$status

.PHONY: check-spares decap-estimate spare-faults
