# RTL of psw_core, one path per line
rtl/common/psw_afifo.v
rtl/common/psw_crc32.v
rtl/common/psw_ecc_dec.v
rtl/common/psw_ecc_enc.v
rtl/common/psw_ram_sdp.v
rtl/common/psw_ram_tdp.v
rtl/common/psw_sync.v
rtl/common/psw_rst_local.v
rtl/common/psw_rst_stage.v
rtl/common/psw_tmr_copy.v
rtl/common/psw_tmr_reg.v
rtl/common/psw_vote3.v
rtl/ctrl/psw_clk_sup.v
rtl/ctrl/psw_clk_sup_port.v
rtl/ctrl/psw_clk_sup_ref.v
rtl/ctrl/psw_ctrl.v
rtl/ctrl/psw_ecclog.v
rtl/ctrl/psw_ecclog_src.v
rtl/ctrl/psw_mdio.v
rtl/ctrl/psw_qspi.v
rtl/ctrl/psw_regs.v
rtl/ctrl/psw_rst.v
rtl/ctrl/psw_rst_alive.v
rtl/ctrl/psw_rst_sync.v
rtl/ctrl/psw_rst_tmr.v
rtl/ctrl/psw_stats.v
rtl/egress/psw_egress.v
rtl/egress/psw_egress_desc.v
rtl/egress/psw_egress_desc_dec.v
rtl/egress/psw_egress_engine.v
rtl/egress/psw_egress_qm.v
rtl/egress/psw_egress_reader.v
rtl/egress/psw_egress_ring.v
rtl/ingress/psw_fwd_table.v
rtl/ingress/psw_ingress.v
rtl/ingress/psw_ingress_commit.v
rtl/ingress/psw_ingress_fill.v
rtl/ingress/psw_ingress_fill_ctl.v
rtl/ingress/psw_ingress_input.v
rtl/ingress/psw_ingress_lutram.v
rtl/ingress/psw_ingress_packer.v
rtl/ingress/psw_ingress_queue_ram.v
rtl/ingress/psw_ingress_rr.v
rtl/ingress/psw_ingress_staging.v
rtl/port/psw_mac_rx.v
rtl/port/psw_mac_tx.v
rtl/port/psw_port.v
rtl/realign/psw_realign_port.v
rtl/realign/psw_realigner.v
rtl/top/psw_core.v
