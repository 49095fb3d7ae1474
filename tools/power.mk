# RELEASE 1.2
# Synthesis with inferred clock gates, and the equivalence job that takes them as enables.
SYNTH_POWER_SCRIPT := tools/synth_power.tcl
SYNTH_POWER = $(SYNTH_TOOL) $(SYNTH_POWER_SCRIPT)
EQ_POWER_JOB := tools/eqcheck_power.yaml.in

# CLOCK TREE
# Release 1.2's options of the layout tool's tree builder, in place of CTS_ARGS: release 1.0's, and leaf
# clusters of 30 um, which the tree builder takes over the 20 um that the clock tree stage gives it. Behind the
# inferred gates the tree has about 600 buffers against 1.0's 386; at 30 um it is 25 ps shorter and draws
# 0.25 mW less than at 20 um on the workload's activity (placement estimate of run r19).
POWER_CTS_ARGS := -max_skew 25 -max_slew 70 -sink_clustering_max_diameter 30
