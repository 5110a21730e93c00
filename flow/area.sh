#!/bin/sh
# ============================================================================
# area.sh  Logic cells of one unit synthesized alone
# ============================================================================
# usage: flow/area.sh TOP OUTDIR FILE...
# Cells are LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, the TRELLIS_COMB cells
# that nextpnr-ecp5 packs them into.

set -e
top=$1
out=$2
shift 2
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/$top.log" -p "
  read_verilog -Irtl/common -Irtl/ingress -Irtl/egress -Irtl/realign -Irtl/port -Irtl/ctrl $*
  hierarchy -check -top $top
  synth_ecp5 -top $top -nowidelut -flatten
  tee -q -o $out/$top.stat stat -width
" > /dev/null

# the last listing of the statistics is the whole hierarchy
awk -v top="$top" '
    $2 == "LUT4"            { lut = $1 }
    $2 == "CCU2C"           { ccu = $1 }
    $2 == "TRELLIS_DPR16X4" { dpr = $1 }
    $2 == "TRELLIS_FF"      { ff = $1 }
    $2 == "DP16KD"          { bram = $1 }
    END {
        if (lut == "") { print "area.sh: no statistics for " top; exit 1 }
        printf "%-22s LUT4 %6d  CCU2C %5d  DPR16X4 %4d  FF %6d  DP16KD %3d  cells %6d\n",
               top, lut, ccu, dpr, ff, bram, lut + 2 * ccu + 4 * dpr
    }' "$out/$top.stat" | tee "$out/$top.area"
