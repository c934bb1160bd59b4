module ibw_port_checks
  import ibw_pkg::*;
#(
  parameter int SLICES = DATA_BITS / 64
) (
  input logic                             clk,
  input logic                             reset_n,
  input logic                             pin_reset_n,
  input logic [PAGES-1:0]                 free_pages,
  input logic [PAGES-1:0]                 queued,
  input logic [1:0][1:0]                  slot_state,
  input logic [1:0][PAGE_BITS-1:0]        slot_page,
  input logic [1:0][SLICES-1:0]           ram_enable,
  input logic [1:0][SLICES-1:0]           ram_write,
  input logic [1:0][SLICES-1:0][7:0]      ram_addr
);

  string where;

  initial where = $sformatf("%m");

  function automatic void stop(string message);
    $display("ERROR %0s: %0s", where, message);
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  endfunction

  // page-store writes only into open pages
  always @(posedge clk) begin
    logic [PAGE_BITS-1:0] page;
    bit draining;
    string state;
    if (reset_n === 1'b1 && pin_reset_n === 1'b1) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          if (ram_enable[bank][slice] !== 1'b0 && ram_write[bank][slice] !== 1'b0) begin
            page = {ram_addr[bank][slice][7:2], 1'(bank)};
            draining = 1'b0;
            for (int open = 0; open < 2; open++) begin
              if (slot_state[open] !== 2'd0 && slot_page[open] === page) draining = 1'b1;
            end
            if (free_pages[page] !== 1'b0 || queued[page] !== 1'b0 || draining) begin
              state = free_pages[page] !== 1'b0 ? "free" : (queued[page] !== 1'b0 ? "queued for the drain" : "open in the drain");
              stop($sformatf("page %0d slot %0d slice %0d written while it is %0s", page, ram_addr[bank][slice][1:0],
                             slice, state));
            end
          end
        end
      end
    end
  end

endmodule

bind ibw_port ibw_port_checks u_checks (
  .clk         (clk),
  .reset_n     (reset_n),
  .pin_reset_n (rst_n),
  .free_pages  (u_pool.free_pages),
  .queued      (u_drain.queued),
  .slot_state  (u_drain.slot_state),
  .slot_page   (u_drain.slot_page),
  .ram_enable  ({g_bank[1].g_slice[3].u_page.u_ram.ce_in, g_bank[1].g_slice[2].u_page.u_ram.ce_in,
                 g_bank[1].g_slice[1].u_page.u_ram.ce_in, g_bank[1].g_slice[0].u_page.u_ram.ce_in,
                 g_bank[0].g_slice[3].u_page.u_ram.ce_in, g_bank[0].g_slice[2].u_page.u_ram.ce_in,
                 g_bank[0].g_slice[1].u_page.u_ram.ce_in, g_bank[0].g_slice[0].u_page.u_ram.ce_in}),
  .ram_write   ({g_bank[1].g_slice[3].u_page.u_ram.we_in, g_bank[1].g_slice[2].u_page.u_ram.we_in,
                 g_bank[1].g_slice[1].u_page.u_ram.we_in, g_bank[1].g_slice[0].u_page.u_ram.we_in,
                 g_bank[0].g_slice[3].u_page.u_ram.we_in, g_bank[0].g_slice[2].u_page.u_ram.we_in,
                 g_bank[0].g_slice[1].u_page.u_ram.we_in, g_bank[0].g_slice[0].u_page.u_ram.we_in}),
  .ram_addr    ({g_bank[1].g_slice[3].u_page.u_ram.addr_in, g_bank[1].g_slice[2].u_page.u_ram.addr_in,
                 g_bank[1].g_slice[1].u_page.u_ram.addr_in, g_bank[1].g_slice[0].u_page.u_ram.addr_in,
                 g_bank[0].g_slice[3].u_page.u_ram.addr_in, g_bank[0].g_slice[2].u_page.u_ram.addr_in,
                 g_bank[0].g_slice[1].u_page.u_ram.addr_in, g_bank[0].g_slice[0].u_page.u_ram.addr_in})
);
