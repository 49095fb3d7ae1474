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

# CLOCK TREE
# The layout tool's tree builder bounds the tree's own skew, with a reserve for routing, and aims the slew at
# register clock pins; both in ps at SS.
export CTS_ARGS := -max_skew 25 -max_slew 70
