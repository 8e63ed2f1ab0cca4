// ----------------------------------------------------------------------------
// sim.hpp  -  clocks, scheduler and pins of palomar_top
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

class Vpalomar_top;
class VerilatedContext;
class RgmiiSource;
class RgmiiSink;
class MdioPhy;

// ============================================================================
// Time
// ============================================================================
using fs_t = int64_t;
constexpr fs_t PS = 1000;
constexpr fs_t NS = 1000 * PS;
constexpr fs_t US = 1000 * NS;
constexpr fs_t MS = 1000 * US;

std::string format_time(fs_t t);

// ============================================================================
// Ports
// ============================================================================
// Port p is group * 3 + lane, groups A (left), B (right) and host (top)
constexpr int LANES = 3;
constexpr int PORTS = 9;
constexpr int GROUP_A = 0;
constexpr int GROUP_B = 1;
constexpr int GROUP_H = 2;

inline int port_of(int group, int lane) { return group * 3 + lane; }
inline int group_of(int port) { return port / 3; }
inline int lane_of(int port) { return port % 3; }
std::string port_name(int port);

// ============================================================================
// Oscillator
// ============================================================================
// Events fall at origin + index * step. Clocks toggle once per event; the
// RGMII receive clocks run at four events per period so that the data
// changes a quarter period ahead of each edge.
struct Oscillator {
  std::string name;
  double      step     = 0.0;
  fs_t        origin   = 0;
  int64_t     index    = 0;
  bool        running  = false;
  double      ppm      = 0.0;

  fs_t next() const { return origin + static_cast<fs_t>(std::llround(index * step)); }
  void restart(fs_t at, double new_step) { origin = at; index = 0; step = new_step; running = true; }
};

// ============================================================================
// RX probe
// ============================================================================
// Counters of the probe that the testbench binds into every MAC
// (rx_probe.sv): peak RX FIFO occupancy in words, and in core cycles the
// longest transfer of one frame into the core and the longest wait of a
// complete frame for the merge.
struct RxProbe {
  uint32_t* peak_words       = nullptr;
  uint32_t* longest_transfer = nullptr;
  uint32_t* longest_wait     = nullptr;
  uint32_t* frames           = nullptr;

  bool found() const { return peak_words && longest_transfer && longest_wait && frames; }
  void clear() const {
    if (!found()) return;
    *peak_words = *longest_transfer = *longest_wait = *frames = 0;
  }
};

// ============================================================================
// Options
// ============================================================================
struct Options {
  std::string test;
  uint64_t    seed        = 1;
  double      ppm_limit   = 100.0;
  bool        full_length = false;
  bool        corrupt     = false;     // corrupt one expected byte, the run must fail
  bool        verbose     = false;
  std::string coverage_file;
};

// ============================================================================
// Simulation
// ============================================================================
class Sim {
 public:
  explicit Sim(const Options& options);
  ~Sim();

  const Options& options;
  std::mt19937_64 rng;
  fs_t now = 0;

  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vpalomar_top>     top;

  // PLL outputs, found by name in the design's public signals
  bool     pll_found = false;
  uint8_t* pll_tx    = nullptr;
  uint8_t* pll_txc   = nullptr;
  uint8_t* pll_core  = nullptr;
  uint8_t* pll_lock  = nullptr;
  std::string pll_scope;

  RxProbe rx_probes[PORTS];

  Oscillator reference;
  Oscillator tx;
  Oscillator txc;
  Oscillator core;
  Oscillator rx[PORTS];
  bool       rx_gigabit[PORTS];
  int64_t    core_cycles = 0;
  fs_t       lock_time   = 5 * US;
  int        loopback_port = -1;      // harness self-test: RX pins into the same port's receiver

  std::unique_ptr<RgmiiSource> sources[PORTS];
  std::unique_ptr<RgmiiSink>   sinks[PORTS];
  std::unique_ptr<MdioPhy>     mdio[2];

  // scheduling
  void at(fs_t time, std::function<void()> action);
  void run_until(fs_t time);
  void run_for(fs_t duration) { run_until(now + duration); }
  bool wait_for(const std::function<bool()>& condition, fs_t timeout, fs_t poll = 100 * NS);

  // clocks
  double reference_period() const { return reference.step * 2.0; }
  double tx_period() const { return tx.step * 2.0; }
  double core_period() const { return core.step * 2.0; }
  void   set_rx_speed(int port, bool gigabit);
  void   stop_rx_clock(int port);
  void   start_rx_clock(int port);
  void   set_pll_lock(bool locked);

  // pins
  void set_rx_pins(int port, bool ctl, unsigned nibble);
  void set_rx_clock_pin(int port, bool level);
  bool tx_clock_pin(int port) const;
  bool tx_ctl_pin(int port) const;
  unsigned tx_data_pin(int port) const;
  void set_reset_pin(bool level);
  bool reset_released = false;
  void set_spi(bool sck, bool cs_n, bool mosi);
  bool spi_miso() const;
  bool top_pps() const;

  // rising edges of the PPS pin, used to map simulation time to PTP time
  std::vector<fs_t> pps_rises;

  // errors seen by any model, reported at the end of the test
  std::vector<std::string> errors;
  void error(const std::string& text);

 private:
  struct Event {
    fs_t time;
    uint64_t order;
    std::function<void()> action;
    bool operator>(const Event& other) const {
      return time != other.time ? time > other.time : order > other.order;
    }
  };
  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
  uint64_t event_order = 0;

  uint32_t last_tx_clocks = 0;
  uint32_t last_tx_ctl    = 0;
  uint64_t last_tx_data   = 0;
  uint8_t  last_mdc       = 0;
  bool     last_pps       = false;

  void find_pll();
  void find_rx_probes();
  void clock_event(Oscillator& oscillator, bool& evaluate);
  void rx_event(int port, bool& evaluate);
  void loop_back(int port, bool rising);
  void after_eval();
  uint32_t read_tx_clocks() const;
  uint32_t read_tx_ctl() const;
  uint64_t read_tx_data() const;
  void update_mdio();
};
