module ibw_port_walker
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  pin_reset_n,

  // walk parameters read from the log
  input  logic                  fetch_valid,
  input  logic                  fetch_forward,
  input  logic [PAGE_BITS-1:0]  fetch_head,
  input  logic [PAGE_BITS-1:0]  fetch_last,
  input  logic [ENTRY_BITS-1:0] fetch_entry,
  output logic                  busy,

  // chain read, next page straight from the read data
  output logic                  chain_read,
  output logic [PAGE_BITS-1:0]  chain_raddr,
  input  logic [PAGE_BITS-1:0]  chain_next,

  // each visited page is freed or handed to the drain
  output logic                  free_valid,
  output logic                  handoff_valid,
  output logic [PAGE_BITS-1:0]  page,

  output logic                  done,
  output logic [ENTRY_BITS-1:0] done_entry
);

  logic                 walking;
  logic [PAGE_BITS-1:0] last;
  logic                 visit;
  logic                 at_last;
  logic [PAGE_BITS-1:0] stop_page;

  // the walk stops by page number, never by the end flag
  always_comb begin
    visit = fetch_valid || walking;
    page = fetch_valid ? fetch_head : chain_next;
    stop_page = fetch_valid ? fetch_last : last;
    at_last = page == stop_page;
  end

  assign chain_read = visit && !at_last;
  assign chain_raddr = page;
  assign free_valid = visit && !fetch_forward;
  assign handoff_valid = visit && fetch_forward;
  assign done = visit && at_last;
  assign done_entry = fetch_entry;
  assign busy = walking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b0;
      last <= '0;
    end else begin
      walking <= visit && !at_last;
      if (fetch_valid) begin
        last <= fetch_last;
      end
    end
  end

  // the reset pin holds the checks off until the synchronized reset is known
  one_walk: assert property (@(posedge clk) disable iff (!reset_n || !pin_reset_n) !(fetch_valid && walking));

endmodule
