module ibw_port_commit
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         pin_reset_n,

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
      port_verdict_tag <= '0;
      port_verdict_drop <= 1'b0;
      port_verdict_payload <= '0;
      credit_return <= 1'b0;
    end else begin
      port_verdict_valid <= verdict_valid;
      port_verdict_tag <= verdict_tag;
      port_verdict_drop <= verdict_drop;
      port_verdict_payload <= verdict_payload;
      credit_return <= desc_credit;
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

  // tag match
  logic [LOG_ENTRIES-1:0]  tag_match;
  logic                    start_match;
  logic                    match_hit;
  logic [ENTRY_BITS-1:0]   match_entry;
  logic [CHANNEL_BITS-1:0] match_channel;

  always_comb begin
    match_entry = '0;
    match_channel = '0;
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      tag_match[entry] = entry_waiting[entry] && entry_tag[entry] == port_verdict_tag;
      if (tag_match[entry]) begin
        match_entry = match_entry | ENTRY_BITS'(entry);
        match_channel = match_channel | entry_channel[entry];
      end
    end
    start_match = start_valid && start_tag == port_verdict_tag;
    match_hit = port_verdict_valid && (start_match || tag_match != '0);
    if (start_match) begin
      match_entry = held_entry;
      match_channel = start_channel;
    end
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
      matched_entry <= '0;
      matched_channel <= '0;
      matched_drop <= 1'b0;
      matched_payload <= '0;
      drop_stray <= 1'b0;
    end else begin
      matched_valid <= match_hit;
      matched_entry <= match_entry;
      matched_channel <= match_channel;
      matched_drop <= port_verdict_drop;
      matched_payload <= port_verdict_payload;
      drop_stray <= port_verdict_valid && !match_hit;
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

  // entry release, one a cycle
  logic [LOG_ENTRIES-1:0] releasable;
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
  end

  ibw_port_first_set #(
    .WIDTH (LOG_ENTRIES)
  ) u_release (
    .bits  (releasable),
    .found (release_found),
    .index (release_pick)
  );

  // abort requests, one at a time
  logic [LOG_ENTRIES-1:0] abortable;
  logic                   abort_found;
  logic [ENTRY_BITS-1:0]  abort_pick;

  assign abortable = entry_busy & entry_forward & entry_no_buffer & entry_walked & ~entry_aborted;

  ibw_port_first_set #(
    .WIDTH (LOG_ENTRIES)
  ) u_abort (
    .bits  (abortable),
    .found (abort_found),
    .index (abort_pick)
  );

  // free entries and the start limit
  logic [ENTRY_BITS:0] entries_free;

  assign accept_segments = entries_free >= (ENTRY_BITS+1)'(START_MARGIN) && event_count <= 1;

  // entry state update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_busy <= '0;
      entry_waiting <= '0;
      entry_quota <= '0;
      entry_verdict <= '0;
      entry_forward <= '0;
      entry_ended <= '0;
      entry_walked <= '0;
      entry_sent <= '0;
      entry_no_buffer <= '0;
      entry_aborted <= '0;
      entry_tag <= '0;
      entry_channel <= '0;
      held_entry_found <= 1'b0;
      held_entry <= '0;
      entries_free <= (ENTRY_BITS+1)'(LOG_ENTRIES);
      release_valid <= 1'b0;
      release_entry <= '0;
      abort_valid <= 1'b0;
      abort_tag <= '0;
      abort_channel <= '0;
      drop_nobuf <= 1'b0;
    end else begin
      if (start_valid || !held_entry_found) begin
        held_entry_found <= spare_entry_found;
        held_entry <= spare_entry;
      end
      entries_free <= entries_free - (ENTRY_BITS+1)'(start_valid) + (ENTRY_BITS+1)'(release_valid);

      if (port_verdict_valid) begin
        entry_waiting <= entry_waiting & ~tag_match;
      end

      if (start_valid) begin
        entry_busy[held_entry] <= 1'b1;
        entry_waiting[held_entry] <= !(port_verdict_valid && start_match);
        entry_tag[held_entry] <= start_tag;
        entry_channel[held_entry] <= start_channel;
        entry_quota[held_entry] <= start_quota;
        entry_verdict[held_entry] <= 1'b0;
        entry_forward[held_entry] <= 1'b0;
        entry_ended[held_entry] <= 1'b0;
        entry_walked[held_entry] <= start_no_page;
        entry_sent[held_entry] <= 1'b0;
        entry_no_buffer[held_entry] <= start_no_page;
        entry_aborted[held_entry] <= 1'b0;
      end

      if (matched_valid) begin
        entry_verdict[matched_entry] <= 1'b1;
        entry_forward[matched_entry] <= verdict_forward;
        if (open_packet && verdict_forward && lookup_first_page && !lookup_overflow) begin
          entry_walked[matched_entry] <= 1'b1;
        end
      end else if (event_open) begin
        entry_ended[queued_entry] <= 1'b1;
      end

      if (truncate_valid) begin
        entry_no_buffer[truncate_entry] <= 1'b1;
      end

      // a packet dropped by its verdict before the truncation is not counted,
      // and start drops take the same delay so that two counts never meet
      drop_nobuf <= start_no_page_delay[2]
                 || (truncate_count && !(entry_verdict[truncate_count_entry] && !entry_forward[truncate_count_entry]));

      if (walk_done) begin
        entry_walked[walk_done_entry] <= 1'b1;
      end

      if (send_pop) begin
        entry_sent[send_head] <= 1'b1;
      end

      release_valid <= release_found;
      release_entry <= release_pick;
      if (release_valid) begin
        entry_busy[release_entry] <= 1'b0;
      end

      if (abort_valid && abort_accept) begin
        abort_valid <= 1'b0;
      end else if (!abort_valid && abort_found) begin
        abort_valid <= 1'b1;
        abort_tag <= entry_tag[abort_pick];
        abort_channel <= entry_channel[abort_pick];
        entry_aborted[abort_pick] <= 1'b1;
      end
    end
  end

  // the reset pin holds the checks off until the synchronized reset is known
  event_room: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(event_valid && event_count == (EVENT_DEPTH_BITS+1)'(EVENT_DEPTH) && !event_pop));
  start_has_entry: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(start_valid && entry_busy[held_entry]));

endmodule
