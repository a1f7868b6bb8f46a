#!/usr/bin/env bash
# ==============================================================================
# scan_shift_sim.sh    Scan chain trace and shift flush of a database
# ==============================================================================
#
# Usage: scripts/scan_shift_sim.sh [--fails] DATABASE.odb STITCHED.odb
# The chains of DATABASE must be those of the stitch, and must shift in
# Icarus. Work files go to $SCAN_SIM_DIR (default build/dft/scan_sim).

set -euo pipefail

negative=0
if [[ ${1:-} == --fails ]]; then
  negative=1
  shift
fi
usage="usage: scan_shift_sim.sh [--fails] DATABASE.odb STITCHED.odb"
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$(realpath "${1:?$usage}")
stitched=$(realpath "${2:?$usage}")
stitch_report=${stitched%.odb}.chains.rpt
work=${SCAN_SIM_DIR:-$root/build/dft/scan_sim}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
chains=16
mkdir -p "$work"
start=$(date +%s)

for file in "$odb" "$stitched" "$stitch_report"; do
  if [[ ! -f $file ]]; then
    echo "SCAN FAIL no $file"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------

# Writes NAME.rpt (one line a chain) and NAME.order (one line a flop) into
# the work folder. Returns 1 for a broken chain and 2 for a trace that
# stopped before its last line.
trace() {
  local status=0
  rm -f "$work/$2".{rpt,order,log}
  SCAN_TRACE_ODB=$1 SCAN_TRACE_RPT=$work/$2.rpt SCAN_TRACE_ORDER=$work/$2.order \
    openroad -exit -threads 4 -no_init -no_splash "$root/scripts/scan_chains.tcl" \
    > "$work/$2.log" 2>&1 || status=$?
  grep -E '^(SCAN FAIL|traced)' "$work/$2.log" | head -20 | sed "s/^/$2: /" || true
  if ! grep -q '^traced' "$work/$2.log" || [[ ! -f $work/$2.order ]]; then
    echo "$2: SCAN FAIL the trace of $1 stopped, see $work/$2.log"
    return 2
  fi
  (( status == 0 )) || return 1
}

# The first place where each chain leaves the stitched order: another flop,
# another inversion or another length
differences() {
  awk -v chains=$chains '
    /^#/ || !NF { next }
    FNR == NR { stitch[$1, $2] = $3 " " $4; stitch_count[$1]++; next }
    { now[$1, $2] = $3 " " $4; now_count[$1]++ }
    END {
      for (chain = 0; chain < chains; chain++) {
        count = stitch_count[chain] > now_count[chain] ? stitch_count[chain] : now_count[chain]
        if (count == 0) {
          printf "chain %d is in neither trace\n", chain
        }
        for (position = 0; position < count; position++) {
          if (stitch[chain, position] != now[chain, position]) {
            printf "chain %d position %d: stitch %s, now %s\n", chain, position,
              stitch[chain, position] == "" ? "none" : stitch[chain, position],
              now[chain, position] == "" ? "none" : now[chain, position]
            break
          }
        }
      }
    }' "$1" "$2"
}

chain_list() {
  awk '{ print $2 }' | tr '\n' ' '
}

# The stitch's report holds each chain's length and ends, which its own
# database must give back.
if ! trace "$stitched" stitch; then
  echo "SCAN FAIL the stitched database does not trace"
  exit 1
fi
if ! diff <(awk '!/^#/ && NF { print $1, $2, $3, $4 }' "$stitch_report") \
          <(awk '!/^#/ && NF { print $1, $2, $3, $4 }' "$work/stitch.rpt") > "$work/stitch.diff"; then
  head -10 "$work/stitch.diff"
  echo "SCAN FAIL the trace of $stitched differs from $stitch_report"
  exit 1
fi

trace_status=0
trace "$odb" chains || trace_status=$?
if (( trace_status == 2 )); then
  exit 1
fi
differences "$work/stitch.order" "$work/chains.order" > "$work/chains.diff"
if [[ -s $work/chains.diff ]]; then
  head -20 "$work/chains.diff"
  echo "SCAN FAIL chains other than the stitch's: $(chain_list < "$work/chains.diff")"
  exit 1
fi
if (( trace_status != 0 )); then
  echo "SCAN FAIL the chains of $odb are those of the stitch, but its trace failed"
  exit 1
fi
awk -v chains=$chains '
  /^#/ || !NF { next }
  FNR == NR { stitch += $6; next }
  { flops += $2; now += $6; count++
    shortest = (count == 1 || $2 < shortest) ? $2 : shortest
    longest = $2 > longest ? $2 : longest }
  END {
    printf "chains as stitched: %d of %d, %d flops, %d to %d a chain, same order and inversions\n",
      count, chains, flops, shortest, longest
    printf "cells on the shift paths: %d, %d at the stitch\n", now, stitch
  }' "$work/stitch.rpt" "$work/chains.rpt"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*)
reads=""
for lib in $libs; do
  reads+="read_liberty -ignore_miss_func $lib; "
done
yosys -q -p "$reads write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# Yosys leaves the clock gates out. Their Liberty type is latch_posedge_precontrol:
# a latch open while CLK is low holds ENA or SE.
for lib in $libs; do
  zcat -f "$lib" | sed -n 's/^ *cell *( *\(ICG[A-Za-z0-9_]*\) *).*/\1/p'
done | sort -u | while read -r cell; do
  cat <<EOF
module $cell (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done > "$work/clock_gates.v"

# Taps and other cells without signal pins have no model, so they are left out.
cat > "$work/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_SIM_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_SIM_NETLIST)
EOF

# ------------------------------------------------------------------------------
# Flush
# ------------------------------------------------------------------------------

# Shifts every chain of a database against a traced report, in a folder of
# its own
flush() {
  local database=$1 report=$2 folder=$3 flops listed
  mkdir -p "$folder"
  SCAN_SIM_ODB=$database SCAN_SIM_NETLIST=$folder/netlist.v \
    openroad -exit -threads 4 -no_init -no_splash "$work/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1 \
    || { tail -20 "$folder/write_netlist.log"; echo "SCAN FAIL no netlist of $database"; return 1; }

  flops=$(grep -cE '^ *SDFH' "$folder/netlist.v" || true)
  listed=$(awk '!/^#/ && NF { total += $2 } END { print total + 0 }' "$report")
  if [[ $flops -eq 0 || $flops -ne $listed ]]; then
    echo "SCAN FAIL netlist has $flops scan flops, $report lists $listed"
    return 1
  fi

  iverilog -g2012 -o "$folder/scan.vvp" -s brayer_ilp_scan_tb \
    "$root/tb/brayer_ilp_scan_tb.sv" "$folder/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
    "$root"/tb/models/*.sv > "$folder/compile.log" 2>&1 || { tail -20 "$folder/compile.log"; return 1; }
  vvp -n "$folder/scan.vvp" +chains="$report" > "$folder/scan.log" 2>&1 || true
  grep -E '^(chain|SCAN)' "$folder/scan.log" | tail -40
  grep -q '^SCAN PASS' "$folder/scan.log" && ! grep -q 'SCAN FAIL' "$folder/scan.log"
}

if (( ! negative )); then
  status=0
  flush "$odb" "$work/chains.rpt" "$work" || status=$?
  echo "scan shift simulation: $(( $(date +%s) - start )) s, $(awk '!/^#/ && NF { total += $2 } END { print total }' "$work/chains.rpt") flops"
  exit $status
fi

# ------------------------------------------------------------------------------
# Negative tests
# ------------------------------------------------------------------------------

# An open SI halfway along one chain must stop the trace there and fail the
# flush of that chain alone.
cut_chain=5
SCAN_INPUT_ODB=$odb SCAN_OUTPUT_ODB=$work/cut_si.odb SCAN_CUT_CHAIN=$cut_chain SCAN_CHAIN_ORDER=$work/chains.order \
  openroad -exit -threads 4 -no_init -no_splash "$root/tests/cases/scan_cut_si.tcl" > "$work/cut_si.log" 2>&1 \
  || { tail -20 "$work/cut_si.log"; echo "SCAN FAIL no database with an open SI"; exit 1; }
grep '^opened' "$work/cut_si.log"

trace_status=0
trace "$work/cut_si.odb" cut_si_trace || trace_status=$?
if (( trace_status != 1 )); then
  echo "SCAN FAIL the trace of a chain with an open SI ended with status $trace_status, not 1"
  exit 1
fi
failing=$(differences "$work/stitch.order" "$work/cut_si_trace.order" | chain_list)
if [[ $failing != "$cut_chain " ]]; then
  echo "SCAN FAIL the open SI in chain $cut_chain showed in the trace of chains: ${failing:-none}"
  exit 1
fi
echo "SCAN PASS the open SI stops the trace of chain $cut_chain alone"

if flush "$work/cut_si.odb" "$work/chains.rpt" "$work/cut_si"; then
  echo "SCAN FAIL the flush passed a chain with an open SI"
  exit 1
fi
failing=$(awk '$1 == "chain" && $3 == "length" && $NF != 0 { print $2 }' "$work/cut_si/scan.log" | tr '\n' ' ')
if [[ $failing != "$cut_chain " ]]; then
  echo "SCAN FAIL the open SI in chain $cut_chain showed in the flush of chains: ${failing:-none}"
  exit 1
fi
echo "SCAN PASS the open SI fails the flush of chain $cut_chain alone"

# Two flops that change places, and an inverter added before an SI, leave
# chains that still shift, so the trace alone must name them.
swap_chain=9
invert_chain=12
SCAN_INPUT_ODB=$odb SCAN_OUTPUT_ODB=$work/reorder.odb SCAN_CHAIN_ORDER=$work/chains.order \
  SCAN_SWAP_CHAIN=$swap_chain SCAN_INVERT_CHAIN=$invert_chain \
  openroad -exit -threads 4 -no_init -no_splash "$root/tests/cases/scan_reorder.tcl" > "$work/reorder.log" 2>&1 \
  || { tail -20 "$work/reorder.log"; echo "SCAN FAIL no reordered database"; exit 1; }
grep -E '^(swapped|inverted)' "$work/reorder.log"

if ! trace "$work/reorder.odb" reorder_trace; then
  echo "SCAN FAIL the reordered chains do not trace"
  exit 1
fi
differences "$work/stitch.order" "$work/reorder_trace.order" | tee "$work/reorder.diff"
failing=$(chain_list < "$work/reorder.diff")
if [[ $failing != "$swap_chain $invert_chain " ]]; then
  echo "SCAN FAIL the swap in chain $swap_chain and the inverter in chain $invert_chain showed in chains: ${failing:-none}"
  exit 1
fi
echo "SCAN PASS the trace names the swapped chain $swap_chain and the inverted chain $invert_chain"
echo "scan negative tests: $(( $(date +%s) - start )) s"
