module ibw_port_pool
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,
  input  logic                  scan_en,

  // allocation by the writer
  input  logic                  alloc_valid,
  input  logic                  alloc_bank,
  output logic [1:0]            candidate_found,
  output logic [1:0][PAGE_BITS-1:0] candidate_page,

  // pages returned by the walker and the drain
  input  logic                  walk_free_valid,
  input  logic [PAGE_BITS-1:0]  walk_free_page,
  input  logic                  drain_free_valid,
  input  logic [PAGE_BITS-1:0]  drain_free_page,

  output logic [QUOTA_BITS-1:0] pages
);

  localparam int BANK_PAGES = PAGES / 2;
  localparam int BANK_INDEX_BITS = PAGE_BITS - 1;

  logic [PAGES-1:0] free_pages;
  logic [PAGES-1:0] free_next;
  logic [PAGES-1:0] alloc_mask;
  logic [PAGES-1:0] return_mask;

  logic [1:0]                      held_found;
  logic [1:0][BANK_INDEX_BITS-1:0] held_index;
  logic [1:0]                      next_found;
  logic [1:0][BANK_INDEX_BITS-1:0] next_index;

  // free bitmap
  always_comb begin
    alloc_mask = '0;
    return_mask = '0;
    if (alloc_valid) begin
      alloc_mask[{held_index[alloc_bank], alloc_bank}] = 1'b1;
    end
    if (walk_free_valid) begin
      return_mask[walk_free_page] = 1'b1;
    end
    if (drain_free_valid) begin
      return_mask[drain_free_page] = 1'b1;
    end
    free_next = (free_pages & ~alloc_mask) | return_mask;
  end

  // next candidate per bank, computed as if the held one is taken now
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [BANK_PAGES-1:0]      bank_free;
    logic [BANK_PAGES-1:0]      held_mask;
    logic                       spare_found;
    logic [BANK_INDEX_BITS-1:0] spare_index;

    always_comb begin
      held_mask = '0;
      if (held_found[bank]) begin
        held_mask[held_index[bank]] = 1'b1;
      end
      for (int slot = 0; slot < BANK_PAGES; slot++) begin
        bank_free[slot] = free_pages[2*slot+bank] & ~held_mask[slot];
      end
    end

    ibw_port_first_set #(
      .WIDTH (BANK_PAGES)
    ) u_first (
      .bits  (bank_free),
      .found (spare_found),
      .index (spare_index)
    );

    always_comb begin
      if ((alloc_valid && alloc_bank == bank) || !held_found[bank]) begin
        next_found[bank] = spare_found;
        next_index[bank] = spare_index;
      end else begin
        next_found[bank] = 1'b1;
        next_index[bank] = held_index[bank];
      end
    end

    assign candidate_found[bank] = held_found[bank];
    assign candidate_page[bank] = {held_index[bank], 1'(bank)};
  end

  // free bitmap
  logic pool_change;
  logic clk_free_pages;

  assign pool_change = alloc_valid || walk_free_valid || drain_free_valid;

  ibw_clock_gate u_gate_free_pages (
    .clk         (clk),
    .enable      (pool_change | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_free_pages)
  );

  always_ff @(posedge clk_free_pages) begin
    if (!reset_n) begin
      free_pages <= '1;
    end else begin
      free_pages <= free_next;
    end
  end

  // held candidates and the held-page count, which drives the pages port
  // straight from the flip-flops and so stays on the ungated clock
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_found <= '0;
      held_index <= '0;
      pages <= '0;
    end else begin
      held_found <= next_found;
      held_index <= next_index;
      pages <= pages + QUOTA_BITS'(alloc_valid) - QUOTA_BITS'(walk_free_valid) - QUOTA_BITS'(drain_free_valid);
    end
  end

  // the reset pin holds the checks off until the synchronized reset is known
  alloc_from_candidate: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !alloc_valid || held_found[alloc_bank]);
  free_only_held: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(walk_free_valid && free_pages[walk_free_page]));
  drain_free_only_held: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(drain_free_valid && free_pages[drain_free_page]));
  distinct_frees: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(walk_free_valid && drain_free_valid && walk_free_page == drain_free_page));

endmodule
