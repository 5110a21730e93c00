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
The Yosys TRELLIS_FF model reads DI alone and uses M only for LSRMODE PRLD,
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

`make gate-smoke` on the netlist of 595418b (bench at commit 25a42f5) built
the model in 17 min 29 s of wall time with three compile jobs while other
jobs loaded the machine (about 7 minutes in Verilator, the rest in the C++
compiler), and ran the test in 1 min 21 s.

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

The same build ran the other tests of the short list one by one, with the
list's arguments, outside the make target. The outcome of each is given in
the next table. All of them passed with no difference.

| Test | Simulated | Frames out | Outputs compared from | Run time |
|---|---|---|---|---|
EXTRA
In power_up_no_ref_a the register clock stands still until the failover to
reference B, so `mdio_o` and `alarm_n` kept their start values until
13.142 us, as the bench's own note on the alarm lines says. The reset tests
(reset_fabric, reset_tx, reset_reg, reset_rx) were not run, because they
force reset nets.

## 5 Planted fault

`make gate-plant` copies the netlist, flips one INIT bit of the LUT that
drives port 2's `tx_ctl_f` flop (tb/gate/plant_lut.py), cuts and builds it as
above and runs the same test, which must fail. It failed at the release of
the resets, because the flipped bit is the one read in the idle state:

    plant_lut: u_core.g_port[2].u_port.u_mac_tx.tx_ctl_f_TRELLIS_FF_Q_DI_LUT4_Z INIT 0000111111110000 -> 0000111111110001 (bit 0), before flop u_core.g_port[2].u_port.u_mac_tx.tx_ctl_f_TRELLIS_FF_Q
      [       4.331 us] ERROR gate: tx_ctl_f differs from the RTL at 4.331 us (narrow outputs RTL 0x1C044, gate 0x1C044)
    gate: tx_ctl_f differed in 923144 evaluations from 4.331 to 340.759 us
    FAIL gate unicast (1 errors)
    planted LUT fault detected

The build of the planted copy took 35 min 30 s with one compile job beside
the other build.

## 6 Not checked

- The pad ring is not simulated at gate level, nor the clock multiplexers'
  gate flops and LUTs, which the bench models in C++ for both cores.
- The simulation has no delays and two states. Timing is judged by nextpnr,
  and x propagation by the four-state run of the RTL (runs/four_state.md).
- The RTL starts every flop at zero (`+verilator+rand+reset+0`), as the
  netlist's flops without a set start. Random start values are not run.
- Only the tests named in section 4 ran. The domain reset tests force nets
  that the gate core does not have.
- The DP16KD and TRELLIS_FF_M models were written here and are checked only
  by this comparison; the modes the model refuses were not needed.
- The placed and routed netlist (nextpnr `--write`) is not simulated.
