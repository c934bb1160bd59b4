module ibw_spine_regs
  import ibw_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // crossing from the apb clock
  input  logic                                         request,
  input  logic [APB_ADDR_BITS-1:0]                     hold_addr,
  input  logic                                         hold_write,
  input  logic [QUOTA_BITS-1:0]                        hold_wdata,
  output logic                                         acknowledge,
  output logic                                         response_error,
  output logic [APB_DATA_BITS-1:0]                     response_data,
  output logic                                         core_ready,

  // partitions
  output logic [PORTS-1:0][QUOTA_BITS-1:0]             part_quota,
  input  logic [PORTS-1:0][QUOTA_BITS-1:0]             part_pages,

  // credits, kept by the merge
  output logic                                         credits_write,
  output logic [CREDIT_BITS-1:0]                       credits_wdata,
  input  logic [CREDIT_BITS-1:0]                       credits,

  // counters
  input  logic [PORTS-1:0][APB_DATA_BITS-1:0]          verdict_drops,
  input  logic [PORTS-1:0][APB_DATA_BITS-1:0]          quota_drops,
  input  logic [PORTS-1:0][APB_DATA_BITS-1:0]          nobuf_drops,
  input  logic [PORTS-1:0][APB_DATA_BITS-1:0]          stray_count,
  input  logic [2**REASON_BITS-1:0][APB_DATA_BITS-1:0] reason_drops
);

  localparam int PORT_BITS = $clog2(PORTS);

  // register map
  localparam logic [APB_ADDR_BITS-1:0] QUOTA_BASE = 12'h000;
  localparam logic [APB_ADDR_BITS-1:0] CREDITS_ADDR = 12'h020;
  localparam logic [APB_ADDR_BITS-1:0] PAGES_BASE = 12'h040;
  localparam logic [APB_ADDR_BITS-1:0] COUNTERS_BASE = 12'h100;
  localparam logic [APB_ADDR_BITS-1:0] REASONS_BASE = 12'h200;
  // release number and bring-up register
  localparam logic [APB_ADDR_BITS-1:0] REVISION_ADDR = 12'h300;
  localparam logic [APB_ADDR_BITS-1:0] SCRATCH_ADDR = 12'h304;
  localparam logic [APB_DATA_BITS-1:0] REVISION_VALUE = 32'h0000_0301;
  localparam int SCRATCH_BITS = 8;

  // port counters, in address order within a port's 16 bytes
  localparam logic [1:0] VERDICT_DROPS_KIND = 2'd0;
  localparam logic [1:0] QUOTA_DROPS_KIND = 2'd1;
  localparam logic [1:0] NOBUF_DROPS_KIND = 2'd2;

  logic                             request_synced;
  logic                             serve;
  logic [PORTS-1:0][QUOTA_BITS-1:0] pages;
  logic [PORT_BITS-1:0]             word_port;
  logic [REASON_BITS-1:0]           word_reason;
  logic [PORT_BITS-1:0]             counter_port;
  logic [1:0]                       counter_kind;
  logic                             quota_hit;
  logic                             credits_hit;
  logic                             pages_hit;
  logic                             counters_hit;
  logic                             reasons_hit;
  logic                             listed;
  logic                             refused;
  logic                             revision_read;
  logic                             scratch_read;
  logic                             scratch_written;
  logic                             granted_held;
  logic                             granted;
  logic [APB_DATA_BITS-1:0]         added_data;
  logic [SCRATCH_BITS-1:0]          scratch;
  logic                             scratch_write;
  logic [APB_DATA_BITS-1:0]         read_data;
  logic                             clk_response;
  logic                             quota_write;

  ibw_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // core state, for the apb side's reset check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // handshake
  // the acknowledge follows the request even while the core is in reset, so a
  // crossing in flight is always answered, with an error and no effect if the
  // core is in reset when it arrives
  always_ff @(posedge clk) begin
    acknowledge <= request_synced;
  end

  assign serve = request_synced && !acknowledge;

  // address decode
  assign word_port = hold_addr[2 +: PORT_BITS];
  assign word_reason = hold_addr[2 +: REASON_BITS];
  assign counter_port = hold_addr[4 +: PORT_BITS];
  assign counter_kind = hold_addr[3:2];
  assign quota_hit = (hold_addr[APB_ADDR_BITS-1:5] == QUOTA_BASE[APB_ADDR_BITS-1:5]);
  assign credits_hit = (hold_addr == CREDITS_ADDR);
  assign pages_hit = (hold_addr[APB_ADDR_BITS-1:5] == PAGES_BASE[APB_ADDR_BITS-1:5]);
  assign counters_hit = (hold_addr[APB_ADDR_BITS-1:7] == COUNTERS_BASE[APB_ADDR_BITS-1:7]);
  assign reasons_hit = (hold_addr[APB_ADDR_BITS-1:6] == REASONS_BASE[APB_ADDR_BITS-1:6]);
  assign listed = (hold_addr[1:0] == 2'b00) && (quota_hit || credits_hit || pages_hit || counters_hit || reasons_hit);
  assign refused = !rst_n || !listed || (hold_write && !quota_hit && !credits_hit);

  // REVISION and SCRATCH are decoded beside the map above, which refuses
  // both addresses: their accesses are granted by terms of their own,
  // registered from the held request in every cycle. The held address and direction settle within the crossing's
  // bound of one core period after the request leaves pclk, and serve rises
  // at least one core period after the request's first synchronizer stage
  // takes it, so these registers hold the present request whenever serve is
  // high. They have no reset: the held address has none, and they are read
  // only under serve
  always_ff @(posedge clk) begin
    revision_read <= (hold_addr == REVISION_ADDR) && !hold_write;
    scratch_read <= (hold_addr == SCRATCH_ADDR) && !hold_write;
    scratch_written <= (hold_addr == SCRATCH_ADDR) && hold_write;
    granted_held <= ((hold_addr == REVISION_ADDR) && !hold_write) || (hold_addr == SCRATCH_ADDR);
  end

  // with the core up, a read of REVISION or an access to SCRATCH ends without
  // an error, and a read's value joins the response. A write to REVISION is
  // refused
  assign granted = rst_n && granted_held;
  always_comb begin
    added_data = '0;
    if (rst_n && revision_read) begin
      added_data = REVISION_VALUE;
    end
    if (rst_n && scratch_read) begin
      added_data[SCRATCH_BITS-1:0] = added_data[SCRATCH_BITS-1:0] | scratch;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (quota_hit) begin
      read_data[QUOTA_BITS-1:0] = part_quota[word_port];
    end else if (credits_hit) begin
      read_data[CREDIT_BITS-1:0] = credits;
    end else if (pages_hit) begin
      read_data[QUOTA_BITS-1:0] = pages[word_port];
    end else if (counters_hit) begin
      case (counter_kind)
        VERDICT_DROPS_KIND: read_data = verdict_drops[counter_port];
        QUOTA_DROPS_KIND: read_data = quota_drops[counter_port];
        NOBUF_DROPS_KIND: read_data = nobuf_drops[counter_port];
        default: read_data = stray_count[counter_port];
      endcase
    end else if (reasons_hit) begin
      read_data = reason_drops[word_reason];
    end
  end

  // response, held until the request falls
  // no reset branch, so the gate stays shut through a reset to keep
  // these fields from loading in every cycle of it
  ibw_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_error <= refused && !granted;
    response_data <= ((refused || hold_write) ? '0 : read_data) | added_data;
  end

  // writes
  assign quota_write = serve && hold_write && !refused && quota_hit;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                  load;
    logic                  clk_quota;
    logic [QUOTA_BITS-1:0] quota;

    assign load = quota_write && word_port == PORT_BITS'(port);

    ibw_clock_gate u_gate_quota (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_quota)
    );

    always_ff @(posedge clk_quota) begin
      if (!rst_n) begin
        quota <= QUOTA_BITS'(QUOTA_DEFAULT);
      end else begin
        quota <= hold_wdata;
      end
    end

    assign part_quota[port] = quota;
  end

  assign credits_write = serve && hold_write && !refused && credits_hit;
  assign credits_wdata = hold_wdata;

  // SCRATCH, bits 7:0, on the ungated clock: a served write with the core up
  // stores them, and a core reset clears them
  assign scratch_write = serve && rst_n && scratch_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (scratch_write) begin
      scratch <= hold_wdata[SCRATCH_BITS-1:0];
    end
  end

  // page counts, registered on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages <= '0;
    end else begin
      pages <= part_pages;
    end
  end

endmodule
