`verilator_config
// ============================================================================
// fault.vlt  Public state for the fault-injection testbench
// ============================================================================

// injection targets
public_flat_rw -module "psw_tmr_copy" -var "r"
public_flat_rw -module "psw_rst_sync" -var "chain"
public_flat_rw -module "psw_ram_sdp"  -var "mem"
public_flat_rw -module "psw_ram_tdp"  -var "mem"

// per-copy flops without a voter of their own, and flops kept once
public_flat_rw -module "psw_rst_stage" -var "stage"
public_flat_rw -module "psw_sync"      -var "meta"
public_flat_rw -module "psw_sync"      -var "sync"
public_flat_rw -module "psw_afifo"     -var "flag"
public_flat_rw -module "psw_afifo"     -var "ptr"
public_flat_rw -module "psw_afifo"     -var "word"
public_flat_rw -module "psw_port"      -var "txf_ready"
public_flat_rw -module "psw_ingress_fill" -var "pick_any_low"
public_flat_rw -module "psw_ingress_fill" -var "pick_any_high"
public_flat_rw -module "psw_ingress_fill" -var "pick_index_low"
public_flat_rw -module "psw_ingress_fill" -var "pick_index_high"

// commit-order queue, one block RAM per copy, and its pipeline
public_flat_rw -module "psw_ingress_queue_ram" -var "entries"
public_flat_rw -module "psw_ingress_queue_ram" -var "write"
public_flat_rw -module "psw_ingress_queue_ram" -var "write_addr"
public_flat_rw -module "psw_ingress_queue_ram" -var "write_data"
public_flat_rw -module "psw_ingress_queue_ram" -var "read_code"
public_flat_rw -module "psw_ingress_queue_ram" -var "rcode"
public_flat    -module "psw_ingress_commit"    -var "cq_pop"
public_flat    -module "psw_ingress_commit"    -var "cq_head"

// RAM write ports, to find words that hold live data
public_flat -module "psw_ram_sdp" -var "we"
public_flat -module "psw_ram_sdp" -var "waddr"
public_flat -module "psw_ram_tdp" -var "we_a"
public_flat -module "psw_ram_tdp" -var "en_a"
public_flat -module "psw_ram_tdp" -var "addr_a"
public_flat -module "psw_ram_tdp" -var "we_b"
public_flat -module "psw_ram_tdp" -var "en_b"
public_flat -module "psw_ram_tdp" -var "addr_b"

// nets between the units
public_flat    -module "psw_core"  -var "ecc_sec"
public_flat    -module "psw_core"  -var "ecc_ded"
public_flat    -module "psw_core"  -var "desc_valid"
public_flat    -module "psw_core"  -var "desc_abort"
public_flat    -module "psw_core"  -var "bus_valid"
public_flat    -module "psw_core"  -var "bus_head"
public_flat    -module "psw_core"  -var "bus_tail"
public_flat    -module "psw_core"  -var "bus_tail_offset"
public_flat    -module "psw_core"  -var "bus_abort"
public_flat    -module "psw_core"  -var "stat_ring_abort"
public_flat_rw -module "psw_ingress_packer" -var "bus_data"
public_flat    -module "psw_stats" -var "ecc_sec"
public_flat    -module "psw_stats" -var "ecc_ded"
