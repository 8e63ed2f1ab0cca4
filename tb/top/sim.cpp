// ----------------------------------------------------------------------------
// sim.cpp  -  clocks, scheduler and pins of palomar_top
// ----------------------------------------------------------------------------
#include "sim.hpp"

#include <cctype>
#include <cinttypes>
#include <climits>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <type_traits>

#include "Vpalomar_top.h"
#include "mcu.hpp"
#include "rgmii.hpp"
#include "verilated.h"
#include "verilated_syms.h"
#ifdef TB_COVERAGE
#include "verilated_cov.h"
#endif

// ============================================================================
// Names
// ============================================================================
std::string format_time(fs_t t) {
  char text[48];
  std::snprintf(text, sizeof text, "%.3f ns", static_cast<double>(t) / NS);
  return text;
}

std::string port_name(int port) {
  static const char* groups = "ABH";
  return std::string(1, groups[group_of(port)]) + std::to_string(lane_of(port));
}

// The MDIO pins are split into input, output and enable only once the top
// level drives them, so the harness checks for the split members.
template <typename T, typename = void>
struct has_mdio_enable : std::false_type {};
template <typename T>
struct has_mdio_enable<T, std::void_t<decltype(std::declval<T&>().a_mdio__en)>> : std::true_type {};

// ============================================================================
// Construction
// ============================================================================
Sim::Sim(const Options& options) : options(options), rng(options.seed) {
  context = std::make_unique<VerilatedContext>();
  context->randSeed(static_cast<int>(options.seed & 0x7FFFFFFF));
  context->randReset(2);
  top = std::make_unique<Vpalomar_top>(context.get(), "TOP");
  find_pll();
  find_rx_probes();

  std::uniform_real_distribution<double> error(-options.ppm_limit, options.ppm_limit);
  std::uniform_real_distribution<double> unit(0.0, 1.0);

  // reference and the PLL outputs derived from it
  reference.name = "ref";
  reference.ppm = error(rng);
  reference.restart(0, 20.0 * NS * (1.0 + reference.ppm * 1e-6));
  reference.origin = static_cast<fs_t>(unit(rng) * reference.step);

  double period = reference_period();
  tx.name = "tx";
  tx.restart(static_cast<fs_t>(unit(rng) * period / 5), period / 10);
  txc.name = "txc";
  txc.restart(tx.origin + static_cast<fs_t>(period / 20), period / 10);
  core.name = "core";
  core.restart(static_cast<fs_t>(unit(rng) * period * 0.32), period * 4 / 25);

  for (int port = 0; port < PORTS; ++port) {
    rx[port].name = "rx_" + port_name(port);
    rx[port].ppm = error(rng);
    rx_gigabit[port] = true;
    rx[port].restart(static_cast<fs_t>(unit(rng) * 8 * NS), 2.0 * NS * (1.0 + rx[port].ppm * 1e-6));
    sources[port] = std::make_unique<RgmiiSource>(*this, port);
    sinks[port] = std::make_unique<RgmiiSink>(*this, port);
  }
  mdio[0] = std::make_unique<MdioPhy>(*this, 0);
  mdio[1] = std::make_unique<MdioPhy>(*this, 1);

  // pins at power-up
  top->clk_ref = 0;
  top->rst_n = 0;
  top->a_rxc = top->b_rxc = top->h_rxc = 0;
  top->a_rx_ctl = top->b_rx_ctl = top->h_rx_ctl = 0;
  top->a_rxd = top->b_rxd = top->h_rxd = 0;
  top->a_phy_int_n = top->b_phy_int_n = 7;
  top->spi_sck = 0;
  top->spi_cs_n = 1;
  top->spi_mosi = 0;
  if (pll_found) {
    *pll_tx = *pll_txc = *pll_core = 0;
    *pll_lock = 0;
  }
  top->eval();
  after_eval();

  at(1 * US, [this] { set_reset_pin(true); });
  at(lock_time, [this] { set_pll_lock(true); });
}

Sim::~Sim() {
#ifdef TB_COVERAGE
  if (!options.coverage_file.empty()) context->coveragep()->write(options.coverage_file.c_str());
#endif
  top->final();
}

// The PLL model exposes its outputs as public signals; any scope that
// holds sim_clk_tx is taken, so the harness does not depend on instance names.
void Sim::find_pll() {
  const VerilatedScopeNameMap* scopes = context->scopeNameMap();
  if (!scopes) return;
  for (const auto& entry : *scopes) {
    VerilatedVarNameMap* variables = entry.second->varsp();
    if (!variables) continue;
    auto find = [variables](const char* name) -> uint8_t* {
      auto it = variables->find(name);
      return it == variables->end() ? nullptr : static_cast<uint8_t*>(it->second.datap());
    };
    if (uint8_t* clock = find("sim_clk_tx")) {
      pll_tx = clock;
      pll_txc = find("sim_clk_txc");
      pll_core = find("sim_clk_core");
      pll_lock = find("sim_lock");
      pll_scope = entry.first;
      pll_found = pll_txc && pll_core && pll_lock;
      return;
    }
  }
}

// A probe's port follows from its scope: the lane's generate index, then
// g_port[0] or g_port[1] for A or B, or u_host_mac for the host.
void Sim::find_rx_probes() {
  const VerilatedScopeNameMap* scopes = context->scopeNameMap();
  if (!scopes) return;
  for (const auto& entry : *scopes) {
    std::string scope = entry.first;
    if (scope.size() < 11 || scope.compare(scope.size() - 11, 11, ".u_rx_probe") != 0) continue;
    VerilatedVarNameMap* variables = entry.second->varsp();
    if (!variables) continue;
    auto find = [variables](const char* name) -> uint32_t* {
      auto it = variables->find(name);
      return it == variables->end() ? nullptr : static_cast<uint32_t*>(it->second.datap());
    };
    auto index_after = [&scope](const std::string& key) -> int {
      size_t at = scope.find(key);
      if (at == std::string::npos) return -1;
      at += key.size();
      if (scope.compare(at, 1, "[") == 0) at += 1;
      else if (scope.compare(at, 7, "__BRA__") == 0) at += 7;
      else return -1;
      return at < scope.size() && std::isdigit(static_cast<unsigned char>(scope[at])) ? scope[at] - '0' : -1;
    };
    int lane = index_after("g_lane");
    int group = scope.find("u_host_mac") != std::string::npos ? GROUP_H : index_after("g_port");
    if (lane < 0 || lane >= LANES || group < 0 || group > GROUP_H) {
      error("RX probe in an unknown scope " + scope);
      continue;
    }
    RxProbe& probe = rx_probes[port_of(group, lane)];
    probe.peak_words = find("peak_words");
    probe.longest_transfer = find("longest_transfer");
    probe.longest_wait = find("longest_wait");
    probe.frames = find("frames");
  }
}

// ============================================================================
// Scheduling
// ============================================================================
void Sim::at(fs_t time, std::function<void()> action) {
  events.push(Event{time, event_order++, std::move(action)});
}

void Sim::error(const std::string& text) {
  if (errors.size() < 200) errors.push_back(format_time(now) + ": " + text);
  if (options.verbose) std::printf("error: %s: %s\n", format_time(now).c_str(), text.c_str());
}

void Sim::clock_event(Oscillator& oscillator, bool& evaluate) {
  bool level = (oscillator.index & 1) == 0;
  ++oscillator.index;
  evaluate = true;
  if (&oscillator == &reference) {
    top->clk_ref = level;
  } else if (pll_found) {
    if (&oscillator == &tx) *pll_tx = level;
    if (&oscillator == &txc) *pll_txc = level;
    if (&oscillator == &core) {
      *pll_core = level;
      if (level) ++core_cycles;
    }
  }
}

void Sim::rx_event(int port, bool& evaluate) {
  int phase = static_cast<int>(rx[port].index & 3);
  ++rx[port].index;
  if (phase == 0 || phase == 2) {
    sources[port]->quarter(phase);
  } else {
    set_rx_clock_pin(port, phase == 1);
    evaluate = true;
    if (port == loopback_port) loop_back(port, phase == 1);
  }
}

void Sim::loop_back(int port, bool rising) {
  int lane = lane_of(port);
  unsigned ctl = 0;
  unsigned data = 0;
  switch (group_of(port)) {
    case GROUP_A: ctl = top->a_rx_ctl; data = top->a_rxd; break;
    case GROUP_B: ctl = top->b_rx_ctl; data = top->b_rxd; break;
    default:      ctl = top->h_rx_ctl; data = top->h_rxd; break;
  }
  sinks[port]->edge(rising, (ctl >> lane) & 1, (data >> (4 * lane)) & 0xF);
}

void Sim::run_until(fs_t end) {
  Oscillator* clocks[4] = {&reference, &tx, &txc, &core};
  for (;;) {
    fs_t time = LLONG_MAX;
    for (Oscillator* clock : clocks)
      if (clock->running) time = std::min(time, clock->next());
    for (int port = 0; port < PORTS; ++port)
      if (rx[port].running) time = std::min(time, rx[port].next());
    if (!events.empty()) time = std::min(time, events.top().time);
    if (time > end) break;
    now = time;
    // in ps, the design's precision, so an RTL $error shows when it fired
    context->time(static_cast<uint64_t>(now / PS));

    bool evaluate = false;
    for (Oscillator* clock : clocks)
      if (clock->running && clock->next() == time) clock_event(*clock, evaluate);
    for (int port = 0; port < PORTS; ++port)
      if (rx[port].running && rx[port].next() == time) rx_event(port, evaluate);
    while (!events.empty() && events.top().time == time) {
      auto action = events.top().action;
      events.pop();
      action();
      evaluate = true;
    }
    if (evaluate) {
      top->eval();
      after_eval();
    }
  }
  now = std::max(now, end);
}

bool Sim::wait_for(const std::function<bool()>& condition, fs_t timeout, fs_t poll) {
  fs_t end = now + timeout;
  while (!condition()) {
    if (now >= end) return false;
    run_until(std::min(end, now + poll));
  }
  return true;
}

// ============================================================================
// Clocks
// ============================================================================
void Sim::set_rx_speed(int port, bool gigabit) {
  rx_gigabit[port] = gigabit;
  sources[port]->gigabit = gigabit;
  sinks[port]->gigabit = gigabit;
  double nominal = gigabit ? 2.0 * NS : 10.0 * NS;
  double step = nominal * (1.0 + rx[port].ppm * 1e-6);
  if (rx[port].running) rx[port].restart(rx[port].next(), step);
  else rx[port].step = step;
}

void Sim::stop_rx_clock(int port) {
  rx[port].running = false;
  sources[port]->abandon();
  set_rx_clock_pin(port, false);
}

void Sim::start_rx_clock(int port) {
  double step = rx[port].step;
  rx[port].restart(now + static_cast<fs_t>(step), step);
}

void Sim::set_pll_lock(bool locked) {
  if (pll_found) *pll_lock = locked;
}

// ============================================================================
// Pins
// ============================================================================
template <typename T>
static void set_bits(T& word, int shift, unsigned width, unsigned value) {
  T mask = static_cast<T>(((1u << width) - 1) << shift);
  word = static_cast<T>((word & ~mask) | ((static_cast<T>(value) << shift) & mask));
}

void Sim::set_rx_pins(int port, bool ctl, unsigned nibble) {
  int lane = lane_of(port);
  switch (group_of(port)) {
    case GROUP_A: set_bits(top->a_rx_ctl, lane, 1, ctl); set_bits(top->a_rxd, 4 * lane, 4, nibble); break;
    case GROUP_B: set_bits(top->b_rx_ctl, lane, 1, ctl); set_bits(top->b_rxd, 4 * lane, 4, nibble); break;
    default:      set_bits(top->h_rx_ctl, lane, 1, ctl); set_bits(top->h_rxd, 4 * lane, 4, nibble); break;
  }
}

void Sim::set_rx_clock_pin(int port, bool level) {
  int lane = lane_of(port);
  switch (group_of(port)) {
    case GROUP_A: set_bits(top->a_rxc, lane, 1, level); break;
    case GROUP_B: set_bits(top->b_rxc, lane, 1, level); break;
    default:      set_bits(top->h_rxc, lane, 1, level); break;
  }
}

uint32_t Sim::read_tx_clocks() const {
  return (top->a_txc & 7u) | (top->b_txc & 7u) << 3 | (top->h_txc & 7u) << 6;
}

uint32_t Sim::read_tx_ctl() const {
  return (top->a_tx_ctl & 7u) | (top->b_tx_ctl & 7u) << 3 | (top->h_tx_ctl & 7u) << 6;
}

uint64_t Sim::read_tx_data() const {
  return static_cast<uint64_t>(top->a_txd & 0xFFFu) | static_cast<uint64_t>(top->b_txd & 0xFFFu) << 12 |
         static_cast<uint64_t>(top->h_txd & 0xFFFu) << 24;
}

bool Sim::tx_clock_pin(int port) const { return (read_tx_clocks() >> port) & 1; }
bool Sim::tx_ctl_pin(int port) const { return (read_tx_ctl() >> port) & 1; }
unsigned Sim::tx_data_pin(int port) const { return (read_tx_data() >> (4 * port)) & 0xF; }

void Sim::set_reset_pin(bool level) {
  top->rst_n = level;
  if (level) reset_released = true;
}

void Sim::set_spi(bool sck, bool cs_n, bool mosi) {
  top->spi_sck = sck;
  top->spi_cs_n = cs_n;
  top->spi_mosi = mosi;
}

bool Sim::spi_miso() const { return top->spi_miso; }

bool Sim::top_pps() const { return top->pps_out & 1; }

// ============================================================================
// After every evaluation
// ============================================================================
// The receivers sample the pins as they were ahead of the edge, like a flop.
// They ignore the pins until the reset pin is first released, because the
// random initial state can drive TX_CTL for a cycle before the reset takes
// hold, at a time when a real device is still being configured.
void Sim::after_eval() {
  uint32_t clocks = read_tx_clocks();
  uint32_t changed = clocks ^ last_tx_clocks;
  if (changed && reset_released) {
    for (int port = 0; port < PORTS; ++port) {
      if (!((changed >> port) & 1) || port == loopback_port) continue;
      bool ctl = (last_tx_ctl >> port) & 1;
      unsigned nibble = (last_tx_data >> (4 * port)) & 0xF;
      sinks[port]->edge((clocks >> port) & 1, ctl, nibble);
    }
  }
  last_tx_clocks = clocks;
  last_tx_ctl = read_tx_ctl();
  last_tx_data = read_tx_data();

  uint8_t mdc = static_cast<uint8_t>((top->a_mdc & 1) | (top->b_mdc & 1) << 1);
  if (mdc != last_mdc) {
    for (int bus = 0; bus < 2; ++bus) {
      bool level = (mdc >> bus) & 1;
      if (level != ((last_mdc >> bus) & 1)) mdio[bus]->mdc_edge(level);
    }
    last_mdc = mdc;
  }
  update_mdio();

  bool pps = top->pps_out & 1;
  if (pps && !last_pps) pps_rises.push_back(now);
  last_pps = pps;
}

// Open-drain bus with a pull-up: the device and the PHY can each pull low.
void Sim::update_mdio() {
  for (int bus = 0; bus < 2; ++bus) {
    bool device = true;
    if constexpr (has_mdio_enable<Vpalomar_top>::value) {
      if (bus == 0 && top->a_mdio__en) device = top->a_mdio__out & 1;
      if (bus == 1 && top->b_mdio__en) device = top->b_mdio__out & 1;
    }
    bool level = device && mdio[bus]->drive_level();
    mdio[bus]->bus_level = level;
    if (bus == 0) top->a_mdio = level;
    else top->b_mdio = level;
  }
}
