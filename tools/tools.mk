# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(THREADS) -no_init -exit

# EQUIVALENCE
EQ_TOOL := eqcheck
EQ_RUN := tools/eqcheck.sh

# VERSIONS
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; poppy --version; $(EQ_TOOL) --version
