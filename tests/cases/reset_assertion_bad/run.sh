#!/usr/bin/env bash
# ============================================================================
# run.sh : reset assertion check on a synchronizer that feeds logic
# ============================================================================
# Small netlists are written at run time. In each, a synchronizer's last
# stage feeds a copy register. In the good ones it also clears a register
# (its data is the reset ANDed with the input). In the bad one it gates the
# load of a register that it does not clear, which holds its value in reset.
# The check must pass the good ones and fail the bad one, naming that
# register.
set -u
cd "$(dirname "$0")/../../.."

lib_dir=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/lib/NLDM
out=${BUILD:-build}/reset_assertion/bad
mkdir -p "$out"
failures=0

netlist() {
  local gate_load=$1
  cat <<NETLIST
module top (clk, rst_n, d, q, q_copy);
  input clk;
  input rst_n;
  input d;
  output q;
  output q_copy;
  wire one;
  wire stage1_n;
  wire stage2_n;
  wire reset_n;
  wire load;
  TIEHIx1_ASAP7_75t_R tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_R \\u_sync.stage1  (.CLK(clk), .D(one), .QN(stage1_n), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_R \\u_sync.stage2  (.CLK(clk), .D(stage1_n), .QN(stage2_n), .RESETN(rst_n), .SETN(one));
  INVx1_ASAP7_75t_R inv (.A(stage2_n), .Y(reset_n));
  DFFHQNx1_ASAP7_75t_R \\reset_copy_q  (.CLK(clk), .D(reset_n), .QN(q_copy));
NETLIST
  case "$gate_load" in
    hold)
      echo "  wire reset;"
      echo "  wire held;"
      echo "  INVx1_ASAP7_75t_R reset_inv (.A(reset_n), .Y(reset));"
      echo "  INVx1_ASAP7_75t_R held_inv (.A(q), .Y(held));"
      echo "  AO22x1_ASAP7_75t_R gate (.A1(d), .A2(reset_n), .B1(held), .B2(reset), .Y(load));" ;;
    clear)
      echo "  AND2x2_ASAP7_75t_R gate (.A(d), .B(reset_n), .Y(load));" ;;
    *)
      echo "  BUFx2_ASAP7_75t_R gate (.A(d), .Y(load));" ;;
  esac
  cat <<NETLIST
  DFFHQNx1_ASAP7_75t_R \\entry_q  (.CLK(clk), .D(load), .QN(q));
endmodule
NETLIST
}

netlist none > "$out/good.v"
netlist clear > "$out/cleared.v"
netlist hold > "$out/bad.v"
libs=("$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib* "$lib_dir"/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*
      "$lib_dir"/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib* "$lib_dir"/asap7sc7p5t_AO_RVT_SS_nldm_*.lib*)

python3 checks/reset_assertion.py "$out/good.v" "${libs[@]}" --sync u_sync --allow 'reset_copy_q' > "$out/good.log" 2>&1
status=$?
tail -n 1 "$out/good.log"
if [ $status -ne 0 ]; then
  echo "good: the check failed a netlist whose synchronizer feeds its copy alone"
  failures=$((failures + 1))
fi

python3 checks/reset_assertion.py "$out/cleared.v" "${libs[@]}" --sync u_sync --allow 'reset_copy_q' > "$out/cleared.log" 2>&1
status=$?
tail -n 1 "$out/cleared.log"
if [ $status -ne 0 ]; then
  echo "cleared: the check failed a register that the reset clears"
  failures=$((failures + 1))
fi

python3 checks/reset_assertion.py "$out/bad.v" "${libs[@]}" --sync u_sync --allow 'reset_copy_q' > "$out/bad.log" 2>&1
status=$?
grep "reached entry_q" "$out/bad.log"
tail -n 1 "$out/bad.log"
if [ $status -eq 0 ] || ! grep -q "reached entry_q pin D" "$out/bad.log"; then
  echo "bad: the check did not fail on entry_q"
  failures=$((failures + 1))
else
  echo "bad: failed as it must"
fi

python3 checks/reset_assertion.py "$out/good.v" "${libs[@]}" --sync u_missing --allow 'reset_copy_q' > "$out/missing.log" 2>&1
status=$?
tail -n 1 "$out/missing.log"
if [ $status -eq 0 ]; then
  echo "missing: the check passed a synchronizer that the netlist lacks"
  failures=$((failures + 1))
fi

[ $failures -eq 0 ]
