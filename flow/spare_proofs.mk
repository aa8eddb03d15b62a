# Proofs and lint check of releases 1.4 and 1.4.1

SPARE_PROOFS_BUILD := $(FLOW_BUILD)/spare_proofs
SPARE_PROOFS_SPARE_SRC := $(SPARE_PROOFS_BUILD)/spare_src
SPARE_PROOFS_METAL_SRC := $(SPARE_PROOFS_BUILD)/metal_src
SPARE_PROOFS_RING_PATCH := spare/ring_pointer.patch
SPARE_PROOFS_METAL_PATCH := metal/rtl.patch
SPARE_PROOFS_CHECK := python3 scripts/formal_check.py

# Lengths of the design's rings, each 10 bits wide in groups of 5, as the lint check confirms
SPARE_PROOFS_RING_LENGTHS := 35 41 45
SPARE_PROOFS_RING := $(addprefix spare-ring-proof-,$(SPARE_PROOFS_RING_LENGTHS))
SPARE_PROOFS_RING_BAD := $(addsuffix -bad,$(SPARE_PROOFS_RING))

.PHONY: spare-proofs spare-proofs-bad spare-proofs-src spare-lint spare-lint-bad spare-ring-proof \
    spare-ring-proof-bad $(SPARE_PROOFS_RING) $(SPARE_PROOFS_RING_BAD) spare-layer-cut-proof \
    spare-layer-cut-proof-bad spare-layer-hold-proof spare-layer-hold-proof-bad

# Every check, and every check on its faulty input, which must fail
spare-proofs: spare-lint spare-ring-proof spare-layer-cut-proof spare-layer-hold-proof
	@echo "Spare proofs: PASS"
spare-proofs-bad: spare-lint-bad spare-ring-proof-bad spare-layer-cut-proof-bad spare-layer-hold-proof-bad
	@echo "Spare proofs on faulty inputs: PASS, every one fails as expected"

# Copies of the release 1.3 sources with the ring change (1.4), and with the layer register too (1.4.1)
# $(1) is the folder, $(2) the folder whose sources it takes and $(3) the patch
spare-proofs-src: $(SPARE_PROOFS_METAL_SRC)/rtl.sum

define spare_proofs_copy
	@rm -rf $(1)
	@mkdir -p $(1)
	cp -r $(2)/rtl $(1)/
	@echo "Patch: $(3)"
	@patch -p1 -s --forward --fuzz=0 --no-backup-if-mismatch -d $(1) < $(3)
	@cd $(1) && sha256sum rtl/*.sv > rtl.sum
endef

$(SPARE_PROOFS_SPARE_SRC)/rtl.sum: $(LP_SOURCES) $(SPARE_PROOFS_RING_PATCH) flow/spare_proofs.mk
	$(call spare_proofs_copy,$(SPARE_PROOFS_SPARE_SRC),$(LP_SRC),$(SPARE_PROOFS_RING_PATCH))

$(SPARE_PROOFS_METAL_SRC)/rtl.sum: $(SPARE_PROOFS_SPARE_SRC)/rtl.sum $(SPARE_PROOFS_METAL_PATCH)
	$(call spare_proofs_copy,$(SPARE_PROOFS_METAL_SRC),$(SPARE_PROOFS_SPARE_SRC),$(SPARE_PROOFS_METAL_PATCH))

# Python with slang's bindings for the lint check
# The stamp names the version, so that another version makes a new environment.
SPARE_PROOFS_SLANG_VERSION := 12.2.0
SPARE_PROOFS_VENV := $(SPARE_PROOFS_BUILD)/venv
SPARE_PROOFS_SLANG := $(SPARE_PROOFS_VENV)/pyslang-$(SPARE_PROOFS_SLANG_VERSION).stamp

$(SPARE_PROOFS_SLANG):
	@rm -rf $(SPARE_PROOFS_VENV)
	python3 -m venv $(SPARE_PROOFS_VENV)
	$(SPARE_PROOFS_VENV)/bin/python -m pip install --quiet pyslang==$(SPARE_PROOFS_SLANG_VERSION)
	@touch $@

# Whole RTL of both releases under the standard's rule on always_ff writers
# Kit cells and macros are read as black boxes. The 1.4 run also checks that the ring proofs
# cover every parameter set of the design's rings.
comma := ,
spare_proofs_lint = $(SPARE_PROOFS_VENV)/bin/python scripts/spare_lint.py --top persimmon \
    --kit sg13g2_ --kit RM_IHPSG13_

spare-lint: $(SPARE_PROOFS_METAL_SRC)/rtl.sum $(SPARE_PROOFS_SLANG)
	$(spare_proofs_lint) --instances delay_ring --parameters LENGTH,WIDTH,GROUP \
	    $(foreach length,$(SPARE_PROOFS_RING_LENGTHS),--proved $(length)$(comma)10$(comma)5) \
	    $(SPARE_PROOFS_SPARE_SRC)/rtl/*.sv
	$(spare_proofs_lint) $(SPARE_PROOFS_METAL_SRC)/rtl/*.sv

# The same check on the release 1.3 sources, whose ring writes its pointer from one always_ff per group
spare-lint-bad: $(LP_SOURCES) $(SPARE_PROOFS_SLANG)
	$(spare_proofs_lint) --expect fail $(LP_SRC)/rtl/*.sv

# Each ring of release 1.4 against the release 1.3 ring of its size, by induction
spare-ring-proof: $(SPARE_PROOFS_RING)
spare-ring-proof-bad: $(SPARE_PROOFS_RING_BAD)

spare_proofs_ring_sources = --module $(LP_SRC)/rtl/delay_ring.sv=delay_ring_base \
    --module $(SPARE_PROOFS_SPARE_SRC)/rtl/delay_ring.sv=delay_ring_spare --file tests/formal/ring_pointer.sv

$(SPARE_PROOFS_RING): spare-ring-proof-%: $(SPARE_PROOFS_SPARE_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/ring_pointer.sby --task ring$* $(spare_proofs_ring_sources) \
	    --out $(SPARE_PROOFS_BUILD)/ring$*

# The same proof, and a bounded run on the output alone, on a ring whose first row of each group
# takes the pointer from the group's own last row
$(SPARE_PROOFS_RING_BAD): spare-ring-proof-%-bad: $(SPARE_PROOFS_SPARE_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/ring_pointer.sby --task ring$* $(spare_proofs_ring_sources) \
	    --patch tests/formal/ring_pointer_wrap.patch --expect fail --out $(SPARE_PROOFS_BUILD)/ring$*_bad
	$(SPARE_PROOFS_CHECK) --config tests/formal/ring_pointer.sby --task ports$* $(spare_proofs_ring_sources) \
	    --patch tests/formal/ring_pointer_wrap.patch --expect fail --out $(SPARE_PROOFS_BUILD)/ports$*_bad

# Write-strategy unit of release 1.4.1 against release 1.4, with the layer register cut
spare_proofs_layer_cut_sources = --module $(SPARE_PROOFS_SPARE_SRC)/rtl/wsg.sv=wsg_spare \
    --module $(SPARE_PROOFS_METAL_SRC)/rtl/wsg.sv=wsg_metal --file $(SPARE_PROOFS_METAL_SRC)/rtl/clock_gate.sv \
    --file tests/formal/layer_gate_cell.sv --file tests/formal/layer_cut.sv

spare-layer-cut-proof: $(SPARE_PROOFS_METAL_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_cut.sby --task prove $(spare_proofs_layer_cut_sources) \
	    --out $(SPARE_PROOFS_BUILD)/layer_cut

# The same proof, and a bounded run on the ports alone, on a copy whose index takes layer0
# outside a pending mark
spare-layer-cut-proof-bad: $(SPARE_PROOFS_METAL_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_cut.sby --task prove $(spare_proofs_layer_cut_sources) \
	    --patch tests/formal/layer_cut_index.patch --expect fail --out $(SPARE_PROOFS_BUILD)/layer_cut_bad
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_cut.sby --task ports $(spare_proofs_layer_cut_sources) \
	    --patch tests/formal/layer_cut_index.patch --expect fail --out $(SPARE_PROOFS_BUILD)/layer_cut_ports_bad

# Load cycle of the release 1.4.1 layer register and the layer of every pushed index, by induction
spare_proofs_layer_hold_sources = --module $(SPARE_PROOFS_METAL_SRC)/rtl/wsg.sv=wsg_metal \
    --file $(SPARE_PROOFS_METAL_SRC)/rtl/clock_gate.sv --file tests/formal/layer_gate_cell.sv \
    --file tests/formal/layer_hold.sv

spare-layer-hold-proof: $(SPARE_PROOFS_METAL_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_hold.sby --task prove $(spare_proofs_layer_hold_sources) \
	    --out $(SPARE_PROOFS_BUILD)/layer_hold

# The same proof, and a bounded run on the pushes alone, on a register loaded one cycle late
spare-layer-hold-proof-bad: $(SPARE_PROOFS_METAL_SRC)/rtl.sum
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_hold.sby --task prove $(spare_proofs_layer_hold_sources) \
	    --patch tests/formal/layer_hold_late.patch --expect fail --out $(SPARE_PROOFS_BUILD)/layer_hold_bad
	$(SPARE_PROOFS_CHECK) --config tests/formal/layer_hold.sby --task pushes $(spare_proofs_layer_hold_sources) \
	    --patch tests/formal/layer_hold_late.patch --expect fail --out $(SPARE_PROOFS_BUILD)/layer_hold_pushes_bad
