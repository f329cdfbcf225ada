module kochia_spl_tb;
  import kochia_spl_tb_pkg::*;
  import kochia_spl_tests_pkg::*;

  // CLOCKS AND RESETS
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  real  period_ns;
  real  high_ns;
  string test_name;
  int unsigned seed;

  // CORE PORTS
  logic [7:0]   core_req_valid;
  logic [7:0]   core_req_write;
  logic [95:0]  core_req_addr;
  logic [511:0] core_req_wdata;
  logic [7:0]   core_req_ready;
  logic [7:0]   core_rsp_valid;
  logic [511:0] core_rsp_data;
  logic [7:0]   core_event;

  // HEADER STREAM
  logic         hdr_tvalid;
  logic         hdr_tready;
  logic [255:0] hdr_tdata;
  logic [31:0]  hdr_tkeep;
  logic         hdr_tlast;
  logic [47:0]  hdr_tuser;

  // AXI4 READ
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [5:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [255:0] axi_rdata;
  logic [5:0]   axi_rid;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // AHB-LITE
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // TEST PINS
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;
  assign test_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = '0;

  kochia_spl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_req_valid (core_req_valid),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_ready (core_req_ready),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_data  (core_rsp_data),
    .core_event     (core_event),
    .hdr_tvalid     (hdr_tvalid),
    .hdr_tready     (hdr_tready),
    .hdr_tdata      (hdr_tdata),
    .hdr_tkeep      (hdr_tkeep),
    .hdr_tlast      (hdr_tlast),
    .hdr_tuser      (hdr_tuser),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // AGENTS
  for (genvar core = 0; core < CORES; core++) begin : g_core
    core_agent #(.CORE(core)) u_agent (
      .clk         (clk),
      .rst_n       (rst_n),
      .req_valid   (core_req_valid[core]),
      .req_write   (core_req_write[core]),
      .req_address (core_req_addr[12 * core +: 12]),
      .req_wdata   (core_req_wdata[64 * core +: 64]),
      .req_ready   (core_req_ready[core]),
      .rsp_valid   (core_rsp_valid[core]),
      .rsp_data    (core_rsp_data[64 * core +: 64])
    );

    core_handler #(.CORE(core)) u_handler (
      .clk        (clk),
      .rst_n      (rst_n),
      .event_flag (core_event[core])
    );
  end

  header_source u_header_source (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (hdr_tvalid),
    .tready (hdr_tready),
    .tdata  (hdr_tdata),
    .tkeep  (hdr_tkeep),
    .tlast  (hdr_tlast),
    .tuser  (hdr_tuser)
  );

  axi_read_subordinate u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ahb_manager u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // CLOCK GENERATION
  // The high phase is rounded to the picosecond and the low phase takes the rest, so the period is exact
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    clock_period_ns = period_ns;
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk = 1'b0;
    forever begin
      #((period_ns - high_ns) * 1ns) clk = 1'b1;
      #(high_ns * 1ns) clk = 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    #0.37ns;
    forever #1.25ns hclk = ~hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // SAMPLES FOR THE TEST SEQUENCES
  // Outputs are copied before the edge's register updates land, then the tests wake
  assign rst_n = rst_n_drive;

  // A core_event bit that differs from its copy changed at the previous edge
  always @(posedge clk) begin
    for (int core = 0; core < CORES; core++)
      if (core_event[core] !== port_event[core])
        event_change_time[core] = $realtime - period_ns * 1ns;
    port_event = core_event;
    port_ready = core_req_ready;
    -> clk_tick;
  end

  always @(posedge hclk) begin
    port_hresetn = hresetn;
    -> hclk_tick;
  end

  // RUN
  initial begin
    clear_state();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    $display("test %s seed %0d", test_name, seed);
    kochia_spl_tests::run_test(test_name);
    kochia_spl_tests::finish_run();
  end

  // WATCHDOG
  initial begin
    #100us;
    fail("watchdog: the run did not finish in 100 us");
    kochia_spl_tests::finish_run();
  end

endmodule
