# Reference model

## 1 Design

The reference model is a frame-level C++17 model of the switch (`psw_model.h`,
`psw_model.cpp`). It predicts the receive status of every frame, the lookup
mask of every committed frame, the grant of every admission, the amount of
every release, the frames on every transmit port in order and byte for byte,
and all 16 statistics counters of every port. It keeps no notion of time.
Decisions that depend on crossing latency or on the packer's schedule are
taken from the fabric events that the testbench reports, in fabric-cycle
order, as the unit interface contract (sections 5 and 6) brings them out.

Frames are the bytes after the SFD, FCS included, and every length includes
the FCS. Each checking call returns true on a match. A mismatch is appended
to `errors()` and passed to the handler set by `set_error_handler()`, and the
model carries on with its own prediction.

## 2 Calls

The testbench drives the model with the calls in the next table.

| Call | When | Model action |
|---|---|---|
| `rx_frame(port, frame, rx_er)` | frame fully sent into the port's RGMII, before its commit event | classifies, counts a bad frame, queues a good one for commit |
| `rx_lost(port, id, code)` | RTL reported overflow or ecc for that frame | withdraws it and counts the code instead |
| `commit(port, seq)` | commit event | checks the sequence, looks up, then learns, counts rx_frames, rx_bytes, rx_filtered, returns the mask |
| `commit_checked(port, seq, len, mask)` | commit event with its length and mask | as `commit()`, and compares both |
| `admit(src, seq, requested, granted)` | admission event (`adm_ack`) | grants from its own free space, counts egress_drop, queues the frame per granted port |
| `release(port, bytes)` | release event | checks against the oldest admitted frame of the port, adds to free space |
| `frame_aborted(src, seq, staging)` | fault planted in staging or the realigner | counts ring_abort per granted port (and rx_ecc at the source for staging), removes the frame from transmission, keeps its release |
| `descriptor_lost(port)` | uncorrectable read of the port's descriptor RAM (ECC event of RAM 27 + port) | removes the oldest frame whose descriptor the reader has not taken from transmission, aborted or not, counts nothing, and takes its space back from later releases |
| `tx(port, frame, tx_er, first_error_byte)` | frame seen on a transmit port | matches the head of the port's queue, counts tx_frames, tx_bytes, tx_abort, tx_fcs |
| `age_set(set)`, `age_sweep()` | the RTL's sweep steps | ages one set or every set |
| `finish()` | end of test | reports every frame still waiting and any free space not returned |

Configuration follows the register map: `set_port_enable()`,
`set_learning()`, `set_age_time()`, `set_port_down()` for an isolated port,
and the host table operations `table_read()`, `table_write()`,
`table_flush_dynamic()`, `table_invalidate()` and `table_invalidate_all()`,
where the index is the TABLE_CMD index (set times 4 plus way). A double-bit
error in a forwarding entry is given to the model as `table_invalidate()`.

The helpers are the Ethernet CRC-32 and its residue, CRC-16/CCITT-FALSE, the
set index, the internal header encoder and decoder, and frame builders for
any length from 1 to 2,000 bytes with a good or a bad FCS.

## 3 Rules the model fixes

The unit interface contract leaves the following points open. The model
implements them as listed, and the RTL must do the same or the contract must
be changed together with the model.

| Point | Rule in the model |
|---|---|
| Several receive faults in one frame | one code, in this order of precedence: phy_error, runt, oversize, crc, reserved |
| Frame received while its PORT_ENABLE bit is clear or the port is isolated | discarded before any check, counted nowhere |
| tx_fcs | counts frames sent without TX_ER whose FCS fails, never aborted frames |
| Several ways of one set hold the DA | the lowest way gives the port |
| Entry invalidated by ageing, flush or invalidate | only the valid bit is cleared, so a host read returns the old address, port and age |
| Entry bits [63:55] written by the host | not stored, read as 0 |
| TABLE_CMD op 3 | `table_invalidate()` for one entry and `table_invalidate_all()` for the whole table are both provided, because the register map does not say which |
| Admission of a frame whose lookup mask is empty | not expected, and accepted when requested and granted are both 0 |
| Time-driven ageing | one sweep every AGE_TIME / 4 unless `set_sweep_interval_ns()` says otherwise |
| Space of a frame skipped for its descriptor | comes back in releases of 1 to 1,024 bytes, which may cover several skipped frames and end inside one, all before the release of the next frame that was not skipped; `next_release()` gives the rest of the skipped frame, at most 1,024 bytes |
| Fabric reset | sequence numbers restart at 0, free space returns to 16,384 bytes, and every frame waiting for commit, admission, release or transmission is dropped, while the table, configuration and counters remain |

Admission is checked only per source port, in sequence order. The global
commit order is not checked, because ties between ports within one cycle
depend on the rotating order, which the events do not carry.

## 4 Unit tests

`make refmodel-test` builds the library and `psw_model_test.cpp` with
`g++ -O2 -std=c++17` into `build/refmodel/` and runs one line per test,
ending with the line `N passed, N failed`. The check values come from their
catalogues (CRC-32/ISO-HDLC 0xCBF43926 and CRC-16/IBM-3740, formerly
CCITT-FALSE, 0x29B1 for the ASCII string `123456789`). The 802.3 residue is
checked in both forms: 0xDEBB20E3 in the CRC register before the final XOR,
0x2144DF1C after it. The set-index vectors were computed with zlib's
`crc32()` and are recomputed in the test with a bitwise MSB-first CRC that
shares no code with the model.

`make refmodel-mutant` plants one bug in a copy of the model, admission
without the slack word, and fails unless the test `admission_slack` fails on
it.
