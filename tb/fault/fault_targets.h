// ============================================================================
// fault_targets.h  Protected registers and RAMs found in the model
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace fault {

// ----------------------------------------------------------------------------
// Bit access
// ----------------------------------------------------------------------------

// Verilator keeps every packed value little-endian in bytes, whether it is a
// CData, an SData, an IData, a QData or a WData array.
inline bool get_bit(const uint8_t* data, unsigned bit) { return (data[bit / 8] >> (bit % 8)) & 1; }
inline void flip_bit(uint8_t* data, unsigned bit) { data[bit / 8] ^= uint8_t(1u << (bit % 8)); }
uint64_t get_value(const uint8_t* data, unsigned width);
bool     equal_bits(const uint8_t* a, const uint8_t* b, unsigned width);

// ----------------------------------------------------------------------------
// Targets
// ----------------------------------------------------------------------------

// Flop classes
//   regs      psw_tmr_copy registers
//   reset     psw_rst_sync reset synchronizer chains
//   stage     psw_rst_stage local reset stages
//   sync      psw_sync flops (per copy in the FIFOs and ports, packed in control)
//   cross     outgoing Gray registers of psw_afifo, one per copy
//   queue     pipeline registers of the commit-order queue RAM, one per copy
//   single    flops kept once (txf_ready, the fill's picks)
enum class Kind { regs, reset, stage, sync, cross, queue, single };
const char* kind_name(Kind kind);
bool        kind_from(const std::string& text, Kind& kind);

// One psw_tmr_reg (three psw_tmr_copy), one psw_rst_tmr (three psw_rst_sync),
// three per-copy flops of one register, or one flop kept once.
struct Group {
    std::string name;           // instance path below psw_core
    std::string unit;
    bool        reset = false;  // reset synchronizer or local reset stage
    Kind        kind = Kind::regs;
    unsigned    copies = 3;
    unsigned    width = 0;
    std::array<uint8_t*, 3> copy{};

    bool agree() const
    {
        if (copies == 1)
            return true;
        return equal_bits(copy[0], copy[1], width) && equal_bits(copy[0], copy[2], width);
    }
};

// One copy of the commit-order queue (psw_ingress_queue_ram).
struct QueueRam {
    std::string name;
    unsigned    copy = 0;
    unsigned    words = 0;
    unsigned    width = 0;
    unsigned    stride = 0;
    uint8_t*    base = nullptr;
    const uint8_t* write = nullptr;         // write stage: flag and address
    const uint8_t* write_addr = nullptr;

    uint8_t* word(unsigned index) const { return base + size_t(index) * stride; }
    // address written at the coming edge, or -1
    int writing() const { return write && (*write & 1) ? int(*write_addr) : -1; }
};

struct Ram {
    std::string name;
    std::string unit;
    int         number = -1;    // ECC_LOG index
    bool        dual = false;   // psw_ram_tdp
    unsigned    words = 0;
    unsigned    width = 0;
    unsigned    stride = 0;     // bytes per word
    uint8_t*    base = nullptr;

    // write ports: we, address (and enable for the true dual-port RAM)
    const uint8_t* we[2] = {nullptr, nullptr};
    const uint8_t* en[2] = {nullptr, nullptr};
    const uint8_t* addr[2] = {nullptr, nullptr};
    unsigned       addr_width = 0;

    uint8_t* word(unsigned index) const { return base + size_t(index) * stride; }
    // address written at the coming edge on the given port, or -1
    int writing(unsigned port) const;
};

struct Targets {
    std::vector<Group>    groups;
    std::vector<Ram>      rams;
    std::vector<QueueRam> queues;

    void scan();
    const Group* find_group(const std::string& name) const;
    unsigned     bits_per_copy(Kind kind) const;
};

std::string unit_of(const std::string& path);

}  // namespace fault
