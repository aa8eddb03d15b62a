# Tool command lines of release 1.1

# Synthesis of the patched RTL, with the added registers left ungated: $(1) is the output folder
outlier_synth_command = gatesyn --run-record $(1)/synth.run.json tools/synth_outlier.tcl $(1) $(OUTLIER_RTL) \
    > $(1)/synth.log 2>&1 && ! grep "\[SDC-00[23]\]" $(1)/synth.log
