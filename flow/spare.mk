# Release 1.5: the low-power chip with spare cells and the read-path mends, laid out afresh

# Changes on the release 1.3 sources: the ring pointer of 1.4, the write-strategy layer register
# of 1.4.1 and the read-path mends of 1.5
SPARE_PATCHES := spare/ring_pointer.patch metal/rtl.patch metal/model.patch metal/tb.patch $(READ_PATCHES)

SPARE_BUILD := $(FLOW_BUILD)/spare
SPARE_SRC := $(SPARE_BUILD)/src
SPARE_STAMPS := $(SPARE_BUILD)/stamps
SPARE_SOURCES := $(SPARE_SRC)/sources.sum
SPARE_DESIGN := spare/design.json
SPARE_SIGNOFF_CONFIG := signoff/persimmon_spare.toml
SPARE_SIGNOFF_OUT := $(FLOW_BUILD)/signoff/persimmon_spare
SPARE_INPUTS := $(SPARE_SOURCES) $(SPARE_DESIGN) $(SPARE_SIGNOFF_CONFIG)

# The base flow on the release's sources, with the low-power plan and the spare entries over it
# The count of threads is pinned, as for release 1.3, since the flow repeats exactly only at a
# fixed count.
SPARE_THREADS := 4
SPARE_MAKE = $(MAKE) --no-print-directory FLOW_THREADS=$(SPARE_THREADS) FLOW_BUILD=$(SPARE_BUILD) \
    FLOW_DESIGN=$(SPARE_DESIGN) FLOW_CONSTRAINTS=constraints FLOW_GRADE_PLAN="lp/plan.tcl spare/plan.tcl" \
    SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) CLOCK_BUILD=$(FLOW_BUILD)

.PHONY: spare-src spare-synth spare-place spare-check-floorplan spare-equiv spare-equiv-final spare-early spare \
    spare-gds spare-bench spare-mutants spare-coverage spare-signoff spare-power spare-power-split spare-bist-fault \
    spare-views spare-picture spare-drc-extra spare-drc-extra-report spare-table

spare-src: $(SPARE_SOURCES)

# Copy of the release 1.3 sources with this release's patches
$(SPARE_STAMPS)/spare_src.sum: $(LP_SOURCES) $(SPARE_PATCHES) flow/spare.mk flow-force
	$(content_stamp)

$(SPARE_SOURCES): $(SPARE_STAMPS)/spare_src.sum
	@rm -rf $(SPARE_SRC)
	@mkdir -p $(SPARE_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_SRC)/model $(SPARE_SRC)/
	@for patch in $(SPARE_PATCHES); do \
	    echo "Patch: $$patch"; \
	    patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(SPARE_SRC) < $$patch || exit 1; \
	done
	@cd $(SPARE_SRC) && sha256sum rtl/*.sv tb/*.sv model/*.py > $(notdir $@)

# Layout stages
spare-synth: $(SPARE_INPUTS)
	$(SPARE_MAKE) synth
spare-place: $(SPARE_INPUTS)
	$(SPARE_MAKE) place
spare-check-floorplan: $(SPARE_INPUTS)
	$(SPARE_MAKE) check-floorplan
spare-equiv: $(SPARE_INPUTS)
	$(SPARE_MAKE) equiv
spare-early: $(SPARE_INPUTS)
	$(SPARE_MAKE) early
spare: $(SPARE_INPUTS)
	$(SPARE_MAKE) final
spare-gds: $(SPARE_INPUTS)
	$(SPARE_MAKE) gds

# The final netlist against the release's RTL, through the synthesized one
spare-equiv-final: spare
	$(SPARE_MAKE) equiv EQUIV_NETLIST=$(SPARE_BUILD)/final/persimmon.v EQUIV_DIR=$(SPARE_BUILD)/equiv_final

# Spare clusters of the final layout by region, for the specification
spare-table: spare
	python3 scripts/spare_table.py $(SPARE_BUILD)/final/persimmon.def $(SPARE_BUILD)/global/spares.tsv

# Power at the steady read on the routed layout, and its split by unit and class
spare-power: spare
	signoff run $(SPARE_SIGNOFF_CONFIG) --only power --out $(SPARE_BUILD)/signoff/power -j $(SIGNOFF_CORES)
spare-power-split:
	$(MAKE) --no-print-directory power-split POWER_SIGNOFF=$(SPARE_BUILD)/signoff/power \
	    POWER_NETLIST=$(SPARE_BUILD)/final/persimmon.v POWER_SPLIT=$(SPARE_BUILD)/power_split

# The whole sign-off of the release's layout, then the project's own checks on it
SPARE_DFT = DFT_LAYOUT=$(SPARE_BUILD)/final/persimmon DFT_RCX_RULES=$(CLOCK_RCX_SLOW)
spare-signoff: spare-gds
	@status=0; \
	signoff run $(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT) -j $(SIGNOFF_CORES) || status=1; \
	$(SPARE_MAKE) clock-skew shift-stagger capture-skew check-keepout || status=1; \
	$(SPARE_MAKE) scan-shift four-state shift-ir $(SPARE_DFT) || status=1; \
	$(SPARE_MAKE) bist-fault $(SPARE_DFT) || status=1; \
	exit $$status

# BIST on the final netlist with a stuck bit in each memory
spare-bist-fault: spare
	$(SPARE_MAKE) bist-fault $(SPARE_DFT)

# Testbench, mutants and coverage on the release's RTL
spare-bench: $(SPARE_INPUTS)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design,bench --out $(SPARE_BUILD)/signoff/bench -j $(SIGNOFF_CORES)
spare-mutants: $(SPARE_INPUTS)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only mutants --out $(SPARE_BUILD)/signoff/mutants -j $(SIGNOFF_CORES)
spare-coverage: $(SPARE_INPUTS)
	signoff run $(SPARE_SIGNOFF_CONFIG) --only coverage --out $(SPARE_BUILD)/signoff/coverage -j $(SIGNOFF_CORES)

# Hand-off views with every read-back check, and the picture of the GDS
spare-views: spare-gds
	$(SPARE_MAKE) views VIEWS_LAYOUT=$(SPARE_BUILD)/final/persimmon VIEWS_DIR=$(SPARE_BUILD)/views
spare-picture: spare-gds
	$(SPARE_MAKE) layout-picture

# The kit's extra DRC rules on the GDS, in the background, and their result
spare-drc-extra: spare-gds
	$(SPARE_MAKE) drc-extra
spare-drc-extra-report:
	$(SPARE_MAKE) drc-extra-report
