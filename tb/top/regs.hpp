// ----------------------------------------------------------------------------
// regs.hpp  -  register addresses used by the top-level tests
// ----------------------------------------------------------------------------
#pragma once

#include <cstdint>

// ============================================================================
// Windows (word addresses, as in the package address map)
// ============================================================================
enum class Block {
  sys, time, mdio,
  host_mac, tagger, recovery, host_queue, tx_table, rx_table, rx_state,
  mac, queue, sched, gcl_admin, gcl_oper
};

constexpr uint16_t A_SYS        = 0x0000;
constexpr uint16_t A_TIME       = 0x0100;
constexpr uint16_t A_MDIO       = 0x0200;
constexpr uint16_t A_LANE_SPAN  = 0x4000;
constexpr uint16_t L_HOST_MAC   = 0x0000;
constexpr uint16_t L_TAGGER     = 0x0100;
constexpr uint16_t L_RECOVERY   = 0x0200;
constexpr uint16_t L_HOST_QUEUE = 0x0300;
constexpr uint16_t L_TX_TABLE   = 0x0800;
constexpr uint16_t L_RX_TABLE   = 0x1000;
constexpr uint16_t L_RX_STATE   = 0x1800;
constexpr uint16_t L_PORT_A     = 0x2000;
constexpr uint16_t L_PORT_B     = 0x3000;
constexpr uint16_t P_MAC        = 0x000;
constexpr uint16_t P_QUEUE      = 0x100;
constexpr uint16_t P_SCHED      = 0x200;
constexpr uint16_t P_GCL_ADMIN  = 0x400;
constexpr uint16_t P_GCL_OPER   = 0x600;

// lane counts from 0, group is 0 for port A and 1 for port B
inline uint16_t block_base(Block block, int lane, int group) {
  uint16_t lane_base = static_cast<uint16_t>((lane + 1) * A_LANE_SPAN);
  uint16_t port_base = static_cast<uint16_t>(lane_base + (group == 0 ? L_PORT_A : L_PORT_B));
  switch (block) {
    case Block::sys:        return A_SYS;
    case Block::time:       return A_TIME;
    case Block::mdio:       return A_MDIO;
    case Block::host_mac:   return static_cast<uint16_t>(lane_base + L_HOST_MAC);
    case Block::tagger:     return static_cast<uint16_t>(lane_base + L_TAGGER);
    case Block::recovery:   return static_cast<uint16_t>(lane_base + L_RECOVERY);
    case Block::host_queue: return static_cast<uint16_t>(lane_base + L_HOST_QUEUE);
    case Block::tx_table:   return static_cast<uint16_t>(lane_base + L_TX_TABLE);
    case Block::rx_table:   return static_cast<uint16_t>(lane_base + L_RX_TABLE);
    case Block::rx_state:   return static_cast<uint16_t>(lane_base + L_RX_STATE);
    case Block::mac:        return static_cast<uint16_t>(port_base + P_MAC);
    case Block::queue:      return static_cast<uint16_t>(port_base + P_QUEUE);
    case Block::sched:      return static_cast<uint16_t>(port_base + P_SCHED);
    case Block::gcl_admin:  return static_cast<uint16_t>(port_base + P_GCL_ADMIN);
    case Block::gcl_oper:   return static_cast<uint16_t>(port_base + P_GCL_OPER);
  }
  return 0;
}

// ============================================================================
// Registers
// ============================================================================
// An offset of -1 marks a register that no register table documents yet;
// a test that needs it fails and names it.
struct Reg {
  Block       block;
  int         offset;
  const char* name;
};

namespace reg {

// system
constexpr Reg sys_id          {Block::sys, 0x000, "sys ID"};
constexpr Reg sys_version     {Block::sys, 0x001, "sys VERSION"};
constexpr Reg sys_scratch     {Block::sys, 0x002, "sys SCRATCH"};
constexpr Reg sys_mgmt_type   {Block::sys, 0x003, "sys MGMT_ETHERTYPE"};
constexpr Reg sys_soft_reset  {Block::sys, 0x004, "sys SOFT_RESET"};
constexpr Reg sys_status      {Block::sys, 0x005, "sys STATUS"};
constexpr Reg sys_irq_status  {Block::sys, 0x006, "sys IRQ_STATUS"};
constexpr Reg sys_irq_enable  {Block::sys, 0x007, "sys IRQ_ENABLE"};
constexpr Reg sys_phy_reset   {Block::sys, 0x008, "sys PHY_RESET"};
constexpr Reg sys_timeouts    {Block::sys, 0x00A, "sys BUS_TIMEOUTS"};

// time base
constexpr Reg time_command    {Block::time, 0x00, "time CTRL"};
constexpr Reg time_status     {Block::time, 0x01, "time STATUS"};
constexpr Reg time_set_sec_hi {Block::time, 0x02, "time SET_SEC_HI"};
constexpr Reg time_set_sec_lo {Block::time, 0x03, "time SET_SEC_LO"};
constexpr Reg time_set_ns     {Block::time, 0x04, "time SET_NS"};
constexpr Reg time_step       {Block::time, 0x05, "time STEP_NS"};
constexpr Reg time_rate       {Block::time, 0x06, "time RATE_ADJ"};
constexpr Reg time_pps_width  {Block::time, 0x07, "time PPS_WIDTH"};

// MDIO
constexpr Reg mdio_command    {Block::mdio, 0x00, "MDIO CMD"};
constexpr Reg mdio_status     {Block::mdio, 0x01, "MDIO STATUS"};
constexpr Reg mdio_data       {Block::mdio, 0x02, "MDIO DATA"};

// network and host MAC, one layout for both. The offsets follow the MAC's
// register file (rtl/mac/tsn_mac_regs.sv) while its table is unwritten.
constexpr Reg mac_control     {Block::mac, 0x00, "MAC CONTROL"};
constexpr Reg mac_max_length  {Block::mac, 0x01, "MAC MAX_LENGTH"};
constexpr Reg mac_monitor     {Block::mac, 0x02, "MAC STABLE_TIME"};
constexpr Reg mac_status      {Block::mac, 0x03, "MAC STATUS"};
constexpr Reg mac_rx_good     {Block::mac, 0x10, "MAC RX frames"};
constexpr Reg mac_rx_fcs      {Block::mac, 0x12, "MAC FCS errors"};
constexpr Reg mac_rx_runt     {Block::mac, 0x13, "MAC runts"};
constexpr Reg mac_rx_oversize {Block::mac, 0x14, "MAC oversize"};
constexpr Reg mac_rx_overflow {Block::mac, 0x15, "MAC RX FIFO overflows"};
constexpr Reg mac_rx_truncated {Block::mac, 0x16, "MAC truncated"};
constexpr Reg mac_tx_frames   {Block::mac, 0x17, "MAC TX frames"};
constexpr Reg mac_tx_underruns {Block::mac, 0x19, "MAC TX underruns"};
constexpr Reg host_control    {Block::host_mac, 0x00, "host MAC CONTROL"};
constexpr Reg host_monitor    {Block::host_mac, 0x02, "host MAC STABLE_TIME"};
constexpr Reg host_rx_fcs     {Block::host_mac, 0x12, "host MAC FCS errors"};
constexpr Reg host_rx_overflow {Block::host_mac, 0x15, "host MAC RX FIFO overflows"};

// tagger and transmit table
constexpr Reg tag_count       {Block::tagger, 0x02, "tagger COUNT"};
constexpr Reg tag_swap        {Block::tagger, 0x00, "tagger CONTROL"};
constexpr Reg tag_status      {Block::tagger, 0x01, "tagger STATUS"};
constexpr Reg tag_default     {Block::tagger, 0x04, "tagger DEFAULT_PORT"};
constexpr Reg tag_tagged      {Block::tagger, 0x08, "tagger TAGGED"};
constexpr Reg tag_aborted     {Block::tagger, 0x0B, "tagger ABORTED"};
constexpr Reg tag_refused     {Block::tagger, 0x0C, "tagger REFUSED"};
constexpr Reg tag_reports     {Block::tagger, 0x84, "tagger REPORTS"};

// recovery and receive table; a handle is reset by writing bit 31 of word 0
// of its state entry, and words 1 to 3 hold its counters
constexpr Reg rec_control     {Block::recovery, 0x00, "recovery CONTROL"};
constexpr Reg rec_timeout     {Block::recovery, 0x01, "recovery RESET_TIMEOUT"};
constexpr Reg rec_count       {Block::recovery, 0x02, "recovery TABLE_COUNT"};
constexpr Reg rec_swap        {Block::recovery, 0x03, "recovery TABLE_SWAP"};
constexpr Reg rec_page        {Block::recovery, 0x04, "recovery COUNTER_PAGE"};
constexpr Reg rec_discarded   {Block::recovery, 0x0B, "recovery DISCARDS"};
constexpr Reg rec_reset       {Block::rx_state, 0x00, "recovery state word 0"};
constexpr Reg rec_state       {Block::rx_state, 0x00, "recovery state and counters"};

// egress queue and scheduler
constexpr Reg queue_admitted  {Block::queue, 0x10, "queue ADMITTED[c]"};
constexpr Reg queue_dropped   {Block::queue, 0x18, "queue DROPPED[c]"};
constexpr Reg queue_discarded {Block::queue, 0x30, "queue DISCARDED[c]"};
constexpr Reg queue_free      {Block::queue, 0x28, "queue FREE"};
constexpr Reg host_dropped    {Block::host_queue, 0x18, "host queue DROPPED[c]"};
constexpr Reg host_admitted   {Block::host_queue, 0x10, "host queue ADMITTED[c]"};
constexpr Reg host_discarded  {Block::host_queue, 0x30, "host queue DISCARDED[c]"};
constexpr Reg sched_control   {Block::sched, 0x000, "sched CONTROL"};
constexpr Reg sched_status    {Block::sched, 0x001, "sched STATUS"};
constexpr Reg sched_base_ns   {Block::sched, 0x002, "sched ADMIN_BASE_NS"};
constexpr Reg sched_base_sec  {Block::sched, 0x003, "sched ADMIN_BASE_SEC_LO"};
constexpr Reg sched_base_hi   {Block::sched, 0x004, "sched ADMIN_BASE_SEC_HI"};
constexpr Reg sched_cycle     {Block::sched, 0x005, "sched ADMIN_CYCLE_TIME"};
constexpr Reg sched_extension {Block::sched, 0x006, "sched ADMIN_CYCLE_EXT"};
constexpr Reg sched_length    {Block::sched, 0x007, "sched ADMIN_LIST_LEN"};
constexpr Reg sched_delay_1g  {Block::sched, 0x010, "sched START_DELAY_1G"};
constexpr Reg sched_delay_100m {Block::sched, 0x011, "sched START_DELAY_100M"};
constexpr Reg sched_guard_1g  {Block::sched, 0x012, "sched GUARD_BAND_1G"};
constexpr Reg sched_guard_100m {Block::sched, 0x013, "sched GUARD_BAND_100M"};
constexpr Reg sched_cbs_mode  {Block::sched, 0x016, "sched CLASS_MODE"};
constexpr Reg sched_slope     {Block::sched, 0x020, "sched IDLE_SLOPE[c]"};
constexpr Reg sched_window    {Block::sched, 0x030, "sched WINDOW[c]"};
constexpr Reg sched_dequeued  {Block::sched, 0x040, "sched DEQUEUED[c]"};
constexpr Reg sched_window_drops {Block::sched, 0x048, "sched WINDOW_DROPS[c]"};
constexpr Reg sched_restarts  {Block::sched, 0x050, "sched RESTARTS"};

}  // namespace reg
