// AHB-Lite subordinate holding the configuration, BIST and status registers on the fabric clock.
module config_regs (
  input  logic        hclk,
  input  logic        hresetn,      // port, for the address-phase capture and the reset-exit wait
  input  logic        hreset,       // synchronized
  input  logic        test_mode,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,   // bit 0 (SEQ, BUSY) changes nothing here
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // CONFIGURATION
  output logic        reg_dispatch_enable,
  output logic        reg_config_valid,
  output logic [7:0]  reg_core_enable,
  output logic [32:0] reg_pb_base,
  output logic [9:0]  reg_pb_size,
  output logic        config_written,
  input  logic        config_current,

  // BIST START
  output logic        bist_request,

  // STATUS SNAPSHOT
  input  logic        status_bist_acknowledge,
  input  logic        status_bist_done,
  input  logic        status_bist_aborted,
  input  logic [10:0] status_bist_fail,
  input  logic [7:0]  status_core_event,
  input  logic        status_ingress_idle,
  input  logic        status_payload_idle,
  input  logic [31:0] status_header_count,
  input  logic [31:0] status_pull_count,
  input  logic [31:0] status_refused_count
);

  localparam logic [31:0] BLOCK_ID = 32'h4B53_0100;

  // REGISTER INDEX (byte address / 4)
  localparam logic [3:0] INDEX_ID            = 4'd0;
  localparam logic [3:0] INDEX_CONTROL       = 4'd1;
  localparam logic [3:0] INDEX_CORE_ENABLE   = 4'd2;
  localparam logic [3:0] INDEX_PB_BASE_LO    = 4'd3;
  localparam logic [3:0] INDEX_PB_BASE_HI    = 4'd4;
  localparam logic [3:0] INDEX_PB_SIZE       = 4'd5;
  localparam logic [3:0] INDEX_BIST_CONTROL  = 4'd6;
  localparam logic [3:0] INDEX_BIST_STATUS   = 4'd7;
  localparam logic [3:0] INDEX_STATUS        = 4'd8;
  localparam logic [3:0] INDEX_HEADER_COUNT  = 4'd9;
  localparam logic [3:0] INDEX_PULL_COUNT    = 4'd10;
  localparam logic [3:0] INDEX_REFUSED_COUNT = 4'd11;

  logic       transfer;
  logic       supported;
  logic       data_valid;
  logic       data_error;
  logic       data_write;
  logic [3:0] data_index;
  logic       error_second;
  logic       error_first;
  logic       reset_wait;
  logic       write_enable;
  logic       bist_pending;
  logic       bist_start;
  logic       bist_pass;
  logic [31:0] read_data;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;

  assign supported = (ahb_hsize == 3'd2)
                   & (ahb_haddr[1:0] == 2'b00)
                   & (ahb_haddr[11:6] == 6'd0)
                   & (ahb_haddr[5:2] <= INDEX_REFUSED_COUNT);

  // Reset from the port, not the synchronizer, so that a transfer in the first
  // cycle after hresetn rises is taken and then held until hreset ends.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_error <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
      error_second <= 1'b0;
    end else if (ahb_hready) begin
      data_valid <= transfer & supported;
      data_error <= transfer & ~supported;
      data_write <= ahb_hwrite;
      data_index <= ahb_haddr[5:2];
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  // DATA PHASE
  // A data phase taken at reset exit waits while hreset is still high. With
  // hresetn low the wait is off, so that ahb_hreadyout is high in reset.
  assign reset_wait = (data_valid | data_error) & hreset & hresetn;
  assign error_first = data_error & ~error_second & ~hreset;

  assign ahb_hreadyout = ~reset_wait & ~error_first;
  assign ahb_hresp = data_error & ~hreset;

  assign write_enable = data_valid & data_write & ~hreset;

  // CONTROL
  always_ff @(posedge hclk) begin
    if (hreset) begin
      reg_dispatch_enable <= 1'b0;
      reg_config_valid <= 1'b0;
    end else if (write_enable && data_index == INDEX_CONTROL) begin
      reg_dispatch_enable <= ahb_hwdata[0];
      reg_config_valid <= ahb_hwdata[1];
    end
  end

  // WIDE REGISTERS
  config_field #(
    .WIDTH (8)
  ) u_core_enable (
    .clk       (hclk),
    .reset     (hreset),
    .test_mode (test_mode),
    .write     (write_enable && data_index == INDEX_CORE_ENABLE),
    .data      (ahb_hwdata[7:0]),
    .value     (reg_core_enable)
  );

  config_field #(
    .WIDTH (25)
  ) u_pb_base_low (
    .clk       (hclk),
    .reset     (hreset),
    .test_mode (test_mode),
    .write     (write_enable && data_index == INDEX_PB_BASE_LO),
    .data      (ahb_hwdata[31:7]),
    .value     (reg_pb_base[24:0])
  );

  config_field #(
    .WIDTH (8)
  ) u_pb_base_high (
    .clk       (hclk),
    .reset     (hreset),
    .test_mode (test_mode),
    .write     (write_enable && data_index == INDEX_PB_BASE_HI),
    .data      (ahb_hwdata[7:0]),
    .value     (reg_pb_base[32:25])
  );

  config_field #(
    .WIDTH (10)
  ) u_pb_size (
    .clk       (hclk),
    .reset     (hreset),
    .test_mode (test_mode),
    .write     (write_enable && data_index == INDEX_PB_SIZE),
    .data      (ahb_hwdata[16:7]),
    .value     (reg_pb_size)
  );

  assign config_written = write_enable
                        & (data_index >= INDEX_CONTROL)
                        & (data_index <= INDEX_PB_SIZE);

  // BIST REQUEST
  // Level request, held until the acknowledge arrives in the status snapshot.
  // A new request waits until that acknowledge has also been seen low again.
  assign bist_pending = bist_request | status_bist_acknowledge;

  assign bist_start = write_enable
                    & (data_index == INDEX_BIST_CONTROL)
                    & ahb_hwdata[0]
                    & ~bist_pending;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_start | (bist_request & ~status_bist_acknowledge);
    end
  end

  assign bist_pass = status_bist_done & (status_bist_fail == 11'd0);

  // READ DATA
  always_comb begin
    case (data_index)
      INDEX_ID:            read_data = BLOCK_ID;
      INDEX_CONTROL:       read_data = {30'd0, reg_config_valid, reg_dispatch_enable};
      INDEX_CORE_ENABLE:   read_data = {24'd0, reg_core_enable};
      INDEX_PB_BASE_LO:    read_data = {reg_pb_base[24:0], 7'd0};
      INDEX_PB_BASE_HI:    read_data = {24'd0, reg_pb_base[32:25]};
      INDEX_PB_SIZE:       read_data = {15'd0, reg_pb_size, 7'd0};
      INDEX_BIST_STATUS:   read_data = {5'd0, status_bist_fail, 12'd0, status_bist_aborted, bist_pass, status_bist_done, bist_pending};
      INDEX_STATUS:        read_data = {21'd0, config_current, status_payload_idle, status_ingress_idle, status_core_event};
      INDEX_HEADER_COUNT:  read_data = status_header_count;
      INDEX_PULL_COUNT:    read_data = status_pull_count;
      INDEX_REFUSED_COUNT: read_data = status_refused_count;
      default:             read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write) ? read_data : 32'd0;

endmodule
