# Four-state run of the core in Icarus Verilog: run record

## 1 Run

`make four-state` compiles psw_core with Icarus Verilog 13.0 and runs the
bench tb/fourstate/fs_top.v in four-state simulation. Every flop without an
initial value starts at x. The bench drives the clocks (supervisor 103.3 MHz,
references 25 MHz, fabric 93.75 MHz, register 50 MHz, transmit and the eight
receive clocks 125 MHz, up to 250 ppm apart) and the three power-on
copies, which are low from time 0 and rise at 2 us. Both PLL locks rise at
1 us. The QSPI host is idle, MDIO reads high and the PHY reset is never
released in the 90 us of the run, because its count is 4.8 ms.

At 20 us port 0 sends a 64-byte broadcast and port 1 a 100-byte broadcast,
which teach the forwarding table both stations. At about 40 us port 0 sends
300 bytes to port 1's station and port 1 sends 1,518 bytes to port 0's. Every
port must transmit two frames. The run ends at 90 us.

The checks are armed 100 ns after every copy of the fabric, transmit,
register and receive resets has been released. From then on each checked
signal is judged 1 ps after every change (zero-time glitches between flops of
one edge are not counted), and a signal that stays x is caught when the
checks are armed. The run fails on any x or z, on a wrong frame count, on a
reset not released by 30 us, and on any `ERROR` line from the RTL's own
simulation checks.

The run on the RTL of commit 595418b with the bench of commit 100492f took
1 min 34 s of wall time with compilation (about 13 s), while other jobs
loaded the machine. The bench of commit 1f3544b, which differs in a comment,
gave the same lines.

    FOURSTATE: every reset copy released at 4330000 ps, checks armed
    FOURSTATE: port 0 sent 2 frames
    ...
    FOURSTATE: 629 bits checked, 0 unknown values, 0 ports with a wrong frame count
    PASS four-state

## 2 Signals checked

The checked signals are given in the next table. The event taps and the
per-port fields are judged only while their valid is set, because they carry
no meaning otherwise.

| Group | Signals | Bits | Condition |
|---|---|---|---|
| psw_core outputs | dcs_sel, dcs_force, txmux_en_a, txmux_en_b, txmux_clear, tx_d, tx_ctl_r, tx_ctl_f, mdc, mdio_o, mdio_oe, phy_rst_n, qspi_io_o, qspi_io_oe, alarm_n | 97 | always |
| Testbench event taps | ev_commit_valid, ev_admit_valid, ev_release_valid | 10 | always |
| Event tap fields | ev_commit_port, _seq, _len, _mask, ev_admit_src, _seq, _mask, _granted | 73 | while the tap's valid is set |
| Release byte counts | ev_release_bytes | 88 | 11 bits of a port while its valid bit is set |
| Domain resets | fab_rst_n, tx_rst_n, reg_rst_n, por_reg_n, rx_rst_n | 36 | always |
| Supervisor and configuration | port_down, cfg_port_enable, cfg_learn_enable, age_tick, scrub_tick, rx_alive | 27 | always |
| Table interface | tbl_req, tbl_ack, tbl_scrub_pass | 3 | always |
| Port FIFOs | rxf_valid, rxf_pop, txf_valid, txf_ready | 32 | always |
| Port FIFO flags | rxf_eof, txf_eof, txf_abort | 24 | a port's bit while its valid is set |
| Admission and bus | adm_req, adm_ack, bus_valid, bus_credit | 4 | always |
| Bus flags | bus_head, bus_tail, bus_abort | 3 | while bus_valid is set |
| Commit queue and rings | rec_valid, rec_pop, ra_we, rb_we, desc_valid, desc_abort | 34 | always |
| Statistics and ECC | stat_event, ecc_sec, ecc_ded | 198 | always |
| Total | | 629 | |

Data buses (rx_d into the core, rxf_data, txf_data, bus_data, the ring
addresses and data, descriptor fields, table data) are not checked.

## 3 Planted x

`make four-state-plant` (bench of commit 1f3544b) builds the bench with
`FS_PLANT`, which writes x into the delay-line register `line0` of port 2's
transmit MAC 1 us after the checks are armed, as a flop without reset would
hold. The run must fail, and it does:

    FOURSTATE: planted x in port 2's transmit delay line at 5437400 ps
    FOURSTATE: 5469301 ps: tx_d has unknown bits: ...xx0000
    FOURSTATE: 5469301 ps: tx_ctl_r has unknown bits: ...X
    FOURSTATE: 5469301 ps: tx_ctl_f has unknown bits: ...X
    FOURSTATE: 629 bits checked, 3 unknown values, 0 ports with a wrong frame count
    FAIL four-state

## 4 What Icarus could not take, and what was changed for the run

Icarus stopped on one construct of the RTL of 595418b. In
rtl/ingress/psw_ingress_fill.v the net `seen_ptr` was used in the per-port
generate block and declared after it, which Verilog does not allow and
Verilator and Yosys accept. The first runs compiled an edited copy. The RTL
now declares it first, and the run compiles the RTL files unchanged.

The block RAM models (`psw_ram_sdp`, `psw_ram_tdp`) set every word to zero
in simulation, as the device's block RAMs hold their INITVAL (zero) after
configuration. `psw_ingress_lutram` and `psw_ingress_queue_ram` clear their
arrays in the same way.

A first run with the block RAM arrays left at x showed x on `ecc_sec` and
`ecc_ded` from 15.32 us, when the scrub agents read words never written, and
no port transmitted a frame by 90 us. So the four-state run shows that every
flop is set by reset or by the traffic before it is used, but not how the core
behaves with unknown RAM contents. The Verilator benches cover that with
random start contents (`+verilator+rand+reset+2`).

## 5 Not checked

- The pad ring of psw_top (PLLs, DCS, clock multiplexers, power-on counts,
  DDR and delay cells) is not in the run. The bench drives the core's clocks
  and power-on copies directly.
- The run covers power-up with both references, idle time and four frames.
  No reference loss, domain reset, register access, MDIO transfer or error
  frame is run in four-state.
- The flops keep x until their reset, and the checks start only after every
  reset copy is released, so x on an output during reset is not judged.
