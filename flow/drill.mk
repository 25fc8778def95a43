# Metal-only ECO and its drill
# A fix is a changed RTL: a patch to a copy of rtl/ (tests/cases/drill). The drill synthesizes the
# changed RTL as the product is, derives the difference against A0's final routed netlist
# (scripts/eco_diff: the points whose function changed and the new registers, rewired to nets near
# each point or cut from the changed netlist's cone), maps it onto the spare masters, reconnects
# spares of A0's final database in flow/15_metal_eco.tcl and routes only the nets whose pins
# changed. It is a test of the stage: no hand-off takes its database.

DRILL_DIR := build/drill
DRILL_CASE := tests/cases/drill
DRILL_JSON := designs/javari_trb_drill.json
DRILL_SIGNOFF_CONFIG := signoff/javari_trb_drill.toml
DRILL_START_DIR ?= $(RUN_DIR)
DRILL_START_STAGE := 13_final
# The spare functions of flow/settings.tcl, with the plain flop that stands for the spare scan flop
DRILL_MASTERS := $(addsuffix _ASAP7_75t_L,INVx2 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AOI22x1 AO22x1 XOR2x1 \
  XNOR2x1 DFFHQNx1)
# Groups of checks the sign-off runs on the drill. The function group is left out: the locked bench
# checks the product's function, which the drill changes on purpose. So are the goals (the bench's
# throughput figure) and the record of the product's runs.
DRILL_SIGNOFF_ONLY := lock,design,logic,timing,layout,decks

# Options of the difference; the cone drill takes the changed netlist's cone alone (no rewiring)
ECO_DIFF_OPTIONS ?=

# The same change through the difference's other path, the changed netlist's cone cut at nets of
# the routed netlist, to the stage, its own checks and the proof, in a folder of its own. The drill
# design's file list names the changed RTL in build/drill/rtl, so that copy is made first.
drill-cone: drill-rtl
	$(MAKE) --no-print-directory drill-eco drill-checks DRILL_DIR=build/drill-cone ECO_DIFF_OPTIONS="--rewire-nets 0"
	@echo "drill-cone: every step passed"

.PHONY: drill drill-rtl drill-synth drill-diff drill-faults drill-fix drill-cone drill-eco drill-checks drill-sim drill-signoff

drill: drill-eco drill-checks drill-faults drill-sim drill-signoff
	@echo "drill: every step passed"

# Changed RTL in a copy, then synthesized like the product
drill-rtl:
	rm -rf $(DRILL_DIR)/rtl && mkdir -p $(DRILL_DIR)/rtl
	cp rtl/*.sv $(DRILL_DIR)/rtl/
	patch -p1 -d $(DRILL_DIR) --no-backup-if-mismatch < $(DRILL_CASE)/rtl.patch

drill-synth: drill-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DRILL_DIR)/synth DESIGN_JSON=$(DRILL_JSON)

# The difference between the changed RTL's netlist and the final routed netlist, as a fix module
# and the table of its connections (scripts/eco_diff), then the fix on spare masters alone
drill-diff: drill-synth
	@test -f $(DRILL_START_DIR)/$(DRILL_START_STAGE).v || { echo "drill: no $(DRILL_START_DIR)/$(DRILL_START_STAGE).v (make final writes it)"; exit 1; }
	mkdir -p $(DRILL_DIR)/fix
	$(PYTHON) scripts/eco_diff --old $(DRILL_START_DIR)/$(DRILL_START_STAGE).v --def $(DRILL_START_DIR)/$(DRILL_START_STAGE).def \
	  --new $(DRILL_DIR)/synth/javari_trb.v --liberty $(PLATFORM_DIR)/lib/NLDM --lef $(PLATFORM_DIR)/lef \
	  --fix $(DRILL_DIR)/fix/fix.sv --connections $(DRILL_DIR)/fix/connections.txt --report $(DRILL_DIR)/fix/diff.txt \
	  $(ECO_DIFF_OPTIONS)
	cat $(DRILL_DIR)/fix/diff.txt

# The difference on bad inputs, each of which it must refuse: the product's own netlist (no
# difference), a register of the product taken out, the new register on a gated clock, and a
# netlist cut short
DRILL_FAULTS_DIR := $(DRILL_DIR)/faults
drill-faults:
	@test -f $(DRILL_DIR)/synth/javari_trb.v || { echo "drill: no changed netlist (make drill-synth)"; exit 1; }
	@rm -rf $(DRILL_FAULTS_DIR) && mkdir -p $(DRILL_FAULTS_DIR); status=0; \
	changed=$(DRILL_DIR)/synth/javari_trb.v; \
	for fault in same removed gated cut; do \
	  copy=$(DRILL_FAULTS_DIR)/$$fault.v; \
	  case $$fault in \
	    same) cp $(SYNTH_DIR)/javari_trb.v $$copy;; \
	    removed) awk '/^ *DFFHQNx[0-9]_ASAP7_75t_[A-Z]+ .u_counters.gen_counter.3..value.5./ {skip = 1} !skip {print} skip && /\);/ {skip = 0}' \
	      $$changed > $$copy;; \
	    gated) awk '/u_counters.output_stall_held/ {held = 1} held && /\.CLK\(clk\)/ {sub(/\.CLK\(clk\)/, ".CLK(\\u_counters._0009_ )"); held = 0} 1' \
	      $$changed > $$copy;; \
	    cut) head -c $$(( $$(wc -c < $$changed) / 2 )) $$changed > $$copy;; \
	  esac; \
	  $(PYTHON) scripts/eco_diff --old $(DRILL_START_DIR)/$(DRILL_START_STAGE).v --def $(DRILL_START_DIR)/$(DRILL_START_STAGE).def \
	    --new $$copy --liberty $(PLATFORM_DIR)/lib/NLDM --lef $(PLATFORM_DIR)/lef --fix $$copy.sv \
	    --connections $$copy.txt --report $$copy.rpt > $$copy.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ]; then echo "drill-faults: eco_diff took the $$fault fault"; status=1; \
	  else echo "drill-faults: $$fault, exit $$code: $$(grep -m1 'FAIL' $$copy.log)"; fi; \
	done; exit $$status

drill-fix: drill-diff
	$(FIX_SYNTHESIS) $(DRILL_DIR)/fix/fix.v $(DRILL_DIR)/fix/fix.sv drill_fix $(PLATFORM_DIR) "$(DRILL_MASTERS)" \
	  > $(DRILL_DIR)/fix/synth.log 2>&1 || { tail -20 $(DRILL_DIR)/fix/synth.log; exit 1; }
	grep -E '^ +[0-9]+ +[0-9.]+ +[A-Z]' $(DRILL_DIR)/fix/synth.log

# The stage, on A0's final database, then its GDS
drill-eco: drill-fix
	@test -f $(DRILL_START_DIR)/$(DRILL_START_STAGE).odb || { echo "drill: no $(DRILL_START_DIR)/$(DRILL_START_STAGE).odb (make final writes it)"; exit 1; }
	@start=$$(date +%s); \
	RUN_DIR=$(DRILL_DIR) ECO_START_DIR=$(DRILL_START_DIR) ECO_START_STAGE=$(DRILL_START_STAGE) \
	  FIX_NETLIST=$(DRILL_DIR)/fix/fix.v FIX_CONNECTIONS=$(DRILL_DIR)/fix/connections.txt SDC_FILE=$(FUNC_SDC) \
	  FLOW_HOME=$(FLOW_HOME) $(ROUTER) flow/15_metal_eco.tcl > $(DRILL_DIR)/15_metal_eco.log 2>&1 \
	  || { tail -20 $(DRILL_DIR)/15_metal_eco.log; exit 1; }; \
	grep -E '^metal eco: |^final ' $(DRILL_DIR)/15_metal_eco.log; \
	test ! -s $(DRILL_DIR)/15_metal_eco_drc.rpt || { echo "drill: router violations left"; exit 1; }; \
	cat $(DRILL_DIR)/15_metal_eco_report.txt | grep -v '^net '; \
	$(KLAYOUT_PYTHON) flow/gds.py $(DRILL_DIR)/15_metal_eco.def $(DRILL_DIR)/javari_trb.gds $(PLATFORM_DIR) \
	  > $(DRILL_DIR)/gds.log 2>&1 || { tail -20 $(DRILL_DIR)/gds.log; exit 1; }; \
	grep '^gds:' $(DRILL_DIR)/gds.log; \
	echo "drill: ECO stage and GDS took $$(($$(date +%s) - start)) s"

# Own checks: layers changed, spares, and the patched netlist proved equal to the changed RTL
drill-checks:
	@failed=0; \
	$(PYTHON) scripts/eco_layers $(DRILL_START_DIR)/$(DRILL_START_STAGE).def $(DRILL_DIR)/15_metal_eco.def \
	  --nets $(DRILL_DIR)/changed_nets.txt || failed=1; \
	awk '$$1 == "spare" {print $$4}' $(DRILL_DIR)/15_metal_eco_report.txt > $(DRILL_DIR)/spares_used.txt; \
	$(PYTHON) scripts/check_spares $(DRILL_START_DIR)/10_repair_spares.txt $(DRILL_DIR)/15_metal_eco.def \
	  --used $(DRILL_DIR)/spares_used.txt || failed=1; \
	EQUIVALENCE_RENAME=$(DRILL_DIR)/15_metal_eco_names.txt $(MAKE) --no-print-directory equivalence-routed ROUTED_DB=$(DRILL_DIR)/15_metal_eco.odb \
	  ROUTED_EQUIVALENCE_DIR=$(DRILL_DIR)/equivalence SYNTH_DIR=$(DRILL_DIR)/synth DESIGN_JSON=$(DRILL_JSON) || failed=1; \
	[ $$failed -eq 0 ] || { echo "drill: FAIL in the own checks"; exit 1; }

# Directed simulation of the change on the changed RTL
drill-sim:
	@test -f $(DRILL_DIR)/rtl/trb_counters.sv || { echo "drill: no changed RTL (make drill-rtl)"; exit 1; }
	mkdir -p $(DRILL_DIR)/sim
	realpath $(DRILL_DIR)/rtl/trb_pkg.sv $(DRILL_DIR)/rtl/trb_clock_gate.sv $(wildcard $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v) \
	  $(DRILL_DIR)/rtl/trb_counters.sv $(DRILL_CASE)/drill_tb.sv > $(DRILL_DIR)/sim/files.f
	$(call simulate,$(DRILL_DIR)/sim/files.f,drill_tb,) > $(DRILL_DIR)/sim/sim.log 2>&1; status=$$?; \
	grep -E '^(drill_tb:|ERROR|FATAL)' $(DRILL_DIR)/sim/sim.log; \
	[ $$status -eq 0 ] && grep -q '^drill_tb: PASS' $(DRILL_DIR)/sim/sim.log

# The sign-off command on the drill's database, in its own folder
drill-signoff:
	signoff run $(DRILL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(DRILL_SIGNOFF_ONLY) --out build/signoff-drill \
	  > $(DRILL_DIR)/signoff.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|N/A|OPEN) |^SIGNOFF' $(DRILL_DIR)/signoff.log; exit $$status
