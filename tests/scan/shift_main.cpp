// Scan shift harness: applies scan_in bits a cycle at a time and records scan_out
#include "Vodp_tracker.h"
#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <memory>

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE\n", argv[0]);
    return 2;
  }
  FILE* stimulus = std::fopen(argv[1], "r");
  FILE* response = std::fopen(argv[2], "w");
  if (!stimulus || !response) {
    std::fprintf(stderr, "shift_main: cannot open %s or %s\n", argv[1], argv[2]);
    return 2;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  auto top = std::make_unique<Vodp_tracker>(context.get());

  // shift mode, resets released, every other input low
  top->scan_mode = 1;
  top->scan_en = 1;
  top->rst_n = 1;
  top->hresetn = 1;
  top->clk = 0;
  top->hclk = 0;
  top->eval();

  // scan_out is read with the clocks low, after the previous rising edge
  unsigned bits = 0;
  long cycles = 0;
  while (std::fscanf(stimulus, "%x", &bits) == 1) {
    top->scan_in = bits;
    top->clk = 0;
    top->hclk = 0;
    top->eval();
    std::fprintf(response, "%02x\n", static_cast<unsigned>(top->scan_out));
    top->clk = 1;
    top->hclk = 1;
    top->eval();
    ++cycles;
  }
  top->final();
  std::fclose(response);
  std::fclose(stimulus);
  std::printf("shift_main: %ld cycles\n", cycles);
  return cycles > 0 ? 0 : 1;
}
