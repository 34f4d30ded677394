// ============================================================================
// scan_shift_tb.cpp : cycle-by-cycle scan shift harness
// ============================================================================
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vscan.h"
#include "verilated.h"

static void step(Vscan *top, VerilatedContext *context) {
  top->eval();
  context->timeInc(1);
}

int main(int argc, char **argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE SEED\n", argv[0]);
    return 2;
  }
  FILE *stimulus = std::fopen(argv[1], "r");
  FILE *response = std::fopen(argv[2], "w");
  if (stimulus == nullptr || response == nullptr) {
    std::fprintf(stderr, "cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  // Random start for every flop and memory
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(std::atoi(argv[3]));
  auto top = std::make_unique<Vscan>(context.get());

  // Shift mode, every other input low
  top->test_mode = 1;
  top->scan_en = 1;
  top->clk = 0;
#ifdef SCAN_RING_CLK
  top->ring_clk = 0;
#endif
  step(top.get(), context.get());

  // Sample before each rising edge, so a chain of L flops returns bit t at t + L.
  // The ring clock rises a quarter period after the core clock.
  unsigned int word = 0;
  long cycles = 0;
  while (std::fscanf(stimulus, "%x", &word) == 1) {
    top->scan_in = word;
    step(top.get(), context.get());
    std::fprintf(response, "%x\n", static_cast<unsigned int>(top->scan_out));
    top->clk = 1;
    step(top.get(), context.get());
#ifdef SCAN_RING_CLK
    top->ring_clk = 1;
    step(top.get(), context.get());
#endif
    top->clk = 0;
    step(top.get(), context.get());
#ifdef SCAN_RING_CLK
    top->ring_clk = 0;
    step(top.get(), context.get());
#endif
    cycles++;
  }
  if (!std::feof(stimulus)) {
    std::fprintf(stderr, "unreadable stimulus after %ld cycles\n", cycles);
    return 2;
  }
  top->final();
  std::fclose(stimulus);
  std::fclose(response);
  std::printf("shifted %ld cycles\n", cycles);
  return 0;
}
