#!/usr/bin/env bash
# ============================================================================
# reset_assertion.sh : reset synchronizer loads in the top's final netlist
# ============================================================================
# The outputs of the core domain's synchronizers may reach the registers
# that they clear, and by name the slices' reset registers and the register
# clock divider. Every other register sees a reset through a synchronizer's
# clocked copy.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
flow_build=${FLOW_BUILD:-$build/flow_1200}
netlist=${TOP_NETLIST:-$flow_build/igu_top/final.v}
slice_lib=${SLICE_LIBERTY:-$flow_build/igu_slice/igu_slice_slow.lib}
lib_dir=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/lib/NLDM

for file in "$netlist" "$slice_lib"; do
  if [ ! -s "$file" ]; then
    echo "reset_assertion: FAIL, no input file $file"
    exit 1
  fi
done

exec python3 checks/reset_assertion.py "$netlist" "$lib_dir"/asap7sc7p5t_*_SS_nldm_*.lib* \
  "$lib_dir"/fakeregfile_128x64.lib "$slice_lib" \
  --sync u_core_rst_sync u_csr_rst_sync \
  --allow 'slice_rst_n_q*' 'u_clk_div.*'
