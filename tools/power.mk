# RELEASE 1.2
# Synthesis with inferred clock gates, and the equivalence job that takes them as enables.
SYNTH_POWER_SCRIPT := tools/synth_power.tcl
SYNTH_POWER = $(SYNTH_TOOL) $(SYNTH_POWER_SCRIPT)
EQ_POWER_JOB := tools/eqcheck_power.yaml.in

# CLOCK TREE
# Options of the layout tool's tree builder for release 1.2's tree, in place of CTS_ARGS.
POWER_CTS_ARGS := -max_skew 25 -max_slew 70
