#!/usr/bin/env python3
# Hang-up read case
#
# Writes one read case in the layout of tests/cases (config.hex, adc.hex, det.hex, acc.hex,
# edges.hex, taps.hex) for a read with the equalizer held that starts half a bit from the bit
# centres, from the model of a release's source copy.
# Usage: hangup_case.py SOURCE_COPY OUT_FOLDER

import importlib
import os
import sys

SOURCE = os.path.abspath(sys.argv[1])
OUT = os.path.abspath(sys.argv[2])
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Load the copy's model ahead of the generator, which then takes it from the module cache
sys.path.insert(0, SOURCE)
for name in ("model", "model.channel", "model.analysis", "model.edges", "model.readpath", "model.writepath"):
    importlib.import_module(name)
if not sys.modules["model"].__file__.startswith(SOURCE):
    raise SystemExit("hangup_case: the model did not load from %s" % SOURCE)
sys.path.insert(1, os.path.join(ROOT, "tests", "cases"))
generate = importlib.import_module("generate")
generate.CASES = OUT

# Run the case with the loop on and the taps at reset
settings = generate.Settings(adapt_enable=False)
path, _, bits, _ = generate.read_case("hangup", 20000, ratio=1.0, offset=0.7, noise=3.0, layer=0, seed=3,
                                      settings=settings)
print("  half-bit moves at levels %s" % path.hops)
if not path.hops:
    raise SystemExit("hangup_case: the model made no half-bit move, so the case tests nothing")
