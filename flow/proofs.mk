# Formal proofs of the patched RTL

.PHONY: outlier-counter-proof

# spi_regs copy under proof, which can point at another copy to see the proof fail on it
COUNTER_PROOF_RTL ?= $(OUTLIER_SRC)/rtl/spi_regs.sv
COUNTER_PROOF_BUILD ?= $(FLOW_BUILD)/formal/rejected_edges

# REJECTED_EDGES of release 1.1 from every counter value, saturation and clears at 0xFFFFFFFF included
outlier-counter-proof: $(OUTLIER_SOURCES)
	python3 scripts/counter_proof.py $(COUNTER_PROOF_RTL) $(OUTLIER_SRC)/rtl/sync_2ff.sv \
	    --properties tests/formal/rejected_edges.sv --config tests/formal/rejected_edges.sby --out $(COUNTER_PROOF_BUILD)
