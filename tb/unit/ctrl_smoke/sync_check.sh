#!/bin/sh
# ============================================================================
# sync_check.sh  Per-copy synchronizers kept apart in the control netlist
# ============================================================================
# usage: sync_check.sh OUTDIR [CTRL_RTL_DIR]
set -eu
out=$1
ctrl=${2:-rtl/ctrl}
mkdir -p "$out"
export TMPDIR=/tmp

# Each synchronizer below takes one copy of a triplicated value per bit
# group. If the three copies were one net, the synthesis would merge the
# flops and the far side's vote would see one flop three times.
yosys -q -l "$out/sync_check.log" -p "
  read_verilog -Irtl/common $(ls rtl/common/*.v | tr '\n' ' ') $(ls "$ctrl"/*.v | tr '\n' ' ')
  hierarchy -check -top psw_ctrl
  synth_ecp5 -top psw_ctrl -nowidelut -flatten
  select -assert-count 27 w:u_regs.u_cfg_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 6  w:u_regs.u_req_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 7  w:u_qspi.u_answer_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 24 w:u_rst.u_hold_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 6  w:u_regs.u_copy*_tick_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 3  w:u_regs.u_copy*_pass_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 3  w:u_regs.u_copy*_tbl_req_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
  select -assert-count 3  w:u_regs.u_copy*_tbl_done_sync.meta %ci1:+TRELLIS_FF[Q] t:TRELLIS_FF %i
" > /dev/null 2>&1 || { grep -i "error\|assert" "$out/sync_check.log" | tail -3; echo "sync_check: FAIL"; exit 1; }
echo "sync_check: PASS, configuration, request, answer, hold, tick, pass and table synchronizers in three copies"
