// ----------------------------------------------------------------------------
// ram_check.cpp  -  random traffic into RTL and netlist RAMs
// ----------------------------------------------------------------------------
#include <cstdio>
#include <random>

#include "Vram_check.h"
#include "verilated.h"

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  Vram_check top(&context);
  std::mt19937_64 rng(1);
  auto cycle = [&] {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
  };
  auto random_data = [&] {
    for (int word = 0; word < 3; ++word) top.wdata[word] = static_cast<uint32_t>(rng());
  };

  // every address written first, because the RTL arrays start unknown
  top.we = 1;
  top.re = 0;
  for (unsigned address = 0; address < 16384; ++address) {
    top.waddr = address;
    random_data();
    cycle();
  }

  // A narrow address range gives reads of the word written in the same cycle
  const char* shapes[10] = {"512x36", "512x10", "1Kx18", "2Kx9", "1Kx69", "4Kx4",
                            "8Kx2", "16Kx1", "16x8 LUT", "32x32 LUT"};
  long mismatches[10] = {};
  const long cycles = 200000;
  for (long i = 0; i < cycles; ++i) {
    unsigned mask = (rng() & 1) ? 0xF : 0x3FFF;
    top.we = rng() & 1;
    top.re = (rng() & 3) != 0;
    top.waddr = rng() & mask;
    top.raddr = (rng() & 3) == 0 ? top.waddr : (rng() & mask);
    random_data();
    cycle();
    for (int shape = 0; shape < 10; ++shape) mismatches[shape] += (top.mismatch >> shape) & 1;
  }

  int failed = 0;
  for (int shape = 0; shape < 10; ++shape) {
    std::printf("ram check %-10s %ld of %ld cycles differ\n", shapes[shape], mismatches[shape], cycles);
    failed += mismatches[shape] != 0;
  }
  top.final();
  std::printf("%s ram check\n", failed ? "FAIL" : "PASS");
  return failed ? 1 : 0;
}
