// Bench driver with one SAIF file a window

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <memory>
#include <string>
#include <vector>

struct Window {
    std::string name;
    uint64_t from;
    uint64_t to;
    std::unique_ptr<VerilatedSaifC> saif;
    bool open = false;
    bool done = false;
};

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 1);
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get(), "");

    // Read the windows, in ps: +windows=name:from:to,name:from:to
    std::vector<std::unique_ptr<Window>> windows;
    std::string list = plusarg(context.get(), "windows=");
    std::string prefix = plusarg(context.get(), "saif=");
    while (!list.empty()) {
        const size_t comma = list.find(',');
        const std::string item = list.substr(0, comma);
        list = comma == std::string::npos ? "" : list.substr(comma + 1);
        auto window = std::make_unique<Window>();
        char name[64];
        unsigned long long from, to;
        if (std::sscanf(item.c_str(), "%63[^:]:%llu:%llu", name, &from, &to) != 3 || to <= from) {
            std::fprintf(stderr, "idle_ratio: FAIL, bad window '%s'\n", item.c_str());
            return 1;
        }
        window->name = name;
        window->from = from;
        window->to = to;
        window->saif = std::make_unique<VerilatedSaifC>();
        bench->trace(window->saif.get(), 99);

        // Dump the design alone, since a file holds one top scope
        window->saif->dumpvars(99, "mbin_tb.dut");
        windows.push_back(std::move(window));
    }

    // Dump each window from its own time zero, because a SAIF file's duration is its last dump time
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        for (auto& window : windows) {
            if (!window->open && !window->done && now >= window->from) {
                window->saif->open((prefix + window->name + ".saif").c_str());
                window->open = true;
                std::printf("idle_ratio: %s window opened at %llu ps\n", window->name.c_str(),
                            (unsigned long long)now);
            }
            if (window->open && now <= window->to) window->saif->dump(now - window->from);
        }
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        for (auto& window : windows) {
            if (window->open && next > window->to) {
                if (context->time() < window->to) window->saif->dump(window->to - window->from);
                window->saif->close();
                window->open = false;
                window->done = true;
                std::printf("idle_ratio: %s window closed at %llu ps\n", window->name.c_str(),
                            (unsigned long long)window->to);
            }
        }
        context->time(next);
    }
    bench->final();
    for (auto& window : windows) {
        if (!window->done) {
            std::fprintf(stderr, "idle_ratio: FAIL, %s window not reached\n", window->name.c_str());
            return 1;
        }
    }
    return 0;
}
