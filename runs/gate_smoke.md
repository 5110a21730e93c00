# Gate-level smoke test of the synthesized core: run record

## 1 Netlist

`make synth` on the RTL of commit 595418b (Yosys 0.69) wrote
build/flow/psw_top.json, the netlist that nextpnr places. In it
flow/direct_inputs.py had moved 7,736 flop cells onto their direct input M
(3,235 in 95 copy modules, 3,936 other copy flops and 565 flops fed by a
voter), and the netlist check passed (262 groups, 5,460 bits).

tb/gate/gate_netlist.py keeps the cells of psw_core and gives the result the
ports of psw_core, so that the top-level bench can drive it. The pad ring of
psw_top (OSCG, the three power-on counts, both EHXPLLL, the DCSC, the two
clock multiplexers with their DCCA, 48 DELAYG, 40 IDDRX1F, 48 ODDRX1F and
5 TRELLIS_IO) is left out, as the bench models it for the RTL too. Synthesis
kept the MDIO and QSPI output enables only inverted, as the T inputs of their
I/O cells, so those nets are taken and inverted back in the bench. Every
other port is the net `u_core.<port>` of the netlist. The script stops if an
input keeps a driver or an output has none. The modules are renamed
(`gate_...`, top `psw_core_gate`) so that the RTL can be compiled beside
them, and Yosys writes the result as Verilog. The cut core holds the cells
given in the next table.

| Cell | Instances | Model |
|---|---|---|
| LUT4 | 47,864 | Yosys share/ecp5/common_sim.vh |
| CCU2C | 2,186 | Yosys share/ecp5/ccu2c_sim.vh |
| TRELLIS_DPR16X4 | 490 | Yosys share/ecp5/common_sim.vh |
| TRELLIS_FF, data on DI | 25,050 | Yosys share/ecp5/common_sim.vh |
| TRELLIS_FF, data on M | 20,881 | tb/gate/trellis_ff_m.v around the Yosys model |
| DP16KD | 113 | tb/gate/dp16kd.v |

## 2 Flops on M and block RAMs

nextpnr-ecp5 0.11.1 packs a flop whose DI is not driven by a LUT of its
slice with SD=0, which selects M as the flop's data, and renames DI to M. A
flop that has only M keeps it. On the netlist check's small test design
(tests/cases/tmr_check/tmr_pair.v) after flow/direct_inputs.py, `nextpnr-ecp5
--pack-only --write` gave every one of its 24 flops SD=0 with M connected.
On the whole netlist the same packing, with the flow's LPF and clock script,
gave 33,785 flops with SD=0 on M and 12,187 with SD=1 on DI, and none with
both inputs. The Yosys TRELLIS_FF model reads DI alone and uses M only for LSRMODE PRLD,
so a moved flop would load its unconnected DI. gate_netlist.py therefore
gives each flop that has M and no DI the type TRELLIS_FF_M, whose model feeds
M to the stock model's DI. It stops on a flop with both inputs, with neither,
or with LSRMODE PRLD.

Yosys ships DP16KD as a black box. tb/gate/dp16kd.v models the two settings
that its block RAM mapping wrote here and stops on any other: 72 RAMs with
both ports 18 bits wide (byte enables on AD[1:0], READBEFOREWRITE) and 41 in
the 36-bit pseudo dual-port mode (write on port A with byte enables on
ADA[3:0], read on port B). Every output register is off, every reset input
is tied low, every INITVAL is zero and every chip select decodes 0b000. A
read on one port in the cycle of a write on the other returns the old word,
as the RTL's models do.

## 3 Bench

tb/gate/tb_top.v holds the RTL core and the gate core side by side. Both get
the same inputs from the top-level bench (tb/top), which serves the RTL core
and checks it against the reference model as in `make tb-short`.
tb/gate/gate_main.cpp compares the two cores after every evaluation of the
model on the outputs in the next table.

| Output | Bits | Compared from |
|---|---|---|
| fab_rst_n, tx_rst_n, reg_rst_n, rx_rst_n (every copy) | 33 | the fall of por_n (10 ns) |
| dcs_sel, dcs_force, txmux_en_a, txmux_en_b, txmux_clear | 5 | the release of every reset copy |
| tx_d, tx_ctl_r, tx_ctl_f | 80 | the release of every reset copy |
| mdc, mdio_o, mdio_oe, phy_rst_n | 4 | the release of every reset copy |
| qspi_io_o, qspi_io_oe, alarm_n | 8 | the release of every reset copy |

The testbench event taps (`ev_*`) are not in the netlist, because psw_top
leaves them open. A test that forces a domain reset fails, because the gate
core has no net to force.

`make gate-smoke` runs the test `unicast +frames=2 +seed=12`: power-up and
the first ID read over QSPI, 24 learning broadcasts flooded to every other
port, then two unicast frames from every port, and at the end the counters of
every port read over QSPI and compared with the model.

## 4 Results

`make gate-smoke` on the netlist of 595418b with the bench of commit 21ae9c9
built the model in 19 min 12 s of wall time with two compile jobs while other
jobs loaded the machine (about 7 minutes of it in Verilator, the rest in the
C++ compiler), and ran the test in 1 min 22 s, 20 min 34 s in all. The
same test on the build of commit 25a42f5 gave the same lines.

    gate test unicast: frames 2, seed 12
      [     340.759 us] frames: 40 good and 0 bad in, 40 committed, 40 admitted, 0 egress drops, 184 out (21846 bytes), 0 lost in reset windows
      [     340.759 us] simulated 340.8 us in 979198 evaluations
    gate: 979181 evaluations compared to 340.8 us, every output from 4.331 us, 0 with a difference
    gate: mdio_o differed in 102 evaluations during power-on reset, last at 0.051 us (not judged)
    gate: alarm_n differed in 102 evaluations during power-on reset, last at 0.051 us (not judged)
    PASS gate unicast (0 errors)

The gate core gave the same value as the RTL core on every compared output
in every evaluation, and the RTL core passed the bench's own checks, so the
184 frames that left the ports were the same on both. Before the release
`mdio_o` and `alarm_n` differed for the first 51 ns. Their flops are set
flops, which the netlist starts at 1 as after configuration, while the RTL
starts them at 0 and Verilator clears them only at a reset edge. No output
differed after 51 ns.

The build of commit 25a42f5 (the same bench, the DP16KD model's comments
differ) ran the other tests of the short list two at a time, with the list's
arguments, outside the make target. The outcome of each is given in
the next table. All of them passed with no difference.

| Test | Simulated | Frames out | Outputs compared from | Run time |
|---|---|---|---|---|
| power_up +frames=4 | 286.0 us | 0 | 4.321 us | 65 s |
| qspi_protocol +frames=4 | 316.9 us | 0 | 4.321 us | 74 s |
| power_up_no_ref_a +frames=4 +seed=31 | 430.6 us | 153 | 14.503 us | 85 s |
| power_up_no_ref_b +frames=4 +seed=32 | 528.9 us | 135 | 4.324 us | 101 s |
| mixed_sizes +frames=12 +seed=11 | 591.8 us | 321 | 4.328 us | 114 s |
| broadcast +frames=6 +seed=13 | 525.2 us | 224 | 4.332 us | 109 s |
| flood_unknown +frames=8 +seed=14 | 539.3 us | 172 | 4.335 us | 106 s |
| oversubscribed +frames=10 +seed=15 | 517.0 us | 108 | 4.336 us | 97 s |
| rx_errors +frames=12 +seed=16 | 343.3 us | 64 | 4.332 us | 74 s |
| reserved +frames=8 +seed=17 | 361.1 us | 88 | 4.331 us | 80 s |
| station_move +frames=8 +seed=18 | 329.9 us | 120 | 4.321 us | 77 s |
| port_disable +frames=8 +seed=19 | 729.0 us | 177 | 4.335 us | 149 s |
| counters +frames=8 +seed=20 | 675.1 us | 331 | 4.337 us | 124 s |
| latency_worst +frames=8 +seed=25 | 430.5 us | 120 | 4.330 us | 69 s |
| line_rate_64 +frames=16 +seed=26 | 335.2 us | 568 | 4.323 us | 57 s |
| line_rate_mixed +frames=10 +seed=27 | 383.8 us | 136 | 4.333 us | 69 s |
| rx_clock_loss +frames=8 +seed=28 | 1461.2 us | 86 | 4.320 us | 272 s |
| ref_loss_running +frames=8 +seed=29 | 1187.9 us | 211 | 4.332 us | 224 s |
| ref_loss_stopped +frames=8 +seed=30 | 1174.1 us | 244 | 4.322 us | 221 s |

In power_up_no_ref_a the register clock stands still until the failover to
reference B, so `mdio_o` and `alarm_n` kept their start values until
13.142 us, as the bench's own note on the alarm lines says. The reset tests
(reset_fabric, reset_tx, reset_reg, reset_rx) were not run, because they
force reset nets.

## 5 Planted fault

`make gate-plant` (bench of commit 25a42f5) copies the netlist, flips one
INIT bit of the LUT that drives port 2's `tx_ctl_f` flop
(tb/gate/plant_lut.py), cuts and builds the copy as above and runs the same
test, which must fail. It failed at the release of the resets, because the
flipped bit is the one read in the idle state:

    plant_lut: u_core.g_port[2].u_port.u_mac_tx.tx_ctl_f_TRELLIS_FF_Q_DI_LUT4_Z INIT 0000111111110000 -> 0000111111110001 (bit 0), before flop u_core.g_port[2].u_port.u_mac_tx.tx_ctl_f_TRELLIS_FF_Q
      [       4.331 us] ERROR gate: tx_ctl_f differs from the RTL at 4.331 us (narrow outputs RTL 0x1C044, gate 0x1C044)
    gate: tx_ctl_f differed in 923144 evaluations from 4.331 to 340.759 us
    FAIL gate unicast (1 errors)
    planted LUT fault detected

The build of the planted copy took 35 min 30 s with one compile job beside
the other build, so `make gate-plant` should be given three jobs
(GATE_JOBS, the default) to stay near the build time of section 4.

## 6 Not checked

- The pad ring is not simulated at gate level, nor the clock multiplexers'
  gate flops and LUTs, which the bench models in C++ for both cores.
- The simulation has no delays and two states. Timing is judged by nextpnr,
  and x propagation by the four-state run of the RTL (runs/four_state.md).
- The RTL starts every flop without an initial value at zero (Verilator's
  default, without `+verilator+rand+reset+2`), as the netlist's flops
  without a set start. Random start values are not run.
- Only the tests named in section 4 ran. The domain reset tests force nets
  that the gate core does not have.
- The DP16KD and TRELLIS_FF_M models were written here and are checked only
  by this comparison. The DP16KD modes that the model refuses do not occur
  in the netlist and are not modelled.
- The placed and routed netlist (nextpnr `--write`) is not simulated.
