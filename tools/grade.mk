# RELEASE 1.3
# The grade synthesizes with release 1.2's script and inferred clock gates, so its equivalence job is 1.2's too.
SYNTH_GRADE_SCRIPT := $(SYNTH_POWER_SCRIPT)
SYNTH_GRADE = $(SYNTH_TOOL) $(SYNTH_GRADE_SCRIPT)
EQ_GRADE_JOB := $(EQ_POWER_JOB)

# CLOCK TREE
# Release 1.2's options of the layout tool's tree builder, leaf clusters of 30 um included.
GRADE_CTS_ARGS := $(POWER_CTS_ARGS)
