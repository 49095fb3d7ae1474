# SIMULATION
SIM_RUN := tools/simulate.sh
