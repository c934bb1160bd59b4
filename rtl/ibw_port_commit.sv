module ibw_port_commit
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         pin_reset_n,
  input  logic                         scan_en,

  // verdict port
  input  logic                         verdict_valid,
  input  logic [TAG_BITS-1:0]          verdict_tag,
  input  logic                         verdict_drop,
  input  logic [PAYLOAD_BITS-1:0]      verdict_payload,

  // descriptor port
  output logic                         desc_valid,
  output logic [PORT_DESC_BITS-1:0]    desc_data,
  input  logic                         desc_credit,

  output logic                         drop_stray,
  output logic                         drop_nobuf,
  output logic                         accept_segments,

  // starts from the writer
  output logic                         entry_found,
  output logic [ENTRY_BITS-1:0]        entry_candidate,
  input  logic                         start_valid,
  input  logic [TAG_BITS-1:0]          start_tag,
  input  logic [CHANNEL_BITS-1:0]      start_channel,
  input  logic                         start_quota,
  input  logic                         start_no_page,

  // context of the packet a verdict names
  output logic [CHANNEL_BITS-1:0]      lookup_channel,
  input  logic                         lookup_active,
  input  logic [ENTRY_BITS-1:0]        lookup_entry,
  input  logic                         lookup_normal,
  input  logic                         lookup_overflow,
  input  logic [PAGE_BITS-1:0]         lookup_head,
  input  logic [PAGE_BITS-1:0]         lookup_current,
  input  logic [PAGE_BITS-1:0]         lookup_previous,
  input  logic                         lookup_first_page,
  output logic                         verdict_apply,
  output logic                         verdict_apply_drop,

  // end and truncation events from the writer
  input  logic                         event_valid,
  input  logic [1:0]                   event_kind,
  input  logic [ENTRY_BITS-1:0]        event_entry,
  input  logic [PAGE_BITS-1:0]         event_head,
  input  logic [PAGE_BITS-1:0]         event_last,
  input  logic [LENGTH_BITS-1:0]       event_length,
  input  logic                         no_buffer_valid,
  input  logic [ENTRY_BITS-1:0]        no_buffer_entry,

  // walker
  input  logic                         walker_busy,
  output logic                         fetch_valid,
  output logic                         fetch_forward,
  output logic [PAGE_BITS-1:0]         fetch_head,
  output logic [PAGE_BITS-1:0]         fetch_last,
  input  logic                         walk_done,
  input  logic [ENTRY_BITS-1:0]        walk_done_entry,
  output logic [ENTRY_BITS-1:0]        walk_entry,

  // abort beats for truncated forwarded packets
  output logic                         abort_valid,
  output logic [TAG_BITS-1:0]          abort_tag,
  output logic [CHANNEL_BITS-1:0]      abort_channel,
  input  logic                         abort_accept
);

  localparam logic [1:0] EVENT_END         = 2'd0;
  localparam logic [1:0] EVENT_END_FORWARD = 2'd1;
  localparam logic [1:0] EVENT_TRUNCATE    = 2'd2;

  localparam int CREDIT_COUNT_BITS = $clog2(SPINE_QUEUE_DEPTH + 1);
  localparam int EVENT_BITS = 2 + ENTRY_BITS + 2 * PAGE_BITS + LENGTH_BITS;
  localparam int EVENT_DEPTH = 4;
  localparam int EVENT_DEPTH_BITS = $clog2(EVENT_DEPTH);
  localparam int START_MARGIN = 3;

  // log word
  localparam int LENGTH_LSB  = 0;
  localparam int HEAD_LSB    = LENGTH_LSB + LENGTH_BITS;
  localparam int LAST_LSB    = HEAD_LSB + PAGE_BITS;
  localparam int PAYLOAD_LSB = 32;

  localparam logic [63:0] LENGTH_MASK  = 64'((1 << LENGTH_BITS) - 1) << LENGTH_LSB;
  localparam logic [63:0] HEAD_MASK    = 64'((1 << PAGE_BITS) - 1) << HEAD_LSB;
  localparam logic [63:0] LAST_MASK    = 64'((1 << PAGE_BITS) - 1) << LAST_LSB;
  localparam logic [63:0] PAYLOAD_MASK = 64'({PAYLOAD_BITS{1'b1}}) << PAYLOAD_LSB;

  // entry state beside the log
  logic [LOG_ENTRIES-1:0]                    entry_busy;
  logic [LOG_ENTRIES-1:0]                    entry_waiting;
  logic [LOG_ENTRIES-1:0]                    entry_quota;
  logic [LOG_ENTRIES-1:0]                    entry_verdict;
  logic [LOG_ENTRIES-1:0]                    entry_forward;
  logic [LOG_ENTRIES-1:0]                    entry_ended;
  logic [LOG_ENTRIES-1:0]                    entry_walked;
  logic [LOG_ENTRIES-1:0]                    entry_sent;
  logic [LOG_ENTRIES-1:0]                    entry_no_buffer;
  logic [LOG_ENTRIES-1:0]                    entry_aborted;
  logic [LOG_ENTRIES-1:0][TAG_BITS-1:0]      entry_tag;
  logic [LOG_ENTRIES-1:0][CHANNEL_BITS-1:0]  entry_channel;

  // verdict port registers
  logic                    port_verdict_valid;
  logic [TAG_BITS-1:0]     port_verdict_tag;
  logic                    port_verdict_drop;
  logic [PAYLOAD_BITS-1:0] port_verdict_payload;
  logic                    credit_return;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_verdict_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      port_verdict_valid <= verdict_valid;
      credit_return <= desc_credit;
    end
  end

  // the verdict fields are read only with port_verdict_valid, so they load
  // in every cycle that the gate passes
  logic clk_verdict;

  ibw_clock_gate u_gate_verdict (
    .clk         (clk),
    .enable      (verdict_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_verdict)
  );

  always_ff @(posedge clk_verdict) begin
    if (!reset_n) begin
      port_verdict_tag <= '0;
      port_verdict_drop <= 1'b0;
      port_verdict_payload <= '0;
    end else begin
      port_verdict_tag <= verdict_tag;
      port_verdict_drop <= verdict_drop;
      port_verdict_payload <= verdict_payload;
    end
  end

  // free entry candidate
  logic                  held_entry_found;
  logic [ENTRY_BITS-1:0] held_entry;
  logic [LOG_ENTRIES-1:0] spare_entries;
  logic                  spare_entry_found;
  logic [ENTRY_BITS-1:0] spare_entry;

  always_comb begin
    spare_entries = ~entry_busy;
    if (held_entry_found) begin
      spare_entries[held_entry] = 1'b0;
    end
  end

  ibw_port_first_set #(
    .WIDTH (LOG_ENTRIES)
  ) u_spare_entry (
    .bits  (spare_entries),
    .found (spare_entry_found),
    .index (spare_entry)
  );

  assign entry_found = held_entry_found;
  assign entry_candidate = held_entry;

  // tag match. A verdict reaches this match three cycles after the pins and
  // a start enters the entry state two cycles after them, so the entry
  // started in the previous cycle, whose start came one cycle after the
  // verdict, is left out: a verdict sees only the starts of its own cycle and
  // earlier ones
  logic                    started_valid;
  logic [ENTRY_BITS-1:0]   started_entry;
  logic [LOG_ENTRIES-1:0]  tag_match;
  logic                    match_hit;
  logic [ENTRY_BITS-1:0]   match_entry;
  logic [CHANNEL_BITS-1:0] match_channel;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started_valid <= 1'b0;
      started_entry <= '0;
    end else begin
      started_valid <= start_valid;
      started_entry <= held_entry;
    end
  end

  always_comb begin
    match_entry = '0;
    match_channel = '0;
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      tag_match[entry] = entry_waiting[entry] && entry_tag[entry] == port_verdict_tag
                      && !(started_valid && started_entry == ENTRY_BITS'(entry));
      if (tag_match[entry]) begin
        match_entry = match_entry | ENTRY_BITS'(entry);
        match_channel = match_channel | entry_channel[entry];
      end
    end
    match_hit = port_verdict_valid && tag_match != '0;
  end

  // matched verdict registers
  logic                    matched_valid;
  logic [ENTRY_BITS-1:0]   matched_entry;
  logic [CHANNEL_BITS-1:0] matched_channel;
  logic                    matched_drop;
  logic [PAYLOAD_BITS-1:0] matched_payload;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      matched_valid <= 1'b0;
      drop_stray <= 1'b0;
    end else begin
      matched_valid <= match_hit;
      drop_stray <= port_verdict_valid && !match_hit;
    end
  end

  // read only with matched_valid, which needs a verdict in the port register
  logic clk_matched;

  ibw_clock_gate u_gate_matched (
    .clk         (clk),
    .enable      (port_verdict_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_matched)
  );

  always_ff @(posedge clk_matched) begin
    if (!reset_n) begin
      matched_entry <= '0;
      matched_channel <= '0;
      matched_drop <= 1'b0;
      matched_payload <= '0;
    end else begin
      matched_entry <= match_entry;
      matched_channel <= match_channel;
      matched_drop <= port_verdict_drop;
      matched_payload <= port_verdict_payload;
    end
  end

  // truncations reach the entry state two cycles after the writer's, in step
  // with the verdict pipeline, so a verdict accepted at the pins before the
  // truncating segment still finds the entry untruncated
  logic                  truncate_valid;
  logic [ENTRY_BITS-1:0] truncate_entry;
  logic                  truncate_count;
  logic [ENTRY_BITS-1:0] truncate_count_entry;
  logic [2:0]            start_no_page_delay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      truncate_valid <= 1'b0;
      truncate_entry <= '0;
      truncate_count <= 1'b0;
      truncate_count_entry <= '0;
      start_no_page_delay <= '0;
    end else begin
      truncate_valid <= no_buffer_valid;
      truncate_entry <= no_buffer_entry;
      truncate_count <= truncate_valid;
      truncate_count_entry <= truncate_entry;
      start_no_page_delay <= {start_no_page_delay[1:0], start_valid && start_no_page};
    end
  end

  // verdict against the packet's state
  logic open_match;
  logic truncating;
  logic local_drop;
  logic open_packet;
  logic verdict_forward;

  assign lookup_channel = matched_channel;

  always_comb begin
    open_match = lookup_active && lookup_entry == matched_entry;
    truncating = (no_buffer_valid && no_buffer_entry == matched_entry)
              || (truncate_valid && truncate_entry == matched_entry);
    local_drop = entry_quota[matched_entry] || entry_no_buffer[matched_entry];
    open_packet = open_match && lookup_normal && !local_drop;
    verdict_forward = !matched_drop && !local_drop;
  end

  assign verdict_apply = matched_valid && open_packet;
  assign verdict_apply_drop = matched_drop;

  // end and truncation events wait while a verdict uses the log write port
  logic                  event_ready;
  logic [EVENT_BITS-1:0] event_head_data;
  logic [EVENT_DEPTH_BITS:0] event_count;
  logic                  event_pop;
  logic [1:0]            queued_kind;
  logic [ENTRY_BITS-1:0] queued_entry;
  logic [PAGE_BITS-1:0]  queued_head;
  logic [PAGE_BITS-1:0]  queued_last;
  logic [LENGTH_BITS-1:0] queued_length;

  ibw_port_fifo #(
    .WIDTH (EVENT_BITS),
    .DEPTH (EVENT_DEPTH)
  ) u_event_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .pin_reset_n (pin_reset_n),
    .scan_en     (scan_en),
    .push      (event_valid),
    .push_data ({event_kind, event_entry, event_head, event_last, event_length}),
    .pop       (event_pop),
    .valid     (event_ready),
    .head      (event_head_data),
    .count     (event_count)
  );

  assign {queued_kind, queued_entry, queued_head, queued_last, queued_length} = event_head_data;

  // a truncation waits until it has reached the entry state, so that the walk
  // starts only after every verdict accepted before it has landed
  logic event_open;

  assign event_open = event_ready && (queued_kind != EVENT_TRUNCATE || entry_no_buffer[queued_entry]);
  assign event_pop = event_open && !matched_valid;

  // log write port
  logic                  log_write;
  logic [ENTRY_BITS-1:0] log_waddr;
  logic [63:0]           log_wdata;
  logic [63:0]           log_wmask;
  logic                  walk_push;
  logic                  send_push;

  always_comb begin
    log_write = 1'b0;
    log_wmask = '0;
    log_wdata = '0;
    walk_push = 1'b0;
    send_push = 1'b0;
    log_waddr = matched_valid ? matched_entry : queued_entry;
    if (matched_valid) begin
      log_wdata[HEAD_LSB +: PAGE_BITS] = lookup_head;
      log_wdata[LAST_LSB +: PAGE_BITS] = (matched_drop || lookup_overflow) ? lookup_current : lookup_previous;
      log_wdata[PAYLOAD_LSB +: PAYLOAD_BITS] = matched_payload;
      if (open_packet) begin
        log_write = 1'b1;
        log_wmask = HEAD_MASK | LAST_MASK | (verdict_forward ? PAYLOAD_MASK : '0);
        walk_push = matched_drop || lookup_overflow || !lookup_first_page;
      end else if (!local_drop && !truncating) begin
        log_write = verdict_forward;
        log_wmask = verdict_forward ? PAYLOAD_MASK : '0;
        walk_push = entry_ended[matched_entry];
        send_push = entry_ended[matched_entry] && verdict_forward;
      end
    end else if (event_open) begin
      log_write = 1'b1;
      log_wdata[LENGTH_LSB +: LENGTH_BITS] = queued_length;
      log_wdata[HEAD_LSB +: PAGE_BITS] = queued_head;
      log_wdata[LAST_LSB +: PAGE_BITS] = queued_last;
      case (queued_kind)
        EVENT_END: begin
          log_wmask = LENGTH_MASK | HEAD_MASK | LAST_MASK;
          walk_push = entry_verdict[queued_entry];
          send_push = entry_verdict[queued_entry] && entry_forward[queued_entry];
        end
        EVENT_END_FORWARD: begin
          log_wmask = LENGTH_MASK;
          send_push = 1'b1;
        end
        EVENT_TRUNCATE: begin
          log_wmask = HEAD_MASK | LAST_MASK;
          walk_push = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // walk and send queues hold entry numbers, one place per entry, so
  // neither can overflow and their counts are left open
  /* verilator lint_off PINCONNECTEMPTY */
  logic                        walk_ready;
  logic [ENTRY_BITS-1:0]       walk_head;
  logic                        walk_pop;
  logic                        send_ready;
  logic [ENTRY_BITS-1:0]       send_head;
  logic                        send_pop;

  ibw_port_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (LOG_ENTRIES)
  ) u_walk_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .pin_reset_n (pin_reset_n),
    .scan_en     (scan_en),
    .push      (walk_push),
    .push_data (log_waddr),
    .pop       (walk_pop),
    .valid     (walk_ready),
    .head      (walk_head),
    .count     ()
  );

  ibw_port_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (LOG_ENTRIES)
  ) u_send_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .pin_reset_n (pin_reset_n),
    .scan_en     (scan_en),
    .push      (send_push),
    .push_data (log_waddr),
    .pop       (send_pop),
    .valid     (send_ready),
    .head      (send_head),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // log read port, descriptor sender first
  logic [CREDIT_COUNT_BITS-1:0] credits;
  logic                         log_read;
  logic [ENTRY_BITS-1:0]        log_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  // log word bits 31:28 are spare
  logic [63:0]                  log_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         send_read;
  logic [ENTRY_BITS-1:0]        send_entry;
  logic                         fetch_read;

  assign send_pop = send_ready && credits != '0 && !(log_write && log_waddr == send_head);
  assign walk_pop = !send_pop && walk_ready && !walker_busy && !fetch_valid
                 && !(log_write && log_waddr == walk_head);
  assign fetch_read = walk_pop;
  assign log_read = send_pop || walk_pop;
  assign log_raddr = send_pop ? send_head : walk_head;

  ibw_sram_log u_log (
    .clk         (clk),
    .pin_reset_n (pin_reset_n),
    .read  (log_read),
    .raddr (log_raddr),
    .rdata (log_rdata),
    .write (log_write),
    .waddr (log_waddr),
    .wdata (log_wdata),
    .wmask (log_wmask)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_COUNT_BITS'(SPINE_QUEUE_DEPTH);
      send_read <= 1'b0;
      send_entry <= '0;
      fetch_valid <= 1'b0;
      walk_entry <= '0;
      fetch_forward <= 1'b0;
      desc_valid <= 1'b0;
      desc_data <= '0;
    end else begin
      credits <= credits + CREDIT_COUNT_BITS'(credit_return) - CREDIT_COUNT_BITS'(send_pop);
      send_read <= send_pop;
      send_entry <= send_head;
      fetch_valid <= fetch_read;
      if (fetch_read) begin
        walk_entry <= walk_head;
        fetch_forward <= entry_forward[walk_head];
      end
      desc_valid <= send_read;
      desc_data <= {entry_tag[send_entry],
                    log_rdata[LENGTH_LSB +: LENGTH_BITS] + 1'b1,
                    DESC_CHANNEL_BITS'(entry_channel[send_entry]),
                    log_rdata[PAYLOAD_LSB +: PAYLOAD_BITS]};
    end
  end

  assign fetch_head = log_rdata[HEAD_LSB +: PAGE_BITS];
  assign fetch_last = log_rdata[LAST_LSB +: PAGE_BITS];

  // entry release, one a cycle, in turn from the entry released last,
  // because starts refill the lowest entries
  logic [LOG_ENTRIES-1:0] releasable;
  logic [LOG_ENTRIES-1:0] release_after;
  logic                   after_found;
  logic [ENTRY_BITS-1:0]  after_pick;
  logic                   wrap_found;
  logic [ENTRY_BITS-1:0]  wrap_pick;
  logic                   release_found;
  logic [ENTRY_BITS-1:0]  release_pick;
  logic                   release_valid;
  logic [ENTRY_BITS-1:0]  release_entry;

  always_comb begin
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      releasable[entry] = entry_busy[entry] && entry_verdict[entry]
                       && (entry_quota[entry]
                           || (entry_walked[entry]
                               && (!entry_forward[entry]
                                   || (entry_no_buffer[entry] ? entry_aborted[entry] : entry_sent[entry]))));
    end
    if (release_valid) begin
      releasable[release_entry] = 1'b0;
    end
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      release_after[entry] = releasable[entry] && ENTRY_BITS'(entry) > release_entry;
    end
  end

  ibw_port_first_set #(
    .WIDTH (LOG_ENTRIES)
  ) u_release_after (
    .bits  (release_after),
    .found (after_found),
    .index (after_pick)
  );

  ibw_port_first_set #(
    .WIDTH (LOG_ENTRIES)
  ) u_release_wrap (
    .bits  (releasable),
    .found (wrap_found),
    .index (wrap_pick)
  );

  assign release_found = after_found || wrap_found;
  assign release_pick = after_found ? after_pick : wrap_pick;

  // abort requests, one at a time, in the order of the truncations. A
  // truncated entry joins the queue if its forward verdict landed before the
  // truncation or with it, and its abort is requested once it is walked
  logic [LOG_ENTRIES-1:0] abortable;
  logic                   abort_join;
  logic                   abort_found;
  logic [ENTRY_BITS-1:0]  abort_pick;

  assign abortable = entry_busy & entry_forward & entry_no_buffer & entry_walked & ~entry_aborted;
  assign abort_join = truncate_valid
                   && (entry_forward[truncate_entry]
                       || (matched_valid && matched_entry == truncate_entry && verdict_forward));

  /* verilator lint_off PINCONNECTEMPTY */
  ibw_port_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (LOG_ENTRIES)
  ) u_abort_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .pin_reset_n (pin_reset_n),
    .scan_en     (scan_en),
    .push        (abort_join),
    .push_data   (truncate_entry),
    .pop         (abort_request),
    .valid       (abort_found),
    .head        (abort_pick),
    .count       ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // free entries and the start limit
  logic [ENTRY_BITS:0] entries_free;

  assign accept_segments = entries_free >= (ENTRY_BITS+1)'(START_MARGIN) && event_count <= 1;

  // abort picked
  logic abort_request;

  assign abort_request = !abort_valid && abort_found && abortable[abort_pick];

  // entry count, release and abort
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_entry_found <= 1'b0;
      held_entry <= '0;
      entries_free <= (ENTRY_BITS+1)'(LOG_ENTRIES);
      release_valid <= 1'b0;
      release_entry <= '0;
      abort_valid <= 1'b0;
      drop_nobuf <= 1'b0;
    end else begin
      if (start_valid || !held_entry_found) begin
        held_entry_found <= spare_entry_found;
        held_entry <= spare_entry;
      end
      entries_free <= entries_free - (ENTRY_BITS+1)'(start_valid) + (ENTRY_BITS+1)'(release_valid);

      // a packet dropped by its verdict before the truncation is not counted,
      // and start drops take the same delay so that two counts never meet
      drop_nobuf <= start_no_page_delay[2]
                 || (truncate_count && !(entry_verdict[truncate_count_entry] && !entry_forward[truncate_count_entry]));

      release_valid <= release_found;
      if (release_found) begin
        release_entry <= release_pick;
      end

      if (abort_valid && abort_accept) begin
        abort_valid <= 1'b0;
      end else if (abort_request) begin
        abort_valid <= 1'b1;
      end
    end
  end

  logic clk_abort;

  ibw_clock_gate u_gate_abort (
    .clk         (clk),
    .enable      (abort_request | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_abort)
  );

  always_ff @(posedge clk_abort) begin
    if (!reset_n) begin
      abort_tag <= '0;
      abort_channel <= '0;
    end else begin
      abort_tag <= entry_tag[abort_pick];
      abort_channel <= entry_channel[abort_pick];
    end
  end

  // entry state, two gates per entry
  logic walk_skip;

  assign walk_skip = open_packet && verdict_forward && lookup_first_page && !lookup_overflow;

  for (genvar entry = 0; entry < LOG_ENTRIES; entry++) begin : g_entry
    logic                    start_here;
    logic                    match_here;
    logic                    verdict_here;
    logic                    event_here;
    logic                    truncate_here;
    logic                    walk_here;
    logic                    send_here;
    logic                    release_here;
    logic                    abort_here;
    logic                    state_gate;
    logic                    clk_entry_tag;
    logic                    clk_entry_state;
    logic [TAG_BITS-1:0]     tag;
    logic [CHANNEL_BITS-1:0] channel;
    logic                    busy;
    logic                    waiting;
    logic                    quota;
    logic                    verdict;
    logic                    forward;
    logic                    ended;
    logic                    walked;
    logic                    sent;
    logic                    no_buffer;
    logic                    aborted;

    assign start_here = start_valid && held_entry == ENTRY_BITS'(entry);
    assign match_here = port_verdict_valid && tag_match[entry];
    assign verdict_here = matched_valid && matched_entry == ENTRY_BITS'(entry);
    assign event_here = event_pop && queued_entry == ENTRY_BITS'(entry);
    assign truncate_here = truncate_valid && truncate_entry == ENTRY_BITS'(entry);
    assign walk_here = walk_done && walk_done_entry == ENTRY_BITS'(entry);
    assign send_here = send_pop && send_head == ENTRY_BITS'(entry);
    assign release_here = release_valid && release_entry == ENTRY_BITS'(entry);
    assign abort_here = abort_request && abort_pick == ENTRY_BITS'(entry);

    // the gate opens on a wider condition taken from registers, because the
    // event, walk, send and abort terms come too late for the gate's enable
    assign state_gate = start_here || match_here || verdict_here
                     || (event_ready && queued_entry == ENTRY_BITS'(entry))
                     || truncate_here
                     || ((fetch_valid || walker_busy) && walk_done_entry == ENTRY_BITS'(entry))
                     || (send_ready && send_head == ENTRY_BITS'(entry))
                     || release_here
                     || (!abort_valid && abortable[entry]);

    ibw_clock_gate u_gate_entry_tag (
      .clk         (clk),
      .enable      (start_here | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry_tag)
    );

    always_ff @(posedge clk_entry_tag) begin
      if (!reset_n) begin
        tag <= '0;
        channel <= '0;
      end else begin
        tag <= start_tag;
        channel <= start_channel;
      end
    end

    ibw_clock_gate u_gate_entry_state (
      .clk         (clk),
      .enable      (state_gate | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry_state)
    );

    // later assignments take priority, in the order of the entry's events
    always_ff @(posedge clk_entry_state) begin
      if (!reset_n) begin
        busy <= 1'b0;
        waiting <= 1'b0;
        quota <= 1'b0;
        verdict <= 1'b0;
        forward <= 1'b0;
        ended <= 1'b0;
        walked <= 1'b0;
        sent <= 1'b0;
        no_buffer <= 1'b0;
        aborted <= 1'b0;
      end else begin
        if (match_here) begin
          waiting <= 1'b0;
        end

        if (start_here) begin
          busy <= 1'b1;
          waiting <= 1'b1;
          quota <= start_quota;
          verdict <= 1'b0;
          forward <= 1'b0;
          ended <= 1'b0;
          walked <= start_no_page;
          sent <= 1'b0;
          no_buffer <= start_no_page;
          aborted <= 1'b0;
        end

        if (verdict_here) begin
          verdict <= 1'b1;
          forward <= verdict_forward;
          if (walk_skip) begin
            walked <= 1'b1;
          end
        end

        if (event_here) begin
          ended <= 1'b1;
        end

        if (truncate_here) begin
          no_buffer <= 1'b1;
        end

        if (walk_here) begin
          walked <= 1'b1;
        end

        if (send_here) begin
          sent <= 1'b1;
        end

        if (release_here) begin
          busy <= 1'b0;
        end

        if (abort_here) begin
          aborted <= 1'b1;
        end
      end
    end

    assign entry_tag[entry] = tag;
    assign entry_channel[entry] = channel;
    assign entry_busy[entry] = busy;
    assign entry_waiting[entry] = waiting;
    assign entry_quota[entry] = quota;
    assign entry_verdict[entry] = verdict;
    assign entry_forward[entry] = forward;
    assign entry_ended[entry] = ended;
    assign entry_walked[entry] = walked;
    assign entry_sent[entry] = sent;
    assign entry_no_buffer[entry] = no_buffer;
    assign entry_aborted[entry] = aborted;
  end

  // the reset pin holds the checks off until the synchronized reset is known
  event_room: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(event_valid && event_count == (EVENT_DEPTH_BITS+1)'(EVENT_DEPTH) && !event_pop));
  abort_queued_forward: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n)
                                         !abort_found || (entry_busy[abort_pick] && entry_forward[abort_pick]
                                                          && entry_no_buffer[abort_pick] && !entry_aborted[abort_pick]));
  start_has_entry: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(start_valid && entry_busy[held_entry]));

endmodule
