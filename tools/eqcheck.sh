#!/bin/bash
set -euo pipefail
database=$1
work=$2

rm -rf "$work"
mkdir -p "$work/in"

# NETLIST
cat > "$work/write_netlist.tcl" <<TCL
read_db $database
write_verilog -remove_cells {TAPCELL*} $work/in/placed.v
TCL
laypnr -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
perl -0pe 's/(module \S+ \([^;]*?),\s*scan_out\s*\)/$1)/s; s/(module \S+ \([^;]*?)\bscan_out,\s*/$1/s;
           s/^(\s*)output \[15:0\] scan_out;/$1wire [15:0] scan_out;/m' "$work/in/placed.v" > "$work/in/net.v"

# REFERENCE
gatesyn ref --top "$TOP" -G LANES="$LANES" --threads "$THREADS" --remove-port scan_out \
  $(for library in $LIB_FILES; do echo --lib "$library"; done) \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES > "$work/reference.log" 2>&1
cp -r "${HINTS_DIR:-$BUILD_DIR/synth_stages}" "$work/in/stages"

# JOB
libraries=$(for library in $LIB_FILES; do printf "'%s', " "$library"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBS@|${libraries%, }|" -e "s|@THREADS@|$THREADS|" "${EQ_JOB:-tools/eqcheck.yaml.in}" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
