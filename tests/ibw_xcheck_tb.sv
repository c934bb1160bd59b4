`timescale 1ns / 100fs

module ibw_xcheck_tb;
  import ibw_pkg::*;

  int reset_cycles = 64;
  int check_cycles = 500;
  int failures = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4445 clk = ~clk;
  always #5 pclk = ~pclk;

  // idle inputs
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic seg0_valid = 1'b0, seg1_valid = 1'b0, seg2_valid = 1'b0, seg3_valid = 1'b0;
  logic seg4_valid = 1'b0, seg5_valid = 1'b0, seg6_valid = 1'b0, seg7_valid = 1'b0;
  logic seg0_start = 1'b0, seg1_start = 1'b0, seg2_start = 1'b0, seg3_start = 1'b0;
  logic seg4_start = 1'b0, seg5_start = 1'b0, seg6_start = 1'b0, seg7_start = 1'b0;
  logic seg0_end = 1'b0, seg1_end = 1'b0, seg2_end = 1'b0, seg3_end = 1'b0;
  logic seg4_end = 1'b0, seg5_end = 1'b0, seg6_end = 1'b0, seg7_end = 1'b0;
  logic [CHANNEL_BITS-1:0] seg0_channel = '0, seg1_channel = '0, seg2_channel = '0, seg3_channel = '0;
  logic [CHANNEL_BITS-1:0] seg4_channel = '0, seg5_channel = '0, seg6_channel = '0, seg7_channel = '0;
  logic [BYTE_BITS-1:0] seg0_bytes = '0, seg1_bytes = '0, seg2_bytes = '0, seg3_bytes = '0;
  logic [BYTE_BITS-1:0] seg4_bytes = '0, seg5_bytes = '0, seg6_bytes = '0, seg7_bytes = '0;
  logic [DATA_BITS-1:0] seg0_data = '0, seg1_data = '0, seg2_data = '0, seg3_data = '0;
  logic [DATA_BITS-1:0] seg4_data = '0, seg5_data = '0, seg6_data = '0, seg7_data = '0;
  logic drain0_ready = 1'b1, drain1_ready = 1'b1, drain2_ready = 1'b1, drain3_ready = 1'b1;
  logic drain4_ready = 1'b1, drain5_ready = 1'b1, drain6_ready = 1'b1, drain7_ready = 1'b1;
  logic verdict_valid = 1'b0;
  logic [VERDICT_BITS-1:0] verdict_data = '0;
  logic desc_credit = 1'b0;
  logic [APB_ADDR_BITS-1:0] apb_addr = '0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [APB_DATA_BITS-1:0] apb_wdata = '0;

  // outputs
  wire [TOP_CHAINS-1:0] scan_out;
  wire seg0_ready, seg1_ready, seg2_ready, seg3_ready, seg4_ready, seg5_ready, seg6_ready, seg7_ready;
  wire drain0_valid, drain1_valid, drain2_valid, drain3_valid, drain4_valid, drain5_valid, drain6_valid, drain7_valid;
  wire drain0_last, drain1_last, drain2_last, drain3_last, drain4_last, drain5_last, drain6_last, drain7_last;
  wire drain0_abort, drain1_abort, drain2_abort, drain3_abort, drain4_abort, drain5_abort, drain6_abort, drain7_abort;
  wire [DATA_BITS-1:0] drain0_data, drain1_data, drain2_data, drain3_data;
  wire [DATA_BITS-1:0] drain4_data, drain5_data, drain6_data, drain7_data;
  wire [TAG_BITS-1:0] drain0_tag, drain1_tag, drain2_tag, drain3_tag, drain4_tag, drain5_tag, drain6_tag, drain7_tag;
  wire [CHANNEL_BITS-1:0] drain0_channel, drain1_channel, drain2_channel, drain3_channel;
  wire [CHANNEL_BITS-1:0] drain4_channel, drain5_channel, drain6_channel, drain7_channel;
  wire [PAGE_INDEX_BITS-1:0] drain0_page, drain1_page, drain2_page, drain3_page;
  wire [PAGE_INDEX_BITS-1:0] drain4_page, drain5_page, drain6_page, drain7_page;
  wire [SLOT_BITS-1:0] drain0_beat, drain1_beat, drain2_beat, drain3_beat;
  wire [SLOT_BITS-1:0] drain4_beat, drain5_beat, drain6_beat, drain7_beat;
  wire [BYTE_BITS-1:0] drain0_bytes, drain1_bytes, drain2_bytes, drain3_bytes;
  wire [BYTE_BITS-1:0] drain4_bytes, drain5_bytes, drain6_bytes, drain7_bytes;
  wire desc_valid;
  wire [DESC_BITS-1:0] desc_data;
  wire [APB_DATA_BITS-1:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  ibw_top dut (.*);

  // control outputs, one bit a port
  wire [PORTS-1:0] seg_ready = {seg7_ready, seg6_ready, seg5_ready, seg4_ready,
                                seg3_ready, seg2_ready, seg1_ready, seg0_ready};
  wire [PORTS-1:0] drain_valid = {drain7_valid, drain6_valid, drain5_valid, drain4_valid,
                                  drain3_valid, drain2_valid, drain1_valid, drain0_valid};
  wire [PORTS-1:0] drain_last = {drain7_last, drain6_last, drain5_last, drain4_last,
                                 drain3_last, drain2_last, drain1_last, drain0_last};
  wire [PORTS-1:0] drain_abort = {drain7_abort, drain6_abort, drain5_abort, drain4_abort,
                                  drain3_abort, drain2_abort, drain1_abort, drain0_abort};

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $error("%s is %b at %0t", name, value, $time);
      end
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // both resets held with the clocks running, then released apart
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("seg%0d_ready", port), seg_ready[port]);
        check($sformatf("drain%0d_valid", port), drain_valid[port]);
        check($sformatf("drain%0d_last", port), drain_last[port]);
        check($sformatf("drain%0d_abort", port), drain_abort[port]);
      end
      check("desc_valid", desc_valid);
      check("apb_ready", apb_ready);
      check("apb_slverr", apb_slverr);
      for (int chain = 0; chain < TOP_CHAINS; chain++) begin
        check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end

    if (failures > 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown control output samples after reset", failures);
    end
    $display("XCHECK PASS: %0d core cycles after reset with every control output known", check_cycles);
    $finish;
  end

endmodule
