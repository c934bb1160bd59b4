module ibw_port_drain
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         pin_reset_n,
  input  logic                         scan_en,

  // pages ready to send
  input  logic                         writer_handoff_valid,
  input  logic [PAGE_BITS-1:0]         writer_handoff_page,
  input  logic                         walker_handoff_valid,
  input  logic [PAGE_BITS-1:0]         walker_handoff_page,

  // chain read when the walker leaves the port free
  input  logic                         chain_port_free,
  output logic                         chain_read,
  output logic [PAGE_BITS-1:0]         chain_raddr,
  input  logic [PAGE_BITS-1:0]         chain_bytes,
  input  logic [TAG_BITS-1:0]          chain_tag,
  input  logic [PAGE_INDEX_BITS-1:0]   chain_index,
  input  logic [CHANNEL_BITS-1:0]      chain_channel,

  // page store read in the bank the writer leaves free
  input  logic                         write_valid,
  input  logic                         write_bank,
  output logic                         read_valid,
  output logic                         read_bank,
  output logic [7:0]                   read_addr,
  input  logic [1:0][DATA_BITS-1:0]    read_data,

  // abort beat of a truncated forwarded packet
  input  logic                         abort_valid,
  input  logic [TAG_BITS-1:0]          abort_tag,
  input  logic [CHANNEL_BITS-1:0]      abort_channel,
  output logic                         abort_accept,

  // drain port
  output logic                         drain_valid,
  input  logic                         drain_ready,
  output logic [DATA_BITS-1:0]         drain_data,
  output logic [TAG_BITS-1:0]          drain_tag,
  output logic [CHANNEL_BITS-1:0]      drain_channel,
  output logic [PAGE_INDEX_BITS-1:0]   drain_page,
  output logic [SLOT_BITS-1:0]         drain_beat,
  output logic                         drain_last,
  output logic [BYTE_BITS-1:0]         drain_bytes,
  output logic                         drain_abort,

  // a page is freed once its last beat is taken
  output logic                         free_valid,
  output logic [PAGE_BITS-1:0]         free_page
);

  localparam int BANK_PAGES = PAGES / 2;
  localparam int BANK_INDEX_BITS = PAGE_BITS - 1;
  localparam int OPEN_PAGES = 2;
  localparam int SKID_DEPTH = 2;
  localparam int OUTPUT_PLACES = SKID_DEPTH + 1;
  localparam logic [BYTE_BITS-1:0] FULL_BEAT = BYTE_BITS'(DATA_BITS / 8);

  localparam logic [1:0] SLOT_EMPTY  = 2'd0;
  localparam logic [1:0] SLOT_LOAD   = 2'd1;
  localparam logic [1:0] SLOT_ACTIVE = 2'd2;

  // beat record: data, tag, channel, page index, beat, last, bytes, abort, page number
  localparam int INFO_BITS = TAG_BITS + CHANNEL_BITS + PAGE_INDEX_BITS + SLOT_BITS + 1 + BYTE_BITS + 1 + PAGE_BITS;
  localparam int BEAT_BITS = DATA_BITS + INFO_BITS;

  // pages waiting for the drain
  logic [PAGES-1:0] queued;
  logic [PAGES-1:0] queued_next;
  logic [PAGES-1:0] fill_mask;

  logic [1:0]                      held_found;
  logic [1:0][BANK_INDEX_BITS-1:0] held_index;
  logic [1:0]                      next_found;
  logic [1:0][BANK_INDEX_BITS-1:0] next_index;

  // open pages
  logic [OPEN_PAGES-1:0][1:0]                   slot_state;
  logic [OPEN_PAGES-1:0][PAGE_BITS-1:0]         slot_page;
  logic [OPEN_PAGES-1:0][SLOT_BITS-1:0]         slot_beat;
  logic [OPEN_PAGES-1:0][SLOT_BITS-1:0]         slot_last_beat;
  logic [OPEN_PAGES-1:0][BYTE_BITS-1:0]         slot_last_bytes;
  logic [OPEN_PAGES-1:0][TAG_BITS-1:0]          slot_tag;
  logic [OPEN_PAGES-1:0][PAGE_INDEX_BITS-1:0]   slot_index;
  logic [OPEN_PAGES-1:0][CHANNEL_BITS-1:0]      slot_channel;
  logic [OPEN_PAGES-1:0]                        slot_before_abort;
  logic                                         load_valid;
  logic                                         load_slot;
  logic                                         turn;

  // abort engine
  logic                    abort_pending;
  logic [TAG_BITS-1:0]     pending_tag;
  logic [CHANNEL_BITS-1:0] pending_channel;
  logic [PAGES-1:0]        abort_snapshot;
  logic                    abort_clear;

  // read pipeline and output buffer
  logic                                 pipe_valid;
  logic                                 pipe_bank;
  logic [INFO_BITS-1:0]                 pipe_info;
  logic                                 out_valid;
  logic [BEAT_BITS-1:0]                 out_beat;
  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0] skid;
  logic [1:0]                           skid_count;

  // slot fill
  logic                  fill;
  logic                  fill_slot;
  logic                  fill_bank;
  logic                  prefer_bank;
  logic [PAGE_BITS-1:0]  fill_page;

  always_comb begin
    fill_slot = slot_state[0] != SLOT_EMPTY;
    if (slot_state[!fill_slot] != SLOT_EMPTY) begin
      prefer_bank = !slot_page[!fill_slot][0];
    end else begin
      prefer_bank = 1'b0;
    end
    fill_bank = held_found[prefer_bank] ? prefer_bank : !prefer_bank;
    fill_page = {held_index[fill_bank], fill_bank};
    fill = chain_port_free && slot_state[fill_slot] == SLOT_EMPTY && held_found != '0;
  end

  assign chain_read = fill;
  assign chain_raddr = fill_page;

  always_comb begin
    fill_mask = '0;
    if (fill) begin
      fill_mask[fill_page] = 1'b1;
    end
    queued_next = queued & ~fill_mask;
    if (writer_handoff_valid) begin
      queued_next[writer_handoff_page] = 1'b1;
    end
    if (walker_handoff_valid) begin
      queued_next[walker_handoff_page] = 1'b1;
    end
  end

  // next candidate per bank: the first queued page after the one the bank
  // took last, in turn, so that a queued page leaves before every other page
  // of its bank has been taken once. held_index keeps the page taken last
  // while the bank holds no candidate
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [BANK_PAGES-1:0]      bank_queued;
    logic [BANK_PAGES-1:0]      bank_after;
    logic                       after_found;
    logic [BANK_INDEX_BITS-1:0] after_index;
    logic                       wrap_found;
    logic [BANK_INDEX_BITS-1:0] wrap_index;

    always_comb begin
      for (int slot = 0; slot < BANK_PAGES; slot++) begin
        bank_queued[slot] = queued[2*slot+bank];
      end
      if (held_found[bank]) begin
        bank_queued[held_index[bank]] = 1'b0;
      end
      for (int slot = 0; slot < BANK_PAGES; slot++) begin
        bank_after[slot] = bank_queued[slot] && BANK_INDEX_BITS'(slot) > held_index[bank];
      end
    end

    ibw_port_first_set #(
      .WIDTH (BANK_PAGES)
    ) u_after (
      .bits  (bank_after),
      .found (after_found),
      .index (after_index)
    );

    ibw_port_first_set #(
      .WIDTH (BANK_PAGES)
    ) u_wrap (
      .bits  (bank_queued),
      .found (wrap_found),
      .index (wrap_index)
    );

    always_comb begin
      if ((fill && fill_bank == bank) || !held_found[bank]) begin
        next_found[bank] = after_found || wrap_found;
        if (after_found) begin
          next_index[bank] = after_index;
        end else if (wrap_found) begin
          next_index[bank] = wrap_index;
        end else begin
          next_index[bank] = held_index[bank];
        end
      end else begin
        next_found[bank] = 1'b1;
        next_index[bank] = held_index[bank];
      end
    end
  end

  // beat issue, writer's bank excluded
  logic [OPEN_PAGES-1:0] eligible;
  logic                  room;
  logic                  issue;
  logic                  issue_slot;
  logic                  issue_abort;
  logic                  issue_last;

  always_comb begin
    for (int open = 0; open < OPEN_PAGES; open++) begin
      eligible[open] = slot_state[open] == SLOT_ACTIVE && !(write_valid && write_bank == slot_page[open][0]);
    end
    room = 3'(out_valid) + 3'(skid_count) + 3'(pipe_valid) < 3'(OUTPUT_PLACES);
    abort_clear = abort_snapshot == '0 && slot_before_abort == '0;
    issue_abort = room && abort_pending && abort_clear;
    issue = room && !issue_abort && eligible != '0;
    issue_slot = eligible[turn] ? turn : !turn;
    issue_last = slot_beat[issue_slot] == slot_last_beat[issue_slot];
  end

  assign read_valid = issue;
  assign read_bank = slot_page[issue_slot][0];
  assign read_addr = {slot_page[issue_slot][PAGE_BITS-1:1], slot_beat[issue_slot]};
  assign abort_accept = abort_valid && !abort_pending;

  // slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_found <= '0;
      held_index <= '0;
      slot_state <= '0;
      slot_page <= '0;
      slot_beat <= '0;
      slot_before_abort <= '0;
      load_valid <= 1'b0;
      load_slot <= 1'b0;
      turn <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      held_found <= next_found;
      held_index <= next_index;

      load_valid <= fill;
      load_slot <= fill_slot;
      if (load_valid) begin
        slot_state[load_slot] <= SLOT_ACTIVE;
      end

      if (issue) begin
        turn <= !issue_slot;
        slot_beat[issue_slot] <= slot_beat[issue_slot] + 1'b1;
        if (issue_last) begin
          slot_state[issue_slot] <= SLOT_EMPTY;
          slot_before_abort[issue_slot] <= 1'b0;
        end
      end

      if (fill) begin
        slot_state[fill_slot] <= SLOT_LOAD;
        slot_page[fill_slot] <= fill_page;
        slot_beat[fill_slot] <= '0;
        slot_before_abort[fill_slot] <= abort_pending && abort_snapshot[fill_page];
      end

      // every page queued before the abort is sent ahead of it
      if (abort_accept) begin
        abort_pending <= 1'b1;
        for (int open = 0; open < OPEN_PAGES; open++) begin
          slot_before_abort[open] <= (slot_state[open] != SLOT_EMPTY && !(issue && issue_slot == 1'(open) && issue_last))
                                  || (fill && fill_slot == 1'(open));
        end
      end else if (issue_abort) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // chain data of each open page
  for (genvar open = 0; open < OPEN_PAGES; open++) begin : g_open
    logic                       load_here;
    logic                       clk_open_page;
    logic [SLOT_BITS-1:0]       last_beat;
    logic [BYTE_BITS-1:0]       last_bytes;
    logic [TAG_BITS-1:0]        tag;
    logic [PAGE_INDEX_BITS-1:0] index;
    logic [CHANNEL_BITS-1:0]    channel;

    assign load_here = load_valid && load_slot == 1'(open);

    ibw_clock_gate u_gate_open_page (
      .clk         (clk),
      .enable      (load_here | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_open_page)
    );

    always_ff @(posedge clk_open_page) begin
      if (!reset_n) begin
        last_beat <= '0;
        last_bytes <= '0;
        tag <= '0;
        index <= '0;
        channel <= '0;
      end else begin
        last_beat <= chain_bytes[6:5];
        last_bytes <= BYTE_BITS'(chain_bytes[4:0]) + 1'b1;
        tag <= chain_tag;
        index <= chain_index;
        channel <= chain_channel;
      end
    end

    assign slot_last_beat[open] = last_beat;
    assign slot_last_bytes[open] = last_bytes;
    assign slot_tag[open] = tag;
    assign slot_index[open] = index;
    assign slot_channel[open] = channel;
  end

  // queued pages
  logic queue_change;
  logic clk_queued;

  assign queue_change = fill || writer_handoff_valid || walker_handoff_valid;

  ibw_clock_gate u_gate_queued (
    .clk         (clk),
    .enable      (queue_change | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_queued)
  );

  always_ff @(posedge clk_queued) begin
    if (!reset_n) begin
      queued <= '0;
    end else begin
      queued <= queued_next;
    end
  end

  // abort request and the pages queued ahead of it
  logic clk_abort;
  logic clk_abort_snapshot;

  ibw_clock_gate u_gate_abort (
    .clk         (clk),
    .enable      (abort_accept | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_abort)
  );

  always_ff @(posedge clk_abort) begin
    if (!reset_n) begin
      pending_tag <= '0;
      pending_channel <= '0;
    end else begin
      pending_tag <= abort_tag;
      pending_channel <= abort_channel;
    end
  end

  ibw_clock_gate u_gate_abort_snapshot (
    .clk         (clk),
    .enable      ((abort_accept || fill) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_abort_snapshot)
  );

  always_ff @(posedge clk_abort_snapshot) begin
    if (!reset_n) begin
      abort_snapshot <= '0;
    end else if (abort_accept) begin
      abort_snapshot <= queued & ~fill_mask;
    end else begin
      abort_snapshot <= abort_snapshot & ~fill_mask;
    end
  end

  // read pipeline
  logic [INFO_BITS-1:0] issue_info;
  logic [BEAT_BITS-1:0] arriving;

  always_comb begin
    if (issue_abort) begin
      issue_info = {pending_tag, pending_channel, PAGE_INDEX_BITS'(0), SLOT_BITS'(0), 1'b1, BYTE_BITS'(0), 1'b1, PAGE_BITS'(0)};
    end else begin
      issue_info = {slot_tag[issue_slot], slot_channel[issue_slot], slot_index[issue_slot], slot_beat[issue_slot],
                    issue_last, issue_last ? slot_last_bytes[issue_slot] : FULL_BEAT, 1'b0, slot_page[issue_slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= 1'b0;
      pipe_bank <= 1'b0;
      pipe_info <= '0;
    end else begin
      pipe_valid <= issue || issue_abort;
      pipe_bank <= read_bank;
      pipe_info <= issue_info;
    end
  end

  logic pipe_abort;

  assign pipe_abort = pipe_info[PAGE_BITS];
  assign arriving = {pipe_abort ? DATA_BITS'(0) : read_data[pipe_bank], pipe_info};

  // output register and skid buffer, advanced by the ready input of this cycle
  logic                                 taken;
  logic                                 out_free;
  logic [1:0][SKID_DEPTH-1:0]           skid_write_by_ready;
  logic [1:0][SKID_DEPTH-1:0]           skid_load_by_ready;
  logic [SKID_DEPTH-1:0]                skid_load;
  logic [SKID_DEPTH-1:0][BEAT_BITS-1:0] skid_next;
  logic                                 clk_output;

  assign taken = out_valid && drain_ready;
  assign out_free = !out_valid || taken;

  // a free output register takes the oldest beat from the skid buffer, and
  // the arriving beat goes to the first empty place. the conditions are
  // formed for both values of drain_ready, so that the input reaches the
  // skid places through one multiplexer.
  always_comb begin
    for (int ready = 0; ready < 2; ready++) begin
      logic free;
      logic shift;

      free = !out_valid || ready != 0;
      shift = free && skid_count != '0;
      for (int place = 0; place < SKID_DEPTH; place++) begin
        if (shift) begin
          skid_write_by_ready[ready][place] = pipe_valid && skid_count - 1'b1 == 2'(place);
        end else begin
          skid_write_by_ready[ready][place] = !free && pipe_valid && skid_count[0] == 1'(place);
        end
      end
      skid_load_by_ready[ready][0] = shift || skid_write_by_ready[ready][0];
      skid_load_by_ready[ready][1] = skid_write_by_ready[ready][1];
    end
    skid_load = skid_load_by_ready[drain_ready];
    skid_next[0] = skid_write_by_ready[drain_ready][0] ? arriving : skid[1];
    skid_next[1] = arriving;
  end

  // the gates open on registered state alone, so drain_ready reaches only
  // the load conditions
  logic output_busy;

  assign output_busy = out_valid || pipe_valid || skid_count != '0;

  ibw_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_busy | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_beat <= '0;
    end else if (out_free) begin
      if (skid_count != '0) begin
        out_valid <= 1'b1;
        out_beat <= skid[0];
      end else begin
        out_valid <= pipe_valid;
        out_beat <= arriving;
      end
    end
  end

  for (genvar place = 0; place < SKID_DEPTH; place++) begin : g_skid
    logic                 clk_skid;
    logic [BEAT_BITS-1:0] beat;

    ibw_clock_gate u_gate_skid (
      .clk         (clk),
      .enable      ((pipe_valid || skid_count != '0) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_skid)
    );

    always_ff @(posedge clk_skid) begin
      if (!reset_n) begin
        beat <= '0;
      end else if (skid_load[place]) begin
        beat <= skid_next[place];
      end
    end

    assign skid[place] = beat;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
    end else if (out_free) begin
      if (skid_count != '0 && !pipe_valid) begin
        skid_count <= skid_count - 1'b1;
      end
    end else if (pipe_valid) begin
      skid_count <= skid_count + 1'b1;
    end
  end

  logic out_abort;
  logic [PAGE_BITS-1:0] out_page;

  assign {drain_data, drain_tag, drain_channel, drain_page, drain_beat, drain_last, drain_bytes, out_abort, out_page} = out_beat;
  assign drain_valid = out_valid;
  assign drain_abort = out_abort;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
      free_page <= '0;
    end else begin
      free_valid <= taken && drain_last && !out_abort;
      free_page <= out_page;
    end
  end

  // the reset pin holds the checks off until the synchronized reset is known
  skid_room: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(pipe_valid && !out_free && skid_count == 2'(SKID_DEPTH)));
  no_write_conflict: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(issue && write_valid && write_bank == read_bank));
  handoffs_distinct: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n)
    !(writer_handoff_valid && walker_handoff_valid && writer_handoff_page == walker_handoff_page));
  handoff_not_queued: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n)
    !(writer_handoff_valid && queued[writer_handoff_page]) && !(walker_handoff_valid && queued[walker_handoff_page]));

endmodule
