// Netlist bench with a SAIF window

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string match = context->commandArgsPlusMatch(name);
  const std::string prefix = std::string("+") + name + "=";
  if (match.compare(0, prefix.size(), prefix) != 0) return "";
  return match.substr(prefix.size());
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  // read the window in ps
  const std::string saif_name = plusarg(context.get(), "saif_file");
  const uint64_t from_ps = std::strtoull(plusarg(context.get(), "saif_from_ps").c_str(), nullptr, 10);
  const uint64_t to_ps = std::strtoull(plusarg(context.get(), "saif_to_ps").c_str(), nullptr, 10);
  if (!saif_name.empty() && to_ps <= from_ps) {
    std::fprintf(stderr, "SAIF window %llu to %llu ps is empty\n", (unsigned long long)from_ps,
                 (unsigned long long)to_ps);
    return 2;
  }

  // run, tracing only inside the window
  std::unique_ptr<VerilatedSaifC> saif;
  uint64_t opened_ps = 0;
  uint64_t closed_ps = 0;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (!saif_name.empty() && !saif && closed_ps == 0 && now >= from_ps) {
      saif = std::make_unique<VerilatedSaifC>();
      bench->trace(saif.get(), 99);
      saif->open(saif_name.c_str());
      opened_ps = now;
    }
    if (saif) {
      saif->dump(now);
      if (now >= to_ps) {
        saif->close();
        saif.reset();
        closed_ps = now;
      }
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  // report the window that was traced
  if (!saif_name.empty()) {
    if (closed_ps == 0) {
      std::printf("SAIF window not closed: the run ended before %llu ps\n", (unsigned long long)to_ps);
      return 3;
    }
    std::printf("SAIF window %llu %llu\n", (unsigned long long)opened_ps, (unsigned long long)closed_ps);
  }
  return 0;
}
