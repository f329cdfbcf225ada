// Memory port of one core: request skid, decode, in-order issue and response register.
module core_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        bist_hold,

  // CORE REQUEST AND RESPONSE
  input  logic        core_req_valid,
  input  logic        core_req_write,
  input  logic [11:0] core_req_addr,
  input  logic [63:0] core_req_wdata,
  output logic        core_req_ready,
  output logic        core_rsp_valid,
  output logic [63:0] core_rsp_data,

  // BANK ACCESS
  output logic [7:0]  load_request,   // one-hot bank of a waiting scratchpad load
  output logic [7:0]  store_request,  // one-hot bank of a waiting scratchpad store
  output logic [7:0]  bank_wake,      // banks that a request may reach in this cycle
  output logic [7:0]  request_row,
  output logic [63:0] request_data,
  input  logic [7:0]  load_grant,     // from each bank
  input  logic [7:0]  store_grant,

  // READ CROSSBAR
  output logic [8:0]  read_select,    // one-hot: banks, then the control word
  output logic [63:0] control_data,
  input  logic [63:0] load_data,

  // CONTROL PAGE
  input  logic [63:0] event_head,
  input  logic        event_head_ready,
  output logic        event_pop,
  input  logic [31:0] core_status,
  output logic        status_read,
  output logic        pull_valid,
  output logic [63:0] pull_command,
  input  logic        pull_ready,
  output logic        release_valid,
  output logic [3:0]  release_slot,

  output logic        port_quiet
);

  // CONTROL PAGE OFFSETS
  localparam logic [2:0] EVENT_POP = 3'd0;
  localparam logic [2:0] EVENT_PEEK = 3'd1;
  localparam logic [2:0] SLOT_RELEASE = 3'd2;
  localparam logic [2:0] PULL = 3'd3;
  localparam logic [2:0] STATUS = 3'd4;

  logic              port_clock;
  logic              unit_clock;
  logic              response_clock;
  logic              control_clock;
  logic              pull_clock;
  logic              accept;
  logic              core_active;
  logic              ready_next;
  logic [1:0]        entry_ready;    // core_req_ready for the entry that the next request fills
  logic [1:0]        entry_valid;
  logic [1:0]        entry_valid_next;
  logic [1:0]        entry_write;
  logic [1:0][11:0]  entry_address;
  logic [1:0][63:0]  entry_data;
  logic              write_pointer;
  logic              read_pointer;
  logic              head_valid;
  logic              head_write;
  logic [11:0]       head_address;
  logic [63:0]       head_data;
  logic [7:0]        bank_select;
  logic              scratchpad;
  logic              control_word;
  logic              is_pop;
  logic              is_peek;
  logic              is_release;
  logic              is_pull;
  logic              is_status;
  logic              event_access;
  logic              control_load;
  logic              control_store;
  logic              control_load_go;
  logic              control_store_go;
  logic              pull_go;
  logic              release_go;
  logic              issue;
  logic [8:0]        stage2_select;
  logic [7:0]        wake_next;
  logic [63:0]       control_next;
  logic [63:0]       control_stage;  // control word in stage 2, as a bank read register holds a load
  logic              move_clock;

  // REQUEST SKID
  // Two entries written alternately straight from the port. Ready is
  // registered, so it stays high only while an entry is free after this edge.
  // A copy of it per entry leaves one cell between the port and each entry
  // gate's enable, whose clock pin sits well ahead of the flops.
  assign accept = core_req_valid & core_req_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clock;
    logic        write;
    logic [11:0] address;
    logic [63:0] data;

    clock_gate u_entry_gate (
      .clk_in    (clk),
      .enable    (core_req_valid & entry_ready[i]),
      .force_on  (reset),
      .test_mode (test_mode),
      .clk_out   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        write <= 1'b0;
        address <= '0;
        data <= '0;
      end else begin
        write <= core_req_write;
        address <= core_req_addr;
        data <= core_req_wdata;
      end
    end

    assign entry_write[i] = write;
    assign entry_address[i] = address;
    assign entry_data[i] = data;
  end

  clock_gate u_port_gate (
    .clk_in    (clk),
    .enable    (accept | (|entry_valid)),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ issue;
    end
  end

  assign entry_valid_next = (entry_valid & ~(issue ? (2'b01 << read_pointer) : 2'b00)) | (accept ? (2'b01 << write_pointer) : 2'b00);
  assign ready_next = ~bist_hold & ~&entry_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_req_ready <= 1'b0;
      entry_ready <= 2'b00;
    end else begin
      core_req_ready <= ready_next;
      entry_ready <= ready_next ? 2'b01 << (write_pointer ^ accept) : 2'b00;
    end
  end

  // HEAD DECODE
  assign head_valid = entry_valid[read_pointer];
  assign head_write = entry_write[read_pointer];
  assign head_address = entry_address[read_pointer];
  assign head_data = entry_data[read_pointer];

  assign bank_select = 8'b0000_0001 << head_address[2:0];
  assign scratchpad = ~head_address[11];
  assign control_word = head_address[11] & (head_address[10:3] == 8'd0);
  assign is_pop = control_word & (head_address[2:0] == EVENT_POP);
  assign is_peek = control_word & (head_address[2:0] == EVENT_PEEK);
  assign is_release = control_word & (head_address[2:0] == SLOT_RELEASE);
  assign is_pull = control_word & (head_address[2:0] == PULL);
  assign is_status = control_word & (head_address[2:0] == STATUS);
  assign event_access = is_pop | is_peek;

  assign load_request = (head_valid & ~head_write & scratchpad) ? bank_select : 8'd0;
  assign store_request = (head_valid & head_write & scratchpad) ? bank_select : 8'd0;
  assign request_row = head_address[10:3];
  assign request_data = head_data;

  // BANK WAKE
  // The bank unit gates sit high in the tree, so their enables must come from registers. A request
  // in the next cycle is either an entry valid now or one accepted now, so waking the banks of both
  // covers it, at the cost of a spare bank cycle after an issue.
  always_comb begin
    wake_next = '0;
    for (int i = 0; i < 2; i++) begin
      if (entry_valid[i] & ~entry_address[i][11]) begin
        wake_next[entry_address[i][2:0]] = 1'b1;
      end
    end
    if (accept & ~core_req_addr[11]) begin
      wake_next[core_req_addr[2:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_wake <= '0;
    end else begin
      bank_wake <= wake_next;
    end
  end

  // ISSUE
  // A control load issues in any cycle, like a scratchpad load; only an event
  // head that is being refilled holds an event load back.
  assign control_load = head_valid & ~head_write & ~scratchpad;
  assign control_store = head_valid & head_write & ~scratchpad;
  assign control_load_go = control_load & (~event_access | event_head_ready);
  assign control_store_go = control_store & (~is_pull | ~pull_valid | pull_ready);
  assign pull_go = control_store_go & is_pull;
  assign release_go = control_store_go & is_release;
  assign issue = (|load_grant) | (|store_grant) | control_load_go | control_store_go;

  assign event_pop = control_load_go & is_pop;
  assign status_read = control_load_go & is_status;

  // UNIT CLOCK
  assign core_active = (|entry_valid) | (|stage2_select) | (|read_select) | core_rsp_valid | pull_valid | release_valid;
  assign port_quiet = ~core_active;

  clock_gate u_unit_gate (
    .clk_in    (clk),
    .enable    (core_active),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (unit_clock)
  );

  // LOAD STAGES
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      stage2_select <= '0;
      read_select <= '0;
      core_rsp_valid <= 1'b0;
    end else begin
      stage2_select <= {control_load_go, load_grant};
      read_select <= stage2_select;
      core_rsp_valid <= |read_select;
    end
  end

  // RESPONSE REGISTER
  clock_gate u_response_gate (
    .clk_in    (unit_clock),
    .enable    (|read_select),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      core_rsp_data <= '0;
    end else begin
      core_rsp_data <= load_data;
    end
  end

  // CONTROL WORD
  // Taken when the load issues, since the pop and the STATUS clear act then,
  // and moved on in stage 2, so that the crossbar reads it in stage 3 while
  // a control load behind it takes the first register.
  always_comb begin
    control_next = '0;
    if (is_status) begin
      control_next[31:0] = core_status;
    end else if (event_access) begin
      control_next = event_head;
    end
  end

  clock_gate u_control_gate (
    .clk_in    (unit_clock),
    .enable    (control_load_go),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      control_stage <= '0;
    end else begin
      control_stage <= control_next;
    end
  end

  clock_gate u_move_gate (
    .clk_in    (unit_clock),
    .enable    (stage2_select[8]),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (move_clock)
  );

  always_ff @(posedge move_clock) begin
    if (reset) begin
      control_data <= '0;
    end else begin
      control_data <= control_stage;
    end
  end

  // PULL COMMAND
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      pull_valid <= 1'b0;
    end else if (pull_go) begin
      pull_valid <= 1'b1;
    end else if (pull_ready) begin
      pull_valid <= 1'b0;
    end
  end

  clock_gate u_pull_gate (
    .clk_in    (unit_clock),
    .enable    (pull_go),
    .force_on  (reset),
    .test_mode (test_mode),
    .clk_out   (pull_clock)
  );

  always_ff @(posedge pull_clock) begin
    if (reset) begin
      pull_command <= '0;
    end else begin
      pull_command <= head_data;
    end
  end

  // SLOT RELEASE
  always_ff @(posedge unit_clock) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_slot <= '0;
    end else begin
      release_valid <= release_go;
      if (release_go) begin
        release_slot <= head_data[3:0];
      end
    end
  end

endmodule
