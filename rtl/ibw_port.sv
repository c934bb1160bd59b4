module ibw_port
  import ibw_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [PORT_CHAINS-1:0]       scan_in,
  output logic [PORT_CHAINS-1:0]       scan_out,

  // segments from the mac tile
  input  logic                         seg_valid,
  output logic                         seg_ready,
  input  logic                         seg_start,
  input  logic                         seg_end,
  input  logic [CHANNEL_BITS-1:0]      seg_channel,
  input  logic [BYTE_BITS-1:0]         seg_bytes,
  input  logic [DATA_BITS-1:0]         seg_data,

  // pages to the buffer transfer engine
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

  // verdicts from the spine
  input  logic                         verdict_valid,
  input  logic [TAG_BITS-1:0]          verdict_tag,
  input  logic                         verdict_drop,
  input  logic [PAYLOAD_BITS-1:0]      verdict_payload,

  // descriptors to the spine
  output logic                         desc_valid,
  output logic [PORT_DESC_BITS-1:0]    desc_data,
  input  logic                         desc_credit,

  // quota and drop events
  input  logic [QUOTA_BITS-1:0]        quota,
  output logic                         drop_quota,
  output logic                         drop_nobuf,
  output logic                         drop_stray,
  output logic [QUOTA_BITS-1:0]        pages
);

  // reset
  logic reset_n;

  ibw_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // chains are stitched after synthesis, so scan_in has no load in the RTL
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // quota register
  logic [QUOTA_BITS-1:0] quota_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quota_limit <= QUOTA_BITS'(QUOTA_DEFAULT);
    end else begin
      quota_limit <= quota;
    end
  end

  // writer
  logic                       accept_segments;
  logic                       entry_found;
  logic [ENTRY_BITS-1:0]      entry_candidate;
  logic                       start_valid;
  logic [TAG_BITS-1:0]        start_tag;
  logic [CHANNEL_BITS-1:0]    start_channel;
  logic                       start_quota;
  logic                       start_no_page;
  logic [1:0]                 page_found;
  logic [1:0][PAGE_BITS-1:0]  page_candidate;
  logic                       alloc_valid;
  logic                       alloc_bank;
  logic [CHANNEL_BITS-1:0]    lookup_channel;
  logic                       lookup_active;
  logic [ENTRY_BITS-1:0]      lookup_entry;
  logic                       lookup_normal;
  logic                       lookup_overflow;
  logic [PAGE_BITS-1:0]       lookup_head;
  logic [PAGE_BITS-1:0]       lookup_current;
  logic [PAGE_BITS-1:0]       lookup_previous;
  logic                       lookup_first_page;
  logic                       verdict_apply;
  logic                       verdict_apply_drop;
  logic                       event_valid;
  logic [1:0]                 event_kind;
  logic [ENTRY_BITS-1:0]      event_entry;
  logic [PAGE_BITS-1:0]       event_head;
  logic [PAGE_BITS-1:0]       event_last;
  logic [LENGTH_BITS-1:0]     event_length;
  logic                       write_valid;
  logic [PAGE_BITS-1:0]       write_page;
  logic [SLOT_BITS-1:0]       write_slot;
  logic [DATA_BITS-1:0]       write_data;
  logic                       chain_write;
  logic [PAGE_BITS-1:0]       chain_page;
  logic [PAGE_BITS-1:0]       chain_next;
  logic [PAGE_BITS-1:0]       chain_bytes;
  logic                       chain_end;
  logic [TAG_BITS-1:0]        chain_tag;
  logic [PAGE_INDEX_BITS-1:0] chain_index;
  logic [CHANNEL_BITS-1:0]    chain_channel;
  logic                       writer_handoff_valid;
  logic [PAGE_BITS-1:0]       writer_handoff_page;
  logic                       no_buffer_valid;
  logic [ENTRY_BITS-1:0]      no_buffer_entry;

  ibw_port_writer u_writer (
    .clk               (clk),
    .reset_n           (reset_n),
    .pin_reset_n       (rst_n),
    .scan_en           (scan_en),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_start         (seg_start),
    .seg_end           (seg_end),
    .seg_channel       (seg_channel),
    .seg_bytes         (seg_bytes),
    .seg_data          (seg_data),
    .accept_segments   (accept_segments),
    .quota             (quota_limit),
    .pages             (pages),
    .entry_found       (entry_found),
    .entry_candidate   (entry_candidate),
    .start_valid       (start_valid),
    .start_tag         (start_tag),
    .start_channel     (start_channel),
    .start_quota       (start_quota),
    .start_no_page     (start_no_page),
    .page_found        (page_found),
    .page_candidate    (page_candidate),
    .alloc_valid       (alloc_valid),
    .alloc_bank        (alloc_bank),
    .lookup_channel    (lookup_channel),
    .lookup_active     (lookup_active),
    .lookup_entry      (lookup_entry),
    .lookup_normal     (lookup_normal),
    .lookup_overflow   (lookup_overflow),
    .lookup_head       (lookup_head),
    .lookup_current    (lookup_current),
    .lookup_previous   (lookup_previous),
    .lookup_first_page (lookup_first_page),
    .verdict_apply     (verdict_apply),
    .verdict_drop      (verdict_apply_drop),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_entry       (event_entry),
    .event_head        (event_head),
    .event_last        (event_last),
    .event_length      (event_length),
    .write_valid       (write_valid),
    .write_page        (write_page),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .chain_write       (chain_write),
    .chain_page        (chain_page),
    .chain_next        (chain_next),
    .chain_bytes       (chain_bytes),
    .chain_end         (chain_end),
    .chain_tag         (chain_tag),
    .chain_index       (chain_index),
    .chain_channel     (chain_channel),
    .handoff_valid     (writer_handoff_valid),
    .handoff_page      (writer_handoff_page),
    .no_buffer_valid   (no_buffer_valid),
    .no_buffer_entry   (no_buffer_entry),
    .drop_quota        (drop_quota)
  );

  // free pages
  logic                 walker_free_valid;
  logic [PAGE_BITS-1:0] walker_page;
  logic                 drain_free_valid;
  logic [PAGE_BITS-1:0] drain_free_page;

  ibw_port_pool u_pool (
    .clk              (clk),
    .reset_n          (reset_n),
    .pin_reset_n      (rst_n),
    .scan_en          (scan_en),
    .alloc_valid      (alloc_valid),
    .alloc_bank       (alloc_bank),
    .candidate_found  (page_found),
    .candidate_page   (page_candidate),
    .walk_free_valid  (walker_free_valid),
    .walk_free_page   (walker_page),
    .drain_free_valid (drain_free_valid),
    .drain_free_page  (drain_free_page),
    .pages            (pages)
  );

  // log, verdicts and descriptors
  logic                  walker_busy;
  logic                  fetch_valid;
  logic                  fetch_forward;
  logic [PAGE_BITS-1:0]  fetch_head;
  logic [PAGE_BITS-1:0]  fetch_last;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic                  walk_done;
  logic [ENTRY_BITS-1:0] walk_done_entry;
  logic                    abort_valid;
  logic [TAG_BITS-1:0]     abort_tag;
  logic [CHANNEL_BITS-1:0] abort_channel;
  logic                    abort_accept;

  ibw_port_commit u_commit (
    .clk               (clk),
    .reset_n           (reset_n),
    .pin_reset_n       (rst_n),
    .scan_en           (scan_en),
    .verdict_valid     (verdict_valid),
    .verdict_tag       (verdict_tag),
    .verdict_drop      (verdict_drop),
    .verdict_payload   (verdict_payload),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_credit       (desc_credit),
    .drop_stray        (drop_stray),
    .drop_nobuf        (drop_nobuf),
    .accept_segments   (accept_segments),
    .entry_found       (entry_found),
    .entry_candidate   (entry_candidate),
    .start_valid       (start_valid),
    .start_tag         (start_tag),
    .start_channel     (start_channel),
    .start_quota       (start_quota),
    .start_no_page     (start_no_page),
    .lookup_channel    (lookup_channel),
    .lookup_active     (lookup_active),
    .lookup_entry      (lookup_entry),
    .lookup_normal     (lookup_normal),
    .lookup_overflow   (lookup_overflow),
    .lookup_head       (lookup_head),
    .lookup_current    (lookup_current),
    .lookup_previous   (lookup_previous),
    .lookup_first_page (lookup_first_page),
    .verdict_apply     (verdict_apply),
    .verdict_apply_drop(verdict_apply_drop),
    .event_valid       (event_valid),
    .event_kind        (event_kind),
    .event_entry       (event_entry),
    .event_head        (event_head),
    .event_last        (event_last),
    .event_length      (event_length),
    .no_buffer_valid   (no_buffer_valid),
    .no_buffer_entry   (no_buffer_entry),
    .walker_busy       (walker_busy),
    .fetch_valid       (fetch_valid),
    .fetch_forward     (fetch_forward),
    .fetch_head        (fetch_head),
    .fetch_last        (fetch_last),
    .walk_done         (walk_done),
    .walk_done_entry   (walk_done_entry),
    .walk_entry        (walk_entry),
    .abort_valid       (abort_valid),
    .abort_tag         (abort_tag),
    .abort_channel     (abort_channel),
    .abort_accept      (abort_accept)
  );

  // shadow chain: the walker reads first, then the drain
  localparam int NEXT_LSB    = 0;
  localparam int BYTES_LSB   = NEXT_LSB + PAGE_BITS;
  localparam int END_LSB     = BYTES_LSB + PAGE_BITS;
  localparam int TAG_LSB     = END_LSB + 1;
  localparam int INDEX_LSB   = TAG_LSB + TAG_BITS;
  localparam int CHANNEL_LSB = INDEX_LSB + PAGE_INDEX_BITS;

  logic                 walker_chain_read;
  logic [PAGE_BITS-1:0] walker_chain_raddr;
  logic                 drain_chain_read;
  logic [PAGE_BITS-1:0] drain_chain_raddr;
  logic                 chain_read;
  logic [PAGE_BITS-1:0] chain_raddr;
  /* verilator lint_off UNUSEDSIGNAL */
  // no reader needs the end flag or the spare bits, because walks stop by page number
  logic [63:0]          chain_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]          chain_wdata;
  logic                 walker_handoff_valid;

  always_comb begin
    chain_wdata = '0;
    chain_wdata[NEXT_LSB +: PAGE_BITS] = chain_next;
    chain_wdata[BYTES_LSB +: PAGE_BITS] = chain_bytes;
    chain_wdata[END_LSB] = chain_end;
    chain_wdata[TAG_LSB +: TAG_BITS] = chain_tag;
    chain_wdata[INDEX_LSB +: PAGE_INDEX_BITS] = chain_index;
    chain_wdata[CHANNEL_LSB +: CHANNEL_BITS] = chain_channel;
  end

  assign chain_read = walker_chain_read || drain_chain_read;
  assign chain_raddr = walker_chain_read ? walker_chain_raddr : drain_chain_raddr;

  ibw_sram_chain u_chain (
    .clk         (clk),
    .pin_reset_n (rst_n),
    .read  (chain_read),
    .raddr (chain_raddr),
    .rdata (chain_rdata),
    .write (chain_write),
    .waddr (chain_page),
    .wdata (chain_wdata),
    .wmask ('1)
  );

  // rollback walker
  ibw_port_walker u_walker (
    .clk           (clk),
    .reset_n       (reset_n),
    .pin_reset_n   (rst_n),
    .fetch_valid   (fetch_valid),
    .fetch_forward (fetch_forward),
    .fetch_head    (fetch_head),
    .fetch_last    (fetch_last),
    .fetch_entry   (walk_entry),
    .busy          (walker_busy),
    .chain_read    (walker_chain_read),
    .chain_raddr   (walker_chain_raddr),
    .chain_next    (chain_rdata[NEXT_LSB +: PAGE_BITS]),
    .free_valid    (walker_free_valid),
    .handoff_valid (walker_handoff_valid),
    .page          (walker_page),
    .done          (walk_done),
    .done_entry    (walk_done_entry)
  );

  // drain reader
  logic                          read_valid;
  logic                          read_bank;
  logic [7:0]                    read_addr;
  logic [1:0][DATA_BITS-1:0]     read_data;

  ibw_port_drain u_drain (
    .clk                  (clk),
    .reset_n              (reset_n),
    .pin_reset_n          (rst_n),
    .scan_en              (scan_en),
    .writer_handoff_valid (writer_handoff_valid),
    .writer_handoff_page  (writer_handoff_page),
    .walker_handoff_valid (walker_handoff_valid),
    .walker_handoff_page  (walker_page),
    .chain_port_free      (!walker_busy && !fetch_valid),
    .chain_read           (drain_chain_read),
    .chain_raddr          (drain_chain_raddr),
    .chain_bytes          (chain_rdata[BYTES_LSB +: PAGE_BITS]),
    .chain_tag            (chain_rdata[TAG_LSB +: TAG_BITS]),
    .chain_index          (chain_rdata[INDEX_LSB +: PAGE_INDEX_BITS]),
    .chain_channel        (chain_rdata[CHANNEL_LSB +: CHANNEL_BITS]),
    .write_valid          (write_valid),
    .write_bank           (write_page[0]),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_addr            (read_addr),
    .read_data            (read_data),
    .abort_valid          (abort_valid),
    .abort_tag            (abort_tag),
    .abort_channel        (abort_channel),
    .abort_accept         (abort_accept),
    .drain_valid          (drain_valid),
    .drain_ready          (drain_ready),
    .drain_data           (drain_data),
    .drain_tag            (drain_tag),
    .drain_channel        (drain_channel),
    .drain_page           (drain_page),
    .drain_beat           (drain_beat),
    .drain_last           (drain_last),
    .drain_bytes          (drain_bytes),
    .drain_abort          (drain_abort),
    .free_valid           (drain_free_valid),
    .free_page            (drain_free_page)
  );

  // page store, bank is page bit 0, one 64-bit slice per macro
  localparam int SLICES = DATA_BITS / 64;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       bank_write;
    logic       bank_read;
    logic [7:0] bank_addr;

    assign bank_write = write_valid && write_page[0] == bank;
    assign bank_read = read_valid && read_bank == bank;
    assign bank_addr = bank_write ? {write_page[PAGE_BITS-1:1], write_slot} : read_addr;

    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      ibw_sram_page u_page (
        .clk    (clk),
        .enable (bank_write || bank_read),
        .write  (bank_write),
        .addr   (bank_addr),
        .wdata  (write_data[64*slice +: 64]),
        .rdata  (read_data[bank][64*slice +: 64])
      );
    end
  end

endmodule
