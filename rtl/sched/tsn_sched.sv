// ----------------------------------------------------------------------------
// tsn_sched.sv  -  gate control, credit-based shapers, strict priority
// ----------------------------------------------------------------------------
module tsn_sched
  import tsn_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  input  core_time_t                    now,
  input  logic                          time_valid,
  input  logic                          time_restart,

  input  logic                          port_up,
  input  logic                          tx_up,
  input  logic                          speed_1g,

  input  logic [CLASSES-1:0]            head_valid,
  input  logic [CLASSES-1:0][LEN_W-1:0] head_wire_len,
  output logic                          deq_valid,
  output logic [2:0]                    deq_tc,
  input  logic                          deq_ready,
  output logic                          drop_valid,
  output logic [2:0]                    drop_tc,

  input  logic                          tx_done,
  input  logic                          tx_ask,
  output logic                          tx_check,
  output logic                          tx_go,
  output logic                          tx_drop,

  output logic [CLASSES-1:0]            gate_open,

  input  reg_req_t                      reg_req,
  output reg_rsp_t                      reg_rsp
);

  // ==========================================================================
  // Register offsets within the scheduler window
  // ==========================================================================
  localparam logic [8:0] R_CONTROL       = 9'h000;
  localparam logic [8:0] R_STATUS        = 9'h001;
  localparam logic [8:0] R_ADMIN_BASE_NS = 9'h002;
  localparam logic [8:0] R_ADMIN_SEC_LO  = 9'h003;
  localparam logic [8:0] R_ADMIN_SEC_HI  = 9'h004;
  localparam logic [8:0] R_ADMIN_CYCLE   = 9'h005;
  localparam logic [8:0] R_ADMIN_EXT     = 9'h006;
  localparam logic [8:0] R_ADMIN_LEN     = 9'h007;
  localparam logic [8:0] R_OPER_BASE_NS  = 9'h008;
  localparam logic [8:0] R_OPER_SEC_LO   = 9'h009;
  localparam logic [8:0] R_OPER_SEC_HI   = 9'h00A;
  localparam logic [8:0] R_OPER_CYCLE    = 9'h00B;
  localparam logic [8:0] R_OPER_EXT      = 9'h00C;
  localparam logic [8:0] R_OPER_LEN      = 9'h00D;
  localparam logic [8:0] R_CHANGE_LO     = 9'h00E;
  localparam logic [8:0] R_CHANGE_HI     = 9'h00F;
  localparam logic [8:0] R_DELAY_1G      = 9'h010;
  localparam logic [8:0] R_DELAY_100M    = 9'h011;
  localparam logic [8:0] R_GUARD_1G      = 9'h012;
  localparam logic [8:0] R_GUARD_100M    = 9'h013;
  localparam logic [8:0] R_AHEAD_1G      = 9'h014;
  localparam logic [8:0] R_AHEAD_100M    = 9'h015;
  localparam logic [8:0] R_CLASS_MODE    = 9'h016;
  localparam logic [8:0] R_IDLE_SLOPE    = 9'h020;   // 8 words
  localparam logic [8:0] R_CREDIT        = 9'h028;   // 8 words
  localparam logic [8:0] R_WINDOW        = 9'h030;   // 8 words
  localparam logic [8:0] R_COUNTERS      = 9'h040;   // 17 words

  localparam int COUNTERS   = 17;

  // ==========================================================================
  // Time
  // ==========================================================================
  // One copy per scheduler, kept apart in synthesis so that the time net
  // from the core ends at one register per lane band.
  (* unit_copy *) logic [63:0] now_ns;
  (* unit_copy *) logic        time_valid_q, time_restart_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      now_ns         <= '0;
      time_valid_q   <= 1'b0;
      time_restart_q <= 1'b0;
    end else begin
      now_ns         <= now.ns;
      time_valid_q   <= time_valid;
      time_restart_q <= time_restart;
    end
  end

  logic unused_now;
  assign unused_now = ^now.frac;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic                      gate_enable;
  logic                      config_req;
  logic [31:0]               admin_base_ns;
  logic [47:0]               admin_base_sec;
  logic [31:0]               admin_cycle, admin_ext;
  logic [8:0]                admin_len;
  logic [31:0]               lookahead;          // current speed
  logic [CLASSES-1:0]        class_cbs;

  // ==========================================================================
  // Gate control
  // ==========================================================================
  logic                          list_we, list_re, list_roper, list_rvalid;
  logic [8:0]                    list_waddr, list_raddr;
  logic [31:0]                   list_wdata, list_rdata;
  logic [CLASSES-1:0]            engine_gates;
  logic [CLASSES-1:0][31:0]      limit;
  logic                          limit_lowered;
  logic [CLASSES-1:0][31:0]      window;
  logic [CLASSES-1:0]            window_unbounded;
  logic                          window_valid;
  logic                          window_we, window_hold;
  logic [2:0]                    window_class;
  logic [31:0]                   window_word;
  logic                          oper_valid, oper_bank, pending, restarting, config_error;
  logic [47:0]                   oper_base_sec;
  logic [31:0]                   oper_base_ns, oper_cycle, oper_ext;
  logic [8:0]                    oper_len;
  logic [63:0]                   change_time;
  logic                          restart_pulse;

  tsn_sched_gcl u_gcl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .now_ns           (now_ns),
    .time_valid       (time_valid_q),
    .time_restart     (time_restart_q),
    .admin_base_sec   (admin_base_sec),
    .admin_base_ns    (admin_base_ns),
    .admin_cycle      (admin_cycle),
    .admin_ext        (admin_ext),
    .admin_len        (admin_len),
    .config_req       (config_req),
    .lookahead        (lookahead),
    .list_we          (list_we),
    .list_waddr       (list_waddr),
    .list_wdata       (list_wdata),
    .list_re          (list_re),
    .list_roper       (list_roper),
    .list_raddr       (list_raddr),
    .list_rvalid      (list_rvalid),
    .list_rdata       (list_rdata),
    .gates            (engine_gates),
    .limit            (limit),
    .limit_lowered    (limit_lowered),
    .window           (window),
    .window_unbounded (window_unbounded),
    .window_valid     (window_valid),
    .window_we        (window_we),
    .window_class     (window_class),
    .window_word      (window_word),
    .window_hold      (window_hold),
    .oper_valid       (oper_valid),
    .oper_bank        (oper_bank),
    .pending          (pending),
    .restarting       (restarting),
    .config_error     (config_error),
    .oper_base_sec    (oper_base_sec),
    .oper_base_ns     (oper_base_ns),
    .oper_cycle       (oper_cycle),
    .oper_ext         (oper_ext),
    .oper_len         (oper_len),
    .change_time      (change_time),
    .restart_pulse    (restart_pulse)
  );

  assign gate_open = gate_enable ? engine_gates : '1;

  // ==========================================================================
  // Shapers and selection
  // ==========================================================================
  logic        slope_we;
  logic [3:0]  slope_class;
  logic [31:0] slope_word;
  logic        delay_load, guard_load;
  logic [31:0] shadow_data;
  logic [2:0]  window_read_class;
  logic        window_ready;
  logic        window_store, window_valid_q;
  logic [2:0]  window_store_class;
  logic [31:0] window_store_word;
  logic [2:0]  credit_class;
  logic [31:0] credit_word;
  logic        deq_event;
  logic [2:0]  deq_event_tc;
  logic        held_drop_valid;
  logic [2:0]  held_drop_tc;
  logic        unused_window;

  // The selection reads the windows from the read-back copy below.
  assign unused_window = ^{window, window_unbounded};

  tsn_sched_select u_select (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .now_ns         (now_ns[31:0]),
    .time_restart   (time_restart_q),
    .port_up        (port_up),
    .tx_up          (tx_up),
    .speed_1g       (speed_1g),
    .head_valid     (head_valid),
    .head_wire_len  (head_wire_len),
    .deq_valid      (deq_valid),
    .deq_tc         (deq_tc),
    .deq_ready      (deq_ready),
    .drop_valid     (drop_valid),
    .drop_tc        (drop_tc),
    .tx_done        (tx_done),
    .tx_ask         (tx_ask),
    .tx_check       (tx_check),
    .tx_go          (tx_go),
    .tx_drop        (tx_drop),
    .held_drop_valid (held_drop_valid),
    .held_drop_tc   (held_drop_tc),
    .gates          (gate_open),
    .limit          (limit),
    .unlimited      (~gate_enable),
    .limit_lowered  (limit_lowered),
    .engine_restart (restarting),
    .window_valid   (window_valid & window_valid_q),
    .window_class   (window_read_class),
    .window_word    (shadow_data),
    .window_ready   (window_ready),
    .class_cbs      (class_cbs),
    .slope_we       (slope_we),
    .slope_class    (slope_class),
    .slope_word     (slope_word),
    .delay_load     (delay_load),
    .guard_load     (guard_load),
    .setting_word   (shadow_data),
    .credit_class   (credit_class),
    .credit_word    (credit_word),
    .deq_event      (deq_event),
    .deq_event_tc   (deq_event_tc)
  );

  // ==========================================================================
  // Counters in distributed RAM, one increment per cycle
  // ==========================================================================
  // Drops come at least 8 cycles apart and dequeues at least 7, so one
  // pending event per source is enough when drops go first, and a dequeue
  // waits at most one cycle. A held frame is dropped only while nothing is
  // dequeued, one per question of the MAC. The bus shares the read port and
  // waits for a cycle without an increment.
  logic [31:0] count_mem [0:31];
  logic        drop_pend, held_pend, deq_pend, restart_pend;
  logic [2:0]  drop_pend_tc, held_pend_tc, deq_pend_tc;
  logic        count_step;
  logic [4:0]  count_addr;
  logic [4:0]  count_raddr;
  logic [31:0] count_rdata;
  logic        clearing;
  logic [4:0]  clear_addr;
  logic [4:0]  bus_count_addr;

  // The clear writes the incremented all-ones word, so the increment needs
  // no gate on its result.
  assign count_raddr = count_step ? count_addr : bus_count_addr;
  assign count_rdata = clearing ? '1 : count_mem[count_raddr];

  always_ff @(posedge clk_core) begin
    if (clearing || count_step)
      count_mem[clearing ? clear_addr : count_addr] <= count_rdata + 32'd1;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      clearing     <= 1'b1;
      clear_addr   <= '0;
      count_step   <= 1'b0;
      count_addr   <= '0;
      drop_pend    <= 1'b0;
      drop_pend_tc <= '0;
      held_pend    <= 1'b0;
      held_pend_tc <= '0;
      deq_pend     <= 1'b0;
      deq_pend_tc  <= '0;
      restart_pend <= 1'b0;
    end else begin
      if (clearing) begin
        clear_addr <= clear_addr + 5'd1;
        if (clear_addr == 5'd31) clearing <= 1'b0;
      end

      count_step <= 1'b0;
      if (!clearing) begin
        if (drop_pend) begin
          count_step <= 1'b1;
          count_addr <= {2'b01, drop_pend_tc};
          drop_pend  <= 1'b0;
        end else if (held_pend) begin
          count_step <= 1'b1;
          count_addr <= {2'b01, held_pend_tc};
          held_pend  <= 1'b0;
        end else if (deq_pend) begin
          count_step <= 1'b1;
          count_addr <= {2'b00, deq_pend_tc};
          deq_pend   <= 1'b0;
        end else if (restart_pend) begin
          count_step   <= 1'b1;
          count_addr   <= 5'd16;
          restart_pend <= 1'b0;
        end
      end

      if (drop_valid) begin
        drop_pend    <= 1'b1;
        drop_pend_tc <= drop_tc;
      end
      if (held_drop_valid) begin
        held_pend    <= 1'b1;
        held_pend_tc <= held_drop_tc;
      end
      if (deq_event) begin
        deq_pend    <= 1'b1;
        deq_pend_tc <= deq_event_tc;
      end
      if (restart_pulse) restart_pend <= 1'b1;
    end
  end

  // ==========================================================================
  // Register bus
  // ==========================================================================
  typedef enum logic [1:0] {B_IDLE, B_READ, B_LIST} bus_state_e;

  bus_state_e  bus_state;
  logic [1:0]  window_sel;
  logic [8:0]  offset;
  logic [31:0] read_data;
  logic        count_hit, credit_hit, read_wait;
  logic        unused_addr;

  assign window_sel  = reg_req.addr[10:9];
  assign offset      = reg_req.addr[8:0];
  assign unused_addr = ^{reg_req.addr[15:11]};

  assign list_waddr = offset;
  assign list_wdata = reg_req.wdata;
  assign list_raddr = offset;
  assign list_roper = window_sel[0];

  // counter words 0x40 to 0x50 map to count slots 0 to 16
  assign bus_count_addr = offset[4:0];
  assign count_hit      = offset[8:4] == R_COUNTERS[8:4] || offset == R_COUNTERS + 9'(COUNTERS - 1);
  assign credit_hit     = offset[8:3] == R_CREDIT[8:3];

  // Read sources, one-hot and registered a cycle ahead of the answer
  typedef enum int {
    S_STATUS, S_BASE_NS, S_SEC_LO, S_SEC_HI, S_CYCLE, S_EXT, S_LEN, S_CHANGE_LO, S_CHANGE_HI,
    S_CREDIT, S_COUNT, S_SHADOW, S_LIST, SOURCES
  } source_e;

  logic [SOURCES-1:0] source, source_q;
  logic [31:0]        shadow_mask;

  // ==========================================================================
  // Read-back copy of the settings in distributed RAM
  // ==========================================================================
  // Settings are read back from this copy, so the bus read mux carries only
  // the status, oper, credit, window and counter words. The copy takes the
  // reset values while the counters clear. It stores every bit written, and
  // a read masks the bits that the register does not implement.
  logic [31:0] shadow_mem [0:31];
  logic        shadow_hit;
  logic        setting_hit;
  logic        setting_write;
  logic        shadow_we;
  logic [4:0]  shadow_addr;
  logic [31:0] shadow_wdata;

  // settings at their offset, idle slopes at 24 and windows at 8
  function automatic logic [4:0] shadow_slot(input logic [5:0] word);
    return word[5] ? {~word[4], 1'b1, word[2:0]} : word[4:0];
  endfunction

  function automatic logic [31:0] setting_mask(input logic [8:0] word);
    case (word)
      R_CONTROL:      return 32'h0000_0001;
      R_ADMIN_SEC_HI: return 32'h0000_FFFF;
      R_ADMIN_LEN:    return 32'h0000_01FF;
      R_CLASS_MODE:   return 32'h0000_00FF;
      default:        return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] setting_reset(input logic [4:0] slot);
    case (slot)
      5'(R_ADMIN_CYCLE): return 32'd1_000_000;
      5'(R_ADMIN_LEN):   return 32'd1;
      5'(R_DELAY_1G):    return 32'd512;
      5'(R_DELAY_100M):  return 32'd1600;
      5'(R_GUARD_1G):    return 32'd64;
      5'(R_GUARD_100M):  return 32'd160;
      5'(R_AHEAD_1G):    return 32'd32_768;
      5'(R_AHEAD_100M):  return 32'd262_144;
      default:           return 32'd0;
    endcase
  endfunction

  // Only the current speed's start delay, guard band and lookahead are held
  // in registers. They are loaded from the copy after the clear, after a
  // write to any of them and after a speed change, three cycles during which
  // the bus waits.
  logic       speed_q;
  logic       reload;
  logic       loading;
  logic [1:0] load_step;
  logic [4:0] load_slot;

  assign load_slot       = 5'(R_DELAY_1G) + {2'b0, load_step, 1'b0} + {4'b0, ~speed_q};

  assign setting_hit = (offset[8:3] == 6'h00 && offset[2:0] != 3'd1) ||
                       (offset[8:3] == 6'h02 && offset[2:0] != 3'd7) ||
                       (offset[8:3] == R_IDLE_SLOPE[8:3]);
  assign shadow_hit  = setting_hit || (offset[8:3] == R_WINDOW[8:3]);

  // The window pass waits for a bus write, which has no other cycle to go.
  // Its words are stored a cycle later from a register, to keep the pass's
  // own arithmetic off the RAM's write path, and a bus write waits for that
  // cycle.
  assign setting_write = bus_state == B_IDLE && reg_req.req && !reg_rsp.ack && !loading &&
                         !window_store && window_sel == 2'b01 && reg_req.we && setting_hit;
  assign window_hold   = clearing | setting_write;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      window_store       <= 1'b0;
      window_store_class <= '0;
      window_store_word  <= '0;
      window_valid_q     <= 1'b0;
    end else begin
      window_store       <= window_we;
      window_store_class <= window_class;
      window_store_word  <= window_word;
      window_valid_q     <= window_valid;
    end
  end

  assign shadow_we    = clearing | setting_write | window_store;
  always_comb begin
    shadow_addr  = {2'b01, window_store_class};
    shadow_wdata = window_store_word;
    if (clearing) begin
      shadow_addr  = clear_addr;
      shadow_wdata = setting_reset(clear_addr);
    end else if (setting_write) begin
      shadow_addr  = shadow_slot(offset[5:0]);
      shadow_wdata = reg_req.wdata;
    end
  end
  // The read port serves the setting loads, then the bus, and otherwise
  // the window check of the selection.
  assign window_ready = !loading && !reg_req.req;
  assign shadow_data  = shadow_mem[loading     ? load_slot :
                                   reg_req.req ? shadow_slot(offset[5:0]) :
                                                 {2'b01, window_read_class}];

  assign delay_load  = loading && load_step == 2'd0;
  assign guard_load  = loading && load_step == 2'd1;

  // The selection's own slope copy takes every write of the slope words.
  // Its upper half must read as zero and is cleared with the window words.
  assign slope_we    = shadow_we && (shadow_addr[4:3] == 2'b11 || (clearing && shadow_addr[4:3] == 2'b01));
  assign slope_class = {~shadow_addr[4], shadow_addr[2:0]};
  assign slope_word  = shadow_wdata;

  always_ff @(posedge clk_core) begin
    if (shadow_we) shadow_mem[shadow_addr] <= shadow_wdata;
  end

  always_comb begin
    source              = '0;
    source[S_STATUS]    = offset == R_STATUS;
    source[S_BASE_NS]   = offset == R_OPER_BASE_NS;
    source[S_SEC_LO]    = offset == R_OPER_SEC_LO;
    source[S_SEC_HI]    = offset == R_OPER_SEC_HI;
    source[S_CYCLE]     = offset == R_OPER_CYCLE;
    source[S_EXT]       = offset == R_OPER_EXT;
    source[S_LEN]       = offset == R_OPER_LEN;
    source[S_CHANGE_LO] = offset == R_CHANGE_LO;
    source[S_CHANGE_HI] = offset == R_CHANGE_HI;
    source[S_CREDIT]    = credit_hit;
    source[S_COUNT]     = count_hit;
    source[S_SHADOW]    = shadow_hit;
    if (window_sel[1]) begin
      source         = '0;
      source[S_LIST] = 1'b1;
    end
  end

  // A credit is read as its class passes the update, a counter in a cycle
  // without an increment, a setting while no load runs.
  assign read_wait = (source_q[S_CREDIT] && credit_class != offset[2:0]) ||
                     (source_q[S_COUNT] && count_step) || (source_q[S_SHADOW] && loading);

  always_comb begin
    read_data = ({32{source_q[S_STATUS]}}    & {16'h0, gate_open, 2'b0, oper_bank, config_error,
                                                window_valid, restarting, pending, oper_valid}) |
                ({32{source_q[S_BASE_NS]}}   & oper_base_ns) |
                ({32{source_q[S_SEC_LO]}}    & oper_base_sec[31:0]) |
                ({32{source_q[S_SEC_HI]}}    & {16'h0, oper_base_sec[47:32]}) |
                ({32{source_q[S_CYCLE]}}     & oper_cycle) |
                ({32{source_q[S_EXT]}}       & oper_ext) |
                ({32{source_q[S_LEN]}}       & {23'h0, oper_len}) |
                ({32{source_q[S_CHANGE_LO]}} & change_time[31:0]) |
                ({32{source_q[S_CHANGE_HI]}} & change_time[63:32]) |
                ({32{source_q[S_CREDIT]}}    & credit_word) |
                ({32{source_q[S_COUNT]}}     & count_rdata) |
                (shadow_mask                 & shadow_data) |
                ({32{source_q[S_LIST]}}      & list_rdata);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      bus_state      <= B_IDLE;
      reg_rsp        <= '0;
      source_q       <= '0;
      shadow_mask    <= '0;
      list_we        <= 1'b0;
      list_re        <= 1'b0;
      config_req     <= 1'b0;
      gate_enable    <= 1'b0;
      admin_base_ns  <= '0;
      admin_base_sec <= '0;
      admin_cycle    <= 32'd1_000_000;
      admin_ext      <= '0;
      admin_len      <= 9'd1;
      lookahead      <= 32'd32_768;
      speed_q        <= 1'b1;
      reload         <= 1'b1;
      loading        <= 1'b0;
      load_step      <= '0;
      class_cbs      <= '0;
    end else begin
      reg_rsp.ack <= 1'b0;
      list_we     <= 1'b0;
      list_re     <= 1'b0;
      config_req  <= 1'b0;

      case (bus_state)
        B_IDLE: begin
          if (reg_req.req && !reg_rsp.ack && !clearing && !loading &&
              !(window_store && reg_req.we)) begin
            if (window_sel[1]) begin
              if (reg_req.we) begin
                list_we     <= ~window_sel[0];
                reg_rsp.ack <= 1'b1;
              end else begin
                list_re     <= 1'b1;
                source_q    <= source;
                shadow_mask <= '0;
                bus_state   <= B_LIST;
              end
            end else if (!reg_req.we) begin
              source_q    <= source;
              shadow_mask <= {32{source[S_SHADOW]}} & setting_mask(offset);
              bus_state   <= B_READ;
            end else begin
              reg_rsp.ack <= 1'b1;
              if (window_sel == 2'b01) begin
                case (offset)
                  R_CONTROL: begin
                    gate_enable <= reg_req.wdata[0];
                    config_req  <= reg_req.wdata[1];
                  end
                  R_ADMIN_BASE_NS: admin_base_ns          <= reg_req.wdata;
                  R_ADMIN_SEC_LO:  admin_base_sec[31:0]   <= reg_req.wdata;
                  R_ADMIN_SEC_HI:  admin_base_sec[47:32]  <= reg_req.wdata[15:0];
                  R_ADMIN_CYCLE:   admin_cycle            <= reg_req.wdata;
                  R_ADMIN_EXT:     admin_ext              <= reg_req.wdata;
                  R_ADMIN_LEN:     admin_len              <= reg_req.wdata[8:0];
                  R_DELAY_1G, R_DELAY_100M, R_GUARD_1G, R_GUARD_100M, R_AHEAD_1G, R_AHEAD_100M:
                    reload <= 1'b1;
                  R_CLASS_MODE:    class_cbs              <= reg_req.wdata[CLASSES-1:0];
                  default: ;
                endcase
              end
            end
          end
        end

        B_READ: begin
          if (!read_wait) begin
            reg_rsp.ack   <= 1'b1;
            reg_rsp.rdata <= read_data;
            bus_state     <= B_IDLE;
          end
        end

        B_LIST: begin
          if (list_rvalid) begin
            reg_rsp.ack   <= 1'b1;
            reg_rsp.rdata <= read_data;
            bus_state     <= B_IDLE;
          end
        end

        default: bus_state <= B_IDLE;
      endcase

      // load the current speed's settings
      if (loading) begin
        case (load_step)
          2'd0, 2'd1: ;
          default: lookahead <= shadow_data;
        endcase
        load_step <= load_step + 2'd1;
        if (load_step == 2'd2) loading <= 1'b0;
      end else if (!clearing && (reload || speed_1g != speed_q)) begin
        loading   <= 1'b1;
        load_step <= '0;
        speed_q   <= speed_1g;
        reload    <= 1'b0;
      end
    end
  end

endmodule
