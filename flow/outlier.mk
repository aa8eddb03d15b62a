# Release 1.1: edge-outlier rejection as an ECO on the routed 1.0.1 layout

include tools/outlier_tools.mk

OUTLIER_BUILD := $(FLOW_BUILD)/outlier
OUTLIER_SRC := $(OUTLIER_BUILD)/src
OUTLIER_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
OUTLIER_RTL := $(addprefix $(OUTLIER_SRC)/,$(RTL_FILES))
OUTLIER_SOURCES := $(OUTLIER_SRC)/sources.sum
OUTLIER_SYNTH := $(OUTLIER_BUILD)/synth/persimmon.v
OUTLIER_CONES := $(OUTLIER_BUILD)/patch/cones.tcl
OUTLIER_PATCH_DB := $(OUTLIER_BUILD)/patch/persimmon.odb
OUTLIER_ROUTE_DB := $(OUTLIER_BUILD)/route/persimmon.odb
OUTLIER_LAYOUT := $(OUTLIER_BUILD)/final/persimmon
OUTLIER_DEF := $(OUTLIER_LAYOUT).def
OUTLIER_GDS := $(OUTLIER_LAYOUT).gds
OUTLIER_SIGNOFF_CONFIG := signoff/persimmon_outlier.toml
OUTLIER_SETTINGS := $(ROUTE_SETTINGS) flow/outlier.mk tools/outlier_tools.mk
OUTLIER_KIT_LEFS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/lef/sg13g2_stdcell.lef sg13g2_io/lef/sg13g2_io.lef \
    sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

.PHONY: outlier-src outlier-synth outlier outlier-gds outlier-bench outlier-mutants outlier-coverage \
    outlier-frozen-bench outlier-signoff

outlier-src: $(OUTLIER_SOURCES)
outlier-synth: $(OUTLIER_SYNTH)
outlier: $(OUTLIER_DEF)
outlier-gds: $(OUTLIER_GDS)

# Copy of the frozen RTL, testbench and model with the release's patches applied
$(STAMPS)/outlier_src.sum: $(RTL_FILES) tb/persimmon_tb.sv $(wildcard model/*.py) $(OUTLIER_PATCHES) flow/outlier.mk flow-force
	$(content_stamp)

$(OUTLIER_SOURCES): $(STAMPS)/outlier_src.sum
	@rm -rf $(OUTLIER_SRC)
	@mkdir -p $(OUTLIER_SRC)
	cp -r rtl tb model $(OUTLIER_SRC)/
	@for patch in $(OUTLIER_PATCHES); do \
	    echo "Patch: $$patch"; \
	    patch -p1 -s -d $(OUTLIER_SRC) < $$patch || exit 1; \
	done
	@cd $(OUTLIER_SRC) && sha256sum rtl/*.sv > rtl.sum && sha256sum rtl/*.sv tb/*.sv model/*.py > $(notdir $@)

$(OUTLIER_SRC)/rtl.sum: $(OUTLIER_SOURCES) ;

$(STAMPS)/outlier_synth.sum: $(OUTLIER_SRC)/rtl.sum design.json $(CONSTRAINTS) tools/synth_outlier.tcl tools/synth.tcl \
    tools/tools.mk tools/outlier_tools.mk flow-force
	$(content_stamp)

$(STAMPS)/outlier_patch.sum: $(OUTLIER_SYNTH) $(SYNTH_NETLIST) $(FINAL_DB) $(FINAL_NETLIST) scripts/eco_cones.py scripts/frozen_list.py \
    flow/outlier_patch.tcl $(CONSTRAINTS) $(OUTLIER_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/outlier_route.sum: $(OUTLIER_PATCH_DB) flow/outlier_route.tcl $(CONSTRAINTS) $(OUTLIER_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/outlier_final.sum: $(OUTLIER_ROUTE_DB) flow/outlier_final.tcl $(CONSTRAINTS) $(OUTLIER_SETTINGS) flow-force
	$(content_stamp)

$(STAMPS)/outlier_gds.sum: $(OUTLIER_DEF) $(BOND_PAD_GDS) scripts/gds_merge.py scripts/gds_fill.py flow/outlier.mk \
    tools/gds_tools.mk flow-force
	$(content_stamp)

# Synthesis of the patched RTL
$(OUTLIER_SYNTH): $(STAMPS)/outlier_synth.sum
	@mkdir -p $(@D)
	$(call outlier_synth_command,$(@D)) || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/unit_cells.rpt

# Changed cones into the 1.0.1 database, scan, placement, repair and global routing
$(OUTLIER_PATCH_DB): $(STAMPS)/outlier_patch.sum
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(OUTLIER_SYNTH) $(FINAL_NETLIST) $(OUTLIER_CONES) \
	    $(addprefix --lef ,$(OUTLIER_KIT_LEFS))
	$(call route_layout_command,flow/outlier_patch.tcl,$(@D)/patch.log) > /dev/null || { tail -30 $(@D)/patch.log; exit 1; }
	@grep -h "^Patch\|^Scene\|^Stage" $(@D)/patch.log | grep -v "stitched behind\| in group [0-9], leaf"
	@mkdir -p $(OUTLIER_BUILD)/final
	python3 scripts/frozen_list.py $(@D)/change.tsv $(OUTLIER_BUILD)/final/frozen.toml

# Detailed routing and hold on extracted wires
$(OUTLIER_ROUTE_DB): $(STAMPS)/outlier_route.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/outlier_route.tcl,$(@D)/route.log) > /dev/null || { tail -30 $(@D)/route.log; exit 1; }
	@grep -h "^Route\|^Scene\|^Stage" $(@D)/route.log

# Fillers, checks and the final database, DEF and netlist
$(OUTLIER_LAYOUT).odb $(OUTLIER_DEF) $(OUTLIER_LAYOUT).v &: $(STAMPS)/outlier_final.sum
	@mkdir -p $(@D)
	$(call route_layout_command,flow/outlier_final.tcl,$(@D)/finish.log) > /dev/null || { tail -30 $(@D)/finish.log; exit 1; }
	@grep -h "^Final\|^Scene\|^Stage" $(@D)/finish.log

# GDS with the seal ring, bond pads and fill, as for 1.0.1
$(OUTLIER_GDS): $(STAMPS)/outlier_gds.sum
	@mkdir -p $(@D)/gds
	$(call route_seal_ring_command,$(shell awk '/^DIEAREA/ {print $$7 / 1000}' $(OUTLIER_DEF)),$(@D)/gds/sealring.gds) \
	    > $(@D)/gds/sealring.log 2>&1 || { tail -10 $(@D)/gds/sealring.log; exit 1; }
	$(route_python) scripts/gds_merge.py $(OUTLIER_DEF) $(@D)/gds/sealring.gds $(BOND_PAD_DIR) $(@D)/gds/merged.gds \
	    > $(@D)/gds/merge.log 2>&1 || { tail -10 $(@D)/gds/merge.log; exit 1; }
	@grep -h "^Merge" $(@D)/gds/merge.log
	$(route_python) scripts/gds_fill.py $(@D)/gds/merged.gds $@ --keepout $$(cat $(@D)/keepout.txt) --jobs $(ROUTE_THREADS) \
	    > $(@D)/gds/fill.log 2>&1 || { tail -10 $(@D)/gds/fill.log; exit 1; }
	@grep -h "^Fill" $(@D)/gds/fill.log

# Testbench, mutants and coverage of the patched copy
outlier-bench: $(OUTLIER_SOURCES)
	signoff run $(OUTLIER_SIGNOFF_CONFIG) --only lock,design,bench --out $(FLOW_BUILD)/signoff/outlier_bench -j $(SIGNOFF_CORES)

outlier-mutants: $(OUTLIER_SOURCES)
	signoff run $(OUTLIER_SIGNOFF_CONFIG) --only mutants --out $(FLOW_BUILD)/signoff/outlier_mutants -j $(SIGNOFF_CORES)

outlier-coverage: $(OUTLIER_SOURCES)
	signoff run $(OUTLIER_SIGNOFF_CONFIG) --only coverage --out $(FLOW_BUILD)/signoff/outlier_coverage -j $(SIGNOFF_CORES)

# The unchanged 1.0 testbench, all its runs, on the patched RTL and on the ECO's netlists
outlier-frozen-bench: $(OUTLIER_SOURCES) $(OUTLIER_LAYOUT).v
	signoff run $(OUTLIER_SIGNOFF_CONFIG) -D design=eco/design_frozen_bench.json --only design,bench,gatesim \
	    --out $(FLOW_BUILD)/signoff/outlier_frozen_bench -j $(SIGNOFF_CORES)

# The whole sign-off of the ECO layout, then the project's own checks on it
OUTLIER_OWN = CLOCK_DEF=$(OUTLIER_DEF) CLOCK_OUT=$(OUTLIER_BUILD)/final KEEPOUT_GDS=$(OUTLIER_GDS)
OUTLIER_DFT = DFT_LAYOUT=$(OUTLIER_LAYOUT) DFT_RCX_RULES=$(CLOCK_RCX_SLOW) DFT_BUILD=$(OUTLIER_BUILD)/dft \
    DFT_CHAIN_LIST=$(OUTLIER_BUILD)/patch/scan_chains.tsv DFT_RTL_FILES="$(OUTLIER_RTL)"
outlier-signoff: $(OUTLIER_GDS)
	@status=0; \
	signoff run $(OUTLIER_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FLOW_BUILD)/signoff/persimmon_outlier -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) outlier-frozen-bench || status=1; \
	$(MAKE) clock-skew shift-stagger capture-skew check-keepout $(OUTLIER_OWN) || status=1; \
	$(MAKE) scan-shift four-state shift-ir $(OUTLIER_DFT) || status=1; \
	exit $$status
