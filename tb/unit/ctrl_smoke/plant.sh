#!/bin/sh
# ============================================================================
# plant.sh  Planted faults that the control smoke tests must catch
# ============================================================================
# usage: plant.sh BUILD_DIR
set -eu
out=$1/plant
mkdir -p "$out"
lib=$(ls rtl/common/*.v)
status=0

# plant NAME BENCH FILE SED-EXPRESSION
plant() {
    name=$1 bench=$2 file=$3 expr=$4
    sed "$expr" "rtl/ctrl/$file" > "$out/$file"
    if cmp -s "rtl/ctrl/$file" "$out/$file"; then
        echo "plant $name: pattern not found in $file"
        status=1
        return
    fi
    rest=$(ls rtl/ctrl/*.v | grep -v "/$file\$")
    iverilog -g2005 -Wno-timescale -o "$out/$name.vvp" -I rtl/common \
        -I tb/unit/ctrl_smoke "tb/unit/ctrl_smoke/$bench.v" \
        tb/unit/ctrl_smoke/tb_models.v rtl/top/psw_clkmux.v "$out/$file" $rest $lib
    timeout 100 vvp -n "$out/$name.vvp" > "$out/$name.log" 2>&1 || true
    if grep -q "^PASS $bench" "$out/$name.log"; then
        echo "plant $name: $bench passed, fault not caught"
        status=1
    else
        echo "plant $name: caught, $(grep -c '^FAIL' "$out/$name.log") failures"
    fi
}

# write request toggle cleared by chip select instead of power-on
plant qspi_toggle tb_regs psw_qspi.v \
    '/u_wr_req (/{n;s/\.rst_n (por_sck_n)/.rst_n ({3{cs_clear_n}})/}'

# event pre-counters two bits short of the sizing
plant stats_width tb_stats psw_stats.v 's/parameter EW = 10,/parameter EW = 8,/'

# event deltas taken at the byte counters' width, so a wrap adds 64,512
plant stats_wrap tb_stats psw_stats.v \
    's/op_bytes ? diff : {{(BW-EW){1.b0}}, diff\[EW-1:0\]};/diff;/'

# port released 8 units early
plant port_early tb_sup psw_clk_sup_port.v \
    's/if (at_least(run, RUN_LIMIT)) begin/if (at_least(run, RUN_LIMIT - 7'"'"'d8)) begin/'

# walker writes back in a cycle whose read port a host read has taken
plant log_read tb_ctrl psw_ecclog.v \
    's/else if (busy \&\& !stall \&\& reg_run)/else if (busy \&\& reg_run)/'

# scrub and age ticks cleared by the fabric reset instead of power-on
plant tick_reset tb_regs psw_regs.v \
    '/u_tick (/{n;s/\.rst_n (fab_por_n)/.rst_n (fab_rst_n)/}'

# table pass toggle cleared by the fabric reset instead of power-on
plant pass_reset tb_regs psw_regs.v \
    '/u_pass_toggle (/{n;s/\.rst_n (fab_por_n)/.rst_n (fab_rst_n)/}'

exit $status
