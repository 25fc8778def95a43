# Javari-TRB build

TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

DESIGN_JSON ?= design.json
FUNC_SDC := constraints/javari_trb_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/javari_trb_shift.sdc constraints/javari_trb_common.sdc
SYNTH_DIR ?= build/synth
RUN ?= place
RUN_DIR := build/$(RUN)
NETLIST ?= $(SYNTH_DIR)/javari_trb.v

RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES = $(shell jq -r '.inc[]?' $(DESIGN_JSON) 2>/dev/null)

# Content keys
# Each stage's key is a hash of its own input files and the key of the stage before it, so a stage
# is redone only when the content of something it depends on changes, never for a date alone.
key = $(firstword $(shell { echo '$(strip $(1))'; cat $(2) /dev/null; } | sha256sum))

SYNTH_KEY := $(call key,synth,$(DESIGN_JSON) $(RTL_FILES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(SDC_FILES))
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(SDC_FILES) $(TOOLS_DIR)/tools.mk
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(NETLIST),flow/1_floorplan.tcl $(LAYOUT_COMMON))
MACROS_KEY := $(call key,$(FLOORPLAN_KEY),flow/2_macros.tcl $(LAYOUT_COMMON))
PINS_KEY := $(call key,$(MACROS_KEY),flow/3_pins.tcl $(LAYOUT_COMMON))
POWER_KEY := $(call key,$(PINS_KEY),flow/4_power.tcl $(LAYOUT_COMMON))
SCAN_SWAP_KEY := $(call key,$(POWER_KEY),flow/5_scan_swap.tcl $(LAYOUT_COMMON))
PLACE_KEY := $(call key,$(SCAN_SWAP_KEY),flow/6_place.tcl $(LAYOUT_COMMON))
SCAN_STITCH_KEY := $(call key,$(PLACE_KEY),flow/7_scan_stitch.tcl $(LAYOUT_COMMON))
DETAIL_PLACE_KEY := $(call key,$(SCAN_STITCH_KEY),flow/8_detail_place.tcl $(LAYOUT_COMMON))
PICTURE_KEY := $(call key,$(DETAIL_PLACE_KEY),flow/picture.tcl)

.PHONY: synth floorplan place picture check-floorplan

synth: $(SYNTH_DIR)/synth.$(SYNTH_KEY).done
floorplan: $(RUN_DIR)/4_power.$(POWER_KEY).done
place: $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done
picture: $(RUN_DIR)/picture.$(PICTURE_KEY).done

# Synthesis
$(SYNTH_DIR)/synth.$(SYNTH_KEY).done:
	@test -f $(DESIGN_JSON) || { echo "no $(DESIGN_JSON)"; exit 1; }
	rm -f $(SYNTH_DIR)/*.done
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(addprefix +incdir+,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/files.txt
	$(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_DIR)/files.txt $(FUNC_SDC) $(PLATFORM_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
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
	RUN_DIR=$(RUN_DIR) NETLIST=$(NETLIST) SDC_FILE=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(ROUTER) flow/$(1).tcl > $(RUN_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(RUN_DIR)/$(1).log; exit 1; } && \
	touch $@

LATER_1 := 1_floorplan 2_macros 3_pins 4_power 5_scan_swap 6_place 7_scan_stitch 8_detail_place picture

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

$(RUN_DIR)/7_scan_stitch.$(SCAN_STITCH_KEY).done: | $(RUN_DIR)/6_place.$(PLACE_KEY).done
	@$(call stage,7_scan_stitch,$(wordlist 7,99,$(LATER_1)))

$(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done: | $(RUN_DIR)/7_scan_stitch.$(SCAN_STITCH_KEY).done
	@$(call stage,8_detail_place,$(wordlist 8,99,$(LATER_1)))
	grep -E '^(worst slack|tns|Design area)' $(RUN_DIR)/8_detail_place.log

# Layout picture, drawn by OpenROAD's own viewer from the placed DEF
$(RUN_DIR)/picture.$(PICTURE_KEY).done: | $(RUN_DIR)/8_detail_place.$(DETAIL_PLACE_KEY).done
	rm -f $(RUN_DIR)/picture.*.done
	QT_QPA_PLATFORM=offscreen RUN_DIR=$(RUN_DIR) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_splash -exit flow/picture.tcl > $(RUN_DIR)/picture.log 2>&1 \
	  || { tail -20 $(RUN_DIR)/picture.log; exit 1; }
	touch $@

# Floorplan and scan targets held against the placed design
check-floorplan: place
	$(PYTHON) scripts/check_floorplan $(RUN_DIR)/8_detail_place.def --settings flow/settings.tcl
