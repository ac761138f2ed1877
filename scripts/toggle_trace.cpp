// ============================================================================
// toggle_trace.cpp : bench main that traces one time window to a VCD
// ============================================================================

#include <cmath>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vdxb_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// Value of +NAME=VALUE, or an empty string
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->threads(1);
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vdxb_tb> top{new Vdxb_tb{context.get(), ""}};

  // Trace window in ns, converted to the model's time unit of 1 ps
  const std::string vcd_path = plusarg(context.get(), "vcd");
  const std::string start_text = plusarg(context.get(), "vcd_start_ns");
  const std::string end_text = plusarg(context.get(), "vcd_end_ns");
  const bool tracing = !vcd_path.empty();
  if (tracing && (start_text.empty() || end_text.empty())) {
    VL_PRINTF("toggle_trace: +vcd needs +vcd_start_ns and +vcd_end_ns\n");
    return 2;
  }
  const uint64_t start_ps = tracing ? std::llround(std::atof(start_text.c_str()) * 1000.0) : 0;
  const uint64_t end_ps = tracing ? std::llround(std::atof(end_text.c_str()) * 1000.0) : 0;

  std::unique_ptr<VerilatedVcdC> vcd;
  if (tracing) {
    vcd.reset(new VerilatedVcdC);
    top->trace(vcd.get(), 99);
  }

  // Simulation loop
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (vcd && now >= start_ps) {
      if (!vcd->isOpen()) vcd->open(vcd_path.c_str());
      if (now <= end_ps) {
        vcd->dump(now);
      } else {
        vcd->close();
        vcd.reset();
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (vcd) vcd->close();
  top->final();
  return 0;
}
