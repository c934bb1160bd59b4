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

endmodule
