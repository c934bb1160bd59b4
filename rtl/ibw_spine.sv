module ibw_spine
  import ibw_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pclk,
  input  logic                                   presetn,

  // scan, chains 0 to 2 on clk and chain 3 on pclk
  input  logic                                   scan_en,
  input  logic                                   scan_mode,
  input  logic [SPINE_CHAINS-1:0]                scan_in,
  output logic [SPINE_CHAINS-1:0]                scan_out,

  // packet processor
  input  logic                                   verdict_valid,
  input  logic [VERDICT_BITS-1:0]                verdict_data,

  // queue manager
  output logic                                   desc_valid,
  output logic [DESC_BITS-1:0]                   desc_data,
  input  logic                                   desc_credit,

  // apb
  input  logic [APB_ADDR_BITS-1:0]               apb_addr,
  input  logic                                   apb_sel,
  input  logic                                   apb_enable,
  input  logic                                   apb_write,
  input  logic [APB_DATA_BITS-1:0]               apb_wdata,
  output logic [APB_DATA_BITS-1:0]               apb_rdata,
  output logic                                   apb_ready,
  output logic                                   apb_slverr,

  // partitions
  output logic [PORTS-1:0]                       part_verdict_valid,
  output logic [PORTS-1:0][TAG_BITS-1:0]         part_verdict_tag,
  output logic [PORTS-1:0]                       part_verdict_drop,
  output logic [PORTS-1:0][PAYLOAD_BITS-1:0]     part_verdict_payload,
  input  logic [PORTS-1:0]                       part_desc_valid,
  input  logic [PORTS-1:0][PORT_DESC_BITS-1:0]   part_desc_data,
  output logic [PORTS-1:0]                       part_desc_credit,
  output logic [PORTS-1:0][QUOTA_BITS-1:0]       part_quota,
  input  logic [PORTS-1:0]                       part_drop_quota,
  input  logic [PORTS-1:0]                       part_drop_nobuf,
  input  logic [PORTS-1:0]                       part_drop_stray,
  input  logic [PORTS-1:0][QUOTA_BITS-1:0]       part_pages
);

  logic                                   core_rst_n;
  logic                                   apb_rst_n;
  logic [PORTS-1:0]                       arrive;
  logic                                   arrive_drop;
  logic [REASON_BITS-1:0]                 arrive_reason;
  logic [PORTS-1:0]                       queue_nonempty;
  logic [PORTS-1:0][PORT_DESC_BITS-1:0]   queue_head;
  logic [PORTS-1:0]                       queue_pop;
  logic                                   credits_write;
  logic [CREDIT_BITS-1:0]                 credits_wdata;
  logic [CREDIT_BITS-1:0]                 credits;
  logic                                   request;
  logic [APB_ADDR_BITS-1:0]               hold_addr;
  logic                                   hold_write;
  logic [QUOTA_BITS-1:0]                  hold_wdata;
  logic                                   acknowledge;
  logic                                   response_error;
  logic [APB_DATA_BITS-1:0]               response_data;
  logic                                   core_ready;
  logic [PORTS-1:0][APB_DATA_BITS-1:0]    verdict_drops;
  logic [PORTS-1:0][APB_DATA_BITS-1:0]    quota_drops;
  logic [PORTS-1:0][APB_DATA_BITS-1:0]    nobuf_drops;
  logic [PORTS-1:0][APB_DATA_BITS-1:0]    stray_count;
  logic [2**REASON_BITS-1:0][APB_DATA_BITS-1:0] reason_drops;
  logic                                   unused_scan;

  // resets
  ibw_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  ibw_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan = |scan_in;

  // verdict fan-out
  ibw_spine_verdict u_verdict (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .verdict_valid        (verdict_valid),
    .verdict_data         (verdict_data),
    .arrive               (arrive),
    .arrive_drop          (arrive_drop),
    .arrive_reason        (arrive_reason),
    .part_verdict_valid   (part_verdict_valid),
    .part_verdict_tag     (part_verdict_tag),
    .part_verdict_drop    (part_verdict_drop),
    .part_verdict_payload (part_verdict_payload)
  );

  // descriptor queues, one per port
  for (genvar port = 0; port < PORTS; port++) begin : g_queue
    ibw_spine_queue u_queue (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .in_valid  (part_desc_valid[port]),
      .in_data   (part_desc_data[port]),
      .credit    (part_desc_credit[port]),
      .nonempty  (queue_nonempty[port]),
      .head      (queue_head[port]),
      .pop       (queue_pop[port])
    );
  end

  // descriptor merge
  ibw_spine_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .nonempty      (queue_nonempty),
    .head          (queue_head),
    .pop           (queue_pop),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_credit   (desc_credit),
    .credits_write (credits_write),
    .credits_wdata (credits_wdata),
    .credits       (credits)
  );

  // drop counters
  ibw_spine_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .arrive          (arrive),
    .arrive_drop     (arrive_drop),
    .arrive_reason   (arrive_reason),
    .part_drop_quota (part_drop_quota),
    .part_drop_nobuf (part_drop_nobuf),
    .part_drop_stray (part_drop_stray),
    .verdict_drops   (verdict_drops),
    .quota_drops     (quota_drops),
    .nobuf_drops     (nobuf_drops),
    .stray_count     (stray_count),
    .reason_drops    (reason_drops)
  );

  // apb slave on pclk
  ibw_spine_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .core_ready     (core_ready)
  );

  // registers on clk
  ibw_spine_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .hold_addr      (hold_addr),
    .hold_write     (hold_write),
    .hold_wdata     (hold_wdata),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data),
    .core_ready     (core_ready),
    .part_quota     (part_quota),
    .part_pages     (part_pages),
    .credits_write  (credits_write),
    .credits_wdata  (credits_wdata),
    .credits        (credits),
    .verdict_drops  (verdict_drops),
    .quota_drops    (quota_drops),
    .nobuf_drops    (nobuf_drops),
    .stray_count    (stray_count),
    .reason_drops   (reason_drops)
  );

endmodule
