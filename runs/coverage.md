# Line coverage of the top-level testbench: run record

## 1 Run

`make tb-coverage TB_JOBS=3` ran at commit a21e31c (RTL of 595418b). It
builds the testbench with Verilator's `--coverage-line`, runs the 26 tests
of `tests/cases/tb_short.txt` and `mdio_setup` of the full list, which is the
only test that reaches the PHY set-up, and merges the data with
`verilator_coverage`. `tb/top/coverage_report.py` counts the line points of
every file of `rtl/files.f`, which holds `psw_core` and everything below it,
and fails below `TB_COVERAGE_MIN` (90 %). The run took 10 min 35 s of wall
time, and every test passed (26 of 26, and `mdio_setup` in 321 s).

Verilator places line points only in procedural blocks, so the 2,133 points
are the lines of `always` and `initial` blocks and their branches, not every
source line. Seven files hold continuous assignments and instances only
(`psw_ecc_dec`, `psw_ecc_enc`, `psw_rst_local`, `psw_vote3`, `psw_rst`,
`psw_rst_tmr`, `psw_egress`). They have no points, and the report accepts
them only because they hold no procedural block. Before this change the
report failed on them at 93.1 % with the short list of 595418b.

## 2 Results

The figures by unit are given in the next table.

| Unit    | Lines | Hit   | Coverage |
|---------|-------|-------|----------|
| common  | 148   | 143   | 96.6 %   |
| ctrl    | 744   | 723   | 97.2 %   |
| egress  | 285   | 274   | 96.1 %   |
| ingress | 513   | 508   | 99.0 %   |
| port    | 256   | 247   | 96.5 %   |
| realign | 178   | 178   | 100.0 %  |
| top     | 9     | 9     | 100.0 %  |
| total   | 2,133 | 2,082 | 97.6 %   |

    PASS line coverage 97.6 % (minimum 90 %)

The same data with a threshold of 98 % failed, as it must:

    python3 tb/top/coverage_report.py --filelist rtl/files.f --minimum 98 build/tb/cov/data
    FAIL line coverage 97.6 % (minimum 98 %)

The report also fails when a listed file with a procedural block has no data
(checked with `rtl/top/psw_por.v` added to a copy of the list) and when the
data folder is empty.

The steps that raised the figure are given in the next table.

| Coverage run                                   | Total   | ctrl    |
|------------------------------------------------|---------|---------|
| short list of 595418b                           | 93.1 %  | 85.8 %  |
| with `mdio_setup` and `stats_byte_delta`        | 95.9 %  | 94.0 %  |
| with `host_access` (a21e31c)                    | 97.6 %  | 97.2 %  |

`host_access` was written from the register map of the interface document
(section 5). It reaches the host table commands (write, read, invalidate,
flush), learning off, SCRUB_CTRL, SCRUB_PASSES, the error log reads and
clearing writes, and writes to read-only registers, none of which any test
used before.

## 3 Lines not covered

The 51 uncovered lines are given by unit in the next table, with the reason
each one stays uncovered.

| Unit    | File and lines                       | Function                                        | Why not covered |
|---------|--------------------------------------|-------------------------------------------------|-----------------|
| common  | psw_afifo.v 189-191                  | write side held (`w_hold`)                      | both instances tie `w_hold` to 0 |
| common  | psw_ram_tdp.v 48-49                  | cross-port collision message                    | simulation check, reached only by a design error |
| ctrl    | psw_clk_sup.v 282                    | power-up selection restarted                    | needs a locked PLL whose clocks do not run within 10 us; no test has it |
| ctrl    | psw_clk_sup.v 288-289, 351-352       | forced switch when the clocks resume without all running, and its repeat every 10 us | needs a second PLL that fails to run after the forced switch; no test has it |
| ctrl    | psw_ecclog.v 149-150, 167-168        | transmit-side ECC events                        | only an upset in a transmit FIFO word raises them (fault injection) |
| ctrl    | psw_mdio.v 240                       | read of an unlisted address in the MDIO block   | no test reads one |
| ctrl    | psw_regs.v 184-185, 420              | default branches of full case statements        | unreachable |
| ctrl    | psw_regs.v 376-385                   | age prescaler and AGE_TIME count                | an age tick comes once per second, far beyond any simulated run |
| egress  | psw_egress_desc.v 95                 | descriptor FIFO overflow message                | simulation check |
| egress  | psw_egress_engine.v 351, 353, 355, 385 | arbiter and scrub write-back messages         | simulation checks |
| egress  | psw_egress_qm.v 211                  | admission order message                         | simulation check |
| egress  | psw_egress_reader.v 216, 219, 221    | reader consistency messages                     | simulation checks |
| egress  | psw_egress_reader.v 264-265          | descriptor of an aborted frame                  | only a realigner abort (header CRC-16 failure or a double-bit error) raises it |
| ingress | psw_fwd_table.v 161-164              | age sweep access                                | no age tick within a run |
| ingress | psw_ingress_fill_ctl.v 94            | receive FIFO word with a double-bit error       | fault injection only |
| port    | psw_mac_rx.v 176-178, 195            | SFD as the first byte of a burst, and a burst that starts with neither preamble nor SFD | the receive model always sends seven preamble bytes |
| port    | psw_mac_tx.v 189-193, 286            | abort of a frame with filler bytes              | only a ring double-bit error aborts a frame (fault injection) |

The fault-injection bench (`tb/fault`) writes no coverage data, so the lines
that only an upset reaches were not merged into the figure. Of the uncovered
lines, 14 are simulation messages and default branches that a correct design
never reaches, and the receive MAC's short-preamble lines and the clock
supervisor's retry paths are functions that a top-level test could still
reach.

## 4 Not run

The full list was not run with coverage, because its tests repeat the short
list's functions at greater length, so the figure holds for the short list
and `mdio_setup` alone. The gate-level smoke test on the synthesized netlist
was not run.
