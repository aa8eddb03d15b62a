# Pictures and path reports of release 1.1

OUTLIER_PICTURE ?= $(OUTLIER_BUILD)/final/persimmon.png
OUTLIER_CHANGE_PICTURE ?= $(OUTLIER_BUILD)/final/change.png

.PHONY: outlier-picture

# The ECO's GDS, and its cells added and removed against 1.0.1
outlier-picture: $(OUTLIER_GDS)
	$(route_python) scripts/layout_picture.py $(OUTLIER_GDS) $(OUTLIER_PICTURE)
	$(route_python) scripts/eco_picture.py $(FINAL_DEF) $(OUTLIER_DEF) $(OUTLIER_CHANGE_PICTURE)

# Worst setup and hold path through the new logic in every scene, on the flow's extraction
.PHONY: outlier-paths
outlier-paths: $(OUTLIER_DEF)
	ECO_PATHS_STAGE=outlier/final ECO_PATHS_FLOPS="u_core.u_spi_regs.edge_limit* u_core.u_spi_regs.rejected_edge_count* u_core.u_edge_monitor.rejected_edge_event*" \
	    $(call route_layout_command,scripts/eco_paths.tcl,$(OUTLIER_BUILD)/final/paths.log) > /dev/null \
	    || { tail -20 $(OUTLIER_BUILD)/final/paths.log; exit 1; }
	@grep -h "^Paths" $(OUTLIER_BUILD)/final/paths.log

# Hand-off views of the ECO layout, with every read-back check of the views of 1.0.1
.PHONY: outlier-views
OUTLIER_VIEWS_DIR ?= $(OUTLIER_BUILD)/views
outlier-views: $(OUTLIER_GDS)
	$(MAKE) views VIEWS_LAYOUT=$(OUTLIER_LAYOUT) VIEWS_DIR=$(OUTLIER_VIEWS_DIR)

# The 1.1 testbench at another core clock period in ns, as in make outlier-bench-period PERIOD=6.25
.PHONY: outlier-bench-period
outlier-bench-period: $(OUTLIER_SOURCES)
	$(if $(PERIOD),,$(error Give the core clock period, as PERIOD=6.25))
	python3 scripts/bench_period.py eco/design.json $(PERIOD) $(BENCH_PERIOD_BUILD)/design_outlier.json
	signoff run $(OUTLIER_SIGNOFF_CONFIG) -D design=$(BENCH_PERIOD_BUILD)/design_outlier.json --only lock,design,bench \
	    --out $(FLOW_BUILD)/signoff/outlier_bench_period_$(PERIOD) -j $(SIGNOFF_CORES)
