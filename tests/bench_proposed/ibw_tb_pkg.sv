package ibw_tb_pkg;

  import ibw_pkg::*;

  localparam int MAX_PACKETS = 32768;
  localparam int MAX_PAGES = 72;
  localparam int SLOT_COUNT = 4096;
  localparam int VERDICT_BOUND = 320;
  localparam int REASONS = 16;
  localparam int LINE_OVERHEAD = 20;

  // bytes a MAC tile may send above its line rate after waiting, two full
  // segments with their overhead
  localparam real MAX_CATCH_UP = 104.0;

  // the logic enters reset within this many cycles of rst_n falling
  localparam int RESET_ENTRY_CYCLES = 4;

  // packet fates planned by a test
  localparam int FATE_NORMAL = 0;
  localparam int FATE_QUOTA = 1;
  localparam int FATE_NOBUF = 2;

  // verdict timing
  localparam int VERDICT_AUTO = 0;
  localparam int VERDICT_MANUAL = 1;
  localparam int VERDICT_AFTER = 2;

  // drain ready modes
  localparam int DRAIN_READY = 0;
  localparam int DRAIN_STALL = 1;
  localparam int DRAIN_RANDOM = 2;

  // apb master requests
  localparam int APB_IDLE = 0;
  localparam int APB_ACCESS = 1;
  localparam int APB_ABANDON = 2;

  // register map
  localparam logic [11:0] ADDR_QUOTA = 12'h000;
  localparam logic [11:0] ADDR_CREDITS = 12'h020;
  localparam logic [11:0] ADDR_PAGES = 12'h040;
  localparam logic [11:0] ADDR_VERDICT_DROPS = 12'h100;
  localparam logic [11:0] ADDR_QUOTA_DROPS = 12'h104;
  localparam logic [11:0] ADDR_NOBUF_DROPS = 12'h108;
  localparam logic [11:0] ADDR_STRAY = 12'h10C;
  localparam logic [11:0] ADDR_REASON_DROPS = 12'h200;

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [DATA_BITS-1:0] segment_data(int id, int index, int unsigned seed);
    logic [DATA_BITS-1:0] data;
    for (int word = 0; word < DATA_BITS / 32; word++) begin
      data[word*32 +: 32] = mix32(mix32(id * 32'd977 + seed) ^ (index * 8 + word));
    end
    return data;
  endfunction

  function automatic int segment_count(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int page_count(int segments);
    return (segments + SLOTS - 1) / SLOTS;
  endfunction

  function automatic logic [VERDICT_BITS-1:0] make_verdict(int port, int tag, bit drop, int reason,
                                                           logic [31:0] payload);
    logic [VERDICT_BITS-1:0] verdict;
    verdict[47:45] = port[2:0];
    verdict[44:37] = tag[7:0];
    verdict[36] = drop;
    verdict[35:32] = reason[3:0];
    verdict[31:0] = payload;
    return verdict;
  endfunction

  // packet table, shared by the stimulus and the scoreboard
  class packet_store;

    logic [31:0] random_state = 32'h1;
    int total = 0;

    // plan
    int port [MAX_PACKETS];
    int channel [MAX_PACKETS];
    int length [MAX_PACKETS];
    int segments [MAX_PACKETS];
    int release_edge [MAX_PACKETS];
    int interval [MAX_PACKETS];
    bit unpaced [MAX_PACKETS];
    int fate [MAX_PACKETS];
    int truncate [MAX_PACKETS];
    int verdict_mode [MAX_PACKETS];
    int verdict_segment [MAX_PACKETS];
    int delay [MAX_PACKETS];
    bit drop [MAX_PACKETS];
    int reason [MAX_PACKETS];
    logic [31:0] payload [MAX_PACKETS];
    bit measure [MAX_PACKETS];
    int planned_tag [MAX_PACKETS];
    int align_segment [MAX_PACKETS];
    int align_offset [MAX_PACKETS];

    // progress at the pins
    int align_cycle [MAX_PACKETS];
    int tag [MAX_PACKETS];
    int accepted [MAX_PACKETS];
    int next_offer [MAX_PACKETS];
    int start_cycle [MAX_PACKETS];
    int end_cycle [MAX_PACKETS];
    int truncate_cycle [MAX_PACKETS];
    int verdict_cycle [MAX_PACKETS];
    bit verdict_drop [MAX_PACKETS];
    logic [31:0] verdict_payload [MAX_PACKETS];
    int drain_pages [MAX_PACKETS];
    int optional_page [MAX_PACKETS];
    int pages_done [MAX_PACKETS];
    bit abort_expected [MAX_PACKETS];
    bit abort_seen [MAX_PACKETS];
    bit describe [MAX_PACKETS];
    bit desc_seen [MAX_PACKETS];
    int desc_cycle [MAX_PACKETS];
    logic [2:0] page_next [MAX_PACKETS][MAX_PAGES];

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      int unsigned span;
      span = high - low + 1;
      return low + int'(random_word() % span);
    endfunction

    function int segment_bytes(int id, int index);
      if (index == segments[id] - 1) return length[id] - 32 * (segments[id] - 1);
      return 32;
    endfunction

    function int beats_in_page(int id, int page);
      int left;
      left = segments[id] - page * SLOTS;
      return left > SLOTS ? SLOTS : left;
    endfunction

    function string text(int id);
      return $sformatf("packet %0d (port %0d channel %0d tag %0d length %0d)", id, port[id], channel[id],
                       tag[id], length[id]);
    endfunction

    function int create(int port_number, int channel_number, int length_bytes);
      int id;
      id = total;
      if (id >= MAX_PACKETS) begin
        $display("ERROR packet table full");
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
      if (channel_number < 0 || channel_number >= CONTEXTS) begin
        $display("ERROR bench used channel %0d", channel_number);
        $display("BENCH FAIL");
        $fatal(1, "bench failed");
      end
      total++;
      port[id] = port_number;
      channel[id] = channel_number;
      length[id] = length_bytes;
      segments[id] = segment_count(length_bytes);
      release_edge[id] = 0;
      interval[id] = 1;
      unpaced[id] = 1'b0;
      fate[id] = FATE_NORMAL;
      truncate[id] = -1;
      verdict_mode[id] = VERDICT_AUTO;
      verdict_segment[id] = 0;
      delay[id] = random_range(8, 200);
      drop[id] = 1'b0;
      reason[id] = random_range(0, REASONS - 1);
      payload[id] = random_word();
      measure[id] = 1'b0;
      planned_tag[id] = -1;
      align_segment[id] = -1;
      align_offset[id] = 0;
      align_cycle[id] = -1;
      tag[id] = -1;
      accepted[id] = 0;
      next_offer[id] = 0;
      start_cycle[id] = -1;
      end_cycle[id] = -1;
      truncate_cycle[id] = -1;
      verdict_cycle[id] = -1;
      verdict_drop[id] = 1'b0;
      verdict_payload[id] = '0;
      drain_pages[id] = 0;
      optional_page[id] = -1;
      pages_done[id] = 0;
      abort_expected[id] = 1'b0;
      abort_seen[id] = 1'b0;
      describe[id] = 1'b0;
      desc_seen[id] = 1'b0;
      desc_cycle[id] = -1;
      for (int page = 0; page < MAX_PAGES; page++) begin
        page_next[id][page] = '0;
      end
      return id;
    endfunction

  endclass

endpackage
