#!/usr/bin/env bash
# Probe: can OpenROAD's detailed router continue from a database saved after a partial route?
# It builds the platform's own gcd example of the flow scripts (ASAP7) to global route in a scratch
# folder, then routes it three ways, each in its own OpenROAD session on the same thread count:
#   full    detailed_route from the global-route database to the end
#   part    detailed_route -droute_end_iter 1 (two passes), then write_db
#   resume  a new session reads part's database and runs detailed_route to the end
# and prints each run's violation count per pass and its wall time. Outside CI; about ten minutes.
# usage: scripts/drt_resume_probe.sh SCRATCH_FOLDER [THREADS]
set -euo pipefail
work=${1:?usage: drt_resume_probe.sh SCRATCH_FOLDER [THREADS]}
threads=${2:-2}
mkdir -p "$work"
work=$(cd "$work" && pwd)
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"

make -C "$FLOW_HOME" DESIGN_CONFIG=./designs/asap7/gcd/config.mk WORK_HOME="$work" NUM_CORES="$threads" grt \
  > "$work/orfs_grt.log" 2>&1 || { tail -20 "$work/orfs_grt.log"; exit 1; }
grt=$(find "$work/results" -name 5_1_grt.odb | head -1)
test -s "$grt" || { echo "probe: no 5_1_grt.odb under $work/results"; exit 1; }

route() {  # name input_db extra_args output_db
  cat > "$work/$1.tcl" <<TCL
read_db $2
set_routing_layers -signal M2-M7
detailed_route -output_drc $work/$1_drc.rpt -verbose 1 $3
write_db $4
TCL
  local t0=$(date +%s)
  openroad -exit -no_init -threads "$threads" "$work/$1.tcl" > "$work/$1.log" 2>&1 \
    || { tail -20 "$work/$1.log"; echo "probe: $1 failed"; exit 1; }
  local t1=$(date +%s)
  local counts
  counts=$(grep -E 'Number of violations = [0-9]+' "$work/$1.log" | sed 's/.*= //' | sed "s/\\.$//" | paste -sd' ' -)
  test -n "$counts" || { echo "probe: $1 printed no violation count"; exit 1; }
  echo "probe: $1 $((t1 - t0)) s, violations by pass: $counts"
}
route full "$grt" "" "$work/full.odb"
route part "$grt" "-droute_end_iter 1" "$work/part.odb"
route resume "$work/part.odb" "" "$work/resume.odb"
