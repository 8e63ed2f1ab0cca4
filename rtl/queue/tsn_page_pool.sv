// ----------------------------------------------------------------------------
// tsn_page_pool.sv  -  shared page pool with per-class frame lists
// ----------------------------------------------------------------------------
module tsn_page_pool
  import tsn_pkg::*;
#(
  parameter int PAGES   = 640,
  parameter bit TX_META = 1'b1     // frames carry ts_req and cookie
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          ready,

  // frame writer
  input  logic                          wr_meta,
  input  logic                          wr_start,
  input  logic [2:0]                    wr_tc,
  input  logic                          wr_ts_req,
  input  logic [7:0]                    wr_cookie,
  input  logic                          wr_data_valid,
  input  logic [31:0]                   wr_data,
  input  logic                          wr_eof,
  input  logic [1:0]                    wr_cnt,
  input  logic                          wr_abort,
  output logic                          wr_done,
  output logic                          wr_admitted,

  // class heads
  output logic [CLASSES-1:0]            head_valid,
  output logic [CLASSES-1:0][LEN_W-1:0] head_wire_len,
  input  logic                          deq_valid,
  input  logic [2:0]                    deq_tc,
  output logic                          deq_ready,
  input  logic                          drop_valid,
  input  logic [2:0]                    drop_tc,

  // frame reader
  output word_t                         tx_word,
  output logic                          tx_valid,
  input  logic                          tx_ready,
  input  logic                          tx_up,

  input  logic [7:0]                    status_in,

  input  reg_req_t                      reg_req,
  output reg_rsp_t                      reg_rsp
);

  localparam int OFFSET_W   = 3;
  localparam int PAGE_WORDS = 1 << OFFSET_W;
  localparam int PTR_W      = $clog2(PAGES);
  localparam int CNT_W      = 10;
  localparam int ADDR_W     = $clog2(PAGES * PAGE_WORDS);
  localparam int INDEX_W    = 9;
  localparam int MAX_WORDS  = 512;
  localparam int RECORD_W   = PTR_W + LEN_W + (TX_META ? 9 : 0);
  // page links and frame list in one 512 x 36 block RAM with a byte lane
  // each when they fit, else packed into whole 36-bit words
  localparam bit ONE_LIST   = PAGES <= 512 && PTR_W <= 9 && RECORD_W <= 27;
  // transmit pools keep the cookie's low nibble in the first data word
  localparam int RAM_W      = TX_META ? 36 : 32;

  typedef logic [PTR_W-1:0]  page_t;
  typedef logic [CNT_W-1:0]  count_t;
  typedef logic [INDEX_W-1:0] word_index_t;

  typedef struct packed {
    page_t            page;
    logic [LEN_W-1:0] length;
    logic             ts_req;
    logic [7:0]       cookie;
  } frame_t;

  // ==========================================================================
  // Shared state
  // ==========================================================================
  count_t     free_count;
  logic       init_busy;
  page_t      init_page;

  logic       pop_discard;
  logic       pop_read;
  logic [2:0] pop_tc;

  logic       wr_open, wr_dropping;
  logic       enq_pend;
  logic [2:0] enq_tc;
  logic [2:0] wr_class, class_next;
  logic       take_page;

  // counter events: kind 0 admitted, 1 dropped, 2 discarded
  logic       event_valid;
  logic [1:0] event_kind;
  logic [2:0] event_tc;

  logic        access, access_held, counter_addr, class_addr, access_wait;
  logic        read_ack;
  logic [31:0] read_data;

  assign access       = reg_req.req & ~read_ack;
  assign counter_addr = reg_req.addr[7:3] == 5'h02 || reg_req.addr[7:3] == 5'h03 ||
                        reg_req.addr[7:3] == 5'h06;
  assign class_addr   = reg_req.addr[7:3] == 5'h00 || reg_req.addr[7:3] == 5'h01 ||
                        reg_req.addr[7:3] == 5'h04;

  logic       limits_ready;
  logic [2:0] sweep_tc;
  count_t     reserve_sweep, cap_sweep, used_sweep;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // The per-class counters live in distributed RAM behind one read port.
  // Writer events take it first, then a waiting discard, then a register
  // read, so a read waits at most a few cycles. Two discards are always
  // further apart than that wait, and counters wrap. Every index but the
  // writer's is registered a cycle ahead to keep the increment path short,
  // so a read also waits for its second cycle.
  logic [31:0] counter_mem [32];
  logic        counter_we;
  logic [4:0]  counter_index, counter_read, counter_other;
  logic [31:0] counter_value, counter_wdata;
  logic        counter_free;
  logic        discard_pend, discard_next;
  logic [2:0]  discard_tc, discard_tc_next;

  assign counter_free = ~init_busy & ~event_valid & ~discard_pend;
  assign access_wait  = (counter_addr & ~init_busy & (~counter_free | ~access_held)) |
                        (class_addr & (~limits_ready | sweep_tc != reg_req.addr[2:0]));

  // No writer event or discard happens during link initialisation
  assign counter_we    = init_busy | event_valid | discard_pend;
  assign counter_index = event_valid ? {event_kind, event_tc} : counter_other;
  // A counter reads zero while the counters are cleared, which also makes
  // the clearing write zero. The mask sits in the LUT of the RAM's bank
  // select.
  assign counter_value = init_busy ? 32'h0 : counter_mem[counter_index];
  assign counter_wdata = counter_value + {31'h0, !init_busy};

  always_ff @(posedge clk) begin
    if (counter_we) counter_mem[counter_index] <= counter_wdata;
  end

  always_comb begin
    discard_next    = discard_pend & event_valid;
    discard_tc_next = discard_tc;
    if (pop_discard) begin
      discard_next    = 1'b1;
      discard_tc_next = pop_tc;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_pend <= 1'b0;
      access_held  <= 1'b0;
    end else begin
      discard_pend <= discard_next;
      access_held  <= access;
    end
  end

  // The first clearing write after reset goes to an unknown index with
  // zero, which the later passes of the clear cover.
  always_ff @(posedge clk) begin
    discard_tc <= discard_tc_next;
    if (init_busy)         counter_other <= init_page[4:0];
    else if (discard_next) counter_other <= {2'd2, discard_tc_next};
    else                   counter_other <= counter_read;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  always_comb begin
    case (reg_req.addr[7:3])
      5'h03:   counter_read = {2'd1, reg_req.addr[2:0]};
      5'h06:   counter_read = {2'd2, reg_req.addr[2:0]};
      default: counter_read = {2'd0, reg_req.addr[2:0]};
    endcase
  end

  logic [CNT_W-1:0] read_low;

  always_comb begin
    case (reg_req.addr[7:3])
      5'h00:   read_low = reserve_sweep;
      5'h01:   read_low = cap_sweep;
      5'h04:   read_low = used_sweep;
      5'h05: begin
        case (reg_req.addr[2:0])
          3'd0:    read_low = free_count;
          3'd1:    read_low = count_t'(PAGES);
          3'd2:    read_low = count_t'({ready, status_in});
          default: read_low = '0;
        endcase
      end
      5'h02, 5'h03, 5'h06:
               read_low = counter_value[CNT_W-1:0];
      default: read_low = '0;
    endcase
  end

  // Read data needs no reset, because the register bus looks at it only
  // with ack.
  always_ff @(posedge clk) begin
    read_data[31:CNT_W]  <= counter_addr ? counter_value[31:CNT_W] : '0;
    read_data[CNT_W-1:0] <= read_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) read_ack <= 1'b0;
    else        read_ack <= access & ~access_wait;
  end

  assign reg_rsp = '{ack: read_ack, rdata: read_data};

  // ==========================================================================
  // Memories
  // ==========================================================================
  // Page links double as the free list. Pages leave the free list from its
  // head in order, so the pages of one frame are already chained when the
  // writer takes them and the writer never writes a link.
  logic              data_we, data_re;
  logic [ADDR_W-1:0] data_waddr, data_raddr;
  logic [RAM_W-1:0]  data_wdata, data_low_rdata, data_high_rdata;
  logic              data_high_q;

  logic  link_we, link_re;
  page_t link_waddr, link_raddr, link_wdata, link_rdata;

  logic   frame_we, frame_re;
  page_t  frame_waddr, frame_raddr, frame_link;
  frame_t frame_wdata, frame_rdata;

  // The transmit pool holds 36-bit words in parts of 2048, 2048 and the
  // rest, so its block RAMs take the 2048 x 9 and 1024 x 18 shapes. The
  // parts are joined after the read register, where the high part reads
  // zero when the word came from a low one.
  if (TX_META) begin : g_data_wide
    localparam int PART_WORDS = 2048;
    localparam int PART_W     = $clog2(PART_WORDS);
    localparam int HIGH_WORDS = PAGES * PAGE_WORDS - 2 * PART_WORDS;
    localparam int HIGH_W     = $clog2(HIGH_WORDS);
    logic [RAM_W-1:0] part0_rdata, part1_rdata;
    logic [2:0]       write_part, read_part;
    logic             part1_q;

    assign write_part = {data_waddr[ADDR_W-1],
                         ~data_waddr[ADDR_W-1] & data_waddr[PART_W],
                         ~data_waddr[ADDR_W-1] & ~data_waddr[PART_W]};
    assign read_part  = {data_raddr[ADDR_W-1],
                         ~data_raddr[ADDR_W-1] & data_raddr[PART_W],
                         ~data_raddr[ADDR_W-1] & ~data_raddr[PART_W]};

    tsn_queue_ram #(.DEPTH(PART_WORDS), .DATA_W(RAM_W)) u_data_0 (
      .clk (clk), .we (data_we & write_part[0]), .waddr (PART_W'(data_waddr)), .wdata (data_wdata),
      .re (data_re & read_part[0]), .raddr (PART_W'(data_raddr)), .rdata (part0_rdata)
    );

    tsn_queue_ram #(.DEPTH(PART_WORDS), .DATA_W(RAM_W)) u_data_1 (
      .clk (clk), .we (data_we & write_part[1]), .waddr (PART_W'(data_waddr)), .wdata (data_wdata),
      .re (data_re & read_part[1]), .raddr (PART_W'(data_raddr)), .rdata (part1_rdata)
    );

    tsn_queue_ram #(.DEPTH(HIGH_WORDS), .DATA_W(RAM_W)) u_data_2 (
      .clk (clk), .we (data_we & write_part[2]), .waddr (HIGH_W'(data_waddr)), .wdata (data_wdata),
      .re (data_re & read_part[2]), .raddr (HIGH_W'(data_raddr)), .rdata (data_high_rdata)
    );

    always_ff @(posedge clk) begin
      if (data_re) begin
        data_high_q <= read_part[2];
        part1_q     <= read_part[1];
      end
    end

    assign data_low_rdata = part1_q ? part1_rdata : part0_rdata;
  end else begin : g_data_one
    tsn_queue_ram #(.DEPTH(PAGES * PAGE_WORDS), .DATA_W(RAM_W)) u_data (
      .clk (clk), .we (data_we), .waddr (data_waddr), .wdata (data_wdata),
      .re (data_re), .raddr (data_raddr), .rdata (data_low_rdata)
    );

    assign data_high_rdata = '0;
    assign data_high_q     = 1'b0;
  end

  if (ONE_LIST) begin : g_one_list
    // A link write and a frame-list write never fall in one cycle, so the
    // two share the write port with separate byte enables. Reads take turns
    // on the read port, the frame list first.
    logic [RECORD_W-1:0] record_wdata, record_rdata;
    logic [PTR_W-1:0]    list_waddr, list_raddr;
    logic [35:0]         list_rdata;

    (* no_rw_check *) logic [35:0] list_mem [0:PAGES-1];

    assign record_wdata = RECORD_W'({frame_wdata.page, frame_wdata.length,
                                     frame_wdata.ts_req, frame_wdata.cookie} >> (TX_META ? 0 : 9));
    assign list_waddr   = frame_we ? frame_waddr : link_waddr;
    assign list_raddr   = link_re ? link_raddr : frame_raddr;

    always_ff @(posedge clk) begin
      if (link_we)  list_mem[list_waddr][8:0]  <= 9'(link_wdata);
      if (frame_we) list_mem[list_waddr][35:9] <= 27'(record_wdata);
    end

    always_ff @(posedge clk) begin
      if (link_re || frame_re) list_rdata <= list_mem[list_raddr];
    end

    assign link_rdata   = PTR_W'(list_rdata[8:0]);
    assign record_rdata = RECORD_W'(list_rdata[35:9]);
    assign frame_rdata  = TX_META ? frame_t'(record_rdata) : frame_t'({record_rdata, 9'h0});

    // byte lanes keep each page's link, so a record write needs none
    logic unused_link;
    assign unused_link = ^frame_link;

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (link_we && frame_we) $error("%m: link and frame-list writes in one cycle");
      if (link_re && frame_re) $error("%m: link and frame-list reads in one cycle");
      if ((link_we || frame_we) && (link_re || frame_re) && list_waddr == list_raddr)
        $error("%m: read and write of address %0d in one cycle", list_waddr);
    end
`endif
  end else begin : g_packed_list
    // Word of page p: cookie_high 35:32, ts_req 31, length 30:20, page
    // 19:10 of the frame queued behind the one that starts at p, and the
    // link of p in 9:0. Every write covers the whole word. A record write
    // carries the link that its page already holds, and a link write is
    // made only at a free page, whose record is never read again.
    localparam int PAGE_AT   = PTR_W;
    localparam int LENGTH_AT = 2 * PTR_W;
    localparam int TS_AT     = 2 * PTR_W + LEN_W;
    localparam int COOKIE_AT = TS_AT + 1;

    logic [35:0] list_wdata, list_rdata;
    page_t       list_waddr, list_raddr;

    (* no_rw_check *) logic [35:0] list_mem [0:PAGES-1];

    assign list_waddr = frame_we ? frame_waddr : link_waddr;
    assign list_wdata = frame_we ? {frame_wdata.cookie[7:4], frame_wdata.ts_req, frame_wdata.length,
                                    frame_wdata.page, frame_link}
                                 : 36'(link_wdata);
    assign list_raddr = frame_re ? frame_raddr : link_raddr;

    always_ff @(posedge clk) begin
      if (link_we || frame_we) list_mem[list_waddr] <= list_wdata;
    end

    always_ff @(posedge clk) begin
      if (link_re || frame_re) list_rdata <= list_mem[list_raddr];
    end

    assign link_rdata  = list_rdata[PTR_W-1:0];
    assign frame_rdata = '{page:   list_rdata[PAGE_AT +: PTR_W],
                           length: list_rdata[LENGTH_AT +: LEN_W],
                           ts_req: list_rdata[TS_AT],
                           cookie: {list_rdata[COOKIE_AT +: 4], 4'h0}};

`ifndef SYNTHESIS
    // The first edge still sees the power-up values of the registers that
    // it resets, so it is not checked.
    logic checked;

    initial checked = 1'b0;

    always @(posedge clk) begin
      checked <= 1'b1;
      if (checked && link_we && frame_we) $error("%m: link and frame-list writes in one cycle");
      if (checked && link_re && frame_re) $error("%m: link and frame-list reads in one cycle");
      if (checked && (link_we || frame_we) && (link_re || frame_re) && list_waddr == list_raddr)
        $error("%m: read and write of address %0d in one cycle", list_waddr);
    end
`endif
  end

  // ==========================================================================
  // Link initialisation
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_page <= '0;
    end else if (init_busy) begin
      if (init_page == page_t'(PAGES - 1)) init_busy <= 1'b0;
      else                                 init_page <= init_page + page_t'(1);
    end
  end

  assign ready = ~init_busy;

  // ==========================================================================
  // Free list
  // ==========================================================================
  // The free count includes the spares, up to two pages fetched ahead for
  // the writer. The list itself never gives up its last page.
  page_t free_head, free_tail, spare, spare_next;
  logic  spare_valid, spare_full;
  logic  fetch_wait;
  logic  fetch_issue;

  // chain return from the writer, single pages from the reader
  logic   chain_pend;
  page_t  chain_head, chain_tail;
  count_t chain_pages;
  logic [2:0] chain_tc;
  logic   chain_serve;

  logic       single_pend;
  page_t      single_page;
  logic [2:0] single_tc;
  logic       single_serve;

  // The frame-list read after a pop goes first on the list RAM's read port,
  // so a fetch can wait a cycle. The second spare covers a page taken two
  // cycles after the one before, the closest that pages are taken.
  assign fetch_issue  = ~init_busy & ~spare_full & ~fetch_wait & ~pop_read &
                        (free_count >= (spare_valid ? count_t'(3) : count_t'(2)));
  // A page taken by the writer goes first on the count of pages held per
  // class, so a return waits a cycle for it. A record write goes first on
  // the list RAM's write port. A returned page enters the free list only in
  // the cycle that its link is written, so nothing reads a link that waits.
  assign chain_serve  = ~init_busy & chain_pend & ~take_page & ~frame_we;
  assign single_serve = ~init_busy & single_pend & ~chain_pend & ~enq_pend & ~take_page;

  always_comb begin
    link_we    = 1'b0;
    link_waddr = free_tail;
    link_wdata = single_page;
    if (init_busy) begin
      link_we    = 1'b1;
      link_waddr = init_page;
      link_wdata = init_page + page_t'(1);
    end else if (chain_serve) begin
      link_we    = 1'b1;
      link_wdata = chain_head;
    end else if (single_serve) begin
      link_we    = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_head   <= '0;
      free_tail   <= page_t'(PAGES - 1);
      free_count  <= count_t'(PAGES);
      spare_valid <= 1'b0;
      spare_full  <= 1'b0;
      fetch_wait  <= 1'b0;
    end else begin
      fetch_wait <= fetch_issue;
      if (fetch_issue) begin
        if (!spare_valid || take_page) spare_valid <= 1'b1;
        else                           spare_full  <= 1'b1;
      end else if (take_page) begin
        spare_valid <= spare_full;
        spare_full  <= 1'b0;
      end
      if (fetch_wait) free_head <= link_rdata;

      if (chain_serve)       free_tail <= chain_tail;
      else if (single_serve) free_tail <= single_page;

      // a page taken never meets a return in one cycle
      free_count <= free_count + (take_page   ? '1 :
                                  chain_serve ? chain_pages : count_t'(single_serve));
    end
  end

  // spare pages
  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      if (!spare_valid || take_page) spare      <= free_head;
      else                           spare_next <= free_head;
    end else if (take_page) begin
      spare <= spare_next;
    end
  end

  // ==========================================================================
  // Admission
  // ==========================================================================
  // Reserves and caps live in distributed RAM without reset, so the first
  // eight cycles of link initialisation load their reset values, and an
  // access to them waits until then.
  count_t     reserve_mem [CLASSES];
  count_t     cap_mem     [CLASSES];
  logic       limit_init, reserve_we, cap_we;
  logic [2:0] limit_index;
  count_t     reserve_wdata, cap_wdata;

  assign limits_ready = ~init_busy | (init_page >= page_t'(CLASSES));
  assign limit_init   = init_busy & ~limits_ready;

  always_comb begin
    limit_index   = reg_req.addr[2:0];
    reserve_we    = access & reg_req.we & ~access_wait & (reg_req.addr[7:3] == 5'h00);
    cap_we        = access & reg_req.we & ~access_wait & (reg_req.addr[7:3] == 5'h01);
    reserve_wdata = reg_req.wdata[CNT_W-1:0];
    cap_wdata     = reg_req.wdata[CNT_W-1:0];
    if (limit_init) begin
      limit_index   = init_page[2:0];
      reserve_we    = 1'b1;
      cap_we        = 1'b1;
      reserve_wdata = '0;
      cap_wdata     = count_t'(PAGES);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_we) reserve_mem[limit_index] <= reserve_wdata;
    if (cap_we)     cap_mem[limit_index]     <= cap_wdata;
  end

  // Pages held per class sit in distributed RAM, which takes one change a
  // cycle: a page taken by the writer, else the pages of a refused frame
  // as they return, else a page freed by the reader.
  // A page taken adds to the writer's class as read for the cap compare,
  // which keeps the writer's handshake off the RAM address.
  count_t     used_mem [CLASSES];
  logic       used_we;
  logic [2:0] used_index, return_tc;
  count_t     used_class, used_return, used_wdata;

  assign return_tc   = chain_pend ? chain_tc : single_tc;
  assign used_return = used_mem[return_tc];

  always_comb begin
    used_we    = take_page | chain_serve | single_serve;
    used_index = take_page ? wr_class : return_tc;
    used_wdata = take_page ? used_class + count_t'(1)
                           : used_return - (chain_pend ? chain_pages : count_t'(1));
    if (limit_init) begin
      used_we    = 1'b1;
      used_index = init_page[2:0];
      used_wdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (used_we) used_mem[used_index] <= used_wdata;
  end

  // The cap and reserve of the writer's class are judged from registered
  // compares. They miss only the change of the cycle before, which cannot
  // be a page taken, because pages are taken at least two cycles apart (a
  // frame's first page follows its metadata word) and a release only makes
  // them stricter. Any metadata word on the write port selects its class,
  // also one that starts no frame here, because that word leaves no frame
  // open and the next takes no page.
  logic       cap_ok, reserve_ok;

  assign class_next = wr_meta ? wr_tc : wr_class;
  assign used_class = used_mem[class_next];

  // Both compares read the limit RAMs, which are unknown until the first
  // cycles of link initialisation, so no reset would make them known
  // earlier. Pages are taken only after the initialisation.
  always_ff @(posedge clk) begin
    cap_ok     <= used_class < cap_mem[class_next];
    reserve_ok <= used_class < reserve_mem[class_next];
  end

  // The pages left over the unused reserves are found by a sweep that
  // visits one class per cycle and takes each class's unused reserve off
  // the pages free as the sweep starts. A page returned during the sweep
  // can only make the result smaller than the truth. Every page taken since
  // that sample is counted against it, so a reserve is never eaten into.
  // The count of pages taken starts at one for the page that the free list
  // keeps.
  logic             sweep_last;
  logic [CNT_W:0]   short_diff;
  count_t           short_class;
  logic [CNT_W:0]   remaining, shared;
  logic [4:0]       taken_run, taken_sum, taken_now;
  logic             shared_ok;
  logic             may_alloc;

  assign reserve_sweep = reserve_mem[sweep_tc];
  assign cap_sweep     = cap_mem[sweep_tc];
  assign used_sweep    = used_mem[sweep_tc];
  assign short_diff    = {1'b0, reserve_sweep} - {1'b0, used_sweep};
  assign taken_now     = taken_sum + 5'(take_page);

  // clamped at zero by a synchronous reset, so it has no reset of its own
  always_ff @(posedge clk) begin
    short_class <= short_diff[CNT_W] ? '0 : short_diff[CNT_W-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tc   <= '0;
      sweep_last <= 1'b0;
    end else begin
      sweep_tc   <= sweep_tc + 3'd1;
      sweep_last <= sweep_tc == 3'(CLASSES - 1);
    end
  end

  // Every sweep loads the sums again, and the second one ends long before
  // the link initialisation does, so they need no reset.
  always_ff @(posedge clk) begin
    // the first class's share arrives as the free count is sampled
    if (sweep_tc == 3'd0) remaining <= (CNT_W + 1)'(free_count);
    else                  remaining <= remaining - (CNT_W + 1)'(short_class);

    // the last class's share arrives as the next sweep samples
    if (sweep_last) begin
      shared    <= remaining - (CNT_W + 1)'(short_class);
      taken_sum <= taken_run + 5'(take_page);
      taken_run <= take_page ? 5'd2 : 5'd1;
    end else begin
      taken_sum <= taken_now;
      taken_run <= taken_run + 5'(take_page);
    end

    shared_ok <= ~shared[CNT_W] && shared[CNT_W-1:0] > count_t'(taken_now);
  end

  assign may_alloc = cap_ok & (reserve_ok | shared_ok);

  // ==========================================================================
  // Writer
  // ==========================================================================
  logic             wr_class_ts;
  logic [7:0]       wr_class_cookie;
  page_t            wr_first, wr_page, wr_second;
  word_index_t      wr_words, wr_words_next;

  logic             word_in, need_page, fail_page, frame_end, too_long;
  frame_t           enq_frame;
  logic [LEN_W-1:0] wr_length, enq_length;
  logic             enq_ts_req;
  logic [7:0]       enq_cookie;
  logic             abort_open;

  assign word_in       = wr_data_valid & wr_open & ~wr_dropping & ~init_busy;
  assign need_page     = word_in & (wr_words[OFFSET_W-1:0] == '0);
  assign too_long      = word_in & (wr_words == word_index_t'(MAX_WORDS - 1));
  assign take_page     = need_page & spare_valid & may_alloc;
  assign fail_page     = (need_page & ~take_page) | too_long;
  assign frame_end     = word_in & wr_eof & ~fail_page;
  assign abort_open    = wr_open & (wr_abort | wr_start);
  assign wr_words_next = wr_words + word_index_t'(1);
  // four bytes for every word before the last, cnt bytes in the last
  assign wr_length     = (wr_cnt == 2'd0) ? {wr_words_next, 2'b00} : {wr_words, wr_cnt};

  // The first page of a queued frame is read from the writer for two
  // cycles after its end, because the next frame takes its first page no
  // earlier than the third.
  assign enq_frame = '{page: wr_first, length: enq_length, ts_req: enq_ts_req, cookie: enq_cookie};

  assign data_we    = word_in & ~fail_page;
  assign data_waddr = ADDR_W'({need_page ? spare : wr_page, wr_words[OFFSET_W-1:0]});
  assign data_wdata = RAM_W'({(wr_words == '0) ? wr_class_cookie[3:0] : 4'h0, wr_data});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_open     <= 1'b0;
      wr_dropping <= 1'b0;
      wr_done     <= 1'b0;
      wr_admitted <= 1'b0;
      enq_pend    <= 1'b0;
      chain_pend  <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      wr_done     <= 1'b0;
      wr_admitted <= 1'b0;
      enq_pend    <= 1'b0;
      if (chain_serve) chain_pend <= 1'b0;
      event_valid <= 1'b0;

      // frame closed without admission
      if (abort_open || (wr_data_valid && wr_open && wr_eof && (wr_dropping || fail_page))) begin
        wr_open <= 1'b0;
        wr_done <= 1'b1;
      end

      // counted once, when the frame is refused a page
      if (fail_page) event_valid <= 1'b1;

      // pages of a refused frame go back as one chain
      if ((abort_open && !wr_dropping) || fail_page) begin
        if (wr_words != '0) chain_pend <= 1'b1;
        wr_dropping <= 1'b1;
      end

      if (frame_end) begin
        wr_open     <= 1'b0;
        wr_done     <= 1'b1;
        wr_admitted <= 1'b1;
        enq_pend    <= 1'b1;
        event_valid <= 1'b1;
      end

      if (wr_start) begin
        wr_open     <= 1'b1;
        wr_dropping <= init_busy;
      end
    end
  end

  // Frame fields are loaded when a frame starts and read only while it is
  // open. The records made from them count only under their pending flags.
  always_ff @(posedge clk) begin
    if (fail_page) begin
      event_kind <= 2'd1;
      event_tc   <= wr_class;
    end

    if ((abort_open && !wr_dropping) || fail_page) begin
      chain_tc    <= wr_class;
      chain_head  <= wr_first;
      chain_tail  <= wr_page;
      chain_pages <= count_t'(wr_words[INDEX_W-1:OFFSET_W]) + count_t'(|wr_words[OFFSET_W-1:0]);
    end

    if (word_in && !fail_page) begin
      wr_words <= wr_words_next;
      if (need_page) begin
        wr_page  <= spare;
        if (wr_words == '0) wr_first <= spare;
      end
    end

    if (frame_end) begin
      enq_tc     <= wr_class;
      enq_length <= wr_length;
      enq_ts_req <= wr_class_ts;
      enq_cookie <= wr_class_cookie;
      event_kind <= 2'd0;
      event_tc   <= wr_class;
    end

    if (wr_start) begin
      wr_class        <= wr_tc;
      wr_class_ts     <= wr_ts_req;
      wr_class_cookie <= wr_cookie;
      wr_words        <= '0;
    end
  end

  // The second page of the frame is the link of its first page, which a
  // record written behind the frame must keep. A frame of one page leaves
  // it stale, and that link is never followed.
  always_ff @(posedge clk) begin
    if (take_page && wr_words == word_index_t'(PAGE_WORDS)) wr_second <= spare;
  end

`ifndef SYNTHESIS
  // a chain waits at most the cycle of one page taken
  always_ff @(posedge clk) begin
    if (chain_pend && !chain_serve && ((abort_open && !wr_dropping) || fail_page))
      $error("%m: pages of a refused frame returned while a chain waits");
  end
`endif

  // ==========================================================================
  // Class lists
  // ==========================================================================
  logic   [CLASSES-1:0] head_wait, drop_pend;
  logic                 pop;
  logic                 pop_wait, land_pend, frame_issue;
  logic   [2:0]         pop_read_tc, pop_wait_tc, land_tc;
  frame_t               link_frame;
  logic   [CLASSES-1:0] nonempty, multi;
  logic                 late_load;
  logic   [2:0]         drop_pick;
  logic                 drop_any;
  logic                 pop_to_reader;
  logic                 reader_idle;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      head_valid[c] = nonempty[c] & ~head_wait[c] & ~drop_pend[c];
    end
  end

  always_comb begin
    drop_any  = |drop_pend;
    drop_pick = '0;
    for (int c = CLASSES - 1; c >= 0; c--)
      if (drop_pend[c]) drop_pick = 3'(c);
  end

  assign deq_ready     = reader_idle & head_valid[deq_tc];
  assign pop_to_reader = deq_valid & deq_ready;
  assign pop_discard   = reader_idle & ~pop_to_reader & drop_any;
  assign pop           = pop_to_reader | pop_discard;
  assign pop_tc        = pop_to_reader ? deq_tc : drop_pick;

  // Head descriptors and tails sit in distributed RAM indexed by class. A
  // head is written by an enqueue into an empty class or by the refill from
  // the frame list. The enqueue goes first, and a refill waits for a cycle
  // without one, since it shares the tail read with it. Enqueues are two
  // cycles apart, so the refill waits at most two cycles.
  frame_t     head_mem [CLASSES];
  page_t      tail_mem [CLASSES];
  page_t      second_mem [CLASSES];
  logic       head_we, enq_head, land_go;
  logic       length_pend;
  logic [2:0] length_tc;
  logic [LEN_W-1:0] length_held, wire_bytes;
  logic [2:0] head_tc;
  frame_t     head_wdata, head;
  page_t      tail;
  logic [2:0] tail_tc;

  assign enq_head   = late_load | (enq_pend & ~nonempty[enq_tc]);

  // tsn_pkg::wire_length with the pad decided on the length's top bits and
  // the FCS added above its two low bits
  assign wire_bytes = (length_held[LEN_W-1:6] == '0 && length_held[5:2] != 4'hF) ? LEN_W'(64) :
                      {length_held[LEN_W-1:2] + 9'd1, length_held[1:0]};
  assign land_go    = land_pend & ~enq_pend & ~late_load;
  assign head_we    = enq_head | land_go;
  assign head_tc    = enq_head ? enq_tc : land_tc;
  assign head_wdata = enq_head ? enq_frame : link_frame;

  always_ff @(posedge clk) begin
    if (head_we)  head_mem[head_tc] <= head_wdata;
    if (enq_pend) tail_mem[enq_tc]  <= enq_frame.page;
    if (enq_pend) second_mem[enq_tc] <= wr_second;
  end

  // The reader loads the popped head in the cycle after the pop, and the
  // link of that head is read in the same cycle. No head is written in the
  // cycle of a pop of its class, so the reader always finds the popped one.
  assign head      = head_mem[pop_read_tc];
  assign tail_tc   = enq_pend ? enq_tc : land_tc;
  assign tail      = tail_mem[tail_tc];

  // The frame-list read goes first on the list RAM's read port, so the
  // refill after a pop keeps its timing.
  assign frame_issue = pop_read;
  assign frame_re    = frame_issue;
  assign frame_raddr = head.page;

  // A record written behind a head popped in the same cycle is never read:
  // the pop finds the class with one frame and reads no record, and the
  // new frame becomes the head through the late load.
  assign frame_we    = enq_pend & nonempty[enq_tc];
  assign frame_waddr = tail;
  assign frame_wdata = enq_frame;
  assign frame_link  = second_mem[enq_tc];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_wait   <= '0;
      length_pend <= 1'b0;
      drop_pend   <= '0;
      pop_read    <= 1'b0;
      pop_wait    <= 1'b0;
      land_pend   <= 1'b0;
      nonempty    <= '0;
      multi       <= '0;
      late_load   <= 1'b0;
    end else begin
      if (pop)              pop_read <= multi[pop_tc];
      else if (frame_issue) pop_read <= 1'b0;
      pop_wait <= frame_issue;
      if (pop_wait)         land_pend <= 1'b1;
      else if (land_go)     land_pend <= 1'b0;

      // A frame that joins as the only one is the head at once, unless the
      // old head leaves in the same cycle. The reader still reads that one
      // in the next cycle, so the new head is written a cycle later.
      late_load <= enq_pend & pop & (pop_tc == enq_tc) & ~multi[enq_tc];

      // A list holds more than one frame exactly when its head and tail
      // differ, so the count is taken again when the new head arrives.
      if (land_go) multi[land_tc] <= link_frame.page != tail;

      // The wire length is worked out a cycle after the head is written, and
      // the head shows only then, to keep the head choice off the adder.
      length_pend <= head_we;
      if (length_pend) head_wait[length_tc] <= 1'b0;
      if (head_we)     head_wait[head_tc]   <= 1'b1;

      if (drop_valid && head_valid[drop_tc] && !(pop_to_reader && deq_tc == drop_tc))
        drop_pend[drop_tc] <= 1'b1;
      if (pop_discard) drop_pend[pop_tc] <= 1'b0;

      for (int c = 0; c < CLASSES; c++) begin
        logic enter, leave;
        enter = enq_pend && enq_tc == 3'(c);
        leave = pop && pop_tc == 3'(c);
        case ({enter, leave})
          2'b10: begin
            nonempty[c] <= 1'b1;
            multi[c]    <= nonempty[c];
          end
          2'b01: begin
            nonempty[c] <= multi[c];
          end
          default: ;
        endcase
        if (leave && (multi[c] || enter)) head_wait[c] <= 1'b1;
      end
    end
  end

  // The class numbers and the refilled head travel beside their pending
  // flags. A head's wire length counts only while it is valid, which the
  // selection checks beside it.
  always_ff @(posedge clk) begin
    if (pop) pop_read_tc <= pop_tc;
    pop_wait_tc <= pop_read_tc;
    if (pop_wait) begin
      land_tc    <= pop_wait_tc;
      link_frame <= frame_rdata;
    end

    length_tc   <= head_tc;
    length_held <= head_wdata.length;
    if (length_pend) head_wire_len[length_tc] <= wire_bytes;
  end

  // ==========================================================================
  // Reader
  // ==========================================================================
  typedef enum logic [2:0] {R_IDLE, R_LOAD, R_META, R_DATA, R_DISCARD} reader_e;

  reader_e          rd_state;
  logic [2:0]       rd_tc;
  page_t            rd_page, rd_next;
  logic             rd_next_valid, rd_next_wait, rd_next_issue;
  word_index_t      rd_word, rd_last_word;
  logic [1:0]       rd_cnt;
  logic             rd_discard;
  tx_meta_t         rd_meta, meta_word;
  logic             rd_issue, rd_page_done, rd_last, rd_last_page;

  // output pipeline: block RAM read register, landing register, output,
  // and beside the output the metadata word
  logic             flight, landed, out_valid;
  logic             flight_eof, landed_eof;
  logic [1:0]       flight_cnt, landed_cnt;
  logic [35:0]      landed_low, landed_high, landed_word;
  word_t            out_word;
  logic             out_free, move_out, move_land;
  logic             meta_due, meta_pending, meta_push;
  logic [3:0]       flight_nibble, first_nibble;
  logic             room;
  logic             tx_busy, tx_lost, out_take;

  // The next frame is taken only when the last one has left the read and
  // landing registers, so the metadata word never waits behind a data word.
  assign reader_idle = (rd_state == R_IDLE) & ~init_busy & ~flight & ~landed & ~tx_lost;
  // Each stage holds its word until the next one is free. A read is issued
  // only while one stage is empty, which frees the read register in the
  // same cycle without a path from tx_ready to the block RAM. The first
  // word stays in the landing register until its metadata word has left,
  // so that stage counts as full until then.
  assign room        = ~(flight & landed & (out_valid | meta_due));

  // The next page's link is read while a page is read, only when the frame
  // goes on past it. The frame list and the free list go first on the
  // shared read port.
  assign rd_last       = rd_word == rd_last_word;
  assign rd_last_page  = rd_word[INDEX_W-1:OFFSET_W] == rd_last_word[INDEX_W-1:OFFSET_W];
  assign rd_next_issue = (rd_state == R_META || rd_state == R_DATA || rd_state == R_DISCARD) &
                         ~rd_last_page & ~rd_next_valid & ~rd_next_wait & ~fetch_issue & ~pop_read;
  assign link_re    = fetch_issue | rd_next_issue;
  assign link_raddr = fetch_issue ? free_head : rd_page;

  assign rd_page_done = (rd_state == R_DISCARD) | (&rd_word[OFFSET_W-1:0]) | rd_last;
  assign rd_issue     = ((rd_state == R_DATA && room) || rd_state == R_DISCARD) &&
                        (!rd_page_done || ((!single_pend || single_serve) &&
                                           (rd_last_page || rd_next_valid)));

  assign data_re    = rd_issue & (rd_state == R_DATA);
  assign data_raddr = ADDR_W'({rd_page, rd_word[OFFSET_W-1:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_state      <= R_IDLE;
      rd_next_valid <= 1'b0;
      rd_next_wait  <= 1'b0;
      rd_discard    <= 1'b0;
      single_pend   <= 1'b0;
      flight        <= 1'b0;
      landed        <= 1'b0;
      out_valid     <= 1'b0;
      meta_due      <= 1'b0;
      meta_pending  <= 1'b0;
    end else begin
      rd_next_wait <= rd_next_issue;
      if (rd_next_wait) rd_next_valid <= 1'b1;
      if (single_serve) single_pend <= 1'b0;
      flight       <= data_re | (flight & ~move_land);
      landed       <= move_land | (landed & ~move_out);
      out_valid    <= move_out | (out_valid & ~(out_take & ~meta_pending));
      meta_pending <= meta_push | (meta_pending & ~out_take);
      if (meta_push) meta_due <= 1'b0;

      case (rd_state)
        R_IDLE: begin
          if (pop) begin
            rd_state      <= R_LOAD;
            rd_discard    <= pop_discard;
            rd_next_valid <= 1'b0;
          end
        end

        // The popped head stays in place for this cycle: a refill from the
        // link or an enqueue into an empty class lands at its end.
        R_LOAD: begin
          rd_state <= rd_discard ? R_DISCARD : R_META;
          meta_due <= ~rd_discard;
        end

        // The first word is read in the next cycle, and the metadata word
        // takes the low nibble of the cookie from it, so the data words
        // keep the start delay of a frame whose metadata word went first.
        R_META: rd_state <= R_DATA;

        // A discard steps a page per cycle.
        default: begin
          if (rd_issue && rd_page_done) begin
            single_pend <= 1'b1;
            if (rd_last_page) rd_state      <= R_IDLE;
            else              rd_next_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Frame position and the words in flight, each read only under the
  // reader's state or the valid of its stage
  always_ff @(posedge clk) begin
    if (rd_next_wait) rd_next <= link_rdata;
    if (data_re) begin
      flight_eof <= rd_last;
      flight_cnt <= rd_cnt;
    end
    if (move_land) begin
      landed_eof <= flight_eof;
      landed_cnt <= flight_cnt;
    end

    if (rd_state == R_IDLE && pop) rd_tc <= pop_tc;

    if (rd_state == R_LOAD) begin
      rd_page      <= head.page;
      rd_word      <= '0;
      rd_last_word <= INDEX_W'((head.length - LEN_W'(1)) >> 2);
      rd_cnt       <= head.length[1:0];
    end

    if (rd_issue) begin
      if (rd_page_done) begin
        single_page <= rd_page;
        single_tc   <= rd_tc;
        if (!rd_last_page) rd_page <= rd_next;
      end
      rd_word <= rd_word + ((rd_state == R_DISCARD) ? word_index_t'(PAGE_WORDS) : word_index_t'(1));
    end
  end

  // ==========================================================================
  // Frames lost with the TX path
  // ==========================================================================
  // The scheduler counts no frame dequeued before a fall of tx_up, so the
  // frame that the reader holds then is lost with the TX path, like the
  // words already in the TX FIFO. Its words are still read, so its pages
  // go back to the free list, but none is offered, also after tx_up
  // returns. The next frame is taken once the last of them has gone. The
  // FIFO's ready falls a cycle before tx_up and stays low for many cycles,
  // so tx_lost is set before it can rise again.
  assign tx_busy  = (rd_state != R_IDLE) | flight | landed | out_valid | meta_pending;
  assign out_take = tx_ready | tx_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                 tx_lost <= 1'b0;
    else if (!tx_up && tx_busy) tx_lost <= 1'b1;
    else if (!tx_busy)          tx_lost <= 1'b0;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // The metadata word is formed once the first word is in the read or the
  // landing register, and leaves ahead of it. It waits while an older word
  // is still offered, so the two registers never hold words out of order.
  assign out_free  = ~out_valid | (out_take & ~meta_pending);
  assign move_out  = landed & out_free & ~meta_due;
  assign move_land = flight & (~landed | move_out);
  assign meta_push = meta_due & (flight | landed) & ~meta_pending & (~out_valid | out_take);
  assign tx_valid  = (meta_pending | out_valid) & ~tx_lost;
  assign tx_word   = meta_pending ? '{sof: 1'b1, eof: 1'b0, cnt: 2'd0, data: meta_word} : out_word;

  // The parts of the data RAM are joined by an OR after the read register,
  // each reading zero when the word came from the other.
  assign flight_nibble = 4'((data_high_q ? 36'(data_high_rdata) : 36'(data_low_rdata)) >> 32);
  assign landed_word   = landed_low | landed_high;
  assign first_nibble  = landed ? landed_word[35:32] : flight_nibble;

  // data only
  always_ff @(posedge clk) begin
    if (move_land) begin
      landed_low  <= data_high_q ? '0 : 36'(data_low_rdata);
      landed_high <= data_high_q ? 36'(data_high_rdata) : '0;
    end
    if (move_out)
      out_word <= '{sof:  1'b0,
                    eof:  landed_eof,
                    cnt:  landed_eof ? landed_cnt : 2'd0,
                    data: landed_word[31:0]};
    if (rd_state == R_LOAD)
      rd_meta <= '{ts_req:   head.ts_req & TX_META,
                   cookie:   head.cookie & {8{TX_META}},
                   length:   head.length,
                   tc:       rd_tc,
                   reserved: '0};
    if (meta_push) begin
      meta_word        <= rd_meta;
      meta_word.cookie <= {rd_meta.cookie[7:4], first_nibble & {4{TX_META}}};
    end
  end

endmodule
