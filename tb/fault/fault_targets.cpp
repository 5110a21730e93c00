// ============================================================================
// fault_targets.cpp  Protected registers and RAMs found in the model
// ============================================================================

#include "fault_targets.h"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <map>

#include "verilated.h"
#include "verilated_syms.h"

namespace fault {

namespace {

const char kCore[] = "u_core.";

// Verilator spells generate indices as __BRA__n__KET__ in scope names.
std::string pretty(std::string name)
{
    for (;;) {
        size_t at = name.find("__BRA__");
        if (at == std::string::npos)
            break;
        name.replace(at, 7, "[");
    }
    for (;;) {
        size_t at = name.find("__KET__");
        if (at == std::string::npos)
            break;
        name.replace(at, 7, "]");
    }
    return name;
}

int index_after(const std::string& path, const std::string& key)
{
    size_t at = path.find(key);
    if (at == std::string::npos)
        return -1;
    at += key.size();
    while (at < path.size() && !std::isdigit(static_cast<unsigned char>(path[at])))
        ++at;
    return at < path.size() ? std::atoi(path.c_str() + at) : -1;
}

int ram_number(const std::string& path)
{
    int port = index_after(path, "g_port[");
    if (path.find("u_rxfifo") != std::string::npos)
        return port;
    if (path.find("u_txfifo") != std::string::npos)
        return 8 + port;
    if (path.find("u_table") != std::string::npos)
        return 16;
    if (path.find("u_staging") != std::string::npos)
        return 17;
    if (path.find("u_realign") != std::string::npos)
        return 18;
    if (path.find("u_ring") != std::string::npos)
        return 19 + port;
    if (path.find("u_desc") != std::string::npos)
        return 27 + port;
    if (path.find("u_stats") != std::string::npos)
        return 35;
    return -1;
}

const VerilatedVar* find_var(const VerilatedScope* scope, const char* name)
{
    VerilatedVarNameMap* vars = scope->varsp();
    if (!vars)
        return nullptr;
    auto found = vars->find(name);
    return found == vars->end() ? nullptr : &found->second;
}

}  // namespace

// ============================================================================
// Bit access
// ============================================================================

uint64_t get_value(const uint8_t* data, unsigned width)
{
    uint64_t value = 0;
    std::memcpy(&value, data, std::min(8u, (width + 7) / 8));
    return width >= 64 ? value : value & ((uint64_t(1) << width) - 1);
}

bool equal_bits(const uint8_t* a, const uint8_t* b, unsigned width)
{
    unsigned bytes = width / 8;
    if (std::memcmp(a, b, bytes) != 0)
        return false;
    unsigned rest = width % 8;
    if (!rest)
        return true;
    uint8_t mask = uint8_t((1u << rest) - 1);
    return ((a[bytes] ^ b[bytes]) & mask) == 0;
}

int Ram::writing(unsigned port) const
{
    if (!we[port] || !(*we[port] & 1))
        return -1;
    if (en[port] && !(*en[port] & 1))
        return -1;
    return int(get_value(addr[port], addr_width));
}

// ============================================================================
// Scan
// ============================================================================

// Unit: the instance path below psw_core up to the first instance that is
// not a generate block, so that ports, ingress blocks and egress blocks are
// told apart.
std::string unit_of(const std::string& path)
{
    size_t first = path.find('.');
    std::string unit = path.substr(0, first);
    if (first == std::string::npos)
        return unit;
    std::string rest = path.substr(first + 1);
    size_t second = rest.find('.');
    std::string next = rest.substr(0, second);
    if (unit.rfind("g_", 0) == 0 || unit == "u_ingress" || unit == "u_egress" || unit == "u_ctrl") {
        unit += "." + next;
        if (next.rfind("g_", 0) == 0 && second != std::string::npos) {
            std::string after = rest.substr(second + 1);
            unit += "." + after.substr(0, after.find('.'));
        }
    }
    return unit;
}

void Targets::scan()
{
    groups.clear();
    rams.clear();
    std::map<std::string, size_t> index;

    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    if (!scopes)
        return;
    for (const auto& item : *scopes) {
        const VerilatedScope* scope = item.second;
        std::string full = pretty(item.first);
        size_t core = full.find(kCore);
        if (core == std::string::npos)
            continue;
        std::string path = full.substr(core + sizeof(kCore) - 1);

        const VerilatedVar* r     = find_var(scope, "r");
        const VerilatedVar* chain = find_var(scope, "chain");
        const VerilatedVar* stage = find_var(scope, "stage");
        const VerilatedVar* mem   = find_var(scope, "mem");

        size_t dot = path.rfind('.');
        std::string leaf = dot == std::string::npos ? path : path.substr(dot + 1);
        std::string parent = dot == std::string::npos ? std::string() : path.substr(0, dot);
        int leaf_copy = -1;
        std::string leaf_rest;
        if (leaf.size() >= 7 && leaf.rfind("u_copy", 0) == 0 && leaf[6] >= '0' && leaf[6] <= '2') {
            leaf_copy = leaf[6] - '0';
            leaf_rest = leaf.substr(7);
        }

        auto add = [&](const std::string& name, Kind kind, unsigned copy, unsigned copies,
                       const VerilatedVar* var) {
            auto found = index.find(name);
            if (found == index.end()) {
                Group group;
                group.name   = name;
                group.unit   = unit_of(name);
                group.kind   = kind;
                group.reset  = kind == Kind::reset || kind == Kind::stage;
                group.copies = copies;
                group.width  = var->entBits();
                found = index.emplace(name, groups.size()).first;
                groups.push_back(group);
            }
            groups[found->second].copy[copy] = static_cast<uint8_t*>(var->datap());
        };

        // triplicated registers, reset synchronizers, local reset stages
        if ((r || chain || stage) && leaf_copy >= 0 && leaf_rest.empty()) {
            const VerilatedVar* var = r ? r : chain ? chain : stage;
            add(parent, r ? Kind::regs : chain ? Kind::reset : Kind::stage, unsigned(leaf_copy), 3, var);
        }

        // Synchronizers: one per copy where the instance is u_copy<k>_<name>,
        // otherwise one instance whose bits hold the copies side by side.
        const VerilatedVar* meta = find_var(scope, "meta");
        const VerilatedVar* sync = find_var(scope, "sync");
        if (meta && sync) {
            bool per_copy = leaf_copy >= 0 && leaf_rest.size() > 1 && leaf_rest[0] == '_';
            std::string base = per_copy ? parent + "." + leaf_rest.substr(1) : path;
            unsigned copy = per_copy ? unsigned(leaf_copy) : 0;
            add(base + ".meta", Kind::sync, copy, per_copy ? 3 : 1, meta);
            add(base + ".sync", Kind::sync, copy, per_copy ? 3 : 1, sync);
        }

        // outgoing Gray registers of the FIFOs, in g_wcross[k].u_copy<k>_wcross
        if (leaf_copy >= 0 && leaf_rest.size() > 1 && leaf_rest[0] == '_') {
            std::string base = parent;
            size_t cut = base.rfind('.');
            if (cut != std::string::npos && base.compare(cut + 1, 2, "g_") == 0)
                base = base.substr(0, cut);
            base += "." + leaf_rest.substr(1);
            for (const char* name : {"flag", "ptr", "word"})
                if (const VerilatedVar* var = find_var(scope, name))
                    add(base + "." + name, Kind::cross, unsigned(leaf_copy), 3, var);
        }

        // flops kept once
        for (const char* name : {"txf_ready", "pick_any_low", "pick_index_low", "pick_any_high",
                                 "pick_index_high"})
            if (const VerilatedVar* var = find_var(scope, name))
                add(path + "." + name, Kind::single, 0, 1, var);

        // commit-order queue, one RAM and write and read stages per copy
        const VerilatedVar* entries = find_var(scope, "entries");
        if (entries && entries->udims() == 1) {
            int copy = index_after(path, "g_queue[");
            std::string base = path;
            size_t at = base.find("g_queue[");
            if (at != std::string::npos)
                base.replace(at, base.find(']', at) + 1 - at, "g_queue");
            if (copy >= 0 && copy < 3) {
                QueueRam queue;
                queue.name   = path;
                queue.copy   = unsigned(copy);
                queue.words  = unsigned(entries->unpackedRanges()[0].elements());
                queue.width  = entries->entBits();
                queue.stride = entries->entSize();
                queue.base   = static_cast<uint8_t*>(entries->datap());
                const VerilatedVar* write = find_var(scope, "write");
                const VerilatedVar* addr  = find_var(scope, "write_addr");
                queue.write      = write ? static_cast<const uint8_t*>(write->datap()) : nullptr;
                queue.write_addr = addr ? static_cast<const uint8_t*>(addr->datap()) : nullptr;
                queues.push_back(queue);
                for (const char* name : {"write", "write_addr", "write_data", "read_code", "rcode"})
                    if (const VerilatedVar* var = find_var(scope, name))
                        add(base + "." + name, Kind::queue, unsigned(copy), 3, var);
            }
        }

        if (mem && mem->udims() == 1) {
            Ram ram;
            ram.name   = path;
            ram.unit   = unit_of(path);
            ram.number = ram_number(path);
            ram.words  = unsigned(mem->unpackedRanges()[0].elements());
            ram.width  = mem->entBits();
            ram.stride = mem->entSize();
            ram.base   = static_cast<uint8_t*>(mem->datap());
            const VerilatedVar* we_a = find_var(scope, "we_a");
            ram.dual = we_a != nullptr;
            const char* names[2][3] = {{"we", "", "waddr"}, {"", "", ""}};
            if (ram.dual) {
                const char* dual[2][3] = {{"we_a", "en_a", "addr_a"}, {"we_b", "en_b", "addr_b"}};
                std::memcpy(names, dual, sizeof(names));
            }
            for (unsigned port = 0; port < 2; ++port) {
                const VerilatedVar* we   = *names[port][0] ? find_var(scope, names[port][0]) : nullptr;
                const VerilatedVar* en   = *names[port][1] ? find_var(scope, names[port][1]) : nullptr;
                const VerilatedVar* addr = *names[port][2] ? find_var(scope, names[port][2]) : nullptr;
                ram.we[port]   = we ? static_cast<const uint8_t*>(we->datap()) : nullptr;
                ram.en[port]   = en ? static_cast<const uint8_t*>(en->datap()) : nullptr;
                ram.addr[port] = addr ? static_cast<const uint8_t*>(addr->datap()) : nullptr;
                if (addr)
                    ram.addr_width = addr->entBits();
            }
            rams.push_back(ram);
        }
    }

    // a group needs all its copies
    groups.erase(std::remove_if(groups.begin(), groups.end(),
                                [](const Group& g) {
                                    for (unsigned k = 0; k < g.copies; ++k)
                                        if (!g.copy[k])
                                            return true;
                                    return !g.width;
                                }),
                 groups.end());
    std::sort(queues.begin(), queues.end(),
              [](const QueueRam& a, const QueueRam& b) { return a.copy < b.copy; });
    std::sort(groups.begin(), groups.end(),
              [](const Group& a, const Group& b) { return a.name < b.name; });
    std::sort(rams.begin(), rams.end(), [](const Ram& a, const Ram& b) {
        return a.number != b.number ? a.number < b.number : a.name < b.name;
    });
}

const Group* Targets::find_group(const std::string& name) const
{
    for (const auto& group : groups)
        if (group.name == name)
            return &group;
    return nullptr;
}

unsigned Targets::bits_per_copy(Kind kind) const
{
    unsigned bits = 0;
    for (const auto& group : groups)
        if (group.kind == kind)
            bits += group.width;
    return bits;
}

const char* kind_name(Kind kind)
{
    switch (kind) {
    case Kind::regs:   return "regs";
    case Kind::reset:  return "reset";
    case Kind::stage:  return "stage";
    case Kind::sync:   return "sync";
    case Kind::cross:  return "cross";
    case Kind::queue:  return "queue";
    case Kind::single: return "single";
    }
    return "?";
}

bool kind_from(const std::string& text, Kind& kind)
{
    for (Kind k : {Kind::regs, Kind::reset, Kind::stage, Kind::sync, Kind::cross, Kind::queue,
                   Kind::single})
        if (text == kind_name(k)) {
            kind = k;
            return true;
        }
    return false;
}

}  // namespace fault
