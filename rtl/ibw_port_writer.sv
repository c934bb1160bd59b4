module ibw_port_writer
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         pin_reset_n,
  input  logic                         scan_en,

  // segment port
  input  logic                         seg_valid,
  output logic                         seg_ready,
  input  logic                         seg_start,
  input  logic                         seg_end,
  input  logic [CHANNEL_BITS-1:0]      seg_channel,
  input  logic [BYTE_BITS-1:0]         seg_bytes,
  input  logic [DATA_BITS-1:0]         seg_data,
  input  logic                         accept_segments,

  // quota
  input  logic [QUOTA_BITS-1:0]        quota,
  input  logic [QUOTA_BITS-1:0]        pages,

  // log entry of each start
  input  logic                         entry_found,
  input  logic [ENTRY_BITS-1:0]        entry_candidate,
  output logic                         start_valid,
  output logic [TAG_BITS-1:0]          start_tag,
  output logic [CHANNEL_BITS-1:0]      start_channel,
  output logic                         start_quota,
  output logic                         start_no_page,

  // page allocation
  input  logic [1:0]                   page_found,
  input  logic [1:0][PAGE_BITS-1:0]    page_candidate,
  output logic                         alloc_valid,
  output logic                         alloc_bank,

  // context lookup and update by the verdict stage
  input  logic [CHANNEL_BITS-1:0]      lookup_channel,
  output logic                         lookup_active,
  output logic [ENTRY_BITS-1:0]        lookup_entry,
  output logic                         lookup_normal,
  output logic                         lookup_overflow,
  output logic [PAGE_BITS-1:0]         lookup_head,
  output logic [PAGE_BITS-1:0]         lookup_current,
  output logic [PAGE_BITS-1:0]         lookup_previous,
  output logic                         lookup_first_page,
  input  logic                         verdict_apply,
  input  logic                         verdict_drop,

  // end and truncation events for the log
  output logic                         event_valid,
  output logic [1:0]                   event_kind,
  output logic [ENTRY_BITS-1:0]        event_entry,
  output logic [PAGE_BITS-1:0]         event_head,
  output logic [PAGE_BITS-1:0]         event_last,
  output logic [LENGTH_BITS-1:0]       event_length,

  // page store write
  output logic                         write_valid,
  output logic [PAGE_BITS-1:0]         write_page,
  output logic [SLOT_BITS-1:0]         write_slot,
  output logic [DATA_BITS-1:0]         write_data,

  // chain write
  output logic                         chain_write,
  output logic [PAGE_BITS-1:0]         chain_page,
  output logic [PAGE_BITS-1:0]         chain_next,
  output logic [PAGE_BITS-1:0]         chain_bytes,
  output logic                         chain_end,
  output logic [TAG_BITS-1:0]          chain_tag,
  output logic [PAGE_INDEX_BITS-1:0]   chain_index,
  output logic [CHANNEL_BITS-1:0]      chain_channel,

  // closed pages of forwarded packets
  output logic                         handoff_valid,
  output logic [PAGE_BITS-1:0]         handoff_page,

  // truncated packets
  output logic                         no_buffer_valid,
  output logic [ENTRY_BITS-1:0]        no_buffer_entry,

  output logic                         drop_quota
);

  localparam logic [1:0] MODE_NORMAL  = 2'd0;
  localparam logic [1:0] MODE_FORWARD = 2'd1;
  localparam logic [1:0] MODE_DROP    = 2'd2;
  localparam logic [1:0] MODE_DISCARD = 2'd3;

  localparam logic [1:0] EVENT_END         = 2'd0;
  localparam logic [1:0] EVENT_END_FORWARD = 2'd1;
  localparam logic [1:0] EVENT_TRUNCATE    = 2'd2;

  localparam int PAGE_BYTES = SLOTS * DATA_BITS / 8;
  localparam logic [PAGE_INDEX_BITS-1:0] LAST_INDEX = PAGE_INDEX_BITS'(MAX_PACKET_BYTES / PAGE_BYTES - 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(SLOTS - 1);

  // input registers
  logic                    in_valid;
  logic                    in_start;
  logic                    in_end;
  logic [CHANNEL_BITS-1:0] in_channel;
  /* verilator lint_off UNUSEDSIGNAL */
  // counts are kept minus one in five bits, so bit 5 of a count of 32 is not needed
  logic [BYTE_BITS-1:0]    in_bytes;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_BITS-1:0]    in_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seg_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      seg_ready <= accept_segments;
      in_valid <= seg_valid && seg_ready;
    end
  end

  // the fields are read only with in_valid, so they load in every cycle
  // that the gate passes
  logic clk_segment;

  ibw_clock_gate u_gate_segment (
    .clk         (clk),
    .enable      ((seg_valid && seg_ready) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_segment)
  );

  always_ff @(posedge clk_segment) begin
    if (!reset_n) begin
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_channel <= '0;
      in_bytes <= '0;
      in_data <= '0;
    end else begin
      in_start <= seg_start;
      in_end <= seg_end;
      in_channel <= seg_channel;
      in_bytes <= seg_bytes;
      in_data <= seg_data;
    end
  end

  // context table
  logic [CONTEXTS-1:0]                        context_active;
  logic [CONTEXTS-1:0][1:0]                   context_mode;
  logic [CONTEXTS-1:0][ENTRY_BITS-1:0]        context_entry;
  logic [CONTEXTS-1:0][TAG_BITS-1:0]          context_tag;
  logic [CONTEXTS-1:0][PAGE_BITS-1:0]         context_head;
  logic [CONTEXTS-1:0][PAGE_BITS-1:0]         context_current;
  logic [CONTEXTS-1:0][PAGE_BITS-1:0]         context_previous;
  logic [CONTEXTS-1:0][PAGE_INDEX_BITS-1:0]   context_index;
  logic [CONTEXTS-1:0][SLOT_BITS-1:0]         context_slot;
  logic [CONTEXTS-1:0]                        context_overflow;

  // verdict stage lookup
  assign lookup_active = context_active[lookup_channel];
  assign lookup_entry = context_entry[lookup_channel];
  assign lookup_normal = context_mode[lookup_channel] == MODE_NORMAL;
  assign lookup_overflow = context_overflow[lookup_channel];
  assign lookup_head = context_head[lookup_channel];
  assign lookup_current = context_current[lookup_channel];
  assign lookup_previous = context_previous[lookup_channel];
  assign lookup_first_page = context_index[lookup_channel] == '0;

  // segment lookup, a verdict in the same cycle acts first
  logic [1:0]                 mode_now;
  logic [ENTRY_BITS-1:0]      entry_now;
  logic [TAG_BITS-1:0]        tag_now;
  logic [PAGE_BITS-1:0]       head_now;
  logic [PAGE_BITS-1:0]       current_now;
  logic [PAGE_INDEX_BITS-1:0] index_now;
  logic [SLOT_BITS-1:0]       slot_now;
  logic                       active_now;
  logic                       overflow_now;

  always_comb begin
    active_now = context_active[in_channel];
    mode_now = context_mode[in_channel];
    if (verdict_apply && lookup_channel == in_channel) begin
      mode_now = verdict_drop ? MODE_DROP : MODE_FORWARD;
    end
    entry_now = context_entry[in_channel];
    tag_now = context_tag[in_channel];
    head_now = context_head[in_channel];
    current_now = context_current[in_channel];
    index_now = context_index[in_channel];
    slot_now = context_slot[in_channel];
    overflow_now = context_overflow[in_channel];
  end

  // tag counter
  logic [TAG_BITS-1:0] tag_counter;

  // segment decisions
  logic                  quota_limit_hit;
  logic [QUOTA_BITS-1:0] quota_limit;
  logic                  start_now;
  logic                  continue_now;
  logic                  extend_now;
  logic                  page_full;
  logic                  need_page;
  logic                  preferred_bank;
  logic                  chosen_bank;
  logic                  page_available;
  logic [PAGE_BITS-1:0]  new_page;
  logic                  start_written;
  logic                  close_end;
  logic                  close_full;
  logic                  page_advance;
  logic                  page_close;
  logic                  slot_write;
  logic                  truncate;
  logic                  overflow_next;
  logic [PAGE_BITS-1:0]  written_page;
  logic [SLOT_BITS-1:0]  written_slot;
  logic [PAGE_INDEX_BITS-1:0] written_index;
  logic [TAG_BITS-1:0]   written_tag;
  logic [ENTRY_BITS-1:0] written_entry;
  logic [PAGE_BITS-1:0]  written_head;

  always_comb begin
    quota_limit = (quota > QUOTA_BITS'(PAGES)) ? QUOTA_BITS'(PAGES) : quota;
    quota_limit_hit = pages >= quota_limit;
    start_now = in_valid && in_start;

    // a page that fills with no next page only marks the context, and the
    // packet's next segment truncates it, so a verdict accepted between the
    // two still acts on the packet before the truncation
    continue_now = in_valid && !in_start && active_now && (mode_now == MODE_NORMAL || mode_now == MODE_FORWARD);
    extend_now = continue_now && !overflow_now;
    truncate = continue_now && overflow_now;
    page_full = slot_now == LAST_SLOT;

    preferred_bank = in_start ? tag_counter[0] : !current_now[0];
    page_available = page_found[preferred_bank] || page_found[!preferred_bank];
    chosen_bank = page_found[preferred_bank] ? preferred_bank : !preferred_bank;
    new_page = page_candidate[chosen_bank];
    need_page = (start_now && !quota_limit_hit)
             || (extend_now && page_full && !in_end && index_now != LAST_INDEX);

    start_written = start_now && !quota_limit_hit && page_available;
    close_end = (start_written || extend_now) && in_end;
    close_full = extend_now && page_full && !in_end;
    overflow_next = close_full && !(need_page && page_available);
    page_advance = close_full && !overflow_next;
    page_close = close_end || close_full;
    slot_write = start_written || extend_now;

    written_page = in_start ? new_page : current_now;
    written_slot = in_start ? '0 : slot_now;
    written_index = in_start ? '0 : index_now;
    written_tag = in_start ? tag_counter : tag_now;
    written_entry = in_start ? entry_candidate : entry_now;
    written_head = in_start ? new_page : head_now;
  end

  assign alloc_valid = need_page && page_available;
  assign alloc_bank = chosen_bank;

  // log entry of a start
  assign start_valid = start_now;
  assign start_tag = tag_counter;
  assign start_channel = in_channel;
  assign start_quota = quota_limit_hit;
  assign start_no_page = !quota_limit_hit && !page_available;

  // log events
  always_comb begin
    event_valid = 1'b0;
    event_kind = EVENT_END;
    if (close_end) begin
      event_valid = 1'b1;
      event_kind = (!in_start && mode_now == MODE_FORWARD) ? EVENT_END_FORWARD : EVENT_END;
    end else if (truncate && mode_now == MODE_NORMAL) begin
      event_valid = 1'b1;
      event_kind = EVENT_TRUNCATE;
    end
  end

  assign event_entry = written_entry;
  assign event_head = written_head;
  assign event_last = written_page;
  assign event_length = {written_index, written_slot, in_bytes[4:0] - 5'd1};

  // tag counter
  logic clk_tag_counter;

  ibw_clock_gate u_gate_tag_counter (
    .clk         (clk),
    .enable      (start_now | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_tag_counter)
  );

  always_ff @(posedge clk_tag_counter) begin
    if (!reset_n) begin
      tag_counter <= '0;
    end else begin
      tag_counter <= tag_counter + 1'b1;
    end
  end

  // context state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_active <= '0;
      context_mode <= '0;
      context_slot <= '0;
      context_overflow <= '0;
    end else begin
      if (verdict_apply) begin
        context_mode[lookup_channel] <= verdict_drop ? MODE_DROP : MODE_FORWARD;
      end

      if (start_now) begin
        context_active[in_channel] <= !in_end;
        context_mode[in_channel] <= start_written ? MODE_NORMAL : MODE_DISCARD;
        context_slot[in_channel] <= SLOT_BITS'(1);
        context_overflow[in_channel] <= 1'b0;
      end else if (in_valid && active_now) begin
        context_mode[in_channel] <= truncate ? MODE_DISCARD : mode_now;
        if (in_end) begin
          context_active[in_channel] <= 1'b0;
        end else if (extend_now) begin
          context_slot[in_channel] <= slot_now + 1'b1;
          if (overflow_next) begin
            context_overflow[in_channel] <= 1'b1;
          end
        end
      end
    end
  end

  // context pages and start fields, one pair of gates per channel
  for (genvar channel = 0; channel < CONTEXTS; channel++) begin : g_context
    logic                       start_here;
    logic                       page_here;
    logic                       clk_context_start;
    logic                       clk_context_page;
    logic [ENTRY_BITS-1:0]      entry;
    logic [TAG_BITS-1:0]        tag;
    logic [PAGE_BITS-1:0]       head;
    logic [PAGE_BITS-1:0]       current;
    logic [PAGE_BITS-1:0]       previous;
    logic [PAGE_INDEX_BITS-1:0] index;

    assign start_here = start_now && in_channel == CHANNEL_BITS'(channel);
    assign page_here = (start_now || page_advance) && in_channel == CHANNEL_BITS'(channel);

    ibw_clock_gate u_gate_context_start (
      .clk         (clk),
      .enable      (start_here | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_context_start)
    );

    always_ff @(posedge clk_context_start) begin
      if (!reset_n) begin
        entry <= '0;
        tag <= '0;
        head <= '0;
      end else begin
        entry <= entry_candidate;
        tag <= tag_counter;
        head <= new_page;
      end
    end

    ibw_clock_gate u_gate_context_page (
      .clk         (clk),
      .enable      (page_here | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_context_page)
    );

    always_ff @(posedge clk_context_page) begin
      if (!reset_n) begin
        current <= '0;
        previous <= '0;
        index <= '0;
      end else if (start_here) begin
        current <= new_page;
        index <= '0;
      end else begin
        previous <= current_now;
        current <= new_page;
        index <= index_now + 1'b1;
      end
    end

    assign context_entry[channel] = entry;
    assign context_tag[channel] = tag;
    assign context_head[channel] = head;
    assign context_current[channel] = current;
    assign context_previous[channel] = previous;
    assign context_index[channel] = index;
  end

  // write stage registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      chain_write <= 1'b0;
      handoff_valid <= 1'b0;
      handoff_page <= '0;
      no_buffer_valid <= 1'b0;
      no_buffer_entry <= '0;
      drop_quota <= 1'b0;
    end else begin
      write_valid <= slot_write;
      chain_write <= page_close;

      handoff_valid <= page_close && !in_start && mode_now == MODE_FORWARD;
      handoff_page <= written_page;

      no_buffer_valid <= truncate;
      no_buffer_entry <= written_entry;

      drop_quota <= start_now && quota_limit_hit;
    end
  end

  // the page and chain writes are read only with their valid bits, so they
  // load in every cycle that their gates pass
  logic clk_page_write;
  logic clk_chain_write;

  ibw_clock_gate u_gate_page_write (
    .clk         (clk),
    .enable      (slot_write | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_page_write)
  );

  always_ff @(posedge clk_page_write) begin
    if (!reset_n) begin
      write_page <= '0;
      write_slot <= '0;
      write_data <= '0;
    end else begin
      write_page <= written_page;
      write_slot <= written_slot;
      write_data <= in_data;
    end
  end

  ibw_clock_gate u_gate_chain_write (
    .clk         (clk),
    .enable      (page_close | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_chain_write)
  );

  always_ff @(posedge clk_chain_write) begin
    if (!reset_n) begin
      chain_page <= '0;
      chain_next <= '0;
      chain_bytes <= '0;
      chain_end <= 1'b0;
      chain_tag <= '0;
      chain_index <= '0;
      chain_channel <= '0;
    end else begin
      chain_page <= written_page;
      chain_next <= new_page;
      chain_bytes <= close_end ? {written_slot, in_bytes[4:0] - 5'd1} : PAGE_BITS'(PAGE_BYTES - 1);
      chain_end <= close_end;
      chain_tag <= written_tag;
      chain_index <= written_index;
      chain_channel <= in_channel;
    end
  end

  // the reset pin holds the checks off until the synchronized reset is known
  entry_for_start: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !start_now || entry_found);

endmodule
