#include <cstdio>
#include <memory>
#include <string>
#include <vector>

#include "Vwashboard_tts.h"
#include "verilated.h"

static void drive_clocks(Vwashboard_tts& top, int level) {
  top.clk_core = level;
  top.clk_port = level;
  top.clk_apb = level;
  top.eval();
}

// the three clock pins rise one after another, each edge settled before the
// next, so a crossing whose capture clock rises last sees the worst skew
static std::vector<CData*> rise_order(Vwashboard_tts& top, const char* order) {
  std::vector<CData*> clocks;
  std::string list = order;
  size_t start = 0;
  while (start <= list.size()) {
    size_t end = list.find(',', start);
    if (end == std::string::npos) end = list.size();
    std::string name = list.substr(start, end - start);
    if (name == "core") clocks.push_back(&top.clk_core);
    else if (name == "port") clocks.push_back(&top.clk_port);
    else if (name == "apb") clocks.push_back(&top.clk_apb);
    else return {};
    start = end + 1;
  }
  return clocks;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s STIMULUS RESPONSE ORDER [+verilator+...]\n", argv[0]);
    return 2;
  }

  std::vector<unsigned> stimulus;
  FILE* input = std::fopen(argv[1], "r");
  if (!input) {
    std::perror(argv[1]);
    return 2;
  }
  unsigned value;
  while (std::fscanf(input, "%x", &value) == 1) stimulus.push_back(value);
  std::fclose(input);
  FILE* output = std::fopen(argv[2], "w");
  if (!output || stimulus.empty()) {
    std::fprintf(stderr, "no stimulus or no response file\n");
    return 2;
  }

  auto top = std::make_unique<Vwashboard_tts>(context.get());
  std::vector<CData*> clocks = rise_order(*top, argv[3]);
  if (clocks.size() != 3 || clocks[0] == clocks[1] || clocks[1] == clocks[2] || clocks[0] == clocks[2]) {
    std::fprintf(stderr, "order %s does not name core, port and apb\n", argv[3]);
    return 2;
  }

  // shift mode, resets released, functional inputs idle
  top->test_mode = 1;
  top->scan_en = 1;
  top->rst_core_n = 1;
  top->rst_port_n = 1;
  top->rst_apb_n = 1;
  top->rmii_rxd = 0;
  top->rmii_crs_dv = 0;
  top->rmii_rx_er = 0;
  top->host_rx_data = 0;
  top->host_rx_keep = 0;
  top->host_rx_last = 0;
  top->host_rx_valid = 0;
  top->host_tx_ready = 0;
  top->apb_paddr = 0;
  top->apb_psel = 0;
  top->apb_penable = 0;
  top->apb_pwrite = 0;
  top->apb_pwdata = 0;
  top->scan_in = 0;
  drive_clocks(*top, 0);

  // scan_out is read after each rising edge, before the next scan_in is applied
  for (unsigned bits : stimulus) {
    std::fprintf(output, "%02x\n", static_cast<unsigned>(top->scan_out));
    top->scan_in = bits;
    drive_clocks(*top, 0);
    context->timeInc(20);
    for (CData* clock : clocks) {
      *clock = 1;
      top->eval();
    }
    context->timeInc(20);
  }

  top->final();
  std::fclose(output);
  return 0;
}
