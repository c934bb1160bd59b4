`timescale 1ns / 1ps

module ibw_tb;

  import ibw_pkg::*;
  import ibw_tb_pkg::*;

  // run options
  real period_ns;
  string test_name;
  int unsigned seed;
  bit trace;
  int watchdog_cycles = 60000;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic request_rst_n = 1'b0;
  int cycle = 0;
  int unsigned high_ps;
  int unsigned low_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    high_ps = $rtoi(period_ns * 500.0);
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // apb clock, asynchronous to clk
  initial begin
    #3.3ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // design ports
  logic [PORTS-1:0]           seg_valid = '0;
  logic [PORTS-1:0]           seg_ready;
  logic [PORTS-1:0]           seg_start;
  logic [PORTS-1:0]           seg_end;
  logic [CHANNEL_BITS-1:0]    seg_channel [PORTS];
  logic [BYTE_BITS-1:0]       seg_bytes [PORTS];
  logic [DATA_BITS-1:0]       seg_data [PORTS];
  logic [PORTS-1:0]           drain_valid;
  logic [PORTS-1:0]           drain_ready = '1;
  logic [DATA_BITS-1:0]       drain_data [PORTS];
  logic [TAG_BITS-1:0]        drain_tag [PORTS];
  logic [CHANNEL_BITS-1:0]    drain_channel [PORTS];
  logic [PAGE_INDEX_BITS-1:0] drain_page [PORTS];
  logic [SLOT_BITS-1:0]       drain_beat [PORTS];
  logic [PORTS-1:0]           drain_last;
  logic [BYTE_BITS-1:0]       drain_bytes [PORTS];
  logic [PORTS-1:0]           drain_abort;
  logic                       verdict_valid = 1'b0;
  logic [VERDICT_BITS-1:0]    verdict_data = '0;
  logic                       desc_valid;
  logic [DESC_BITS-1:0]       desc_data;
  logic                       desc_credit = 1'b0;
  logic [APB_ADDR_BITS-1:0]   apb_addr = '0;
  logic                       apb_sel = 1'b0;
  logic                       apb_enable = 1'b0;
  logic                       apb_write = 1'b0;
  logic [APB_DATA_BITS-1:0]   apb_wdata = '0;
  logic [APB_DATA_BITS-1:0]   apb_rdata;
  logic                       apb_ready;
  logic                       apb_slverr;
  logic                       scan_en = 1'b0;
  logic                       scan_mode = 1'b0;
  logic                       mode_sampled = 1'b0;
  logic [TOP_CHAINS-1:0]      scan_in = '0;
  logic [TOP_CHAINS-1:0]      scan_out;

  ibw_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg0_valid   (seg_valid[0]),
    .seg0_ready   (seg_ready[0]),
    .seg0_start   (seg_start[0]),
    .seg0_end     (seg_end[0]),
    .seg0_channel (seg_channel[0]),
    .seg0_bytes   (seg_bytes[0]),
    .seg0_data    (seg_data[0]),
    .drain0_valid   (drain_valid[0]),
    .drain0_ready   (drain_ready[0]),
    .drain0_data    (drain_data[0]),
    .drain0_tag     (drain_tag[0]),
    .drain0_channel (drain_channel[0]),
    .drain0_page    (drain_page[0]),
    .drain0_beat    (drain_beat[0]),
    .drain0_last    (drain_last[0]),
    .drain0_bytes   (drain_bytes[0]),
    .drain0_abort   (drain_abort[0]),
    .seg1_valid   (seg_valid[1]),
    .seg1_ready   (seg_ready[1]),
    .seg1_start   (seg_start[1]),
    .seg1_end     (seg_end[1]),
    .seg1_channel (seg_channel[1]),
    .seg1_bytes   (seg_bytes[1]),
    .seg1_data    (seg_data[1]),
    .drain1_valid   (drain_valid[1]),
    .drain1_ready   (drain_ready[1]),
    .drain1_data    (drain_data[1]),
    .drain1_tag     (drain_tag[1]),
    .drain1_channel (drain_channel[1]),
    .drain1_page    (drain_page[1]),
    .drain1_beat    (drain_beat[1]),
    .drain1_last    (drain_last[1]),
    .drain1_bytes   (drain_bytes[1]),
    .drain1_abort   (drain_abort[1]),
    .seg2_valid   (seg_valid[2]),
    .seg2_ready   (seg_ready[2]),
    .seg2_start   (seg_start[2]),
    .seg2_end     (seg_end[2]),
    .seg2_channel (seg_channel[2]),
    .seg2_bytes   (seg_bytes[2]),
    .seg2_data    (seg_data[2]),
    .drain2_valid   (drain_valid[2]),
    .drain2_ready   (drain_ready[2]),
    .drain2_data    (drain_data[2]),
    .drain2_tag     (drain_tag[2]),
    .drain2_channel (drain_channel[2]),
    .drain2_page    (drain_page[2]),
    .drain2_beat    (drain_beat[2]),
    .drain2_last    (drain_last[2]),
    .drain2_bytes   (drain_bytes[2]),
    .drain2_abort   (drain_abort[2]),
    .seg3_valid   (seg_valid[3]),
    .seg3_ready   (seg_ready[3]),
    .seg3_start   (seg_start[3]),
    .seg3_end     (seg_end[3]),
    .seg3_channel (seg_channel[3]),
    .seg3_bytes   (seg_bytes[3]),
    .seg3_data    (seg_data[3]),
    .drain3_valid   (drain_valid[3]),
    .drain3_ready   (drain_ready[3]),
    .drain3_data    (drain_data[3]),
    .drain3_tag     (drain_tag[3]),
    .drain3_channel (drain_channel[3]),
    .drain3_page    (drain_page[3]),
    .drain3_beat    (drain_beat[3]),
    .drain3_last    (drain_last[3]),
    .drain3_bytes   (drain_bytes[3]),
    .drain3_abort   (drain_abort[3]),
    .seg4_valid   (seg_valid[4]),
    .seg4_ready   (seg_ready[4]),
    .seg4_start   (seg_start[4]),
    .seg4_end     (seg_end[4]),
    .seg4_channel (seg_channel[4]),
    .seg4_bytes   (seg_bytes[4]),
    .seg4_data    (seg_data[4]),
    .drain4_valid   (drain_valid[4]),
    .drain4_ready   (drain_ready[4]),
    .drain4_data    (drain_data[4]),
    .drain4_tag     (drain_tag[4]),
    .drain4_channel (drain_channel[4]),
    .drain4_page    (drain_page[4]),
    .drain4_beat    (drain_beat[4]),
    .drain4_last    (drain_last[4]),
    .drain4_bytes   (drain_bytes[4]),
    .drain4_abort   (drain_abort[4]),
    .seg5_valid   (seg_valid[5]),
    .seg5_ready   (seg_ready[5]),
    .seg5_start   (seg_start[5]),
    .seg5_end     (seg_end[5]),
    .seg5_channel (seg_channel[5]),
    .seg5_bytes   (seg_bytes[5]),
    .seg5_data    (seg_data[5]),
    .drain5_valid   (drain_valid[5]),
    .drain5_ready   (drain_ready[5]),
    .drain5_data    (drain_data[5]),
    .drain5_tag     (drain_tag[5]),
    .drain5_channel (drain_channel[5]),
    .drain5_page    (drain_page[5]),
    .drain5_beat    (drain_beat[5]),
    .drain5_last    (drain_last[5]),
    .drain5_bytes   (drain_bytes[5]),
    .drain5_abort   (drain_abort[5]),
    .seg6_valid   (seg_valid[6]),
    .seg6_ready   (seg_ready[6]),
    .seg6_start   (seg_start[6]),
    .seg6_end     (seg_end[6]),
    .seg6_channel (seg_channel[6]),
    .seg6_bytes   (seg_bytes[6]),
    .seg6_data    (seg_data[6]),
    .drain6_valid   (drain_valid[6]),
    .drain6_ready   (drain_ready[6]),
    .drain6_data    (drain_data[6]),
    .drain6_tag     (drain_tag[6]),
    .drain6_channel (drain_channel[6]),
    .drain6_page    (drain_page[6]),
    .drain6_beat    (drain_beat[6]),
    .drain6_last    (drain_last[6]),
    .drain6_bytes   (drain_bytes[6]),
    .drain6_abort   (drain_abort[6]),
    .seg7_valid   (seg_valid[7]),
    .seg7_ready   (seg_ready[7]),
    .seg7_start   (seg_start[7]),
    .seg7_end     (seg_end[7]),
    .seg7_channel (seg_channel[7]),
    .seg7_bytes   (seg_bytes[7]),
    .seg7_data    (seg_data[7]),
    .drain7_valid   (drain_valid[7]),
    .drain7_ready   (drain_ready[7]),
    .drain7_data    (drain_data[7]),
    .drain7_tag     (drain_tag[7]),
    .drain7_channel (drain_channel[7]),
    .drain7_page    (drain_page[7]),
    .drain7_beat    (drain_beat[7]),
    .drain7_last    (drain_last[7]),
    .drain7_bytes   (drain_bytes[7]),
    .drain7_abort   (drain_abort[7]),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr)
  );

  packet_store store = new();

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // per port state
  int start_count [PORTS];
  int source_queue [PORTS][$];
  int source_active [PORTS][$];
  bit offer_pending [PORTS];
  int offer_id [PORTS];
  int offer_index [PORTS];
  real tokens [PORTS];
  real line_bytes [PORTS];
  int max_active [PORTS];
  bit random_pick [PORTS];
  int source_hold_until = 0;
  int awaiting [PORTS][$];
  int draining [PORTS][$];
  int describing [PORTS][$];

  // generated traffic
  bit feed_enable [PORTS];
  int feed_length_low [PORTS];
  int feed_length_high [PORTS];
  int feed_channel_low [PORTS];
  int feed_channel_high [PORTS];
  int feed_next_channel [PORTS];
  int feed_count [PORTS];
  int feed_drop_every [PORTS];
  int feed_drop_percent [PORTS];
  int feed_early_percent [PORTS];
  int feed_delay_low [PORTS];
  int feed_delay_high [PORTS];
  int feed_fate [PORTS];

  // expected register values
  int exp_verdict_drops [PORTS];
  int exp_quota_drops [PORTS];
  int exp_nobuf_drops [PORTS];
  int exp_stray [PORTS];
  int exp_reason [REASONS];

  // packet processor, one verdict slot per clk edge
  bit slot_used [SLOT_COUNT];
  int slot_cycle [SLOT_COUNT];
  logic [VERDICT_BITS-1:0] slot_data [SLOT_COUNT];
  int slots_pending = 0;

  // queue manager
  int qm_slots = CREDIT_DEFAULT;
  int qm_used = 0;
  int qm_due [$];
  int qm_last_due = 0;
  bit qm_hold = 1'b0;
  int qm_release = 0;
  int qm_delay_low = 3;
  int qm_delay_high = 8;

  // buffer transfer engine
  int drain_mode [PORTS];
  int drain_percent [PORTS];
  int drain_window [PORTS];
  bit held_valid [PORTS];
  logic [DATA_BITS+35:0] held_beat [PORTS];
  bit idle_valid [PORTS];
  logic [DATA_BITS+35:0] idle_beat [PORTS];

  // reset tracking, edges are clk edge numbers
  bit rst_sampled = 1'b1;
  int reset_drive_edge = -1;
  int reset_fall_edge = -1;
  int reset_rise_edge = -1;
  bit reset_test_mode = 1'b0;

  // figures and statistics
  int window_start = -1;
  int window_end = -1;
  longint window_bytes [PORTS];
  int latency_max = -1;
  int latency_count = 0;
  int desc_total = 0;
  int port_descriptors [PORTS];
  int beat_total = 0;
  int abort_total = 0;
  int ready_low_cycles [PORTS];
  int drain_wait_cycles [PORTS];
  int open_drops [PORTS];
  int ended_drops [PORTS];
  int aligned_total = 0;
  int misaligned_total = 0;
  bit unknown_reported = 1'b0;
  bit report_request = 1'b0;

  function automatic bit scoreboard_on(int edge_number);
    return rst_sampled && edge_number > reset_rise_edge;
  endfunction

  // verdict slots
  function automatic bit place_verdict(int edge_number, logic [VERDICT_BITS-1:0] data);
    int slot;
    slot = edge_number % SLOT_COUNT;
    if (edge_number <= cycle || slot_used[slot]) begin
      return 1'b0;
    end
    slot_used[slot] = 1'b1;
    slot_cycle[slot] = edge_number;
    slot_data[slot] = data;
    slots_pending++;
    return 1'b1;
  endfunction

  // nearest free slot to the wanted edge that keeps the 320-cycle bound
  function automatic int reserve_verdict(int want, int earliest, int latest,
                                         logic [VERDICT_BITS-1:0] data);
    if (want < earliest) want = earliest;
    if (want > latest) want = latest;
    for (int edge_number = want; edge_number <= latest; edge_number++) begin
      if (place_verdict(edge_number, data)) return edge_number;
    end
    for (int edge_number = want - 1; edge_number >= earliest; edge_number--) begin
      if (place_verdict(edge_number, data)) return edge_number;
    end
    return -1;
  endfunction

  function automatic logic [VERDICT_BITS-1:0] packet_verdict(int id);
    return make_verdict(store.port[id], store.tag[id], store.drop[id], store.reason[id], store.payload[id]);
  endfunction

  function automatic void schedule_verdict(int id, int want, int edge_number);
    int placed;
    placed = reserve_verdict(want, edge_number + 1, store.start_cycle[id] + VERDICT_BOUND,
                             packet_verdict(id));
    if (placed < 0) begin
      fail($sformatf("packet processor found no verdict slot within %0d cycles for %s",
                     VERDICT_BOUND, store.text(id)));
    end
  endfunction

  // packet processor and queue manager restart with rst_n
  function automatic void models_reset(int edge_number);
    for (int port = 0; port < PORTS; port++) begin
      start_count[port] = 0;
      source_queue[port].delete();
      source_active[port].delete();
      offer_pending[port] = 1'b0;
      tokens[port] = 0.0;
      awaiting[port].delete();
      draining[port].delete();
      describing[port].delete();
      held_valid[port] = 1'b0;
      exp_verdict_drops[port] = 0;
      exp_quota_drops[port] = 0;
      exp_nobuf_drops[port] = 0;
      exp_stray[port] = 0;
    end
    for (int reason = 0; reason < REASONS; reason++) begin
      exp_reason[reason] = 0;
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_used[slot] = 1'b0;
    end
    slots_pending = 0;
    qm_used = 0;
    qm_due.delete();
    qm_last_due = 0;
    qm_hold = 1'b0;
    qm_release = 0;
    source_hold_until = edge_number + 1 + RESET_ENTRY_CYCLES;
  endfunction

  // same-cycle cases count only when the verdict met its planned segment
  function automatic void check_alignment(int id);
    if (store.align_segment[id] < 0 || store.align_cycle[id] < 0 || store.verdict_cycle[id] < 0) return;
    if (store.verdict_cycle[id] - store.align_cycle[id] == store.align_offset[id]) begin
      aligned_total++;
    end else begin
      misaligned_total++;
    end
  endfunction

  // accepted segment
  function automatic void accept_segment(int port, int edge_number);
    int id;
    int index;
    int bytes;
    id = offer_id[port];
    index = offer_index[port];
    bytes = store.segment_bytes(id, index);
    if (index == 0) begin
      store.tag[id] = start_count[port] % 256;
      start_count[port]++;
      store.start_cycle[id] = edge_number;
      if (store.planned_tag[id] >= 0 && store.planned_tag[id] != store.tag[id]) begin
        fail($sformatf("bench planned tag %0d but %s started", store.planned_tag[id], store.text(id)));
      end
      awaiting[port].push_back(id);
      if (store.fate[id] == FATE_QUOTA) exp_quota_drops[port]++;
      if (store.verdict_mode[id] == VERDICT_AUTO) begin
        schedule_verdict(id, edge_number + store.delay[id], edge_number);
      end
    end
    store.accepted[id] = index + 1;
    if (store.verdict_mode[id] == VERDICT_AFTER && index == store.verdict_segment[id]) begin
      schedule_verdict(id, edge_number + store.delay[id], edge_number);
    end
    if (index == store.align_segment[id]) begin
      store.align_cycle[id] = edge_number;
      check_alignment(id);
    end
    // a packet already dropped by its verdict is discarded and never truncated
    if (store.fate[id] == FATE_NOBUF && index == store.truncate[id] &&
        !(store.verdict_cycle[id] >= 0 && store.verdict_drop[id])) begin
      store.truncate_cycle[id] = edge_number;
      exp_nobuf_drops[port]++;
    end
    if (index == store.segments[id] - 1) begin
      store.end_cycle[id] = edge_number;
    end
    if (edge_number >= window_start && edge_number < window_end) begin
      window_bytes[port] += bytes + (index == 0 ? LINE_OVERHEAD : 0);
    end
    if (trace) begin
      $display("T %0d SEG %0d %0d %0d %0d %0d %064h", edge_number, port, seg_start[port], seg_end[port],
               seg_channel[port], seg_bytes[port], seg_data[port]);
    end
  endfunction

  // verdict at the pins
  function automatic void apply_verdict(int edge_number);
    int port;
    int tag;
    bit drop;
    int reason;
    int found;
    int id;
    port = verdict_data[47:45];
    tag = verdict_data[44:37];
    drop = verdict_data[36];
    reason = verdict_data[35:32];
    if (drop) begin
      exp_verdict_drops[port]++;
      exp_reason[reason]++;
    end
    found = -1;
    for (int position = 0; position < awaiting[port].size(); position++) begin
      if (store.tag[awaiting[port][position]] == tag) begin
        found = position;
        break;
      end
    end
    if (found < 0) begin
      exp_stray[port]++;
      return;
    end
    id = awaiting[port][found];
    awaiting[port].delete(found);
    store.verdict_cycle[id] = edge_number;
    store.verdict_drop[id] = drop;
    store.verdict_payload[id] = verdict_data[31:0];
    check_alignment(id);
    if (drop && store.fate[id] == FATE_NORMAL) begin
      if (store.end_cycle[id] < 0) open_drops[port]++;
      else ended_drops[port]++;
    end
    if (drop || store.fate[id] == FATE_QUOTA) begin
      return;
    end
    if (store.fate[id] == FATE_NOBUF) begin
      // truncation in the same or an earlier cycle leaves nothing to hand over
      if (store.truncate_cycle[id] >= 0) return;
      store.drain_pages[id] = (store.truncate[id] - 1) / SLOTS;
      if (store.truncate[id] % SLOTS == 0) store.optional_page[id] = store.truncate[id] / SLOTS - 1;
      store.abort_expected[id] = 1'b1;
      draining[port].push_back(id);
      return;
    end
    store.drain_pages[id] = page_count(store.segments[id]);
    store.describe[id] = 1'b1;
    draining[port].push_back(id);
    describing[port].push_back(id);
  endfunction

  // drain beat at the pins
  function automatic void take_beat(int port, int edge_number);
    int tag;
    int channel;
    int page;
    int beat;
    int bytes;
    bit last;
    int found;
    int id;
    int index;
    tag = drain_tag[port];
    channel = drain_channel[port];
    page = drain_page[port];
    beat = drain_beat[port];
    bytes = drain_bytes[port];
    last = drain_last[port];
    found = -1;
    beat_total++;

    // abort beat
    if (drain_abort[port]) begin
      for (int position = 0; position < draining[port].size(); position++) begin
        id = draining[port][position];
        if (store.tag[id] == tag && store.channel[id] == channel && store.abort_expected[id]) begin
          found = position;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("port %0d abort beat for tag %0d channel %0d matches no truncated forwarded packet",
                       port, tag, channel));
        return;
      end
      id = draining[port][found];
      if (drain_data[port] !== '0 || page != 0 || beat != 0 || bytes != 0 || !last) begin
        fail($sformatf("port %0d abort beat of %s has page %0d beat %0d bytes %0d last %0d data %0s",
                       port, store.text(id), page, beat, bytes, last,
                       drain_data[port] === '0 ? "zero" : "nonzero"));
      end
      if (store.truncate_cycle[id] < 0 || edge_number <= store.truncate_cycle[id]) begin
        fail($sformatf("port %0d abort beat of %s before its truncating segment", port, store.text(id)));
      end
      for (int page_index = 0; page_index < store.drain_pages[id]; page_index++) begin
        if (store.page_next[id][page_index] != store.beats_in_page(id, page_index)) begin
          fail($sformatf("port %0d abort beat of %s before page %0d was sent (%0d beats)", port,
                         store.text(id), page_index, store.page_next[id][page_index]));
        end
      end
      if (store.optional_page[id] >= 0 && store.page_next[id][store.optional_page[id]] != 0 &&
          store.page_next[id][store.optional_page[id]] != SLOTS) begin
        fail($sformatf("port %0d abort beat of %s inside page %0d", port, store.text(id),
                       store.optional_page[id]));
      end
      store.abort_seen[id] = 1'b1;
      abort_total++;
      draining[port].delete(found);
      return;
    end

    // page beat
    for (int position = 0; position < draining[port].size(); position++) begin
      id = draining[port][position];
      if (store.tag[id] == tag && store.channel[id] == channel &&
          (page < store.drain_pages[id] || page == store.optional_page[id]) &&
          store.page_next[id][page] == beat && beat < store.beats_in_page(id, page)) begin
        found = position;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d unexpected drain beat tag %0d channel %0d page %0d beat %0d last %0d bytes %0d",
                     port, tag, channel, page, beat, last, bytes));
      return;
    end
    id = draining[port][found];
    index = page * SLOTS + beat;
    if (index >= store.accepted[id]) begin
      fail($sformatf("port %0d beat %0d of page %0d of %s before its segment was accepted", port, beat,
                     page, store.text(id)));
    end
    if (bytes != store.segment_bytes(id, index)) begin
      fail($sformatf("port %0d page %0d beat %0d of %s has %0d bytes, expected %0d", port, page, beat,
                     store.text(id), bytes, store.segment_bytes(id, index)));
    end
    if (last != (beat == store.beats_in_page(id, page) - 1)) begin
      fail($sformatf("port %0d page %0d beat %0d of %s has last %0d", port, page, beat, store.text(id),
                     last));
    end
    if (drain_data[port] !== segment_data(id, index, seed)) begin
      fail($sformatf("port %0d page %0d beat %0d of %s has wrong data", port, page, beat,
                     store.text(id)));
    end
    store.page_next[id][page] = store.page_next[id][page] + 1;
    if (store.page_next[id][page] == store.beats_in_page(id, page) && page < store.drain_pages[id]) begin
      store.pages_done[id]++;
    end
    if (!store.abort_expected[id] && store.pages_done[id] == store.drain_pages[id]) begin
      draining[port].delete(found);
    end
  endfunction

  // descriptor at the pins
  function automatic void take_descriptor(int edge_number);
    int port;
    int tag;
    int length;
    int channel;
    int found;
    int id;
    int ready_edge;
    int latency;
    port = desc_data[63:61];
    tag = desc_data[60:53];
    length = desc_data[52:39];
    channel = desc_data[38:32];
    desc_total++;
    port_descriptors[port]++;
    found = -1;
    for (int position = 0; position < describing[port].size(); position++) begin
      id = describing[port][position];
      if (store.tag[id] == tag && store.channel[id] == channel) begin
        found = position;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected descriptor port %0d tag %0d length %0d channel %0d", port, tag, length,
                     channel));
      return;
    end
    id = describing[port][found];
    if (store.end_cycle[id] < 0 || store.verdict_cycle[id] < 0) begin
      fail($sformatf("descriptor of %s before both its last segment and verdict", store.text(id)));
      describing[port].delete(found);
      return;
    end
    if (length != store.length[id]) begin
      fail($sformatf("descriptor of %s has length %0d", store.text(id), length));
    end
    if (desc_data[31:0] !== store.verdict_payload[id]) begin
      fail($sformatf("descriptor of %s has payload %08h, expected %08h", store.text(id), desc_data[31:0],
                     store.verdict_payload[id]));
    end
    ready_edge = store.end_cycle[id] > store.verdict_cycle[id] ? store.end_cycle[id] : store.verdict_cycle[id];
    latency = edge_number - ready_edge;
    if (latency <= 0) begin
      fail($sformatf("descriptor of %s in the cycle of its last segment or verdict", store.text(id)));
    end

    if (store.measure[id]) begin
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      $display("latency %0d cycles: port %0d length %0d verdict %0s", latency, port, store.length[id],
               store.verdict_cycle[id] < store.end_cycle[id] ? "before the end" : "after the end");
    end
    store.desc_seen[id] = 1'b1;
    store.desc_cycle[id] = edge_number;
    describing[port].delete(found);
  endfunction

  // queue manager slots
  function automatic void queue_manager_take(int edge_number);
    int due;
    if (qm_used >= qm_slots) begin
      fail($sformatf("descriptor sent while the queue manager held no free slot (%0d of %0d used)",
                     qm_used, qm_slots));
    end
    qm_used++;
    due = edge_number + store.random_range(qm_delay_low, qm_delay_high);
    if (due <= qm_last_due) due = qm_last_due + 1;
    qm_last_due = due;
    qm_due.push_back(due);
  endfunction

  function automatic bit channel_busy(int port, int channel);
    for (int position = 0; position < source_active[port].size(); position++) begin
      if (store.channel[source_active[port][position]] == channel) return 1'b1;
    end
    return 1'b0;
  endfunction

  // generated packets
  function automatic void feed(int port);
    int id;
    int channel;
    bit early;
    if (!feed_enable[port]) return;
    while (source_queue[port].size() < 2) begin
      channel = feed_next_channel[port];
      feed_next_channel[port] = channel == feed_channel_high[port] ? feed_channel_low[port] : channel + 1;
      id = store.create(port, channel, store.random_range(feed_length_low[port], feed_length_high[port]));
      if (feed_drop_every[port] > 0) begin
        store.drop[id] = feed_count[port] % feed_drop_every[port] == feed_drop_every[port] - 1;
      end else begin
        store.drop[id] = store.random_range(0, 99) < feed_drop_percent[port];
      end
      early = store.random_range(0, 99) < feed_early_percent[port];
      store.delay[id] = early ? store.random_range(1, 12) : store.random_range(feed_delay_low[port], feed_delay_high[port]);
      store.fate[id] = feed_fate[port];
      source_queue[port].push_back(id);
      feed_count[port]++;
    end
  endfunction

  // next segment offer
  function automatic void advance_source(int port, int edge_number);
    int id;
    int candidates [$];
    if (line_bytes[port] > 0.0) begin
      tokens[port] += line_bytes[port];
      if (tokens[port] > MAX_CATCH_UP) tokens[port] = MAX_CATCH_UP;
    end
    if (offer_pending[port] || edge_number + 1 <= source_hold_until) return;
    while (source_active[port].size() < max_active[port] && source_queue[port].size() > 0) begin
      id = source_queue[port][0];
      if (store.release_edge[id] > edge_number + 1) break;
      if (channel_busy(port, store.channel[id])) break;
      void'(source_queue[port].pop_front());
      store.next_offer[id] = edge_number + 1;
      source_active[port].push_back(id);
    end
    for (int position = 0; position < source_active[port].size(); position++) begin
      id = source_active[port][position];
      if (store.next_offer[id] > edge_number + 1) continue;
      if (!store.unpaced[id] && line_bytes[port] > 0.0 && tokens[port] <= 0.0) continue;
      candidates.push_back(id);
    end
    if (candidates.size() == 0) return;
    id = random_pick[port] ? candidates[store.random_range(0, candidates.size() - 1)] : candidates[0];
    offer_pending[port] = 1'b1;
    offer_id[port] = id;
    offer_index[port] = store.accepted[id];
  endfunction

  function automatic void observe_segment(int port, int edge_number);
    int id;
    int index;
    if (seg_valid[port] !== 1'b1) return;
    if (seg_ready[port] !== 1'b1) begin
      if (scoreboard_on(edge_number)) ready_low_cycles[port]++;
      return;
    end
    if (!scoreboard_on(edge_number) || !offer_pending[port]) begin
      fail($sformatf("port %0d accepted a segment while its logic is in reset", port));
      offer_pending[port] = 1'b0;
      return;
    end
    id = offer_id[port];
    index = offer_index[port];
    accept_segment(port, edge_number);
    if (!store.unpaced[id]) begin
      tokens[port] -= store.segment_bytes(id, index) + (index == 0 ? LINE_OVERHEAD : 0);
    end
    store.next_offer[id] = edge_number + store.interval[id];
    offer_pending[port] = 1'b0;
    if (index == store.segments[id] - 1) begin
      for (int position = 0; position < source_active[port].size(); position++) begin
        if (source_active[port][position] == id) begin
          source_active[port].delete(position);
          break;
        end
      end
    end
  endfunction

  function automatic void observe_drain(int port, int edge_number);
    logic [DATA_BITS+35:0] beat;
    beat = {drain_data[port], drain_tag[port], drain_channel[port], drain_page[port], drain_beat[port],
            drain_last[port], drain_bytes[port], drain_abort[port], 6'd0};
    if (held_valid[port] && scoreboard_on(edge_number)) begin
      if (drain_valid[port] !== 1'b1 || beat !== held_beat[port]) begin
        fail($sformatf("port %0d withdrew or changed a drain beat before it was taken", port));
      end
    end
    held_valid[port] = 1'b0;

    // the output register's gate stays shut while the drain is idle, so the
    // fields hold still between beats, in test mode too. Only scan_en opens
    // every gate.
    if (drain_valid[port] === 1'b0 && scan_en === 1'b0 && scoreboard_on(edge_number)) begin
      if (idle_valid[port] && beat !== idle_beat[port]) begin
        fail($sformatf("port %0d changed its drain fields while drain valid was low", port));
      end
      idle_valid[port] = 1'b1;
      idle_beat[port] = beat;
    end else begin
      idle_valid[port] = 1'b0;
    end
    if (drain_valid[port] !== 1'b1) return;
    if (drain_ready[port] !== 1'b1) begin
      held_valid[port] = 1'b1;
      held_beat[port] = beat;
      return;
    end
    if (trace) begin
      $display("T %0d DRAIN %0d %0d %0d %0d %0d %0d %0d %0d %064h", edge_number, port, drain_tag[port],
               drain_channel[port], drain_page[port], drain_beat[port], drain_last[port],
               drain_bytes[port], drain_abort[port], drain_data[port]);
    end
    if (scoreboard_on(edge_number)) take_beat(port, edge_number);
    if (drain_last[port] && !drain_abort[port] && drain_window[port] > 0) drain_window[port]--;
  endfunction

  // cycles where the drain idles with a written page owed
  function automatic void count_drain_wait(int port, int edge_number);
    int id;
    if (drain_valid[port] === 1'b1 || drain_ready[port] !== 1'b1) return;
    for (int position = 0; position < draining[port].size(); position++) begin
      id = draining[port][position];
      if (edge_number - store.verdict_cycle[id] > 16) begin
        for (int page = 0; page < store.drain_pages[id]; page++) begin
          if (store.page_next[id][page] < store.beats_in_page(id, page) &&
              ((store.end_cycle[id] >= 0 && edge_number - store.end_cycle[id] > 16) ||
               store.accepted[id] >= (page + 1) * SLOTS + 16)) begin
            drain_wait_cycles[port]++;
            return;
          end
        end
      end
    end
  endfunction

  function automatic void check_outputs(int edge_number);
    bit in_reset;

    // test mode bypasses the synchronizers, so ready may rise at once, and the
    // logic enters reset at the first edge that samples rst_n low
    in_reset = edge_number >= reset_drive_edge + 1 + RESET_ENTRY_CYCLES &&
               (!rst_sampled || (scan_mode !== 1'b1 && edge_number <= reset_rise_edge + 1));
    if (!rst_sampled && reset_test_mode && edge_number > reset_fall_edge) in_reset = 1'b1;
    if (in_reset) begin
      if (seg_ready !== '0) fail($sformatf("segment ready %b while the logic is in reset", seg_ready));
      if (drain_valid !== '0) fail($sformatf("drain valid %b while the logic is in reset", drain_valid));
      if (desc_valid !== 1'b0) fail("descriptor valid while the logic is in reset");
    end
    if (scoreboard_on(edge_number) && !unknown_reported &&
        ($isunknown(seg_ready) || $isunknown(drain_valid) || $isunknown(desc_valid))) begin
      fail("segment ready, drain valid or descriptor valid unknown after reset");
      unknown_reported = 1'b1;
    end
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < awaiting[port].size(); position++) begin
        if (shown < 8) $display("  awaiting a verdict: %s", store.text(awaiting[port][position]));
        shown++;
      end
      for (int position = 0; position < draining[port].size(); position++) begin
        if (shown < 8) begin
          $display("  owed drain beats: %s, %0d of %0d pages sent, abort %0d", store.text(draining[port][position]),
                   store.pages_done[draining[port][position]], store.drain_pages[draining[port][position]],
                   store.abort_expected[draining[port][position]]);
        end
        shown++;
      end
      for (int position = 0; position < describing[port].size(); position++) begin
        if (shown < 8) $display("  owed a descriptor: %s", store.text(describing[port][position]));
        shown++;
      end
      if (source_queue[port].size() > 0 || source_active[port].size() > 0) begin
        $display("  port %0d source still holds %0d packets", port,
                 source_queue[port].size() + source_active[port].size());
      end
    end
    $display("  %0d packets outstanding in all", shown);
  endfunction

  function automatic bit traffic_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (source_queue[port].size() > 0 || source_active[port].size() > 0 || offer_pending[port] ||
          awaiting[port].size() > 0 || draining[port].size() > 0 || describing[port].size() > 0) begin
        return 1'b0;
      end
    end
    return slots_pending == 0;
  endfunction

  // the bench's clocked process
  logic [PORTS-1:0] next_valid;
  logic [PORTS-1:0] next_start;
  logic [PORTS-1:0] next_end;
  logic [CHANNEL_BITS-1:0] next_channel [PORTS];
  logic [BYTE_BITS-1:0] next_bytes [PORTS];
  logic [DATA_BITS-1:0] next_data [PORTS];
  logic [PORTS-1:0] next_drain_ready;

  always @(posedge clk) begin : bench_cycle
    int edge_number;
    int slot;
    int id;
    int index;
    edge_number = cycle;

    // observe
    if (rst_n !== rst_sampled) begin
      rst_sampled = rst_n;
      if (rst_n) begin
        reset_rise_edge = edge_number;
      end else begin
        reset_fall_edge = edge_number;
        reset_test_mode = scan_mode === 1'b1;
      end
      if (trace) $display("T %0d RESET %0d", edge_number, rst_n ? 0 : 1);
    end
    if (scan_mode !== mode_sampled) begin
      mode_sampled = scan_mode;
      if (trace) $display("T %0d TESTMODE %0d", edge_number, scan_mode ? 1 : 0);
    end
    for (int port = 0; port < PORTS; port++) begin
      observe_segment(port, edge_number);
    end
    if (verdict_valid === 1'b1) begin
      if (trace) begin
        $display("T %0d VERDICT %0d %0d %0d %0d %08h", edge_number, verdict_data[47:45], verdict_data[44:37],
                 verdict_data[36], verdict_data[35:32], verdict_data[31:0]);
      end
      if (scoreboard_on(edge_number)) apply_verdict(edge_number);
    end
    for (int port = 0; port < PORTS; port++) begin
      if (window_start >= 0 && scoreboard_on(edge_number)) count_drain_wait(port, edge_number);
      observe_drain(port, edge_number);
    end
    if (desc_valid === 1'b1) begin
      if (trace) begin
        $display("T %0d DESC %0d %0d %0d %0d %08h", edge_number, desc_data[63:61], desc_data[60:53],
                 desc_data[52:39], desc_data[38:32], desc_data[31:0]);
      end
      if (scoreboard_on(edge_number)) begin
        queue_manager_take(edge_number);
        take_descriptor(edge_number);
      end
    end
    if (desc_credit === 1'b1) qm_used--;
    check_outputs(edge_number);
    if (report_request) begin
      report_outstanding();
      report_request = 1'b0;
    end

    // core reset requested by the test
    if (request_rst_n !== rst_n) begin
      if (!request_rst_n) begin
        reset_drive_edge = edge_number;
        models_reset(edge_number);
      end
    end
    rst_n <= request_rst_n;

    // drive
    for (int port = 0; port < PORTS; port++) begin
      feed(port);
      advance_source(port, edge_number);
      next_valid[port] = offer_pending[port];
      if (offer_pending[port]) begin
        id = offer_id[port];
        index = offer_index[port];
        next_start[port] = index == 0;
        next_end[port] = index == store.segments[id] - 1;
        next_channel[port] = store.channel[id];
        next_bytes[port] = store.segment_bytes(id, index);
        next_data[port] = segment_data(id, index, seed);
      end else begin
        next_start[port] = store.random_word() & 1;
        next_end[port] = store.random_word() & 1;
        next_channel[port] = store.random_word();
        next_bytes[port] = store.random_word();
        next_data[port] = segment_data(-1 - port, edge_number, seed);
      end
      case (drain_mode[port])
        DRAIN_STALL: next_drain_ready[port] = drain_window[port] > 0;
        DRAIN_RANDOM: next_drain_ready[port] = store.random_range(0, 99) < drain_percent[port];
        default: next_drain_ready[port] = 1'b1;
      endcase
    end
    seg_valid <= next_valid;
    seg_start <= next_start;
    seg_end <= next_end;
    seg_channel <= next_channel;
    seg_bytes <= next_bytes;
    seg_data <= next_data;
    drain_ready <= next_drain_ready;
    slot = (edge_number + 1) % SLOT_COUNT;
    if (slot_used[slot] && slot_cycle[slot] == edge_number + 1) begin
      verdict_valid <= 1'b1;
      verdict_data <= slot_data[slot];
      slot_used[slot] = 1'b0;
      slots_pending--;
    end else begin
      verdict_valid <= 1'b0;
      verdict_data <= {store.random_word(), store.random_word()};
    end
    // a test that withholds credits can still release them one at a time
    if ((!qm_hold || qm_release > 0) && qm_due.size() > 0 && qm_due[0] <= edge_number + 1) begin
      desc_credit <= 1'b1;
      void'(qm_due.pop_front());
      if (qm_hold) qm_release--;
    end else begin
      desc_credit <= 1'b0;
    end

    // watchdog
    if (edge_number >= watchdog_cycles || error_count > 400) begin
      $display("ERROR cycle %0d: run stopped by the watchdog (%0d errors)", edge_number, error_count);
      report_outstanding();
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    cycle = cycle + 1;
  end

  // apb master, one process drives the bus and presetn
  int apb_kind = APB_IDLE;
  bit apb_request_write;
  logic [11:0] apb_request_addr;
  logic [31:0] apb_request_wdata;
  bit apb_first_write;
  logic [11:0] apb_first_addr;
  logic [31:0] apb_first_wdata;
  logic [31:0] apb_response_data;
  bit apb_response_error;

  task automatic apb_complete(input logic [11:0] addr, input bit write);
    int waits;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_ready !== 1'b1 && waits < 400);
    if (apb_ready !== 1'b1) begin
      fail($sformatf("apb access to %03h never completed", addr));
    end
    if ($isunknown(apb_slverr) || (!write && apb_slverr === 1'b0 && $isunknown(apb_rdata))) begin
      fail($sformatf("apb access to %03h ended with an unknown response", addr));
    end
    apb_response_data = apb_rdata;
    apb_response_error = apb_slverr === 1'b1;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  initial begin : apb_master
    repeat (3) @(posedge pclk);
    presetn <= 1'b1;
    forever begin
      @(posedge pclk);
      if (apb_kind != APB_IDLE) begin
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= apb_request_write;
        apb_addr <= apb_request_addr;
        apb_wdata <= apb_request_write ? apb_request_wdata : {20'h5a5a5, apb_request_addr};
        @(posedge pclk);
        apb_enable <= 1'b1;
        if (apb_kind == APB_ACCESS) begin
          apb_complete(apb_request_addr, apb_request_write);
        end else begin

          // presetn falls during the wait states, and the next access starts
          // in the first cycle after it rises
          @(posedge pclk);
          if (apb_ready === 1'b1) fail("apb access completed with no wait state, so no reset could interrupt it");
          presetn <= 1'b0;
          apb_sel <= 1'b0;
          apb_enable <= 1'b0;
          repeat (3) @(posedge pclk);
          presetn <= 1'b1;
          apb_sel <= 1'b1;
          apb_write <= apb_first_write;
          apb_addr <= apb_first_addr;
          apb_wdata <= apb_first_wdata;
          @(posedge pclk);
          apb_enable <= 1'b1;
          apb_complete(apb_first_addr, apb_first_write);
        end
        apb_kind = APB_IDLE;
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_kind = APB_ACCESS;
    wait (apb_kind == APB_IDLE);
    rdata = apb_response_data;
    slverr = apb_response_error;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit slverr);
    apb_access(1'b0, addr, '0, data, slverr);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (slverr) begin
      fail($sformatf("read of %0s (%03h) ended with PSLVERR", name, addr));
    end else if (data !== expected) begin
      fail($sformatf("%0s (%03h) reads %0d (%08h), expected %0d", name, addr, data, data, expected));
    end
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] value, input bit error_expected,
                              input string name);
    logic [31:0] data;
    bit slverr;
    apb_access(1'b1, addr, value, data, slverr);
    if (slverr != error_expected) begin
      fail($sformatf("write of %0s (%03h) ended with PSLVERR %0d, expected %0d", name, addr, slverr,
                     error_expected));
    end
  endtask

  task automatic read_error_expect(input logic [11:0] addr, input string name);
    logic [31:0] data;
    bit slverr;
    apb_access(1'b0, addr, '0, data, slverr);
    if (!slverr) fail($sformatf("read of %0s (%03h) ended without PSLVERR", name, addr));
  endtask

  // test helpers, called between clk edges
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(int edge_number);
    while (cycle < edge_number) @(negedge clk);
  endtask

  task automatic wait_idle(int limit, string where);
    int start;
    start = cycle;
    @(negedge clk);
    while (!traffic_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic still outstanding %0d cycles after %0s", limit, where));
        report_request = 1'b1;
        return;
      end
    end
  endtask

  // wait until the port has no packet waiting for a verdict or a descriptor
  task automatic wait_settled(int port, int limit, string where);
    int start;
    start = cycle;
    @(negedge clk);
    while (source_queue[port].size() > 0 || source_active[port].size() > 0 || offer_pending[port] ||
           awaiting[port].size() > 0 || describing[port].size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("port %0d not settled %0d cycles after %0s", port, limit, where));
        report_request = 1'b1;
        return;
      end
    end
  endtask

  // wait until every packet has its verdict and descriptor
  task automatic wait_all_settled(int limit, string where);
    for (int port = 0; port < PORTS; port++) begin
      wait_settled(port, limit, where);
    end
  endtask

  // wait until every source has sent its packets
  task automatic wait_sources(int limit, string where);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (source_queue[port].size() > 0 || source_active[port].size() > 0 || offer_pending[port]) busy = 1'b1;
      end
      if (busy && cycle - start > limit) begin
        fail($sformatf("sources still busy %0d cycles after %0s", limit, where));
        report_request = 1'b1;
        return;
      end
    end while (busy);
  endtask

  function automatic int next_tag(int port);
    int pending;
    pending = 0;
    for (int position = 0; position < source_queue[port].size(); position++) begin
      if (store.accepted[source_queue[port][position]] == 0) pending++;
    end
    for (int position = 0; position < source_active[port].size(); position++) begin
      if (store.accepted[source_active[port][position]] == 0) pending++;
    end
    return (start_count[port] + pending) % 256;
  endfunction

  function automatic int add_packet(int port, int channel, int length, bit drop);
    int id;
    id = store.create(port, channel, length);
    store.drop[id] = drop;
    source_queue[port].push_back(id);
    return id;
  endfunction

  // packet sent at one segment a cycle from a given edge, verdict placed by the test
  function automatic int add_timed_packet(int port, int channel, int length, bit drop, int release_edge);
    int id;
    id = store.create(port, channel, length);
    store.drop[id] = drop;
    store.release_edge[id] = release_edge;
    store.unpaced[id] = 1'b1;
    store.verdict_mode[id] = VERDICT_MANUAL;
    store.planned_tag[id] = next_tag(port);
    source_queue[port].push_back(id);
    return id;
  endfunction

  function automatic void place_packet_verdict(int id, int edge_number);
    if (!place_verdict(edge_number, make_verdict(store.port[id], store.planned_tag[id], store.drop[id],
                                                 store.reason[id], store.payload[id]))) begin
      fail($sformatf("bench could not place the verdict of %s at edge %0d", store.text(id), edge_number));
    end
  endfunction

  function automatic void set_feed(int port, int length_low, int length_high, real gbps, int active);
    feed_enable[port] = 1'b1;
    feed_length_low[port] = length_low;
    feed_length_high[port] = length_high;
    line_bytes[port] = gbps * period_ns / 8.0;
    max_active[port] = active;
    random_pick[port] = 1'b1;
  endfunction

  function automatic void stop_feeds();
    for (int port = 0; port < PORTS; port++) begin
      feed_enable[port] = 1'b0;
    end
  endfunction

  function automatic real gbps_to_bytes(real gbps);
    return gbps * period_ns / 8.0;
  endfunction

  function automatic logic [11:0] port_register(logic [11:0] base, int port);
    if (base >= 12'h100) return base + 12'(16 * port);
    return base + 12'(4 * port);
  endfunction

  // drop verdicts must reach open and ended packets of every port
  function automatic void check_drops_on_every_port();
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d dropped %0d open and %0d ended packets by verdict", port, open_drops[port],
               ended_drops[port]);
      if (open_drops[port] == 0 || ended_drops[port] == 0) begin
        fail($sformatf("port %0d was not given drop verdicts for both open and ended packets", port));
      end
    end
  endfunction

  // power-on reset and defaults
  task automatic start_run();
    store.random_state = mix32(seed ^ 32'h5a17c3e1) | 32'h1;
    for (int port = 0; port < PORTS; port++) begin
      start_count[port] = 0;
      offer_pending[port] = 1'b0;
      tokens[port] = 0.0;
      line_bytes[port] = gbps_to_bytes(201.0);
      max_active[port] = 1;
      random_pick[port] = 1'b0;
      feed_enable[port] = 1'b0;
      feed_length_low[port] = 160;
      feed_length_high[port] = 161;
      feed_channel_low[port] = 0;
      feed_channel_high[port] = CONTEXTS - 1;
      feed_next_channel[port] = port % CONTEXTS;
      feed_count[port] = 0;
      feed_drop_every[port] = 8;
      feed_drop_percent[port] = 0;
      feed_early_percent[port] = 25;
      feed_delay_low[port] = 12;
      feed_delay_high[port] = 250;
      feed_fate[port] = FATE_NORMAL;
      drain_mode[port] = DRAIN_READY;
      drain_percent[port] = 100;
      drain_window[port] = 0;
      held_valid[port] = 1'b0;
      window_bytes[port] = 0;
      ready_low_cycles[port] = 0;
      drain_wait_cycles[port] = 0;
      open_drops[port] = 0;
      ended_drops[port] = 0;
      exp_verdict_drops[port] = 0;
      exp_quota_drops[port] = 0;
      exp_nobuf_drops[port] = 0;
      exp_stray[port] = 0;
    end
    for (int reason = 0; reason < REASONS; reason++) begin
      exp_reason[reason] = 0;
    end
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      slot_used[slot] = 1'b0;
    end
    request_rst_n = 1'b0;
    wait_cycles(20);

    // the core leaves reset only once the apb reset has cleared the slave's
    // request. The core's side of that crossing has no reset, so in a
    // four-state run an unknown request would reach QUOTA and CREDITS
    while (presetn !== 1'b1) wait_cycles(1);
    request_rst_n = 1'b1;

    // the apb side refuses accesses for up to four pclk cycles after the rise
    repeat (5) @(posedge pclk);
    wait_cycles(1);
  endtask

  // drain out, registers and counters at the end of every run
  task automatic finish_run(int limit);
    logic [31:0] value [4];
    bit slverr;
    stop_feeds();
    wait_idle(limit, "the end of traffic");
    wait_cycles(20);
    while (qm_due.size() > 0 && !qm_hold) @(negedge clk);
    read_expect(ADDR_CREDITS, qm_slots, "CREDITS at the end");
    for (int port = 0; port < PORTS; port++) begin
      read_expect(port_register(ADDR_PAGES, port), 0, $sformatf("PAGES %0d at the end", port));
      apb_read(port_register(ADDR_VERDICT_DROPS, port), value[0], slverr);
      apb_read(port_register(ADDR_QUOTA_DROPS, port), value[1], slverr);
      apb_read(port_register(ADDR_NOBUF_DROPS, port), value[2], slverr);
      apb_read(port_register(ADDR_STRAY, port), value[3], slverr);
      if (trace) begin
        $display("T %0d COUNTERS %0d %0d %0d %0d %0d", cycle, port, value[0], value[1], value[2], value[3]);
      end
      if (value[0] !== exp_verdict_drops[port]) begin
        fail($sformatf("VERDICT_DROPS %0d reads %0d, expected %0d", port, value[0], exp_verdict_drops[port]));
      end
      if (value[1] !== exp_quota_drops[port]) begin
        fail($sformatf("QUOTA_DROPS %0d reads %0d, expected %0d", port, value[1], exp_quota_drops[port]));
      end
      if (value[2] !== exp_nobuf_drops[port]) begin
        fail($sformatf("NOBUF_DROPS %0d reads %0d, expected %0d", port, value[2], exp_nobuf_drops[port]));
      end
      if (value[3] !== exp_stray[port]) begin
        fail($sformatf("STRAY %0d reads %0d, expected %0d", port, value[3], exp_stray[port]));
      end
    end
    for (int reason = 0; reason < REASONS; reason++) begin
      read_expect(ADDR_REASON_DROPS + 12'(4 * reason), exp_reason[reason],
                  $sformatf("REASON_DROPS %0d", reason));
    end
    $display("run %0s: %0d packets, %0d drain beats, %0d abort beats, %0d descriptors, %0d cycles",
             test_name, store.total, beat_total, abort_total, desc_total, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // line rate on every port, then isolated packets for the commit latency
  task automatic latency_packet(int port, int length, bit early);
    int id;
    int release_edge;
    release_edge = cycle + 3;
    id = add_timed_packet(port, 3, length, 1'b0, release_edge);
    store.measure[id] = 1'b1;
    if (early) begin
      place_packet_verdict(id, release_edge + (store.segments[id] - 1) / 2);
    end else begin
      place_packet_verdict(id, release_edge + store.segments[id] - 1 + store.random_range(2, 6));
    end
    wait_idle(1000 + store.segments[id], "a latency packet");
  endtask

  task automatic test_workload();
    real gbps;
    real lowest;
    int lowest_port;
    int sizes [5];
    watchdog_cycles = 30000;
    start_run();
    for (int port = 0; port < PORTS; port++) begin
      set_feed(port, 160, 161, 201.0, 3);
    end
    window_start = cycle + 500;
    window_end = window_start + 6000;
    wait_until_cycle(window_end);
    stop_feeds();
    wait_idle(3000, "the workload");
    lowest = 1.0e9;
    lowest_port = 0;
    for (int port = 0; port < PORTS; port++) begin
      gbps = window_bytes[port] * 8.0 / ((window_end - window_start) * period_ns);
      $display("port %0d accepted %0.2f Gb/s, input waited %0d cycles, drain idle with pages owed %0d cycles",
               port, gbps, ready_low_cycles[port], drain_wait_cycles[port]);
      if (gbps < lowest) begin
        lowest = gbps;
        lowest_port = port;
      end
    end
    window_start = -1;

    // quiet phase, one packet in flight at a time
    sizes = '{64, 160, 161, 1518, 9216};
    foreach (sizes[size]) begin
      latency_packet(0, sizes[size], 1'b1);
      latency_packet(0, sizes[size], 1'b0);
    end
    for (int port = 1; port < PORTS; port++) begin
      latency_packet(port, 161, 1'b1);
      latency_packet(port, 1518, 1'b0);
      latency_packet(port, 32, 1'b0);
    end
    check_drops_on_every_port();
    $display("FIGURE port_gbps %0.2f", lowest);
    if (latency_count > 0) begin
      $display("FIGURE commit_latency_cycles %0d", latency_max);
    end else begin
      fail("no descriptor of a latency packet was seen");
    end
    finish_run(3000);
  endtask

  // wait until the even ports have sent and drained every packet
  task automatic wait_even_ports(int limit, string where);
    int start;
    bit busy;
    start = cycle;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int port = 0; port < PORTS; port += 2) begin
        if (source_queue[port].size() > 0 || source_active[port].size() > 0 || offer_pending[port] ||
            awaiting[port].size() > 0 || draining[port].size() > 0) busy = 1'b1;
      end
      if (busy && cycle - start > limit) begin
        fail($sformatf("even ports still busy %0d cycles after %0s", limit, where));
        report_request = 1'b1;
        return;
      end
    end while (busy);
  endtask

  // core resets in mid-traffic, first in test mode and then in functional
  // mode with state in every kind of gated bank
  task automatic test_core_reset();
    bit slverr;
    logic [31:0] data;
    int fall_edge;
    int id;
    int long_id [PORTS];
    watchdog_cycles = 20000;
    start_run();
    qm_delay_low = 20;
    qm_delay_high = 60;
    for (int port = 0; port < PORTS; port++) begin
      set_feed(port, 100, 700, 150.0, 3);
    end
    wait_cycles(200);

    // test mode with scan_en low, where the reset synchronizers are bypassed
    // and the clock gates follow their enables
    scan_mode = 1'b1;
    write_expect(port_register(ADDR_QUOTA, 6), 90, 1'b0, "QUOTA 6 in test mode");
    wait_cycles(250);
    request_rst_n = 1'b0;
    wait_cycles(40);
    request_rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    read_expect(port_register(ADDR_QUOTA, 6), QUOTA_DEFAULT, "QUOTA 6 after a core reset in test mode");
    wait_cycles(200);
    scan_mode = 1'b0;

    // functional mode. The next reset reaches the gated banks through the
    // reset term of their enables, as it did in test mode.
    write_expect(port_register(ADDR_QUOTA, 5), 100, 1'b0, "QUOTA 5");
    write_expect(port_register(ADDR_QUOTA, 3), 120, 1'b0, "QUOTA 3");
    for (int port = 0; port < PORTS; port += 2) begin
      feed_enable[port] = 1'b0;
    end
    wait_even_ports(2000, "the feeds of the even ports");

    // every port drops two packets, with every reason once over the ports,
    // and gets a stray verdict. The even ports then hold seven forwarded
    // packets and a 9,217-byte packet forwarded before its truncation under a
    // stalled drain, so that its abort beat waits, and drop a start at the
    // quota.
    for (int port = 0; port < PORTS; port++) begin
      for (int count = 0; count < 2; count++) begin
        id = add_packet(port, 6 + count, store.random_range(1, 96), 1'b1);
        store.reason[id] = 2 * port + count;
        store.delay[id] = store.random_range(2, 40);
      end
      data = 32'h0bad_0100 + port;
      if (reserve_verdict(cycle + 2 + port, cycle + 2, cycle + 100,
                          make_verdict(port, (start_count[port] + 100) % 256, 1'b0, 0, data)) < 0) begin
        fail("bench slot");
      end
      if (port % 2 == 1) continue;
      drain_mode[port] = DRAIN_STALL;
      max_active[port] = 1;
      for (int count = 0; count < 7; count++) begin
        id = add_packet(port, 1 + count % 5, 512, 1'b0);
        store.unpaced[id] = 1'b1;
        store.delay[id] = store.random_range(8, 40);
      end
      id = add_packet(port, 0, MAX_PACKET_BYTES + 1, 1'b0);
      store.unpaced[id] = 1'b1;
      store.fate[id] = FATE_NOBUF;
      store.truncate[id] = MAX_PACKET_BYTES / 32;
      store.verdict_mode[id] = VERDICT_AFTER;
      store.verdict_segment[id] = 2;
      store.delay[id] = 2;
      long_id[port] = id;
      id = add_packet(port, 1, 64, 1'b0);
      store.fate[id] = FATE_QUOTA;
      store.delay[id] = 8;
    end
    for (int port = 0; port < PORTS; port += 2) begin
      wait_settled(port, 2000, "the held pages");
    end
    wait_cycles(20);
    $display("core reset with port 0 at tag %0d, %0d credits in flight, %0d packets of port 1 open",
             start_count[0] % 256, qm_due.size(), awaiting[1].size() + draining[1].size());
    if (start_count[0] % 256 == 0 || qm_due.size() == 0) begin
      fail("core reset case did not reach a nonzero tag with credits in flight");
    end
    for (int port = 0; port < PORTS; port++) begin
      if (exp_verdict_drops[port] == 0 || exp_stray[port] == 0 ||
          (port % 2 == 0 && (exp_quota_drops[port] == 0 || exp_nobuf_drops[port] == 0 ||
                             !store.abort_expected[long_id[port]] || store.abort_seen[long_id[port]]))) begin
        fail($sformatf("core reset case did not reach its counts and waiting abort on port %0d", port));
      end
    end
    for (int reason = 0; reason < REASONS; reason++) begin
      if (exp_reason[reason] == 0) fail($sformatf("core reset case did not count reason %0d", reason));
    end

    // rst_n falls while a read is in flight, after the core has taken it
    fork
      apb_read(port_register(ADDR_QUOTA, 3), data, slverr);
      begin
        @(posedge apb_enable);
        wait_cycles(8);
        request_rst_n = 1'b0;
        fall_edge = cycle;
      end
    join
    if (!slverr && data !== 120) begin
      fail($sformatf("read of QUOTA 3 across the core reset returned %0d without PSLVERR, expected 120", data));
    end
    for (int port = 0; port < PORTS; port += 2) begin
      drain_mode[port] = DRAIN_READY;
    end
    wait_until_cycle(fall_edge + 60);

    // verdicts and apb accesses while the core is in reset
    if (!place_verdict(cycle + 2, make_verdict(1, 3, 1'b1, 4, 32'h0bad_0001))) fail("bench slot");
    read_error_expect(port_register(ADDR_QUOTA, 0), "QUOTA 0 during core reset");
    wait_until_cycle(fall_edge + 160);

    // verdict in the first cycle after rst_n rises
    request_rst_n = 1'b1;
    if (!place_verdict(cycle + 1, make_verdict(0, 0, 1'b1, 5, 32'h0bad_0002))) fail("bench slot");

    // an apb access in the first pclk cycle after the rise fails with no
    // effect or is served, since the slave may still see the core in reset
    apb_access(1'b1, port_register(ADDR_QUOTA, 1), 77, data, slverr);
    repeat (6) @(posedge pclk);
    read_expect(port_register(ADDR_QUOTA, 5), QUOTA_DEFAULT, "QUOTA 5 after core reset");
    read_expect(port_register(ADDR_QUOTA, 3), QUOTA_DEFAULT, "QUOTA 3 after core reset");
    read_expect(port_register(ADDR_QUOTA, 1), slverr ? QUOTA_DEFAULT : 77, "QUOTA 1 written at the rise");

    // the even ports fill their quota again under a stalled drain, which a
    // page still held from before the reset would cut short
    for (int port = 0; port < PORTS; port += 2) begin
      drain_mode[port] = DRAIN_STALL;
      for (int count = 0; count < QUOTA_DEFAULT / SLOTS; count++) begin
        id = add_packet(port, count % CONTEXTS, 512, 1'b0);
        store.unpaced[id] = 1'b1;
        store.delay[id] = store.random_range(8, 40);
      end
      id = add_packet(port, 1, 64, 1'b0);
      store.fate[id] = FATE_QUOTA;
      store.delay[id] = 8;
    end
    for (int port = 0; port < PORTS; port += 2) begin
      wait_settled(port, 2000, "the quota filled after the reset");
    end
    for (int port = 0; port < PORTS; port += 2) begin
      drain_mode[port] = DRAIN_READY;
    end
    wait_even_ports(2000, "the quota filled after the reset");
    for (int port = 0; port < PORTS; port += 2) begin
      max_active[port] = 3;
      feed_enable[port] = 1'b1;
    end
    wait_cycles(200);
    finish_run(4000);
  endtask

  // apb reset in the middle of accesses
  task automatic abandoned_access(input bit write, input logic [11:0] addr, input logic [31:0] value,
                                  input bit first_write, input logic [11:0] first_addr,
                                  input logic [31:0] first_value, output logic [31:0] first_data,
                                  output bit first_slverr);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = value;
    apb_first_write = first_write;
    apb_first_addr = first_addr;
    apb_first_wdata = first_value;
    apb_kind = APB_ABANDON;
    wait (apb_kind == APB_IDLE);
    first_data = apb_response_data;
    first_slverr = apb_response_error;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit slverr;
    watchdog_cycles = 20000;
    start_run();
    for (int port = 0; port < PORTS; port++) begin
      set_feed(port, 100, 900, 150.0, 3);
    end
    write_expect(port_register(ADDR_QUOTA, 2), 90, 1'b0, "QUOTA 2");
    write_expect(port_register(ADDR_QUOTA, 5), 80, 1'b0, "QUOTA 5");
    wait_cycles(200);

    // write abandoned, then a read
    abandoned_access(1'b1, port_register(ADDR_QUOTA, 5), 70, 1'b0, port_register(ADDR_QUOTA, 2), 0,
                     data, slverr);
    if (slverr || data !== 90) begin
      fail($sformatf("first read after the apb reset: PSLVERR %0d data %0d, expected 90", slverr, data));
    end
    apb_read(port_register(ADDR_QUOTA, 5), data, slverr);
    if (slverr || (data !== 80 && data !== 70)) begin
      fail($sformatf("QUOTA 5 after an abandoned write reads %0d with PSLVERR %0d", data, slverr));
    end
    for (int port = 0; port < PORTS; port++) begin
      if (port != 2 && port != 5) begin
        read_expect(port_register(ADDR_QUOTA, port), QUOTA_DEFAULT, $sformatf("QUOTA %0d", port));
      end
    end
    wait_cycles(200);

    // read abandoned, then a write
    abandoned_access(1'b0, port_register(ADDR_VERDICT_DROPS, 0), 0, 1'b1, port_register(ADDR_QUOTA, 6), 60,
                     data, slverr);
    if (slverr) fail("first write after the apb reset ended with PSLVERR");
    read_expect(port_register(ADDR_QUOTA, 6), 60, "QUOTA 6 written after the apb reset");
    read_expect(port_register(ADDR_QUOTA, 2), 90, "QUOTA 2");
    wait_cycles(400);
    finish_run(4000);
  endtask

  // registers, quotas, credits and counters
  task automatic test_registers();
    logic [11:0] unmapped [12];
    logic [11:0] read_only [9];
    int id;
    int tag;
    watchdog_cycles = 40000;
    start_run();

    // reset values. The counters count from zero, so the reads at the end of
    // the run check theirs.
    for (int port = 0; port < PORTS; port++) begin
      read_expect(port_register(ADDR_QUOTA, port), QUOTA_DEFAULT, $sformatf("QUOTA %0d", port));
      read_expect(port_register(ADDR_PAGES, port), 0, $sformatf("PAGES %0d", port));
    end
    read_expect(ADDR_CREDITS, CREDIT_DEFAULT, "CREDITS");

    // unmapped and read-only addresses
    unmapped = '{12'h024, 12'h03C, 12'h060, 12'h0FC, 12'h180, 12'h1F4, 12'h240, 12'h2FC, 12'h800,
                 12'hFFC, 12'h001, 12'h102};
    foreach (unmapped[position]) begin
      write_expect(unmapped[position], 32'hFFFF_FFFF, 1'b1, "an unmapped address");
      read_error_expect(unmapped[position], "an unmapped address");
    end
    read_only = '{12'h040, 12'h05C, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h17C, 12'h200, 12'h23C};
    foreach (read_only[position]) begin
      write_expect(read_only[position], 32'hFFFF_FFFF, 1'b1, "a read-only register");
      read_expect(read_only[position], 0, "a read-only register after a write");
    end

    // read-write registers keep bits 7:0
    for (int port = 0; port < PORTS; port++) begin
      write_expect(port_register(ADDR_QUOTA, port), 32'hA5A5_A500 | (port * 16 + 3), 1'b0, "QUOTA");
    end
    for (int port = 0; port < PORTS; port++) begin
      read_expect(port_register(ADDR_QUOTA, port), port * 16 + 3, $sformatf("QUOTA %0d", port));
      write_expect(port_register(ADDR_QUOTA, port), 32'hFFFF_FF60, 1'b0, "QUOTA");
      read_expect(port_register(ADDR_QUOTA, port), QUOTA_DEFAULT, $sformatf("QUOTA %0d", port));
    end
    write_expect(ADDR_CREDITS, 32'h1234_5603, 1'b0, "CREDITS");
    read_expect(ADDR_CREDITS, 3, "CREDITS");

    // three credits allow three descriptors and no more
    qm_slots = 3;
    qm_hold = 1'b1;
    for (int count = 0; count < 6; count++) begin
      id = add_packet(0, count, 160, 1'b0);
      store.delay[id] = store.random_range(8, 40);
    end
    for (int count = 0; count < 2; count++) begin
      id = add_packet(5, count, 96, 1'b0);
      store.delay[id] = store.random_range(8, 40);
    end
    wait_cycles(400);
    if (desc_total != 3) fail($sformatf("%0d descriptors sent on three credits", desc_total));
    qm_hold = 1'b0;
    wait_idle(2000, "the credit case");
    read_expect(ADDR_CREDITS, 3, "CREDITS with every credit returned");
    write_expect(ADDR_CREDITS, CREDIT_DEFAULT, 1'b0, "CREDITS");
    qm_slots = CREDIT_DEFAULT;

    // quota 0 drops every start, on every port, with forward and drop
    // verdicts. A port takes more of these than the log has entries, which
    // it can only if each verdict releases its entry.
    for (int port = 0; port < PORTS; port++) begin
      write_expect(port_register(ADDR_QUOTA, port), 0, 1'b0, $sformatf("QUOTA %0d", port));
      for (int count = 0; count < LOG_ENTRIES + 4; count++) begin
        id = add_packet(port, count % CONTEXTS, store.random_range(1, count < 4 ? 600 : 32), count % 2 == 1);
        store.fate[id] = FATE_QUOTA;
        store.delay[id] = store.random_range(1, 40);
      end
    end
    wait_idle(2000, "quota 0");
    for (int port = 1; port < PORTS; port++) begin
      write_expect(port_register(ADDR_QUOTA, port), QUOTA_DEFAULT, 1'b0, $sformatf("QUOTA %0d", port));
    end

    // a start is dropped exactly when the port holds its quota
    write_expect(port_register(ADDR_QUOTA, 0), 3, 1'b0, "QUOTA 0");
    drain_mode[0] = DRAIN_STALL;
    void'(add_packet(0, 1, 300, 1'b0));
    wait_settled(0, 2000, "three pages held");
    read_expect(port_register(ADDR_PAGES, 0), 3, "PAGES 0 with three pages held");
    id = add_packet(0, 2, 64, 1'b0);
    store.fate[id] = FATE_QUOTA;
    wait_settled(0, 2000, "a start at the quota");
    read_expect(port_register(ADDR_PAGES, 0), 3, "PAGES 0 after a quota drop");
    write_expect(port_register(ADDR_QUOTA, 0), 4, 1'b0, "QUOTA 0");
    void'(add_packet(0, 3, 64, 1'b0));
    wait_settled(0, 2000, "a start below the quota");
    read_expect(port_register(ADDR_PAGES, 0), 4, "PAGES 0 with four pages held");
    drain_mode[0] = DRAIN_READY;
    wait_idle(2000, "the quota case");
    read_expect(port_register(ADDR_PAGES, 0), 0, "PAGES 0 after the drain");
    write_expect(port_register(ADDR_QUOTA, 0), QUOTA_DEFAULT, 1'b0, "QUOTA 0");

    // a quota above 128 acts as 128
    write_expect(port_register(ADDR_QUOTA, 1), 255, 1'b0, "QUOTA 1");
    drain_mode[1] = DRAIN_STALL;
    for (int count = 0; count < 31; count++) begin
      void'(add_packet(1, count % CONTEXTS, 512, 1'b0));
    end
    void'(add_packet(1, CONTEXTS - 1, 300, 1'b0));
    wait_settled(1, 4000, "127 pages held");
    read_expect(port_register(ADDR_PAGES, 1), 127, "PAGES 1 with 127 pages held");
    void'(add_packet(1, 4, 64, 1'b0));
    wait_settled(1, 2000, "128 pages held");
    read_expect(port_register(ADDR_PAGES, 1), 128, "PAGES 1 with 128 pages held");
    id = add_packet(1, 5, 64, 1'b0);
    store.fate[id] = FATE_QUOTA;
    wait_settled(1, 2000, "a start with every page held");
    drain_mode[1] = DRAIN_READY;
    wait_idle(4000, "the full port");
    write_expect(port_register(ADDR_QUOTA, 1), QUOTA_DEFAULT, 1'b0, "QUOTA 1");

    // stray verdicts and drop reasons
    if (!place_verdict(cycle + 2, make_verdict(2, (start_count[2] + 100) % 256, 1'b0, 3, 32'h5)))
      fail("bench slot");
    if (!place_verdict(cycle + 3, make_verdict(3, (start_count[3] + 100) % 256, 1'b1, 7, 32'h6)))
      fail("bench slot");
    for (int reason = 0; reason < REASONS; reason++) begin
      id = add_packet(reason % PORTS, 4 + reason / PORTS, 64, 1'b1);
      store.reason[id] = reason;
      id = add_packet(reason % PORTS, 6 + reason / PORTS, 100, 1'b0);
      store.reason[id] = reason;
    end
    wait_idle(2000, "the reason cases");

    // a verdict for a tag that no packet of the port holds, on every port
    for (int port = 0; port < PORTS; port++) begin
      if (!place_verdict(cycle + 2 + port, make_verdict(port, (start_count[port] + 60) % 256, port % 2 == 0,
                                                        port + 8, 32'h10 + port))) fail("bench slot");
    end
    wait_cycles(20);

    // a second verdict for a decided packet is stray
    id = add_packet(4, 6, 64, 1'b0);
    store.delay[id] = 5;
    wait_settled(4, 1000, "the first verdict");
    if (!place_verdict(cycle + 2, make_verdict(4, store.tag[id], 1'b1, 2, 32'h7))) fail("bench slot");

    // a second verdict while the packet is still open is stray
    id = add_packet(4, 1, 1000, 1'b0);
    store.verdict_mode[id] = VERDICT_AFTER;
    store.verdict_segment[id] = 2;
    store.delay[id] = 1;
    while (store.accepted[id] < 10) @(negedge clk);
    if (!place_verdict(cycle + 2, make_verdict(4, store.tag[id], 1'b1, 9, 32'h9))) fail("bench slot");
    wait_idle(2000, "a second verdict for an open packet");

    // a verdict naming the wrong port is stray there
    tag = next_tag(6);
    id = add_packet(6, 7, 96, 1'b0);
    store.verdict_mode[id] = VERDICT_MANUAL;
    store.planned_tag[id] = tag;
    while (store.start_cycle[id] < 0) @(negedge clk);
    if (!place_verdict(cycle + 2, make_verdict(7, tag, 1'b0, 0, 32'h8))) fail("bench slot");
    place_packet_verdict(id, cycle + 20);
    wait_idle(2000, "the stray cases");
    stray_at_every_depth();
    finish_run(3000);
  endtask

  // stray verdicts for the next tag at every depth, on every port. Each
  // stray comes three cycles before the start that takes its tag, and the
  // forwarded packets stay in the log while credits are withheld.
  task automatic stray_at_every_depth();
    int base;
    int id;
    int tag;
    qm_hold = 1'b1;
    base = cycle + 8;
    for (int step = 0; step < 62; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        tag = next_tag(port);
        if (!place_verdict(base + 2 * port, make_verdict(port, tag, step % 2 == 1, step % REASONS,
                                                         32'h5700_0000 + step))) fail("bench slot");
        id = add_timed_packet(port, step % CONTEXTS, store.random_range(1, 32), 1'b0, base + 2 * port + 3);
        place_packet_verdict(id, base + 2 * port + 5);
      end
      base += 16;
    end
    wait_until_cycle(base + 40);
    qm_hold = 1'b0;
    wait_idle(3000, "stray verdicts at every depth");
  endtask

  // verdicts that meet the segment ending or extending their packet
  task automatic test_same_cycle();
    int lengths [6];
    int align [6];
    int release_edge;
    int id;
    int first;
    int second;
    int low_before;
    watchdog_cycles = 20000;
    start_run();
    lengths = '{128, 96, 200, 200, 200, 32};
    align = '{3, 2, 3, 4, 6, 0};

    // every port at once, each a cycle later than the one before, so that
    // the verdicts keep to one a cycle
    for (int scenario = 0; scenario < 6; scenario++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        if (align[scenario] + offset < 0) continue;
        for (int drop = 0; drop < 2; drop++) begin
          for (int port = 0; port < PORTS; port++) begin
            release_edge = cycle + 4 + port;
            id = add_timed_packet(port, (scenario * 2 + drop + port) % CONTEXTS, lengths[scenario], drop,
                                  release_edge);
            store.align_segment[id] = align[scenario];
            store.align_offset[id] = offset;
            place_packet_verdict(id, release_edge + align[scenario] + offset);
          end
          wait_cycles(24);
        end
      end
    end
    wait_idle(2000, "the same-cycle cases");

    // back-to-back packets of one channel
    line_bytes[0] = 0.0;
    for (int count = 0; count < 12; count++) begin
      id = add_packet(0, CONTEXTS - 1, store.random_range(1, 130), count % 3 == 2);
      store.delay[id] = store.random_range(1, 30);
    end
    wait_idle(2000, "back-to-back packets");
    line_bytes[0] = gbps_to_bytes(201.0);

    // two packets of one port, and of two ports, ready to send together
    for (int offset = -1; offset <= 2; offset++) begin
      release_edge = cycle + 20;
      first = add_timed_packet(0, 2, 64, 1'b0, release_edge - 12);
      second = add_timed_packet(0, 1, 160, 1'b0, release_edge - 1);
      place_packet_verdict(second, release_edge);
      place_packet_verdict(first, release_edge + 3 + offset);
      first = add_timed_packet(1, 2, 64, 1'b0, release_edge - 11);
      second = add_timed_packet(1, 1, 160, 1'b0, release_edge);
      place_packet_verdict(second, release_edge + 1);
      place_packet_verdict(first, release_edge + 4 + offset);
      wait_cycles(40);
    end
    wait_idle(2000, "coinciding commits");

    // one-segment packets every cycle on two channels, each forwarded three
    // cycles after it ended, so that verdicts come every cycle, on every port
    // in turn
    for (int port = 0; port < PORTS; port++) begin
      low_before = ready_low_cycles[port];
      line_bytes[port] = 0.0;
      max_active[port] = 2;
      for (int count = 0; count < 48; count++) begin
        id = add_packet(port, count % 2, store.random_range(1, 32), 1'b0);
        store.delay[id] = 3;
      end
      wait_idle(2000, "one-segment packets");
      $display("port %0d input waited %0d cycles under one-segment packets with a verdict every cycle", port,
               ready_low_cycles[port] - low_before);
      line_bytes[port] = gbps_to_bytes(201.0);
      max_active[port] = 1;
    end
    $display("same-cycle cases: %0d met their planned cycle, %0d missed it", aligned_total, misaligned_total);
    if (misaligned_total > 0) fail("a same-cycle verdict missed its planned cycle");
    finish_run(3000);
  endtask

  // the log fills while credits are withheld
  task automatic test_log_full();
    int id;
    int first;
    int port;
    int dropped;
    int release_edge;
    int start;
    int starts;
    int sent;
    int low_run [PORTS];
    int low_before [PORTS];
    int starts_before [PORTS];
    int sent_before [PORTS];
    int long_id [2 * CONTEXTS];
    bit filled;
    watchdog_cycles = 40000;
    start_run();

    // single-page packets on every port with the queue manager silent for
    // 400 cycles
    qm_hold = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      id = add_packet(port, 0, 1518, 1'b0);
      store.delay[id] = 30;
      set_feed(port, 1, 128, 201.0, 4);
      feed_channel_low[port] = 1;
      feed_next_channel[port] = 1;
      feed_drop_every[port] = 0;
      feed_delay_low[port] = 4;
      feed_delay_high[port] = 100;
    end
    wait_cycles(400);
    qm_hold = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      if (ready_low_cycles[port] == 0) fail($sformatf("the log of port %0d never filled while credits were withheld", port));
      $display("port %0d input waited %0d cycles while credits were withheld", port, ready_low_cycles[port]);
    end
    wait_cycles(150);
    stop_feeds();
    wait_idle(4000, "credits returned");

    // one long packet among the other channels' short ones, log full
    low_before[0] = ready_low_cycles[0];
    filled = 1'b0;
    qm_hold = 1'b1;
    id = add_packet(0, 0, 1518, 1'b0);
    store.delay[id] = 40;
    store.interval[id] = 20;
    set_feed(0, 160, 160, 201.0, CONTEXTS);
    feed_channel_low[0] = 1;
    feed_next_channel[0] = 1;
    repeat (800) begin
      @(negedge clk);
      if (ready_low_cycles[0] > low_before[0] && store.end_cycle[id] < 0) filled = 1'b1;
    end
    qm_hold = 1'b0;
    if (!filled) fail("the log never filled while the long packet was open");
    wait_cycles(200);
    stop_feeds();
    wait_idle(4000, "the interleave");
    for (int port = 0; port < PORTS; port++) begin
      feed_channel_low[port] = 0;
      line_bytes[port] = 0.0;
      max_active[port] = 1;
      random_pick[port] = 1'b0;
    end

    // starts in consecutive cycles while the last entries free, on every port
    // at once. Credits are withheld until every log is full of one-segment
    // packets whose verdicts have landed, and then return one a cycle until
    // every entry has been freed and refilled twice. The merge serves the
    // ports in turn, so each credit frees one entry of one port while that
    // port is offered a start in every cycle. Verdicts come 4 to 40 cycles
    // after each end, which mixes the order in which entries free.
    qm_hold = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      for (int count = 0; count < 3 * LOG_ENTRIES + 32; count++) begin
        id = add_packet(port, count % CONTEXTS, store.random_range(1, 32), 1'b0);
        store.delay[id] = store.random_range(4, 40);

        // ports start 64 cycles apart to spread their verdicts
        store.release_edge[id] = cycle + LOG_ENTRIES * port;
      end
      low_run[port] = 0;
    end
    start = cycle;
    do begin
      @(negedge clk);
      filled = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (offer_pending[port] && seg_ready[port] !== 1'b1) low_run[port]++;
        else low_run[port] = 0;
        if (low_run[port] < 60) filled = 1'b0;
      end
    end while ((!filled || slots_pending > 0) && cycle - start < 3000);
    for (int port = 0; port < PORTS; port++) begin
      if (low_run[port] < 60) fail($sformatf("the log of port %0d never filled while credits were withheld", port));
      starts_before[port] = start_count[port];
      sent_before[port] = port_descriptors[port];
    end

    // the spine's queues are full before and after, so the descriptors of a
    // port count the entries that it freed. The margin of three can leave up
    // to two entries free at either end.
    qm_release = 2 * LOG_ENTRIES * PORTS;
    while (qm_release > 0 && cycle - start < 6000) @(negedge clk);
    if (qm_release > 0) fail($sformatf("%0d credits found no descriptor of the full logs", qm_release));
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      starts = start_count[port] - starts_before[port];
      sent = port_descriptors[port] - sent_before[port];
      $display("port %0d took %0d starts as %0d entries of its full log were freed", port, starts, sent);
      if (starts < sent - 2 || starts > sent + 2) begin
        fail($sformatf("port %0d took %0d starts while %0d entries of its full log were freed", port, starts,
                       sent));
      end
    end
    qm_hold = 1'b0;
    qm_release = 0;
    wait_idle(4000, "credits returned one a cycle");

    // a drop verdict waits behind the drop walk of a 9,216-byte packet while
    // one-segment packets whose verdicts come late fill the log, so that a
    // waiting start takes a freed entry. Two ports at a time.
    for (int pair = 0; pair < PORTS / 2; pair++) begin
      for (int side = 0; side < 2; side++) begin
        port = pair + side * PORTS / 2;
        low_before[port] = ready_low_cycles[port];
        release_edge = cycle + 4 + 8 * side;
        dropped = add_timed_packet(port, 1, 512, 1'b1, release_edge);
        place_packet_verdict(dropped, release_edge + 16 + MAX_PACKET_BYTES / 32 + 2);
        id = add_timed_packet(port, 0, MAX_PACKET_BYTES, 1'b1, release_edge + 16);
        place_packet_verdict(id, release_edge + 16 + MAX_PACKET_BYTES / 32 + 1);
        for (int count = 0; count < 72; count++) begin
          id = add_packet(port, 2 + count % (CONTEXTS - 2), store.random_range(1, 32), 1'b0);
          store.release_edge[id] = release_edge + 16 + MAX_PACKET_BYTES / 32;
          store.unpaced[id] = 1'b1;
          store.delay[id] = 290;
        end
      end
      wait_idle(4000, "a drop walk behind a long walk");
      for (int side = 0; side < 2; side++) begin
        port = pair + side * PORTS / 2;
        if (ready_low_cycles[port] == low_before[port]) begin
          fail($sformatf("the log of port %0d never filled behind the drop walk", port));
        end
      end
    end

    // every channel holds an open forwarded packet while the log fills with
    // ended packets that await their verdicts. Two ports at a time.
    for (int pair = 0; pair < PORTS / 2; pair++) begin
      for (int side = 0; side < 2; side++) begin
        port = pair + side * PORTS / 2;
        low_before[port] = ready_low_cycles[port];
        max_active[port] = CONTEXTS;
        random_pick[port] = 1'b1;
        release_edge = cycle + 4 + 8 * side;
        for (int count = 0; count < 60; count++) begin
          id = add_packet(port, count % CONTEXTS, store.random_range(1, 32), 1'b0);
          store.release_edge[id] = release_edge;
          store.unpaced[id] = 1'b1;
          store.delay[id] = 300;
        end
        for (int channel = 0; channel < CONTEXTS; channel++) begin
          long_id[channel + side * CONTEXTS] = add_packet(port, channel, 1518, 1'b0);
          store.release_edge[long_id[channel + side * CONTEXTS]] = release_edge + 60;
          store.unpaced[long_id[channel + side * CONTEXTS]] = 1'b1;
          store.delay[long_id[channel + side * CONTEXTS]] = 5;
        end
      end
      filled = 1'b0;
      while (!traffic_idle() && cycle < watchdog_cycles) begin
        @(negedge clk);
        for (int index = 0; index < 2 * CONTEXTS; index++) begin
          id = long_id[index];
          if (store.start_cycle[id] >= 0 && store.end_cycle[id] < 0 && offer_pending[store.port[id]] &&
              offer_id[store.port[id]] == id && seg_ready[store.port[id]] !== 1'b1) filled = 1'b1;
        end
      end
      if (!filled) fail($sformatf("no open packet of ports %0d and %0d waited for a log entry", pair,
                                  pair + PORTS / 2));
      wait_idle(4000, "open packets in a full log");
      for (int side = 0; side < 2; side++) begin
        port = pair + side * PORTS / 2;
        max_active[port] = 1;
        random_pick[port] = 1'b0;
      end
    end
    reuse_freed_entries();

    // the first fill in test mode with scan_en low, where the gates follow
    // their enables
    scan_mode = 1'b1;
    fill_every_log(1'b0);
    scan_mode = 1'b0;
    first = store.total;
    fill_every_log(1'b1);
    repeat_verdicts(first);
    finish_run(3000);
  endtask

  // a second verdict for every packet from first on, all decided, so each is
  // stray. After a fill these name the packets that held every entry of the log.
  task automatic repeat_verdicts(int first);
    int base;
    base = cycle + 4;
    for (int id = first; id < store.total; id++) begin
      if (!place_verdict(base, make_verdict(store.port[id], store.tag[id], id % 2 == 1, id % REASONS,
                                            32'h6100_0000 + id))) fail("bench slot");
      base++;
    end
    wait_until_cycle(base + 8);
  endtask

  // starts right after a released entry, at every depth, on every port.
  // Packets start in pairs with credits withheld. The later of a pair is
  // forwarded and stays in the log, and the earlier is dropped by the port's
  // last verdict before the next pair, so the log grows by one a round.
  task automatic reuse_freed_entries();
    int base;
    int first;
    int second;
    qm_hold = 1'b1;
    base = cycle + 8;
    for (int round = 0; round < 60; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        first = add_timed_packet(port, 2 * (round % 4), store.random_range(1, 32), 1'b1, base + 2 * port);
        second = add_timed_packet(port, 2 * (round % 4) + 1, store.random_range(1, 32), 1'b0,
                                  base + 2 * port + 1);
        place_packet_verdict(second, base + 2 * port + 3);
        place_packet_verdict(first, base + 2 * port + 4);
      end
      base += 16;
    end
    wait_until_cycle(base + 40);
    qm_hold = 1'b0;
    wait_idle(3000, "entries reused at every depth");
  endtask

  // every log filled to exactly its 64 entries, one port after another.
  // One-segment packets are offered every cycle and forwarded 90 cycles
  // after their starts, or newest first.
  task automatic fill_every_log(bit newest_first);
    int id;
    int starts;
    int low_run;
    int start;
    for (int port = 0; port < PORTS; port++) begin
      starts = start_count[port];
      for (int count = 0; count <= LOG_ENTRIES; count++) begin
        id = add_packet(port, count % CONTEXTS, store.random_range(1, 32), 1'b0);
        store.unpaced[id] = 1'b1;
        store.delay[id] = newest_first ? 90 + 2 * (LOG_ENTRIES - count) : 90;
      end
      low_run = 0;
      start = cycle;
      while (low_run < 16 && cycle - start < 400) begin
        @(negedge clk);
        if (offer_pending[port] && seg_ready[port] !== 1'b1) low_run++;
        else low_run = 0;
      end
      if (start_count[port] - starts != LOG_ENTRIES) begin
        fail($sformatf("port %0d took %0d starts with no verdict before it waited, expected %0d", port,
                       start_count[port] - starts, LOG_ENTRIES));
      end
    end
    wait_idle(3000, "the filled logs");
  endtask

  // the drain held off while entries are reused, and walks that wait
  task automatic test_drain_stall();
    int id;
    int release_edge;
    int missed_before;
    watchdog_cycles = 20000;
    start_run();

    // a hundred single-page packets held by the drain, on every port
    for (int port = 0; port < PORTS; port++) begin
      write_expect(port_register(ADDR_QUOTA, port), 255, 1'b0, $sformatf("QUOTA %0d", port));
      drain_mode[port] = DRAIN_STALL;
      for (int count = 0; count < 100; count++) begin
        id = add_packet(port, count % CONTEXTS, store.random_range(33, 128), 1'b0);
        store.delay[id] = store.random_range(4, 60);
      end
      max_active[port] = 2;
      random_pick[port] = 1'b1;
    end
    wait_all_settled(3000, "a hundred packets");
    for (int port = 0; port < PORTS; port++) begin
      read_expect(port_register(ADDR_PAGES, port), 100, $sformatf("PAGES %0d with the drain stalled", port));
      drain_mode[port] = port % 2 == 0 ? DRAIN_READY : DRAIN_RANDOM;
      drain_percent[port] = 50 + 5 * port;
    end
    wait_idle(4000, "the drain stall");
    for (int port = 0; port < PORTS; port++) begin
      drain_mode[port] = DRAIN_READY;
      if (port != 0) write_expect(port_register(ADDR_QUOTA, port), QUOTA_DEFAULT, 1'b0, $sformatf("QUOTA %0d", port));
    end

    // a short burst with the drain slowed on two ports
    drain_mode[2] = DRAIN_RANDOM;
    drain_percent[2] = 50;
    drain_mode[4] = DRAIN_RANDOM;
    drain_percent[4] = 70;
    set_feed(2, 33, 128, 201.0, 2);
    set_feed(4, 160, 161, 150.0, 2);
    wait_cycles(400);
    stop_feeds();
    wait_idle(4000, "the slowed drains");
    drain_mode[2] = DRAIN_READY;
    drain_mode[4] = DRAIN_READY;
    max_active[0] = 2;
    random_pick[0] = 1'b1;

    // short packets end and commit while the walker hands over a long one,
    // at half the line rate so that the slowed drain keeps up
    line_bytes[0] = gbps_to_bytes(100.0);
    drain_mode[0] = DRAIN_RANDOM;
    drain_percent[0] = 50;
    max_active[0] = 1;
    random_pick[0] = 1'b0;
    id = add_packet(0, 0, 9216, 1'b0);
    store.unpaced[id] = 1'b1;
    store.verdict_mode[id] = VERDICT_AFTER;
    store.verdict_segment[id] = store.segments[id] - 1;
    store.delay[id] = 3;
    for (int count = 0; count < 40; count++) begin
      id = add_packet(0, 1 + count % (CONTEXTS - 1), store.random_range(64, 160), count % 5 == 4);
      store.delay[id] = store.random_range(2, 8);
    end
    wait_idle(6000, "the busy walker");

    // a forward and a drop for open packets while the walker is busy
    max_active[0] = 3;
    random_pick[0] = 1'b1;
    release_edge = cycle + 5;
    id = add_packet(0, 0, 6000, 1'b0);
    store.unpaced[id] = 1'b1;
    store.verdict_mode[id] = VERDICT_AFTER;
    store.verdict_segment[id] = store.segments[id] - 1;
    store.delay[id] = 3;
    id = add_packet(0, 5, 1500, 1'b0);
    store.unpaced[id] = 1'b1;
    store.release_edge[id] = release_edge + 100;
    store.interval[id] = 8;
    store.verdict_mode[id] = VERDICT_AFTER;
    store.verdict_segment[id] = 20;
    store.delay[id] = 1;
    id = add_packet(0, 6, 800, 1'b1);
    store.unpaced[id] = 1'b1;
    store.release_edge[id] = release_edge + 120;
    store.interval[id] = 8;
    store.verdict_mode[id] = VERDICT_AFTER;
    store.verdict_segment[id] = 15;
    store.delay[id] = 1;
    wait_idle(6000, "verdicts for open packets");
    write_expect(port_register(ADDR_QUOTA, 0), QUOTA_DEFAULT, 1'b0, "QUOTA 0");
    max_active[0] = 1;
    random_pick[0] = 1'b0;
    drain_mode[0] = DRAIN_READY;
    line_bytes[0] = gbps_to_bytes(201.0);

    // on every port, a forward verdict for a packet of three pages after the
    // first segment of its last page, while the walker frees a dropped
    // 9,216-byte packet, and the packet ends before its own walk can start
    missed_before = misaligned_total;
    for (int port = 0; port < PORTS; port++) begin
      release_edge = cycle + 4 + 4 * port;
      id = add_timed_packet(port, 0, MAX_PACKET_BYTES, 1'b1, release_edge);
      place_packet_verdict(id, release_edge + store.segments[id] + 1);
      release_edge = release_edge + store.segments[id] + 2;
      id = add_timed_packet(port, 1, 10 * 32, 1'b0, release_edge);
      store.interval[id] = 2;
      store.align_segment[id] = 8;
      store.align_offset[id] = 1;
      place_packet_verdict(id, release_edge + 8 * 2 + 1);
    end
    wait_idle(3000, "forward verdicts behind a drop walk");
    if (misaligned_total > missed_before) fail("a verdict behind the drop walk missed its planned cycle");
    finish_run(3000);
  endtask

  // longest packets, truncation and the abort beat
  task automatic test_long_packet();
    int id;
    int release_edge;
    int missed_before;
    int stall_edge [PORTS];
    int resume_edge [PORTS];
    watchdog_cycles = 20000;
    start_run();

    // 9,216 bytes with late and early verdicts
    release_edge = cycle + 4;
    id = add_timed_packet(0, 1, MAX_PACKET_BYTES, 1'b0, release_edge);
    store.measure[id] = 1'b1;
    place_packet_verdict(id, release_edge + store.segments[id] - 1 + 4);
    wait_idle(2000, "a 9,216-byte packet");
    release_edge = cycle + 4;
    id = add_timed_packet(0, 2, MAX_PACKET_BYTES, 1'b0, release_edge);
    store.measure[id] = 1'b1;
    place_packet_verdict(id, release_edge + 10);
    wait_idle(2000, "a 9,216-byte packet");

    // 9,217 bytes, forwarded after the truncation
    release_edge = cycle + 4;
    id = add_timed_packet(0, 4, MAX_PACKET_BYTES + 1, 1'b0, release_edge);
    store.fate[id] = FATE_NOBUF;
    store.truncate[id] = MAX_PACKET_BYTES / 32;
    place_packet_verdict(id, release_edge + store.truncate[id] + 4);
    wait_idle(2000, "a 9,217-byte packet");

    // odd sizes
    release_edge = cycle + 4;
    id = add_timed_packet(0, 5, 9184, 1'b0, release_edge);
    place_packet_verdict(id, release_edge + 100);
    release_edge = release_edge + 300;
    id = add_timed_packet(0, 6, 1, 1'b0, release_edge);
    place_packet_verdict(id, release_edge + 2);
    wait_idle(2000, "odd sizes");

    // port 5 truncates with the drain slowed, and drops a long packet
    drain_mode[5] = DRAIN_RANDOM;
    drain_percent[5] = 60;
    release_edge = cycle + 4;
    id = add_timed_packet(5, 2, MAX_PACKET_BYTES + 1, 1'b0, release_edge);
    store.fate[id] = FATE_NOBUF;
    store.truncate[id] = MAX_PACKET_BYTES / 32;
    place_packet_verdict(id, release_edge + 40);
    release_edge = release_edge + 300;
    id = add_timed_packet(5, 3, MAX_PACKET_BYTES, 1'b1, release_edge);
    place_packet_verdict(id, release_edge + 60);
    wait_idle(3000, "port 5");

    // port 3 runs out of pages after the cut-through began
    write_expect(port_register(ADDR_QUOTA, 3), 255, 1'b0, "QUOTA 3");
    drain_mode[3] = DRAIN_STALL;
    for (int count = 0; count < 31; count++) begin
      id = add_packet(3, count % CONTEXTS, 512, 1'b0);
      store.delay[id] = store.random_range(5, 30);
    end
    wait_settled(3, 3000, "124 pages held");
    read_expect(port_register(ADDR_PAGES, 3), 124, "PAGES 3 with 124 pages held");
    release_edge = cycle + 4;
    id = add_timed_packet(3, 1, 1024, 1'b0, release_edge);
    store.fate[id] = FATE_NOBUF;
    store.truncate[id] = 16;
    place_packet_verdict(id, release_edge + 2);
    wait_settled(3, 2000, "the truncated packet");
    drain_mode[3] = DRAIN_READY;
    wait_idle(3000, "the full port");
    write_expect(port_register(ADDR_QUOTA, 3), QUOTA_DEFAULT, 1'b0, "QUOTA 3");

    // on every port, a packet of channel 2 is forwarded on its first page
    // while a 9,472-byte packet of channel 0 discards its segments after the
    // truncation. Both send a segment every other cycle, interleaved.
    missed_before = misaligned_total;
    for (int port = 0; port < PORTS; port++) begin
      max_active[port] = 2;
      release_edge = cycle + 4 + 4 * port;
      id = add_timed_packet(port, 0, MAX_PACKET_BYTES + 256, 1'b0, release_edge);
      store.interval[id] = 2;
      store.fate[id] = FATE_NOBUF;
      store.truncate[id] = MAX_PACKET_BYTES / 32;
      place_packet_verdict(id, release_edge + 6);
      release_edge = release_edge + 2 * store.truncate[id] + 3;
      id = add_timed_packet(port, 2, 96, 1'b0, release_edge);
      store.interval[id] = 2;
      store.align_segment[id] = 0;
      store.align_offset[id] = 1;
      place_packet_verdict(id, release_edge + 1);
    end
    wait_idle(3000, "forward verdicts beside a truncated packet");
    if (misaligned_total > missed_before) fail("a verdict beside a truncated packet missed its planned cycle");

    // in test mode, two 9,217-byte packets on every port, forwarded on their
    // first pages, send a segment every other cycle, interleaved. The drain
    // stops before they overflow and restarts 40 cycles after, so the first
    // abort beat still waits when the second packet's abort is requested.
    scan_mode = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      release_edge = cycle + 4 + 4 * port;
      for (int packet = 0; packet < 2; packet++) begin
        id = add_timed_packet(port, 4 * packet, MAX_PACKET_BYTES + 1, 1'b0, release_edge + packet);
        store.interval[id] = 2;
        store.fate[id] = FATE_NOBUF;
        store.truncate[id] = MAX_PACKET_BYTES / 32;
        place_packet_verdict(id, release_edge + packet + 2);
      end
      stall_edge[port] = release_edge + 2 * (MAX_PACKET_BYTES / 32 - 8);
      resume_edge[port] = release_edge + 2 * (MAX_PACKET_BYTES / 32) + 40;
    end
    while (cycle <= resume_edge[PORTS - 1]) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        drain_mode[port] = cycle >= stall_edge[port] && cycle < resume_edge[port] ? DRAIN_STALL : DRAIN_READY;
      end
    end
    wait_idle(3000, "two aborts in test mode");
    scan_mode = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      max_active[port] = 1;
    end
    abort_at_every_depth();
    finish_run(3000);
  endtask

  // a forwarded packet truncated at every depth of the log, on every port.
  // Two truncations behind 126 pages queued in a stalled drain hold the abort
  // path, one in the drain and one in the commit unit, so every later
  // truncated packet keeps its entry and the next start takes the entry
  // above. The drain lets through as many pages as the next group has
  // packets, which all start before the first of them fills its page. A
  // packet needs three free entries for its later segments, so 61 entries
  // fill this way, and the last three starts go on past 9,216 bytes once the
  // drain runs and the first aborts have freed entries.
  task automatic abort_at_every_depth();
    int id;
    int base;
    int start_edge;
    int size;
    int missed_before;
    int group_id [PORTS][CONTEXTS];
    bit quota_written;
    missed_before = misaligned_total;
    quota_written = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      drain_mode[port] = DRAIN_STALL;
      max_active[port] = CONTEXTS;
    end

    // the quota would drop every start above 96 held pages
    fork
      begin
        for (int port = 0; port < PORTS; port++) begin
          write_expect(port_register(ADDR_QUOTA, port), 255, 1'b0, "QUOTA");
        end
        quota_written = 1'b1;
      end
    join_none

    // 72 and 54 pages queued on every port
    base = cycle + 4;
    for (int port = 0; port < PORTS; port++) begin
      id = add_timed_packet(port, 0, MAX_PACKET_BYTES, 1'b0, base + port);
      place_packet_verdict(id, base + 8 + port);
      id = add_timed_packet(port, 1, 53 * 128 + store.random_range(1, 128), 1'b0, base + port + 288);
      place_packet_verdict(id, base + 300 + port);
    end
    wait_sources(1000, "the queued pages");
    wait (quota_written);

    // the two packets that hold the abort path
    base = cycle + 4;
    for (int port = 0; port < PORTS; port++) begin
      for (int count = 0; count < 2; count++) begin
        start_edge = base + 4 * port + count;
        id = add_timed_packet(port, 2 + count, 129 + store.random_range(0, 31), 1'b0, start_edge);
        store.interval[id] = 2;
        store.fate[id] = FATE_NOBUF;
        store.truncate[id] = SLOTS;
        place_packet_verdict(id, start_edge + 1);
      end
    end
    wait_sources(1000, "the packets that hold the abort path");

    // groups of eight packets, five in the last, forwarded on their first
    // page, or one of them one cycle before its truncating segment. Two of
    // those in a row would fill the end queue, whose truncation events then
    // wait for the verdicts.
    for (int group = 0; group < 8; group++) begin
      size = group < 7 ? CONTEXTS : 5;
      open_drain_window(size);
      base = cycle + 4;
      for (int port = 0; port < PORTS; port++) begin
        for (int channel = 0; channel < size; channel++) begin
          start_edge = base + CONTEXTS * port + channel;
          id = add_timed_packet(port, channel, 129 + store.random_range(0, 31), 1'b0, start_edge);
          store.interval[id] = CONTEXTS;
          store.fate[id] = FATE_NOBUF;
          store.truncate[id] = SLOTS;
          group_id[port][channel] = id;
          if (channel == group % size) begin
            store.align_segment[id] = SLOTS;
            store.align_offset[id] = -1;
            place_packet_verdict(id, start_edge + CONTEXTS * SLOTS - 1);
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        for (int channel = 0; channel < size; channel++) begin
          if (channel == group % size) continue;
          id = group_id[port][channel];
          start_edge = store.release_edge[id];
          store.align_segment[id] = 0;
          store.align_offset[id] = first_free_verdict(id, start_edge + 1) - start_edge;
          if (store.align_offset[id] >= CONTEXTS * (SLOTS - 1)) begin
            fail($sformatf("bench found no verdict slot on the first page of %s", store.text(id)));
          end
        end
      end
      wait_sources(1000, "a group of truncated packets");
    end

    // three starts in a row fill the log, then the drain runs
    open_drain_window(3);
    base = cycle + 4;
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < 3; channel++) begin
        start_edge = base + CONTEXTS * port + channel;
        id = add_timed_packet(port, channel, MAX_PACKET_BYTES + 1, 1'b0, start_edge);
        store.interval[id] = 3;
        store.fate[id] = FATE_NOBUF;
        store.truncate[id] = MAX_PACKET_BYTES / 32;
        place_packet_verdict(id, start_edge + 1);
      end
    end
    wait_until_cycle(base + CONTEXTS * PORTS + 4);
    for (int port = 0; port < PORTS; port++) begin
      drain_mode[port] = DRAIN_READY;
    end
    wait_idle(3000, "the aborts at every depth");
    if (misaligned_total > missed_before) fail("a verdict of a truncated packet missed its planned cycle");
    for (int port = 0; port < PORTS; port++) begin
      max_active[port] = 1;
    end
  endtask

  // verdict in the first free slot from the given edge
  function automatic int first_free_verdict(int id, int edge_number);
    while (!place_verdict(edge_number, make_verdict(store.port[id], store.planned_tag[id], store.drop[id],
                                                    store.reason[id], store.payload[id]))) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  // a stalled drain lets through the given number of pages on every port
  task automatic open_drain_window(int pages);
    int start;
    bit open;
    start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      drain_window[port] = pages;
    end
    do begin
      @(negedge clk);
      open = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (drain_window[port] > 0) open = 1'b1;
      end
      if (open && cycle - start > 1000) begin
        fail("a drain window stayed open for 1000 cycles");
        report_request = 1'b1;
        return;
      end
    end while (open);
    wait_cycles(4);
  endtask

  // interleaved long packets, and tags that wrap under an open packet
  task automatic test_interleave();
    int first_long;
    int second_long;
    int starts;
    watchdog_cycles = 25000;
    start_run();

    // every channel carries 1,518-byte packets
    set_feed(0, 1518, 1518, 201.0, CONTEXTS);
    set_feed(4, 1518, 1518, 201.0, CONTEXTS);
    for (int port = 0; port < PORTS; port++) begin
      if (port != 0 && port != 4) set_feed(port, 160, 161, 150.0, 2);
    end
    wait_cycles(1000);
    stop_feeds();
    wait_idle(5000, "the long interleave");

    // a 9,216-byte packet stays open while the tags wrap
    first_long = add_packet(0, 0, MAX_PACKET_BYTES, 1'b0);
    store.interval[first_long] = 7;
    store.delay[first_long] = 40;
    second_long = add_packet(3, 0, MAX_PACKET_BYTES, 1'b1);
    store.interval[second_long] = 7;
    store.delay[second_long] = 40;
    starts = start_count[0];
    set_feed(0, 160, 160, 201.0, 4);
    set_feed(3, 160, 161, 201.0, 4);
    feed_channel_low[0] = 1;
    feed_next_channel[0] = 1;
    feed_channel_low[3] = 1;
    feed_next_channel[3] = 1;
    while (store.end_cycle[first_long] < 0 && cycle < watchdog_cycles - 6000) @(negedge clk);
    $display("%0d starts on port 0 while its 9,216-byte packet was open", start_count[0] - starts);
    if (start_count[0] - starts < 257) fail("the tags did not wrap while the long packet was open");
    stop_feeds();
    wait_idle(4000, "the tag wrap");
    finish_run(3000);
  endtask

  // truncation in a full pool and past 9,216 bytes, on every port
  task automatic test_truncation();
    int id;
    int base;
    int release_edge;
    int free_count;
    int variant;
    int timing;
    int interval;
    int truncate_at;
    int truncate_edge;
    int verdict_edge;
    int remaining;
    int pages;
    int missed_before;
    int long_id [PORTS];
    int stall_at [PORTS];
    int release_at [PORTS];
    bit late_starts [PORTS];
    bit waiting;
    watchdog_cycles = 40000;
    start_run();
    for (int port = 0; port < PORTS; port++) begin
      write_expect(port_register(ADDR_QUOTA, port), 255, 1'b0, "QUOTA");
      line_bytes[port] = 0.0;
      max_active[port] = 2;
      random_pick[port] = 1'b1;
    end

    // pools filled by forwarded packets under a stalled drain, leaving one to
    // four pages free, then a packet that needs more. Its forward or drop
    // verdict comes with its first segment, one to four cycles before the
    // segment that overflows, with that segment or after it. Packets that
    // send a segment every two or three cycles get the verdict between the
    // segment that fills the last page and the one that overflows. Five
    // rounds take every variant twice. In the sixth every port is forwarded
    // one cycle before the overflow with at least two pages free, and the
    // last round fills the pool, so the next start is a quota drop.
    missed_before = misaligned_total;
    for (int round = 0; round < 7; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        drain_mode[port] = DRAIN_STALL;
        free_count = round == 6 ? 0 : (round == 5 ? 2 + port % 3 : 1 + (round + port) % 4);
        remaining = PAGES - free_count;
        while (remaining > 0) begin
          pages = store.random_range(1, 4);
          if (pages > remaining) pages = remaining;
          id = add_packet(port, store.random_range(1, CONTEXTS - 1), (pages - 1) * 128 + store.random_range(1, 128),
                          1'b0);
          store.delay[id] = store.random_range(8, 120);
          remaining -= pages;
        end
      end
      wait_sources(4000, "the pool fill");
      while (slots_pending > 0) @(negedge clk);
      base = cycle + 6;
      for (int port = 0; port < PORTS; port++) begin
        free_count = round == 6 ? 0 : (round == 5 ? 2 + port % 3 : 1 + (round + port) % 4);
        variant = round == 5 ? (port % 3 == 0 ? 4 : (port % 3 == 1 ? 7 : 9)) : (round * PORTS + port) % 20;
        timing = variant % 10;
        interval = timing < 7 ? 1 : (timing == 7 ? 2 : 3);
        truncate_at = 4 * free_count;
        release_edge = base + 48 * port;
        id = add_timed_packet(port, 0, (truncate_at + 3) * 32 + port, variant >= 10, release_edge);
        store.interval[id] = interval;
        truncate_edge = release_edge + truncate_at * interval;
        case (timing)
          0: verdict_edge = release_edge;
          1: verdict_edge = truncate_edge - 4;
          2: verdict_edge = truncate_edge - 3;
          3: verdict_edge = truncate_edge - 2;
          4: verdict_edge = truncate_edge - 1;
          5: verdict_edge = truncate_edge;
          6: verdict_edge = truncate_edge + (variant >= 10 ? 5 : 3);
          7: verdict_edge = truncate_edge - 1;
          8: verdict_edge = truncate_edge - 2;
          default: verdict_edge = truncate_edge - 1;
        endcase
        if (verdict_edge < release_edge) verdict_edge = release_edge;
        if (free_count == 0) begin
          store.fate[id] = FATE_QUOTA;
        end else begin
          store.fate[id] = FATE_NOBUF;
          store.truncate[id] = truncate_at;
          store.align_segment[id] = truncate_at;
          store.align_offset[id] = verdict_edge - truncate_edge;
        end
        place_packet_verdict(id, verdict_edge);
      end
      wait_cycles(48 * PORTS + 80);
      for (int port = 0; port < PORTS; port++) begin
        drain_mode[port] = DRAIN_READY;
      end
      wait_idle(3000, "a full pool");
    end
    if (misaligned_total > missed_before) begin
      fail($sformatf("%0d truncation verdicts missed their planned cycle", misaligned_total - missed_before));
    end

    // packets just over 9,216 bytes behind 5 to 37 dropped short packets that
    // hold log entries, forwarded early, dropped early or forwarded after the
    // truncation. The short packets' count moves each port's long packet
    // through six depths of the log over the rounds. The drain stops for the
    // last pages, so that they wait in its queue when the abort comes, and
    // more short packets start around the truncation. The short packets'
    // verdicts come within 250 cycles, so that slots stay free for the
    // verdict after the truncation.
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        for (int count = 0; count < 5 + port + 5 * ((round + 2 * port) % 6); count++) begin
          id = add_packet(port, 1 + count % (CONTEXTS - 1), store.random_range(1, 64), 1'b1);
          store.delay[id] = store.random_range(100, 250);
        end
        variant = (round + port) % 6;
        id = add_packet(port, 0, MAX_PACKET_BYTES + 1 + store.random_range(0, 200), variant == 4);
        store.unpaced[id] = 1'b1;
        store.fate[id] = FATE_NOBUF;
        store.truncate[id] = MAX_PACKET_BYTES / 32;
        store.verdict_mode[id] = VERDICT_AFTER;
        store.verdict_segment[id] = variant == 5 ? store.truncate[id] : 2 + variant;
        store.delay[id] = 2;
        long_id[port] = id;
        stall_at[port] = 232 + 4 * ((port + 3 * round) % 7);
        late_starts[port] = 1'b0;
        release_at[port] = -1;
      end
      do begin
        @(negedge clk);
        waiting = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          id = long_id[port];
          if (release_at[port] < 0) begin
            waiting = 1'b1;
            if (store.accepted[id] >= stall_at[port] && drain_mode[port] != DRAIN_STALL) begin
              drain_mode[port] = DRAIN_STALL;
              for (int count = 0; count < 3 + (round + port) % 4; count++) begin
                void'(add_packet(port, 1 + count, store.random_range(1, 64), 1'b1));
              end
            end

            // three more starts while the abort waits for the stalled drain
            if (store.truncate_cycle[id] >= 0 && !late_starts[port]) begin
              late_starts[port] = 1'b1;
              for (int count = 0; count < 3; count++) begin
                void'(add_packet(port, 4 + count, store.random_range(1, 64), 1'b1));
              end
            end
            if (store.accepted[id] == store.segments[id]) release_at[port] = cycle + 40;
          end else if (cycle >= release_at[port]) begin
            drain_mode[port] = DRAIN_READY;
          end else begin
            waiting = 1'b1;
          end
        end
      end while (waiting && cycle < watchdog_cycles);
      wait_idle(3000, "the long packets");
    end
    finish_run(3000);
  endtask

  // seeded random traffic with backpressure and stray verdicts
  task automatic test_random();
    int port;
    watchdog_cycles = 20000;
    start_run();
    qm_delay_low = 2;
    qm_delay_high = 30;
    for (int index = 0; index < PORTS; index++) begin
      write_expect(port_register(ADDR_QUOTA, index), 128, 1'b0, "QUOTA");
      set_feed(index, 1, 2000, 150.0, 4);
      feed_drop_every[index] = 0;
      feed_drop_percent[index] = 25;
      feed_early_percent[index] = 30;
      feed_delay_low[index] = 1;
      feed_delay_high[index] = 280;
      drain_mode[index] = DRAIN_RANDOM;
      drain_percent[index] = 85;
    end
    for (int count = 0; count < 25; count++) begin
      wait_cycles(200);
      port = store.random_range(0, PORTS - 1);
      void'(place_verdict(cycle + 2, make_verdict(port, (start_count[port] + 128) % 256, store.random_word() & 1,
                                                  store.random_range(0, 15), store.random_word())));
    end
    check_drops_on_every_port();
    finish_run(5000);
  endtask

  initial begin : run
    #1ps;
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "registers": test_registers();
      "same_cycle": test_same_cycle();
      "log_full": test_log_full();
      "drain_stall": test_drain_stall();
      "long_packet": test_long_packet();
      "interleave": test_interleave();
      "truncation": test_truncation();
      "random": test_random();
      default: begin
        $display("ERROR unknown test %0s", test_name);
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
    endcase
  end

endmodule
