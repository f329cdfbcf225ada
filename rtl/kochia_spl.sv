// Header scratchpad loader and packet dispatcher for one cluster of eight cores.
module kochia_spl #(
  parameter int STORE_DEPTH = 6,
  parameter int SCAN_CHAINS = 12
) (
  // CORE CLOCK
  input  logic                       clk,
  input  logic                       rst_n,

  // CORE PORTS
  input  logic [7:0]                 core_req_valid,
  input  logic [7:0]                 core_req_write,
  input  logic [95:0]                core_req_addr,
  input  logic [511:0]               core_req_wdata,
  output logic [7:0]                 core_req_ready,
  output logic [7:0]                 core_rsp_valid,
  output logic [511:0]               core_rsp_data,
  output logic [7:0]                 core_event,

  // HEADER STREAM
  input  logic                       hdr_tvalid,
  output logic                       hdr_tready,
  input  logic [255:0]               hdr_tdata,
  input  logic [31:0]                hdr_tkeep,
  input  logic                       hdr_tlast,
  input  logic [47:0]                hdr_tuser,

  // AXI4 READ MASTER
  output logic                       axi_arvalid,
  input  logic                       axi_arready,
  output logic [39:0]                axi_araddr,
  output logic [5:0]                 axi_arid,
  output logic [7:0]                 axi_arlen,
  output logic [2:0]                 axi_arsize,
  output logic [1:0]                 axi_arburst,
  input  logic                       axi_rvalid,
  output logic                       axi_rready,
  input  logic [255:0]               axi_rdata,
  input  logic [5:0]                 axi_rid,
  input  logic [1:0]                 axi_rresp,
  input  logic                       axi_rlast,

  // AHB-LITE CONFIGURATION
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  // TEST
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // RESETS
  logic                reset;
  logic                hreset;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_port (rst_n),
    .test_mode  (test_mode),
    .reset      (reset)
  );

  reset_sync u_hreset_sync (
    .clk        (hclk),
    .rst_n_port (hresetn),
    .test_mode  (test_mode),
    .reset      (hreset)
  );

  // CONFIGURATION AND STATUS
  logic                reg_dispatch_enable;
  logic                reg_config_valid;
  logic [7:0]          reg_core_enable;
  logic [32:0]         reg_pb_base;
  logic [9:0]          reg_pb_size;
  logic                config_written;
  logic                config_current;
  logic                bist_request;
  logic                bist_request_sync;
  logic                status_bist_acknowledge;
  logic                status_bist_done;
  logic                status_bist_aborted;
  logic [10:0]         status_bist_fail;
  logic [7:0]          status_core_event;
  logic                status_ingress_idle;
  logic                status_payload_idle;
  logic [31:0]         status_header_count;
  logic [31:0]         status_pull_count;
  logic [31:0]         status_refused_count;
  logic                cfg_config_valid;
  logic                cfg_dispatch_enable;
  logic [7:0]          cfg_core_enable;
  logic [32:0]         cfg_pb_base;
  logic [9:0]          cfg_pb_size;

  // BIST
  logic                bist_acknowledge;
  logic                bist_done;
  logic                bist_aborted;
  logic [10:0]         bist_result;
  logic                bist_hold;
  logic                bist_reset_state;
  logic                bist_mode;
  logic                bist_write;
  logic                bist_read;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_compare;
  logic                bist_expect;
  logic                bist_clear;
  logic [10:0]         bist_fail;
  logic                scratchpad_quiet;
  logic                engine_quiet;

  // HEADER INGRESS AND DISPATCH
  logic                dispatch_possible;
  logic [2:0]          choice_core;
  logic [3:0]          choice_slot;
  logic                header_commit;
  logic                commit_window;
  logic [7:0]          hdr_wr_mask;
  logic [7:0]          hdr_wr_row;
  logic [255:0]        hdr_wr_data;
  logic                header_post_valid;
  logic [2:0]          header_post_core;
  logic [63:0]         header_post_descriptor;
  logic                stat_header;
  logic                ingress_idle;
  logic                ingress_quiet;
  logic [127:0]        slot_busy;
  logic [7:0]          credit_double;
  logic [7:0]          credit_return;
  logic [47:0]         ring_count;
  logic [255:0]        core_status;

  // EVENT RINGS
  logic                completion_post_valid;
  logic [2:0]          completion_post_core;
  logic [63:0]         completion_post_descriptor;
  logic                completion_post_ready;
  logic [7:0]          event_pop;
  logic [511:0]        event_head;
  logic [7:0]          event_head_ready;
  logic                ring_quiet;

  // PAYLOAD ENGINE
  logic [7:0]          pull_valid;
  logic [511:0]        pull_command;
  logic [7:0]          pull_ready;
  logic                pull_check_valid;
  logic [2:0]          pull_check_core;
  logic [7:0]          pull_credit_take;
  logic                pull_refuse_valid;
  logic [2:0]          pull_refuse_core;
  logic [3:0]          pull_refuse_reason;
  logic [39:0]         pull_count;
  logic [7:0]          pay_wr_mask;
  logic [7:0]          pay_wr_row;
  logic [255:0]        pay_wr_data;
  logic                pay_wr_grant;
  logic                payload_idle;
  logic                stat_pull_issued;
  logic                stat_pull_refused;

  // SCRATCHPAD
  logic [7:0]          release_valid;
  logic [31:0]         release_slot;
  logic [7:0]          status_read;
  logic [7:0][7:0]     load_request_by_core;   // [core][bank]
  logic [7:0][7:0]     store_request_by_core;
  logic [7:0][7:0]     load_request_by_bank;   // [bank][core]
  logic [7:0][7:0]     store_request_by_bank;
  logic [7:0][7:0]     bank_wake_by_core;      // [core][bank]
  logic [7:0][7:0]     bank_wake_by_bank;      // [bank][core]
  logic [7:0][7:0]     load_grant_by_bank;     // [bank][core]
  logic [7:0][7:0]     store_grant_by_bank;
  logic [7:0][7:0]     load_grant_by_core;     // [core][bank]
  logic [7:0][7:0]     store_grant_by_core;
  logic [7:0][7:0]     request_row;
  logic [7:0][63:0]    request_data;
  logic [7:0][8:0]     read_select;
  logic [7:0][63:0]    control_data;
  logic [7:0][63:0]    load_data;
  logic [7:0][63:0]    bank_read_data;
  logic [7:0]          payload_allowed;
  logic [7:0]          port_quiet;
  logic [7:0]          bank_quiet;
  logic [7:0]          memory_enable;
  logic [7:0]          memory_write;
  logic [7:0][7:0]     memory_row;
  logic [7:0][63:0]    memory_write_data;
  logic [7:0][63:0]    memory_read_data;

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // AHB-LITE REGISTERS
  config_regs u_config_regs (
    .hclk                    (hclk),
    .hresetn                 (hresetn),
    .hreset                  (hreset),
    .test_mode               (test_mode),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .reg_dispatch_enable     (reg_dispatch_enable),
    .reg_config_valid        (reg_config_valid),
    .reg_core_enable         (reg_core_enable),
    .reg_pb_base             (reg_pb_base),
    .reg_pb_size             (reg_pb_size),
    .config_written          (config_written),
    .config_current          (config_current),
    .bist_request            (bist_request),
    .status_bist_acknowledge (status_bist_acknowledge),
    .status_bist_done        (status_bist_done),
    .status_bist_aborted     (status_bist_aborted),
    .status_bist_fail        (status_bist_fail),
    .status_core_event       (status_core_event),
    .status_ingress_idle     (status_ingress_idle),
    .status_payload_idle     (status_payload_idle),
    .status_header_count     (status_header_count),
    .status_pull_count       (status_pull_count),
    .status_refused_count    (status_refused_count)
  );

  // CLOCK CROSSING
  clock_crossing u_clock_crossing (
    .clk                     (clk),
    .reset                   (reset),
    .hclk                    (hclk),
    .hreset                  (hreset),
    .test_mode               (test_mode),
    .reg_dispatch_enable     (reg_dispatch_enable),
    .reg_config_valid        (reg_config_valid),
    .reg_core_enable         (reg_core_enable),
    .reg_pb_base             (reg_pb_base),
    .reg_pb_size             (reg_pb_size),
    .config_written          (config_written),
    .config_current          (config_current),
    .cfg_config_valid        (cfg_config_valid),
    .cfg_dispatch_enable     (cfg_dispatch_enable),
    .cfg_core_enable         (cfg_core_enable),
    .cfg_pb_base             (cfg_pb_base),
    .cfg_pb_size             (cfg_pb_size),
    .bist_request            (bist_request),
    .bist_request_sync       (bist_request_sync),
    .bist_acknowledge        (bist_acknowledge),
    .bist_done               (bist_done),
    .bist_aborted            (bist_aborted),
    .bist_result             (bist_result),
    .core_event              (core_event),
    .ingress_idle            (ingress_idle),
    .payload_idle            (payload_idle),
    .stat_header             (stat_header),
    .stat_pull_issued        (stat_pull_issued),
    .stat_pull_refused       (stat_pull_refused),
    .status_bist_acknowledge (status_bist_acknowledge),
    .status_bist_done        (status_bist_done),
    .status_bist_aborted     (status_bist_aborted),
    .status_bist_fail        (status_bist_fail),
    .status_core_event       (status_core_event),
    .status_ingress_idle     (status_ingress_idle),
    .status_payload_idle     (status_payload_idle),
    .status_header_count     (status_header_count),
    .status_pull_count       (status_pull_count),
    .status_refused_count    (status_refused_count)
  );

  // MEMORY BIST
  mbist_controller u_mbist_controller (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .bist_request_sync (bist_request_sync),
    .bist_acknowledge  (bist_acknowledge),
    .bist_done         (bist_done),
    .bist_aborted      (bist_aborted),
    .bist_result       (bist_result),
    .scratchpad_quiet  (scratchpad_quiet),
    .engine_quiet      (engine_quiet),
    .bist_hold         (bist_hold),
    .bist_reset_state  (bist_reset_state),
    .bist_mode         (bist_mode),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // HEADER INGRESS
  header_ingress u_header_ingress (
    .clk                    (clk),
    .reset                  (reset),
    .test_mode              (test_mode),
    .hdr_tvalid             (hdr_tvalid),
    .hdr_tready             (hdr_tready),
    .hdr_tdata              (hdr_tdata),
    .hdr_tkeep              (hdr_tkeep),
    .hdr_tlast              (hdr_tlast),
    .hdr_tuser              (hdr_tuser),
    .dispatch_possible      (dispatch_possible),
    .choice_core            (choice_core),
    .choice_slot            (choice_slot),
    .header_commit          (header_commit),
    .commit_window          (commit_window),
    .hdr_wr_mask            (hdr_wr_mask),
    .hdr_wr_row             (hdr_wr_row),
    .hdr_wr_data            (hdr_wr_data),
    .header_post_valid      (header_post_valid),
    .header_post_core       (header_post_core),
    .header_post_descriptor (header_post_descriptor),
    .stat_header            (stat_header),
    .ingress_idle           (ingress_idle),
    .ingress_quiet          (ingress_quiet)
  );

  // DISPATCH SCOREBOARD
  dispatch_scoreboard u_dispatch_scoreboard (
    .clk                 (clk),
    .reset               (reset),
    .test_mode           (test_mode),
    .cfg_config_valid    (cfg_config_valid),
    .cfg_dispatch_enable (cfg_dispatch_enable),
    .cfg_core_enable     (cfg_core_enable),
    .bist_hold           (bist_hold),
    .bist_reset_state    (bist_reset_state),
    .header_commit       (header_commit),
    .commit_window       (commit_window),
    .dispatch_possible   (dispatch_possible),
    .choice_core         (choice_core),
    .choice_slot         (choice_slot),
    .slot_busy           (slot_busy),
    .credit_double       (credit_double),
    .pull_check_valid    (pull_check_valid),
    .pull_check_core     (pull_check_core),
    .pull_credit_take    (pull_credit_take),
    .pull_refuse_valid   (pull_refuse_valid),
    .pull_refuse_core    (pull_refuse_core),
    .pull_refuse_reason  (pull_refuse_reason),
    .pull_count          (pull_count),
    .credit_return       (credit_return),
    .ring_count          (ring_count),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .status_read         (status_read),
    .core_status         (core_status)
  );

  // EVENT RINGS
  event_ring u_event_ring (
    .clk                        (clk),
    .reset                      (reset),
    .test_mode                  (test_mode),
    .header_post_valid          (header_post_valid),
    .header_post_core           (header_post_core),
    .header_post_descriptor     (header_post_descriptor),
    .completion_post_valid      (completion_post_valid),
    .completion_post_core       (completion_post_core),
    .completion_post_descriptor (completion_post_descriptor),
    .completion_post_ready      (completion_post_ready),
    .event_pop                  (event_pop),
    .event_head                 (event_head),
    .event_head_ready           (event_head_ready),
    .core_event                 (core_event),
    .credit_return              (credit_return),
    .ring_count                 (ring_count),
    .ring_quiet                 (ring_quiet),
    .bist_reset_state           (bist_reset_state),
    .bist_mode                  (bist_mode),
    .bist_write                 (bist_write),
    .bist_read                  (bist_read),
    .bist_addr                  (bist_addr),
    .bist_data                  (bist_data),
    .bist_compare               (bist_compare),
    .bist_expect                (bist_expect),
    .bist_clear                 (bist_clear),
    .bist_fail                  (bist_fail[9:8])
  );

  // PAYLOAD ENGINE
  payload_engine u_payload_engine (
    .clk                        (clk),
    .reset                      (reset),
    .test_mode                  (test_mode),
    .cfg_config_valid           (cfg_config_valid),
    .cfg_pb_base                (cfg_pb_base),
    .cfg_pb_size                (cfg_pb_size),
    .pull_valid                 (pull_valid),
    .pull_command               (pull_command),
    .pull_ready                 (pull_ready),
    .slot_busy                  (slot_busy),
    .credit_double              (credit_double),
    .pull_check_valid           (pull_check_valid),
    .pull_check_core            (pull_check_core),
    .pull_credit_take           (pull_credit_take),
    .pull_refuse_valid          (pull_refuse_valid),
    .pull_refuse_core           (pull_refuse_core),
    .pull_refuse_reason         (pull_refuse_reason),
    .pull_count                 (pull_count),
    .axi_arvalid                (axi_arvalid),
    .axi_arready                (axi_arready),
    .axi_araddr                 (axi_araddr),
    .axi_arid                   (axi_arid),
    .axi_arlen                  (axi_arlen),
    .axi_arsize                 (axi_arsize),
    .axi_arburst                (axi_arburst),
    .axi_rvalid                 (axi_rvalid),
    .axi_rready                 (axi_rready),
    .axi_rdata                  (axi_rdata),
    .axi_rid                    (axi_rid),
    .axi_rresp                  (axi_rresp),
    .axi_rlast                  (axi_rlast),
    .pay_wr_mask                (pay_wr_mask),
    .pay_wr_row                 (pay_wr_row),
    .pay_wr_data                (pay_wr_data),
    .pay_wr_grant               (pay_wr_grant),
    .completion_post_valid      (completion_post_valid),
    .completion_post_core       (completion_post_core),
    .completion_post_descriptor (completion_post_descriptor),
    .completion_post_ready      (completion_post_ready),
    .ingress_quiet              (ingress_quiet),
    .ring_quiet                 (ring_quiet),
    .engine_quiet               (engine_quiet),
    .payload_idle               (payload_idle),
    .stat_pull_issued           (stat_pull_issued),
    .stat_pull_refused          (stat_pull_refused),
    .bist_mode                  (bist_mode),
    .bist_write                 (bist_write),
    .bist_read                  (bist_read),
    .bist_addr                  (bist_addr),
    .bist_data                  (bist_data),
    .bist_compare               (bist_compare),
    .bist_expect                (bist_expect),
    .bist_clear                 (bist_clear),
    .bist_fail                  (bist_fail[10])
  );

  // CORE PORTS
  for (genvar c = 0; c < 8; c++) begin : g_core
    core_port u_core_port (
      .clk              (clk),
      .reset            (reset),
      .test_mode        (test_mode),
      .bist_hold        (bist_hold),
      .core_req_valid   (core_req_valid[c]),
      .core_req_write   (core_req_write[c]),
      .core_req_addr    (core_req_addr[12*c +: 12]),
      .core_req_wdata   (core_req_wdata[64*c +: 64]),
      .core_req_ready   (core_req_ready[c]),
      .core_rsp_valid   (core_rsp_valid[c]),
      .core_rsp_data    (core_rsp_data[64*c +: 64]),
      .load_request     (load_request_by_core[c]),
      .store_request    (store_request_by_core[c]),
      .bank_wake        (bank_wake_by_core[c]),
      .request_row      (request_row[c]),
      .request_data     (request_data[c]),
      .load_grant       (load_grant_by_core[c]),
      .store_grant      (store_grant_by_core[c]),
      .read_select      (read_select[c]),
      .control_data     (control_data[c]),
      .load_data        (load_data[c]),
      .event_head       (event_head[64*c +: 64]),
      .event_head_ready (event_head_ready[c]),
      .event_pop        (event_pop[c]),
      .core_status      (core_status[32*c +: 32]),
      .status_read      (status_read[c]),
      .pull_valid       (pull_valid[c]),
      .pull_command     (pull_command[64*c +: 64]),
      .pull_ready       (pull_ready[c]),
      .release_valid    (release_valid[c]),
      .release_slot     (release_slot[4*c +: 4]),
      .port_quiet       (port_quiet[c])
    );

    for (genvar b = 0; b < 8; b++) begin : g_bank_wire
      assign load_request_by_bank[b][c] = load_request_by_core[c][b];
      assign store_request_by_bank[b][c] = store_request_by_core[c][b];
      assign bank_wake_by_bank[b][c] = bank_wake_by_core[c][b];
      assign load_grant_by_core[c][b] = load_grant_by_bank[b][c];
      assign store_grant_by_core[c][b] = store_grant_by_bank[b][c];
    end
  end

  // BANKS
  // A payload beat is written only when all four of its banks take it.
  assign pay_wr_grant = (|pay_wr_mask) & (&(payload_allowed | ~pay_wr_mask));

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_control #(
      .STORE_DEPTH (STORE_DEPTH)
    ) u_bank_control (
      .clk               (clk),
      .reset             (reset),
      .test_mode         (test_mode),
      .header_write      (hdr_wr_mask[b]),
      .header_row        (hdr_wr_row),
      .header_data       (hdr_wr_data[64*(b%4) +: 64]),
      .payload_write     (pay_wr_mask[b]),
      .payload_row       (pay_wr_row),
      .payload_data      (pay_wr_data[64*(b%4) +: 64]),
      .payload_allowed   (payload_allowed[b]),
      .payload_grant     (pay_wr_grant),
      .load_request      (load_request_by_bank[b]),
      .store_request     (store_request_by_bank[b]),
      .core_wake         (bank_wake_by_bank[b]),
      .request_row       (request_row),
      .request_data      (request_data),
      .load_grant        (load_grant_by_bank[b]),
      .store_grant       (store_grant_by_bank[b]),
      .memory_enable     (memory_enable[b]),
      .memory_write      (memory_write[b]),
      .memory_row        (memory_row[b]),
      .memory_write_data (memory_write_data[b]),
      .memory_read_data  (memory_read_data[b]),
      .read_data         (bank_read_data[b]),
      .bank_quiet        (bank_quiet[b])
    );

    bank_memory u_bank_memory (
      .clk               (clk),
      .reset             (reset),
      .memory_enable     (memory_enable[b]),
      .memory_write      (memory_write[b]),
      .memory_row        (memory_row[b]),
      .memory_write_data (memory_write_data[b]),
      .memory_read_data  (memory_read_data[b]),
      .bist_mode         (bist_mode),
      .bist_write        (bist_write),
      .bist_read         (bist_read),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .bist_compare      (bist_compare),
      .bist_expect       (bist_expect),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[b])
    );
  end

  // READ CROSSBAR
  read_crossbar u_read_crossbar (
    .bank_data    (bank_read_data),
    .control_data (control_data),
    .select       (read_select),
    .load_data    (load_data)
  );

  scratchpad_monitor u_scratchpad_monitor (
    .clk              (clk),
    .reset            (reset),
    .port_quiet       (port_quiet),
    .bank_quiet       (bank_quiet),
    .core_req_ready   (core_req_ready),
    .scratchpad_quiet (scratchpad_quiet)
  );

endmodule
