# GDS of the final layout

include tools/gds_tools.mk

FINAL_GDS := $(FLOW_BUILD)/final/persimmon.gds
PICTURE ?= $(FLOW_BUILD)/final/persimmon.png

.PHONY: gds layout-picture

gds: $(FINAL_GDS)

$(STAMPS)/gds.sum: $(FINAL_DEF) $(BOND_PAD_GDS) scripts/gds_merge.py scripts/gds_fill.py flow/gds.mk tools/gds_tools.mk flow-force
	$(content_stamp)

# GDS: the routed DEF with the kit's cells, pads and SRAMs, the seal ring and fill
$(FINAL_GDS): $(STAMPS)/gds.sum
	@mkdir -p $(@D)/gds
	$(call route_seal_ring_command,$(shell awk '/^DIEAREA/ {print $$7 / 1000}' $(FINAL_DEF)),$(@D)/gds/sealring.gds) \
	    > $(@D)/gds/sealring.log 2>&1 || { tail -10 $(@D)/gds/sealring.log; exit 1; }
	$(route_python) scripts/gds_merge.py $(FINAL_DEF) $(@D)/gds/sealring.gds $(BOND_PAD_DIR) $(@D)/gds/merged.gds \
	    > $(@D)/gds/merge.log 2>&1 || { tail -10 $(@D)/gds/merge.log; exit 1; }
	@grep -h "^Merge" $(@D)/gds/merge.log
	$(route_python) scripts/gds_fill.py $(@D)/gds/merged.gds $@ --keepout $$(cat $(@D)/keepout.txt) --jobs $(ROUTE_THREADS) \
	    > $(@D)/gds/fill.log 2>&1 || { tail -10 $(@D)/gds/fill.log; exit 1; }
	@grep -h "^Fill" $(@D)/gds/fill.log

# Picture of the final GDS
layout-picture: $(FINAL_GDS)
	$(route_python) scripts/layout_picture.py $(FINAL_GDS) $(PICTURE)

# Keep-out of a GDS, by default the final one, against the box beside it
KEEPOUT_GDS ?= $(FINAL_GDS)
KEEPOUT_BOX ?= $(dir $(KEEPOUT_GDS))keepout.txt

.PHONY: check-keepout drc-extra drc-extra-report

check-keepout: $(KEEPOUT_GDS)
	$(route_python) scripts/check_keepout.py $(KEEPOUT_GDS) $(KEEPOUT_BOX)

# The kit's extra DRC rules on one GDS, started in the background
# They run on one core for over an hour on this die; drc-extra-report reads their result.
DRC_EXTRA_GDS ?= $(FINAL_GDS)
DRC_EXTRA_DIR ?= $(FLOW_BUILD)/drc_extra

drc-extra: $(DRC_EXTRA_GDS)
	@mkdir -p $(DRC_EXTRA_DIR)
	@rm -f $(DRC_EXTRA_DIR)/extra.lyrdb $(DRC_EXTRA_DIR)/extra.log $(DRC_EXTRA_DIR)/status
	( $(call drc_extra_command,$(abspath $(DRC_EXTRA_GDS)),$(abspath $(DRC_EXTRA_DIR))); \
	    echo $$? > $(DRC_EXTRA_DIR)/status ) > $(DRC_EXTRA_DIR)/run.log 2>&1 < /dev/null &
	@echo "Extra rules: started on $(DRC_EXTRA_GDS), progress in $(DRC_EXTRA_DIR)/extra.log"

# Result of the extra rules: fails while they run, after a crash, or on any marker
drc-extra-report:
	@test -f $(DRC_EXTRA_DIR)/status || { echo "Extra rules: not finished, no status in $(DRC_EXTRA_DIR)"; exit 1; }
	@test "$$(cat $(DRC_EXTRA_DIR)/status)" = 0 || { echo "Extra rules: the deck exited $$(cat $(DRC_EXTRA_DIR)/status)"; tail -5 $(DRC_EXTRA_DIR)/run.log; exit 1; }
	$(route_python) -c "import sys, collections, klayout.rdb as rdb; \
	    db = rdb.ReportDatabase(''); db.load(sys.argv[1]); \
	    counts = collections.Counter(db.category_by_id(item.category_id()).name() for item in db.each_item()); \
	    [print('Extra rules: %s, %d markers' % entry) for entry in sorted(counts.items())]; \
	    print('Extra rules: %d markers in all' % sum(counts.values())); sys.exit(1 if counts else 0)" \
	    $(DRC_EXTRA_DIR)/extra.lyrdb
