module ahb_manager
  import kochia_spl_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  typedef enum int {
    PHASE_IDLE,
    PHASE_ADDRESS,
    PHASE_DATA
  } phase_t;

  ahb_request_t current;
  phase_t       phase;
  bit           error_first;
  int           data_wait;
  int           reset_edges;
  realtime      reset_fall_time;
  event         data_opened;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    phase = PHASE_IDLE;
    error_first = 1'b0;
    data_wait = 0;
    reset_edges = 0;
    reset_fall_time = 0;
  end

  task automatic start_address();
    current = ahb_requests.pop_front();
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= current.write;
    hsize <= current.size;
    haddr <= current.address;
    phase = PHASE_ADDRESS;
  endtask

  task automatic end_address();
    hsel <= 1'b0;
    htrans <= 2'b00;
    if (current.write)
      hwdata <= current.data;
  endtask

  function automatic string bus_state();
    string kind;
    if (current.write)
      kind = "write";
    else
      kind = "read";
    case (phase)
      PHASE_ADDRESS: return $sformatf("in the address phase of a %s of %h", kind, current.address);
      PHASE_DATA: return $sformatf("in data-phase cycle %0d of a %s of %h size %0d", data_wait + 1, kind,
                                   current.address, current.size);
      default: return "with the bus idle";
    endcase
  endfunction

  // RESET INSIDE A DATA PHASE
  // hresetn falls at a set delay into one cycle of the named access's data phase, asynchronously to hclk
  always begin
    @(data_opened);
    repeat (hreset_data_cycle - 1)
      @(posedge hclk);
    #(hreset_delay_ns * 1ns);
    hreset_request = 1'b1;
    hresetn = 1'b0;
    hreset_access = 0;
  end

  always @(negedge hresetn)
    reset_fall_time = $realtime;

  // Reset is asserted at a falling edge, away from the rising edge that samples it
  always @(hclk) begin
    if (!hclk) begin
      if (hreset_request && hresetn)
        hresetn = 1'b0;
    end else if (!hresetn) begin
      reset_edges++;
      check(hreadyout, $sformatf("ahb_hreadyout low at hclk edge %0d after hresetn fell (%0.3f ns after it), %s",
                                 reset_edges, ($realtime - reset_fall_time) / 1ns, bus_state()));
      if (phase != PHASE_IDLE) begin
        ahb_results[current.id].aborted = 1'b1;
        ahb_results[current.id].error = 1'b0;
        if (phase == PHASE_DATA)
          ahb_results[current.id].wait_cycles = data_wait;
        ahb_results[current.id].done = 1'b1;
      end
      phase = PHASE_IDLE;
      hsel <= 1'b0;
      htrans <= 2'b00;
      if (!hreset_request) begin
        hresetn <= 1'b1;
        hreset_release_edge = hcycle;
        if (ahb_requests.size() > 0 && ahb_requests[0].first_after_reset)
          start_address();
      end
    end else begin
      reset_edges = 0;
      case (phase)
        PHASE_ADDRESS: begin
          if (hreadyout) begin
            ahb_results[current.id].address_edge = hcycle;
            phase = PHASE_DATA;
            error_first = 1'b0;
            data_wait = 0;
            end_address();
            if (current.id == hreset_access)
              -> data_opened;
          end
        end
        PHASE_DATA: begin
          if (hreadyout) begin
            ahb_results[current.id].data = hrdata;
            ahb_results[current.id].error = hresp;
            ahb_results[current.id].two_cycle_error = hresp && error_first;
            ahb_results[current.id].wait_cycles = data_wait;
            ahb_results[current.id].data_time = $realtime;
            ahb_results[current.id].done = 1'b1;
            phase = PHASE_IDLE;
          end else begin
            if (!hresp && hcycle - hreset_release_edge > 4)
              fail($sformatf("ahb_hreadyout low in the data phase of an access to %h with no ERROR and no reset",
                             current.address));
            error_first = hresp;
            data_wait++;
          end
        end
        default: begin
        end
      endcase
      if (phase == PHASE_IDLE && ahb_requests.size() > 0)
        start_address();
    end
  end

endmodule
